module scheduler_held_tb;
  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  localparam int WAITING_PAIR = 1;
  localparam int WAITING_OFFSET = 2;
  localparam int BLOCKS = 8;
  localparam int ROUNDS = 10;

  logic reference_valid = 0;
  logic [15:0] reference_index = 0;
  logic reference_accept;
  logic [1:0] reference_engine;
  logic [3:0] reference_local;
  logic [2:0] queue_count;
  logic [5:0] check_pair;
  logic [15:0] check_count = 0;
  logic [5:0] scan_pair;
  logic [11:0] scan_blocks = 0;
  logic [15:0] scan_reference = 0;
  logic [47:0][3:0] offset = '0;
  logic [47:0][1:0] runs = '0;
  logic [3:0] header_credit;
  logic header_take;
  logic [1:0] header_take_engine;
  logic header_valid;
  logic [1:0] header_engine;
  logic [5:0] header_pair;
  logic [96:0] header_payload;
  logic state_request;
  logic state_config;
  logic state_valid = 0;
  logic config_valid = 0;

  pcc_scheduler dut (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .reference_valid(reference_valid), .reference_pair(6'(WAITING_PAIR)), .reference_index(reference_index),
    .reference_i(8'd0), .reference_q(8'd0), .queue_count(queue_count),
    .scan_pair(scan_pair), .scan_free(1'b1), .scan_blocks(scan_blocks), .scan_switch(7'd0), .scan_recorded(1'b0),
    .scan_reference(scan_reference), .rearm_pair(6'd63), .rearm_quiet(),
    .check_pair(check_pair), .check_free(1'b1), .check_count(check_count),
    .offset(offset), .runs(runs), .threshold(3'd0), .limit(3'd0),
    .reference_credit(4'b0001), .reference_slot_free(1'b1),
    .reference_accept(reference_accept), .reference_engine(reference_engine), .reference_local(reference_local),
    .reference_message_index(), .reference_message_i(), .reference_message_q(),
    .header_credit(header_credit), .header_take(header_take), .header_take_engine(header_take_engine),
    .header_valid(header_valid), .header_engine(header_engine), .header_pair(header_pair),
    .header_payload(header_payload), .header_sent(header_valid),
    .state_request(state_request), .state_config(state_config), .state_pair(), .state_grant(state_request),
    .state_valid(state_valid), .state_data(64'd0), .config_valid(config_valid), .config_value(5'd0));

  // stream and engine model
  // Pairs 0 to 11 have eight complete blocks. Only the waiting pair sends
  // reference samples, and its samples 0 to 43 were taken before the start.
  int dispatched [48];
  int run [48];
  int residuals [48];
  int offered = 44;
  int taken = 44;
  int last_pair = -1;
  int in_engine [$];
  int header_count = 0;
  int header_errors = 0;

  initial begin
    for (int p = 0; p < 48; p++) begin
      dispatched[p] = 0;
      run[p] = 0;
      residuals[p] = 0;
    end
    offset[WAITING_PAIR] = 4'(WAITING_OFFSET);
  end

  // stream counter answers
  always @(negedge clk) begin
    scan_blocks = scan_pair < 12 ? 12'(BLOCKS) : 12'd0;
    scan_reference = scan_pair == WAITING_PAIR ? 16'(offered) : scan_pair < 12 ? 16'(16 * BLOCKS) : 16'd0;
    check_count = 16'(residuals[check_pair]);
  end

  // reference samples of the waiting pair, one at a time
  always @(negedge clk) begin
    reference_valid = rst_n && offered == taken && offered < 16 * BLOCKS;
    reference_index = 16'(offered);
  end

  always @(posedge clk) begin
    if (reference_valid) begin
      offered <= offered + 1;
    end
    if (reference_accept && reference_engine == 2'd0 && reference_local == 4'(WAITING_PAIR)) begin
      taken <= taken + 1;
    end
  end

  // header credits of engine 0
  logic [2:0] headers;
  logic credit_return = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headers <= 3'd0;
    end else begin
      headers <= headers + 3'(credit_return) - 3'(header_take && header_take_engine == 2'd0);
    end
  end

  assign header_credit = {3'd0, headers != 3'd0};

  // header job
  always @(posedge clk) begin
    config_valid <= state_request && state_config;
    state_valid <= state_request && !state_config;
  end

  always @(posedge clk) begin
    if (rst_n && header_valid && header_engine == 2'd0) begin
      if (header_payload[92:81] != 12'(dispatched[header_pair])
          || header_payload[70] != (dispatched[header_pair] > run[header_pair])) begin
        $display("header of pair %0d: block %0d continued %0d, expected block %0d with %0d outstanding", header_pair,
                 header_payload[92:81], header_payload[70], dispatched[header_pair],
                 dispatched[header_pair] - run[header_pair]);
        header_errors++;
      end
      dispatched[header_pair]++;
      last_pair = header_pair;
      in_engine.push_back(header_pair);
      header_count++;
    end
  end

  // engine 0 runs its oldest block
  task run_oldest();
    int pair;
    pair = in_engine.pop_front();
    run[pair]++;
    runs[pair] = 2'(run[pair]);
    residuals[pair] += 16;
  endtask

  // dispatch rule of the specification for the waiting pair
  function automatic bit waiting_and_ready();
    int outstanding;
    int back;
    bit waits;
    outstanding = dispatched[WAITING_PAIR] - run[WAITING_PAIR];
    back = WAITING_OFFSET - (outstanding > 0 ? 1 : 0);
    if (back < 0) begin
      back = 0;
    end
    waits = offered > taken && offered - 1 > residuals[WAITING_PAIR] - WAITING_OFFSET + 45;
    return waits && dispatched[WAITING_PAIR] < BLOCKS && outstanding < 2
        && taken >= 16 * dispatched[WAITING_PAIR] + 16 - back
        && (outstanding == 0 || last_pair == WAITING_PAIR);
  endfunction

  int target;
  int phase;
  int count_before;
  int ready_rounds = 0;
  int to_waiting = 0;
  bit ready;
  string moment;
  string state;

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
    for (int round = 1; round <= ROUNDS; round++) begin
      // the engine runs a block every other round from the third on
      @(negedge clk);
      if (round >= 3 && round % 2 == 1 && in_engine.size() > 0) begin
        run_oldest();
      end
      repeat (200) @(negedge clk);

      // The credit is freed while the round-robin turn of another pair of
      // engine 0 is in stage 3, or one cycle later on the waiting pair's turn.
      // The first goes to that other pair unless the waiting pair holds the
      // header.
      target = (round - 1) % 11;
      if (target >= WAITING_PAIR) begin
        target++;
      end
      phase = (round - 1) % 2;
      do @(negedge clk); while (scan_pair != 6'(target));
      repeat (1 + phase) @(negedge clk);
      ready = waiting_and_ready();
      count_before = header_count;
      credit_return = 1;
      @(negedge clk);
      credit_return = 0;
      for (int cycle = 0; cycle < 100 && header_count == count_before; cycle++) begin
        @(negedge clk);
      end

      moment = phase ? "one cycle after" : "at";
      state = ready ? "ready" : "not ready";
      if (header_count == count_before) begin
        $display("round %0d: credit %s the turn of pair %0d, no header", round, moment, target);
      end else begin
        $display("round %0d: credit %s the turn of pair %0d, waiting pair %s, header to pair %0d", round, moment, target,
                 state, last_pair);
        if (ready) begin
          ready_rounds++;
          if (last_pair == WAITING_PAIR) begin
            to_waiting++;
          end
        end
      end
    end
    $display("credits %0d, headers %0d, waiting pair ready at %0d, taken by it %0d, header errors %0d", ROUNDS, header_count,
             ready_rounds, to_waiting, header_errors);
    $finish;
  end
endmodule
