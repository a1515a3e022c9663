module pcc_collection (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 link_in_valid,
  input  logic [pcc_pkg::COLL_W-1:0] link_in_data,

  output logic                 credit_valid,
  output logic [1:0]           credit_engine,
  output logic [2:0]           credit_header,
  output logic [5:0]           credit_receive,
  output logic [4:0]           credit_reference,

  output logic [3:0]           saved_valid,
  output logic [3:0][5:0]      saved_pair,
  output logic [3:0]           saved_edge,
  output logic [3:0][63:0]     saved_state,
  input  logic [3:0]           saved_taken,

  output logic                 residual_valid,
  output logic [30:0]          residual_data,
  input  logic                 residual_ready,
  output logic                 residual_left,
  output logic [1:0]           residual_left_engine,

  input  logic [5:0]           check_pair,
  output logic                 check_free,
  output logic [15:0]          check_residual
);

  function automatic logic [5:0] first_pair(input logic [1:0] engine);
    return 6'(engine * pcc_pkg::LOCAL_PAIRS);
  endfunction

  // link register at the boundary
  logic link_valid;
  logic [pcc_pkg::COLL_W-1:0] link_data;
  logic link_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_in_valid;
    end
  end

  pcc_clock_gate u_link_gate (
    .clk(clk),
    .enable(link_in_valid),
    .test_enable(test_enable),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= link_in_data;
  end

  // decode
  logic [1:0] engine;
  logic [1:0] kind;
  // bit 64 of a saved loop state message is the edge direction, not kept here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [69:0] payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic is_residual;
  logic is_saved;
  logic [5:0] pair;

  assign engine = link_data[73:72];
  assign kind = link_data[71:70];
  assign payload = link_data[69:0];
  assign is_residual = link_valid && kind == pcc_pkg::COLL_RESIDUAL;
  assign is_saved = link_valid && kind == pcc_pkg::COLL_STATE;

  // saved loop state fields
  logic [3:0] saved_local;
  logic saved_hit;
  logic [63:0] saved_word;

  assign saved_local = payload[69:66];
  assign saved_hit = payload[65];
  assign saved_word = payload[63:0];
  assign pair = first_pair(engine) + {2'd0, is_saved ? saved_local : payload[28:25]};

  assign credit_valid = link_valid && kind == pcc_pkg::COLL_CREDIT;
  assign credit_engine = engine;
  assign credit_header = payload[13:11];
  assign credit_receive = payload[10:5];
  assign credit_reference = payload[4:0];

  // residual count: read, then write one cycle later
  // The scheduler's window check reads through the same port in every cycle
  // without a residual.
  logic [47:0][15:0] residual_count;
  logic [5:0] read_pair;
  logic [15:0] residual_read;
  logic count_valid;
  logic [5:0] count_pair;
  logic [15:0] count_value;
  logic [15:0] count_load;
  logic count_clk;

  assign read_pair = is_residual ? pair : check_pair;
  assign residual_read = residual_count[read_pair];
  assign count_load = (count_valid && count_pair == pair) ? count_value + 1'b1 : residual_read;
  assign check_free = !is_residual;
  assign check_residual = residual_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= is_residual;
    end
  end

  pcc_clock_gate u_count_gate (
    .clk(clk),
    .enable(is_residual),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_pair <= pair;
    count_value <= count_load;
  end

  pcc_pair_bank #(.WIDTH(16)) u_residual_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(count_valid),
    .write_pair(count_pair),
    .write_data(count_value + 1'b1),
    .value(residual_count)
  );

  // checks start once the reset has acted
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // saved loop states, one reserved entry per engine
  for (genvar e = 0; e < pcc_pkg::ENGINES; e++) begin : g_saved
    logic arrive;
    logic saved_clk;
    logic [5:0] entry_pair;
    logic entry_edge;
    logic [63:0] entry_state;

    assign arrive = is_saved && engine == 2'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        saved_valid[e] <= 1'b0;
      end else if (arrive) begin
        saved_valid[e] <= 1'b1;
      end else if (saved_taken[e]) begin
        saved_valid[e] <= 1'b0;
      end
    end

    pcc_clock_gate u_gate (
      .clk(clk),
      .enable(arrive),
      .test_enable(test_enable),
      .gated_clk(saved_clk)
    );

    always_ff @(posedge saved_clk) begin
      entry_pair <= pair;
      entry_edge <= saved_hit;
      entry_state <= saved_word;
    end

    assign saved_pair[e] = entry_pair;
    assign saved_edge[e] = entry_edge;
    assign saved_state[e] = entry_state;

    always_ff @(posedge clk) begin
      if (rst_n && checking) begin
        assert (!(arrive && saved_valid[e] && !saved_taken[e]))
          else $error("pcc_collection: saved loop state of engine %0d overwritten", e);
      end
    end
  end

  // residual queues
  logic [3:0][28:0] queue_head;
  logic [3:0] queue_ready;
  logic [3:0] queue_pop;
  logic [1:0] turn;
  logic [1:0] chosen;

  for (genvar e = 0; e < pcc_pkg::ENGINES; e++) begin : g_queue
    logic [3:0] count;

    pcc_fifo #(.WIDTH(29), .DEPTH(pcc_pkg::RESIDUAL_SLOTS)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .push(is_residual && engine == 2'(e)),
      .push_data(payload[28:0]),
      .pop(queue_pop[e]),
      .head(queue_head[e]),
      .count(count)
    );

    assign queue_ready[e] = count != 4'd0;
    assign queue_pop[e] = residual_valid && residual_ready && chosen == 2'(e);
  end

  always_comb begin
    chosen = turn;
    for (int k = 3; k >= 0; k--) begin
      if (queue_ready[2'(turn + 2'(k))]) begin
        chosen = 2'(turn + 2'(k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (residual_valid && residual_ready) begin
      turn <= chosen + 1'b1;
    end
  end

  // out to the residual port: global pair, start, i, q
  assign residual_valid = |queue_ready;
  logic [28:0] leaving;

  assign leaving = queue_head[chosen];
  assign residual_data = {first_pair(chosen) + {2'd0, leaving[28:25]}, leaving[24:0]};
  assign residual_left = residual_valid && residual_ready;
  assign residual_left_engine = chosen;

endmodule
