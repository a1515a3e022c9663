`timescale 1ns/1ps

module pcc_bank_scan_shift_tb;

  localparam int CHAINS = 18;
  localparam real PERIOD = 40.0;

  // The ring clock rises a quarter period after the core clock. Without the
  // lockup latch the ring-domain end of chain 17 would then lose a bit.
  localparam real RING_LAG = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  pcc_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .rx_valid(1'b0),
    .rx_ready(),
    .rx_start(1'b0),
    .rx_pair(6'd0),
    .rx_i(12'd0),
    .rx_q(12'd0),
    .ref_valid(1'b0),
    .ref_ready(),
    .ref_pair(6'd0),
    .ref_i(8'd0),
    .ref_q(8'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_start(),
    .res_pair(),
    .res_i(),
    .res_q(),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core clock rises at 20 ns in each 40 ns cycle
  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_LAG);
    forever begin
      #(PERIOD / 2);
      ring_clk = 1'b1;
      #(PERIOD / 2);
      ring_clk = 1'b0;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int cycles;
  logic [CHAINS-1:0] stream [];
  logic [CHAINS-1:0] seen [];

  initial begin
    string path;
    int file;
    int number;
    int flops;
    int inversions;
    int seed;
    int errors;
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int ones [CHAINS];

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", number, flops, inversions) != 3 || number != c || flops < 1)
        $fatal(1, "%s: bad line for chain %0d", path, c);
      length[c] = flops;
      invert[c] = inversions[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // a 0011 flush longer than every chain, then random bits for as long again
    cycles = 3 * longest + 8;
    stream = new[cycles];
    seen = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stream[t][c] = (t < longest + 4) ? t % 4 >= 2 : 1'($urandom);
      end
    end
    $display("shifting %0d cycles of %0.1f ns, ring clock %0.1f ns after the core clock", cycles, PERIOD, RING_LAG);

    // bit t goes in before edge t, and sample t is taken just before edge t
    for (int t = 0; t < cycles; t++) begin
      #2;
      scan_in = stream[t];
      #13;
      seen[t] = scan_out;
      #25;
    end

    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      wrong[c] = 0;
      first_wrong[c] = -1;
      ones[c] = 0;
      for (int t = length[c]; t < cycles; t++) begin
        if (seen[t][c] !== (stream[t - length[c]][c] ^ invert[c])) begin
          if (wrong[c] == 0) first_wrong[c] = t;
          wrong[c]++;
        end
        if (seen[t][c] === 1'b1) ones[c]++;
      end
      $display("chain %2d: %4d flops, %0d bits out (%0d ones), %0d wrong%s", c, length[c], cycles - length[c], ones[c],
               wrong[c], wrong[c] == 0 ? "" : $sformatf(" from cycle %0d", first_wrong[c]));
      // a stream that lost its ones would pass a chain stuck at 0
      if (wrong[c] != 0 || ones[c] < (cycles - length[c]) / 3) errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", errors);
    $finish;
  end

endmodule
