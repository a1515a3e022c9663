module scheduler_overflow_tb;
  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;
  logic reference_valid = 0;
  logic [5:0] reference_pair;
  logic [15:0] reference_index;
  logic [47:0][3:0] offset = '0;
  logic [47:0][1:0] runs = '0;
  logic [3:0] reference_credit = 4'b0000;
  logic [2:0] queue_count;
  logic reference_accept;
  logic [15:0] reference_message_index;
  logic [3:0] reference_local;
  int sent;

  pcc_scheduler dut (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .reference_valid(reference_valid), .reference_pair(reference_pair), .reference_index(reference_index),
    .reference_i(8'd0), .reference_q(8'd0), .queue_count(queue_count),
    .scan_pair(), .scan_free(1'b0), .scan_blocks(12'd0), .scan_switch(7'd0), .scan_recorded(1'b0),
    .scan_reference(16'd0), .rearm_pair(6'd63), .rearm_quiet(),
    .check_pair(), .check_free(1'b1), .check_count(16'd0),
    .offset(offset), .runs(runs), .threshold(3'd0), .limit(3'd0),
    .reference_credit(reference_credit), .reference_slot_free(1'b1),
    .reference_accept(reference_accept), .reference_engine(), .reference_local(reference_local),
    .reference_message_index(reference_message_index), .reference_message_i(), .reference_message_q(),
    .header_credit(4'd0), .header_take(), .header_take_engine(), .header_valid(), .header_engine(),
    .header_pair(), .header_payload(), .header_sent(1'b0),
    .state_request(), .state_config(), .state_pair(), .state_grant(1'b0), .state_valid(1'b0), .state_data(64'd0),
    .config_valid(1'b0), .config_value(5'd0));

  always @(posedge clk) if (reference_accept) begin
    sent++;
    $display("%0t sent pair %0d index %0d", $time, reference_local, reference_message_index);
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    for (int i = 0; i < 4; i++) begin
      @(negedge clk); reference_valid = 1; reference_pair = 6'd0; reference_index = 16'(i);
    end
    @(negedge clk); reference_valid = 0;
    // fifth sample in the cycle in which slot 0 is taken
    forever begin
      @(negedge clk);
      if (dut.check_valid && dut.check_slot == 2'd0) break;
    end
    reference_credit = 4'b0001; reference_valid = 1; reference_pair = 6'd1; reference_index = 16'd0;
    @(negedge clk); reference_valid = 0;
    repeat (50) @(negedge clk);
    $display("sent %0d of 5, queue_count %0d, slots %b", sent, queue_count, dut.slot_valid);
    $finish;
  end
endmodule
