`timescale 1ns/1ps

module pcc_bank_scan_shift_tb;

  localparam int CHAINS = 18;
  localparam real PERIOD = 40.0;

  // 4 cycles of either clock at the shift period, the longer minimum of the two resets
  localparam int RESET_CYCLES = 4;
  localparam int CASES = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clocks_on = 1'b1;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  pcc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
      clk = clocks_on;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // The tester drives both clocks in phase. +ring_lag=NS delays the ring clock
  // behind the core clock, because with these zero-delay flops only a lag shows
  // a chain 17 that has lost its lockup latch.
  function automatic real lag_argument();
    real lag;
    if (!$value$plusargs("ring_lag=%f", lag)) lag = 0.0;
    return lag;
  endfunction

  real ring_lag = lag_argument();

  initial begin
    #(ring_lag);
    forever begin
      #(PERIOD / 2);
      ring_clk = clocks_on;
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
  string reset_name [CASES] = '{"rst_n", "ring_rst_n", "both"};
  string load [CHAINS];
  string expected [CASES][CHAINS];
  int unload;
  logic [CHAINS-1:0] unloaded [];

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
    int fields;
    int position;
    int flops_read;
    int zeros;
    int failed;
    int chain_wrong;
    int chain_first;
    logic want;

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
    $display("shifting %0d cycles of %0.1f ns, ring clock %0.1f ns after the core clock", cycles, PERIOD, ring_lag);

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

    // reset sequences, each from a 1 in every flop, read out behind a 0011 flush
    if (!$value$plusargs("resets=%s", path)) $fatal(1, "no +resets=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    // the count is tested apart, since within one condition Verilator left the strings empty
    for (int c = 0; c < CHAINS; c++) begin
      fields = $fscanf(file, "%d %s %s %s %s", number, load[c], expected[0][c], expected[1][c], expected[2][c]);
      if (fields != 5 || number != c || load[c].len() != length[c] || expected[0][c].len() != length[c]
          || expected[1][c].len() != length[c] || expected[2][c].len() != length[c])
        $fatal(1, "%s: bad line for chain %0d", path, c);
    end
    $fclose(file);
    unload = longest + 16;
    unloaded = new[unload];

    for (int r = 0; r < CASES; r++) begin
      flops_read = 0;
      zeros = 0;
      failed = 0;

      // load, the shorter chains taking their bits last
      for (int t = 0; t < longest; t++) begin
        #2;
        for (int c = 0; c < CHAINS; c++) begin
          position = t - (longest - length[c]);
          scan_in[c] = position >= 0 && load[c][position] == "1";
        end
        #38;
      end

      // the pulse falls and rises with both clocks stopped low
      #2;
      clocks_on = 1'b0;
      #38;
      if (r != 1) rst_n = 1'b0;
      if (r != 0) ring_rst_n = 1'b0;
      #(RESET_CYCLES * PERIOD);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #(PERIOD);

      for (int t = 0; t < unload; t++) begin
        #2;
        clocks_on = 1'b1;
        scan_in = {CHAINS{1'(t % 4 >= 2)}};
        #13;
        unloaded[t] = scan_out;
        #25;
      end

      for (int c = 0; c < CHAINS; c++) begin
        chain_wrong = 0;
        chain_first = -1;
        for (int t = 0; t < unload; t++) begin
          if (t < length[c]) want = expected[r][c][t] == "1";
          else want = 1'((t - length[c]) % 4 >= 2) ^ invert[c];
          if (t < length[c] && !want) zeros++;
          if (unloaded[t][c] !== want) begin
            if (chain_wrong == 0) chain_first = t;
            chain_wrong++;
          end
        end
        flops_read += length[c];
        if (chain_wrong != 0) begin
          $display("reset %s, chain %2d: %0d wrong from cycle %0d", reset_name[r], c, chain_wrong, chain_first);
          failed++;
        end
      end
      $display("reset %s: %0d flops, %0d bits expected at 0, %0d chains wrong", reset_name[r], flops_read, zeros,
               failed);
      errors += failed;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", errors);
    $finish;
  end

endmodule
