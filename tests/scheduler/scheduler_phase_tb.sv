module scheduler_phase_tb;
  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;
  logic reference_valid = 0;
  logic [5:0] reference_pair;
  logic [15:0] reference_index;
  logic [47:0][3:0] offset = '0;
  logic [47:0][1:0] runs = '0;
  logic [3:0] reference_credit = 4'b0001;
  logic [5:0] check_pair;
  logic [15:0] check_count;
  logic [2:0] queue_count;
  logic reference_accept;
  int delay, candidate_cycles, failing_checks, cycles;
  assign check_count = 16'd0;

  pcc_scheduler dut (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .reference_valid(reference_valid), .reference_pair(reference_pair), .reference_index(reference_index),
    .reference_i(8'd0), .reference_q(8'd0), .queue_count(queue_count),
    .scan_pair(), .scan_free(1'b1), .scan_blocks(12'd0), .scan_switch(7'd0), .scan_recorded(1'b0),
    .scan_reference(16'd0), .rearm_pair(6'd63), .rearm_quiet(),
    .check_pair(check_pair), .check_free(1'b1), .check_count(check_count),
    .offset(offset), .runs(runs), .threshold(3'd0), .limit(3'd0),
    .reference_credit(reference_credit), .reference_slot_free(1'b1),
    .reference_accept(reference_accept), .reference_engine(), .reference_local(),
    .reference_message_index(), .reference_message_i(), .reference_message_q(),
    .header_credit(4'd0), .header_take(), .header_take_engine(), .header_valid(), .header_engine(),
    .header_pair(), .header_payload(), .header_sent(1'b0),
    .state_request(), .state_config(), .state_pair(), .state_grant(1'b0), .state_valid(1'b0), .state_data(64'd0),
    .config_valid(1'b0), .config_value(5'd0));

  task offer(input [5:0] pair, input [15:0] index);
    @(negedge clk); reference_valid = 1; reference_pair = pair; reference_index = index;
    @(negedge clk); reference_valid = 0;
  endtask

  always @(posedge clk) if (rst_n) begin
    cycles++;
    if (dut.waiting) failing_checks++;
    if (dut.use_waiting && dut.scan_free) candidate_cycles++;
  end

  initial begin
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    repeat (delay) @(posedge clk);
    // slots 0 and 2: pairs 0 and 1 short of window room (index 100, S 0, D 0)
    // slots 1 and 3: pairs 12 and 13 on engine 1, which has no reference credit
    offer(6'd0, 16'd100);
    offer(6'd12, 16'd0);
    offer(6'd1, 16'd100);
    offer(6'd13, 16'd0);
    cycles = 0; failing_checks = 0; candidate_cycles = 0;
    repeat (400) @(posedge clk);
    $display("delay %0d: slots %b, cycles %0d, failing window checks %0d, waiting pair taken as candidate %0d", delay, dut.slot_valid, cycles, failing_checks, candidate_cycles);
    $finish;
  end
endmodule
