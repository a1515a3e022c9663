`timescale 1ns/1ps

module pcc_bank_four_state_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;

  // The check starts this many cycles of a domain's clock after its first reset
  // release: the minimum reset length, which covers the two-flop reset synchronizer.
  localparam int SETTLE_CYCLES = 4;

  localparam int TRAFFIC_PAIRS = 3;
  localparam int SAMPLES = 32;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  logic rx_valid = 1'b0;
  logic rx_ready;
  logic rx_start = 1'b0;
  logic [5:0] rx_pair = '0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;

  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [5:0] ref_pair = '0;
  logic [7:0] ref_i = '0;
  logic [7:0] ref_q = '0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic res_start;
  logic [5:0] res_pair;
  logic [11:0] res_i;
  logic [11:0] res_q;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [7:0] ring_out_data;

  logic [17:0] scan_out;

  pcc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_start(rx_start),
    .rx_pair(rx_pair),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_pair(ref_pair),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_start(res_start),
    .res_pair(res_pair),
    .res_i(res_i),
    .res_q(res_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // clocks, the ring clock off any multiple of the core period
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  int errors = 0;
  longint core_cycle = 0;
  int core_settle = -1;
  int ring_settle = -1;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // checking starts once each domain is out of its first reset
  always @(posedge clk) begin
    if (core_settle < 0 && rst_n) core_settle <= 0;
    else if (core_settle >= 0 && core_settle < SETTLE_CYCLES) core_settle <= core_settle + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_settle < 0 && ring_rst_n) ring_settle <= 0;
    else if (ring_settle >= 0 && ring_settle < SETTLE_CYCLES) ring_settle <= ring_settle + 1;
  end

  // unknown samples of each output, with the first and the last
  localparam int OUTPUTS = 11;
  string output_name [OUTPUTS] = '{"rx_ready", "ref_ready", "res_valid", "res_start", "scan_out", "ring_in_ready",
                                   "ring_out_valid", "ring_out_data", "res_pair", "res_i", "res_q"};
  int unknown_count [OUTPUTS];
  realtime unknown_first [OUTPUTS];
  realtime unknown_last [OUTPUTS];

  function automatic void finish();
    for (int o = 0; o < OUTPUTS; o++) begin
      if (unknown_count[o] > 0)
        $display("unknown: %s in %0d samples, from %0.1f ns to %0.1f ns", output_name[o], unknown_count[o],
                 unknown_first[o], unknown_last[o]);
    end
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown samples or missing transfers", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL at %0t, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void unknown(input int index, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 1;
    if (^(value & mask) === 1'bx) begin
      if (unknown_count[index] == 0) unknown_first[index] = $realtime;
      unknown_count[index]++;
      unknown_last[index] = $realtime;
      fail($sformatf("%s is %b", output_name[index], value[31:0]));
    end
  endfunction

  initial $timeformat(-9, 1, " ns", 0);

  always @(posedge clk) begin
    if (core_cycle == TIMEOUT_CYCLES) begin
      fail("watchdog: the traffic did not finish");
      finish();
    end
  end

  // samples half a period after each edge, away from the drivers
  int core_samples = 0;
  int ring_samples = 0;

  always @(negedge clk) begin
    if (core_settle == SETTLE_CYCLES) begin
      core_samples++;
      unknown(0, rx_ready, 1);
      unknown(1, ref_ready, 1);
      unknown(2, res_valid, 1);
      unknown(3, res_start, 1);
      unknown(4, scan_out, 18);
      if (res_valid !== 1'b0) begin
        unknown(8, res_pair, 6);
        unknown(9, res_i, 12);
        unknown(10, res_q, 12);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_settle == SETTLE_CYCLES) begin
      ring_samples++;
      unknown(5, ring_in_ready, 1);
      unknown(6, ring_out_valid, 1);
      unknown(7, ring_out_data, 8);
    end
  end

  // transfers
  int rx_taken = 0;
  int ref_taken = 0;
  int res_taken = 0;
  int ring_bytes_out = 0;
  logic [7:0] ring_frame [5];
  logic [15:0] status_read = '0;
  int responses = 0;

  always @(posedge clk) begin
    if (rx_valid === 1'b1 && rx_ready === 1'b1) rx_taken++;
    if (ref_valid === 1'b1 && ref_ready === 1'b1) ref_taken++;
    if (res_valid === 1'b1 && res_ready === 1'b1) res_taken++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      ring_frame[ring_bytes_out % 5] = ring_out_data;
      ring_bytes_out++;
      if (ring_bytes_out % 5 == 0) begin
        responses++;
        if (ring_frame[0] == 8'h20 && {ring_frame[1], ring_frame[2]} == 16'h0002)
          status_read = {ring_frame[3], ring_frame[4]};
      end
    end
  end

  // res_ready low in some stretches
  always @(posedge clk) begin
    res_ready <= #1 (core_cycle % 53) > 9;
  end

  // drivers
  task automatic ring_send(input logic [7:0] command, input logic [15:0] address, input logic [15:0] data);
    logic [7:0] frame [5];
    frame = '{command, address[15:8], address[7:0], data[15:8], data[7:0]};
    for (int b = 0; b < 5; b++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[b];
      @(posedge ring_clk);
      while (ring_in_ready !== 1'b1) @(posedge ring_clk);
      #1;
    end
    ring_in_valid <= 1'b0;
  endtask

  task automatic wait_response(input int count);
    while (responses < count) @(posedge ring_clk);
    #1;
  endtask

  task automatic send_receive(input int pair, input int n);
    rx_valid <= 1'b1;
    rx_pair <= 6'(pair);
    rx_start <= (n % 16) == 0;
    rx_i <= 12'(n * 37 + pair);
    rx_q <= 12'(-n * 11);
    @(posedge clk);
    while (rx_ready !== 1'b1) @(posedge clk);
    #1;
    rx_valid <= 1'b0;
  endtask

  task automatic send_reference(input int pair, input int n);
    ref_valid <= 1'b1;
    ref_pair <= 6'(pair);
    ref_i <= 8'(n * 5);
    ref_q <= 8'(n * 3 - 40);
    @(posedge clk);
    while (ref_ready !== 1'b1) @(posedge clk);
    #1;
    ref_valid <= 1'b0;
  endtask

  int pairs [TRAFFIC_PAIRS] = '{0, 13, 47};

  initial begin
    int expected;

    // resets together, released a few core cycles apart
    #(8 * RING_PERIOD + 1.3);
    ring_rst_n = 1'b1;
    #(3 * CORE_PERIOD);
    rst_n = 1'b1;

    // a ring read of STATUS until the bank is ready
    while (ring_settle < SETTLE_CYCLES) @(posedge ring_clk);
    #1;
    begin : poll
      for (int k = 0; k < 100; k++) begin
        ring_send(8'h10, 16'h0002, 16'h0000);
        wait_response(k + 1);
        if (status_read[0]) disable poll;
      end
    end
    if (!status_read[0]) fail("STATUS bit 0 never set");

    // light traffic: two blocks on each of three pairs, a pair number over 47 and a foreign ring frame
    @(posedge clk);
    #1;
    fork
      begin
        for (int n = 0; n < SAMPLES; n++) begin
          foreach (pairs[p]) begin
            send_receive(pairs[p], n);
            send_reference(pairs[p], n);
          end
          repeat (3) @(posedge clk);
          #1;
        end
        send_receive(60, 0);
      end
      begin
        ring_send(8'h55, 16'h1234, 16'h5678);
        ring_send(8'h10, 16'h0000, 16'h0000);
      end
    join

    expected = TRAFFIC_PAIRS * SAMPLES;
    while (res_taken < expected) @(posedge clk);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("receive %0d, reference %0d, residual %0d of %0d, ring frames out %0d, core cycles %0d", rx_taken,
             ref_taken, res_taken, expected, responses, core_cycle);
    $display("outputs sampled at %0d core and %0d ring edges", core_samples, ring_samples);
    if (res_taken != expected) fail($sformatf("%0d residuals of %0d", res_taken, expected));
    finish();
  end

endmodule
