module pcc_engine_loop_state
  import pcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // error of the pass at the update lanes: e(n-2)
  input  logic                      error_load,
  input  logic [3:0]                issue_pass,
  input  logic                      issue_cont,
  input  logic                      issue_update,
  output logic [2*RX_W-1:0]         error,
  output logic                      update_enable,

  // running block
  input  logic [3:0]                block_pair,
  input  logic                      block_bypass,
  input  logic                      block_cont,
  input  loop_state_t               block_state,

  // window position at the block end
  input  logic                      decision_valid,
  input  logic [3:0]                offset,
  input  logic [4:0]                base,
  input  logic [3:0]                drift,
  input  logic                      dir,
  input  logic                      moved,
  input  logic                      edge_hit,
  input  logic                      edge_dir,

  // residuals
  input  logic                      residual_valid,
  input  logic [3:0]                residual_pair,
  input  logic [3:0]                residual_pass,
  input  logic                      residual_bypass,
  input  logic [2*RX_W-1:0]         residual,

  // window position of the block finished last
  output logic [3:0]                held_offset,
  output logic [4:0]                held_base,
  output logic [3:0]                held_drift,
  output logic                      held_dir,
  output logic                      held_old_valid,

  // residual and saved loop-state messages
  output logic                      message_push,
  output logic [1:0]                message_kind,
  output logic [COLL_PAYLOAD_W-1:0] message_payload
);

  logic [3:0] held_pair;
  logic [2*RX_W-1:0] held_old;
  logic held_new_valid;
  logic [2*RX_W-1:0] held_new;
  logic held_edge_hit;
  logic held_edge_dir;
  logic held_moved;

  // errors of the last two passes, by pass parity
  logic [1:0][2*RX_W-1:0] slot;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clk;
    logic [2*RX_W-1:0] value;

    pcc_clock_gate u_gate (
      .clk(clk),
      .enable(residual_valid && residual_pass[0] == 1'(i)),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= residual;
    end

    assign slot[i] = value;
  end

  // e(n-2): carried errors in passes 0 and 1, the block's own after that
  logic source_valid;
  logic [2*RX_W-1:0] source;

  always_comb begin
    if (issue_pass == 4'd0) begin
      source_valid = issue_cont ? held_old_valid : block_state.old_valid;
      source = issue_cont ? held_old : {block_state.old_i, block_state.old_q};
    end else if (issue_pass == 4'd1) begin
      source_valid = issue_cont ? held_new_valid : block_state.new_valid;
      source = issue_cont ? held_new : {block_state.new_i, block_state.new_q};
    end else begin
      source_valid = 1'b1;
      source = slot[issue_pass[0]];
    end
  end

  logic error_clk;

  pcc_clock_gate u_error_gate (
    .clk(clk),
    .enable(error_load),
    .test_enable(test_enable),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    update_enable <= issue_update && source_valid;
    error <= (issue_update && source_valid) ? source : '0;
  end

  // held position, written once a block's decision is made; a bypass block
  // keeps the state it started from
  logic position_clk;

  pcc_clock_gate u_position_gate (
    .clk(clk),
    .enable(decision_valid),
    .test_enable(test_enable),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    held_pair <= block_pair;
    held_edge_hit <= !block_bypass && edge_hit;
    held_edge_dir <= !block_bypass && edge_dir;
    held_moved <= !block_bypass && moved;
    if (!block_bypass) begin
      held_offset <= offset;
      held_base <= base;
      held_drift <= drift;
      held_dir <= dir;
    end else if (!block_cont) begin
      held_offset <= block_state.offset;
      held_base <= block_state.base;
      held_drift <= block_state.drift;
      held_dir <= block_state.dir;
    end
  end

  // held errors: the residuals of passes 14 and 15
  logic bypass_load;
  logic old_clk;
  logic new_clk;

  assign bypass_load = decision_valid && block_bypass && !block_cont;

  pcc_clock_gate u_old_gate (
    .clk(clk),
    .enable(bypass_load || (residual_valid && !residual_bypass && residual_pass == 4'd14)),
    .test_enable(test_enable),
    .gated_clk(old_clk)
  );

  always_ff @(posedge old_clk) begin
    if (bypass_load) begin
      held_old_valid <= block_state.old_valid;
      held_old <= {block_state.old_i, block_state.old_q};
    end else begin
      held_old_valid <= !held_moved;
      held_old <= residual;
    end
  end

  pcc_clock_gate u_new_gate (
    .clk(clk),
    .enable(bypass_load || (residual_valid && !residual_bypass && residual_pass == 4'd15)),
    .test_enable(test_enable),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk) begin
    if (bypass_load) begin
      held_new_valid <= block_state.new_valid;
      held_new <= {block_state.new_i, block_state.new_q};
    end else begin
      held_new_valid <= !held_moved;
      held_new <= residual;
    end
  end

  loop_state_t held_state;

  always_comb begin
    held_state.dir = held_dir;
    held_state.drift = held_drift;
    held_state.base = held_base;
    held_state.offset = held_offset;
    held_state.new_valid = held_new_valid;
    {held_state.new_i, held_state.new_q} = held_new;
    held_state.old_valid = held_old_valid;
    {held_state.old_i, held_state.old_q} = held_old;
  end

  // messages: the residual, then the saved state one cycle after the last
  logic state_pending;
  residual_t residual_message;
  saved_t saved_message;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_pending <= 1'b0;
    end else begin
      state_pending <= residual_valid && residual_pass == 4'd15;
    end
  end

  always_comb begin
    residual_message = '0;
    residual_message.pair = residual_pair;
    residual_message.start = residual_pass == 4'd0;
    residual_message.i = residual[2*RX_W-1:RX_W];
    residual_message.q = residual[RX_W-1:0];
    saved_message.pair = held_pair;
    saved_message.edge_hit = held_edge_hit;
    saved_message.edge_dir = held_edge_dir;
    saved_message.state = held_state;
  end

  assign message_push = residual_valid || state_pending;
  assign message_kind = state_pending ? COLL_STATE : COLL_RESIDUAL;
  assign message_payload = state_pending ? saved_message : residual_message;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(residual_valid && state_pending))
        else $error("loop state: residual and saved state in one cycle");
    end
  end

endmodule
