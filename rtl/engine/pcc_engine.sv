module pcc_engine
  import pcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        scan_out,

  input  logic              dist_in_valid,
  input  logic [DIST_W-1:0] dist_in_data,
  output logic              dist_out_valid,
  output logic [DIST_W-1:0] dist_out_data,

  input  logic              coll_in_valid,
  input  logic [COLL_W-1:0] coll_in_data,
  output logic              coll_out_valid,
  output logic [COLL_W-1:0] coll_out_data
);

  // MAC lanes: 2 gives 16 cycles a sample, 1 gives 32
  localparam int LANES = 2;

  localparam int PHASES = 2 / LANES;
  localparam int STAGES = 2 * PHASES + 8;
  localparam int ADDRESS = 2 * PHASES - 1;
  localparam int LANE = 2 * PHASES + 3;
  localparam int PRODUCT = LANE + 1;
  localparam int SUM = LANE + 2;
  localparam int ACCUMULATE = LANE + 3;
  localparam int RESIDUAL = LANE + 4;
  localparam int SAMPLE_W = 2 * REF_W;
  localparam int PRODUCT_W = 22;
  localparam int SCALED_W = 14;
  // A block's last pass reserves two send entries (residual and saved state),
  // and engine 0 sends only between forwarded messages. At full load its
  // messages and reservations reach four entries, so the fifth is a spare.
  localparam int SEND_SLOTS = 5;
  localparam int FREE_W = $clog2(SEND_SLOTS + 1);
  localparam int REFERENCE_W = 4 + INDEX_W + SAMPLE_W;

  assign scan_out = '0;

  // reset and test controls; the reset also qualifies the assertions
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic test_enable;

  pcc_reset_sync u_reset_sync (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(reset_n)
  );

  assign test_enable = test_mode || scan_en;

  // sram clearing after reset
  logic clearing;
  logic clear_done;
  logic [7:0] clear_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_done <= 1'b0;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'hff) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // eastward link stop
  logic take_header;
  logic take_receive;
  logic take_reference;
  logic take_grant;
  logic [DIST_PAYLOAD_W-1:0] take_payload;

  pcc_engine_dist_stop u_dist_stop (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .in_valid(dist_in_valid),
    .in_data(dist_in_data),
    .out_valid(dist_out_valid),
    .out_data(dist_out_data),
    .take_header(take_header),
    .take_receive(take_receive),
    .take_reference(take_reference),
    .take_grant(take_grant),
    .take_payload(take_payload)
  );

  // header, receive and reference queues
  logic header_pop;
  logic receive_pop;
  logic reference_pop;
  logic [$clog2(HEADER_SLOTS+1)-1:0] header_count;
  logic [$clog2(RX_SLOTS+1)-1:0] receive_count;
  logic [$clog2(REF_SLOTS+1)-1:0] reference_count;
  header_t header_head;
  logic [2*RX_W-1:0] receive_head;
  logic [REFERENCE_W-1:0] reference_head;

  pcc_engine_fifo #(
    .NAME("header queue"),
    .WIDTH($bits(header_t)),
    .DEPTH(HEADER_SLOTS)
  ) u_header_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .push(take_header),
    .push_data(take_payload),
    .pop(header_pop),
    .head(header_head),
    .count(header_count)
  );

  pcc_engine_fifo #(
    .NAME("receive queue"),
    .WIDTH(2 * RX_W),
    .DEPTH(RX_SLOTS)
  ) u_receive_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .push(take_receive),
    .push_data(take_payload[2*RX_W-1:0]),
    .pop(receive_pop),
    .head(receive_head),
    .count(receive_count)
  );

  pcc_engine_fifo #(
    .NAME("reference queue"),
    .WIDTH(REFERENCE_W),
    .DEPTH(REF_SLOTS)
  ) u_reference_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .push(take_reference),
    .push_data(take_payload[REFERENCE_W-1:0]),
    .pop(reference_pop),
    .head(reference_head),
    .count(reference_count)
  );

  // pass sequencer
  logic [FREE_W-1:0] send_free;
  logic [1:0] send_reserve;
  logic [3:0] held_offset;
  logic [4:0] held_base;
  logic [3:0] held_drift;
  logic held_dir;
  logic held_old_valid;
  logic [3:0] lookup_pair;
  logic lookup_valid;
  logic [INDEX_W-1:0] lookup_index;
  logic [2:0] lookup_wraps;
  logic [STAGES-1:0] token_valid;
  logic [STAGES-1:0][4:0] token_count;
  logic [3:0] block_pair;
  logic block_bypass;
  logic block_cont;
  logic [2:0] block_threshold;
  logic [2:0] block_limit;
  loop_state_t block_state;
  logic [3:0] issue_pair;
  logic [3:0] issue_pass;
  logic [5:0] issue_word;
  logic issue_bypass;
  logic issue_update;
  logic issue_cont;
  logic [3:0] address_pair;
  logic [5:0] address_word;
  logic [4:0] address_base;
  logic address_bypass;
  logic address_wrap;
  logic address_dir;
  logic lane_base_odd;
  logic lane_m_odd;
  logic lane_wrap;
  logic lane_dir;
  logic energy_enable;
  logic energy_first_pass;
  logic [3:0] sum_step;
  logic [3:0] write_pair;
  logic [4:0] write_base;
  logic [3:0] pass_pair;
  logic [3:0] pass_index;
  logic pass_bypass;
  logic [2*RX_W-1:0] pass_sample;

  pcc_engine_sequencer #(
    .LANES(LANES),
    .FREE_W(FREE_W)
  ) u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .clear_done(clear_done),
    .header_valid(header_count != '0),
    .header(header_head),
    .header_pop(header_pop),
    .receive_valid(receive_count != '0),
    .receive_sample(receive_head),
    .receive_pop(receive_pop),
    .grant_valid(take_grant),
    .grant_count(take_payload[3:0]),
    .send_free(send_free),
    .send_reserve(send_reserve),
    .held_offset(held_offset),
    .held_base(held_base),
    .held_drift(held_drift),
    .held_dir(held_dir),
    .held_old_valid(held_old_valid),
    .lookup_pair(lookup_pair),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .lookup_wraps(lookup_wraps),
    .token_valid(token_valid),
    .token_count(token_count),
    .block_pair(block_pair),
    .block_bypass(block_bypass),
    .block_cont(block_cont),
    .block_threshold(block_threshold),
    .block_limit(block_limit),
    .block_state(block_state),
    .issue_pair(issue_pair),
    .issue_pass(issue_pass),
    .issue_word(issue_word),
    .issue_bypass(issue_bypass),
    .issue_update(issue_update),
    .issue_cont(issue_cont),
    .address_pair(address_pair),
    .address_word(address_word),
    .address_base(address_base),
    .address_bypass(address_bypass),
    .address_wrap(address_wrap),
    .address_dir(address_dir),
    .lane_base_odd(lane_base_odd),
    .lane_m_odd(lane_m_odd),
    .lane_wrap(lane_wrap),
    .lane_dir(lane_dir),
    .energy_enable(energy_enable),
    .energy_first_pass(energy_first_pass),
    .sum_step(sum_step),
    .write_pair(write_pair),
    .write_base(write_base),
    .residual_pair(pass_pair),
    .residual_pass(pass_index),
    .residual_bypass(pass_bypass),
    .residual_sample(pass_sample)
  );

  // reference window
  logic window_a_enable;
  logic window_a_write;
  logic [8:0] window_a_addr;
  logic [31:0] window_a_rdata;
  logic window_b_enable;
  logic window_b_write;
  logic [8:0] window_b_addr;
  logic [31:0] window_b_wdata;
  logic [31:0] window_b_mask;
  logic [31:0] window_b_rdata;
  logic [LANES-1:0][SAMPLE_W-1:0] filter_sample;
  logic [LANES-1:0][SAMPLE_W-1:0] update_sample;

  pcc_engine_window #(
    .LANES(LANES)
  ) u_window_unit (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .clearing(clearing),
    .clear_count(clear_count),
    .issue_valid(token_valid[0]),
    .issue_count(token_count[0]),
    .issue_pair(issue_pair),
    .issue_word(issue_word),
    .issue_bypass(issue_bypass),
    .address_valid(token_valid[ADDRESS]),
    .address_count(token_count[ADDRESS]),
    .address_pair(address_pair),
    .address_word(address_word),
    .address_bypass(address_bypass),
    .lane_valid(token_valid[LANE]),
    .lane_count(token_count[LANE]),
    .lane_m_odd(lane_m_odd),
    .reference_valid(reference_count != '0),
    .reference(reference_head),
    .reference_pop(reference_pop),
    .lookup_pair(lookup_pair),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .lookup_wraps(lookup_wraps),
    .a_enable(window_a_enable),
    .a_write(window_a_write),
    .a_addr(window_a_addr),
    .a_rdata(window_a_rdata),
    .b_enable(window_b_enable),
    .b_write(window_b_write),
    .b_addr(window_b_addr),
    .b_wdata(window_b_wdata),
    .b_mask(window_b_mask),
    .b_rdata(window_b_rdata),
    .filter_sample(filter_sample),
    .update_sample(update_sample)
  );

  pcc_sram_2p_512x32 u_window (
    .clk(clk),
    .a_enable(window_a_enable),
    .a_write(window_a_write),
    .a_addr(window_a_addr),
    .a_wdata('0),
    .a_mask('1),
    .a_rdata(window_a_rdata),
    .b_enable(window_b_enable),
    .b_write(window_b_write),
    .b_addr(window_b_addr),
    .b_wdata(window_b_wdata),
    .b_mask(window_b_mask),
    .b_rdata(window_b_rdata)
  );

  // coefficients
  logic even_a_enable;
  logic even_a_write;
  logic [7:0] even_a_addr;
  logic [31:0] even_a_rdata;
  logic even_b_enable;
  logic [7:0] even_b_addr;
  logic [31:0] even_b_wdata;
  logic odd_a_enable;
  logic odd_a_write;
  logic [7:0] odd_a_addr;
  logic [31:0] odd_a_rdata;
  logic odd_b_enable;
  logic [7:0] odd_b_addr;
  logic [31:0] odd_b_wdata;
  logic [LANES-1:0][2*COEF_W-1:0] lane_coef;
  logic [LANES-1:0][2*SCALED_W-1:0] lane_gradient;
  logic update_enable;

  pcc_engine_coef #(
    .LANES(LANES)
  ) u_coef_unit (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .clearing(clearing),
    .clear_count(clear_count),
    .address_valid(token_valid[ADDRESS]),
    .address_count(token_count[ADDRESS]),
    .address_pair(address_pair),
    .address_base(address_base),
    .address_bypass(address_bypass),
    .address_wrap(address_wrap),
    .address_dir(address_dir),
    .lane_valid(token_valid[LANE]),
    .lane_count(token_count[LANE]),
    .lane_base_odd(lane_base_odd),
    .lane_wrap(lane_wrap),
    .lane_dir(lane_dir),
    .product_valid(token_valid[PRODUCT]),
    .update_enable(update_enable),
    .sum_valid(token_valid[SUM]),
    .write_valid(token_valid[ACCUMULATE]),
    .write_count(token_count[ACCUMULATE]),
    .write_pair(write_pair),
    .write_base(write_base),
    .even_a_enable(even_a_enable),
    .even_a_write(even_a_write),
    .even_a_addr(even_a_addr),
    .even_a_rdata(even_a_rdata),
    .even_b_enable(even_b_enable),
    .even_b_addr(even_b_addr),
    .even_b_wdata(even_b_wdata),
    .odd_a_enable(odd_a_enable),
    .odd_a_write(odd_a_write),
    .odd_a_addr(odd_a_addr),
    .odd_a_rdata(odd_a_rdata),
    .odd_b_enable(odd_b_enable),
    .odd_b_addr(odd_b_addr),
    .odd_b_wdata(odd_b_wdata),
    .lane_coef(lane_coef),
    .lane_gradient(lane_gradient)
  );

  // port B of the coefficient macros only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] even_b_rdata;
  logic [31:0] odd_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  pcc_sram_2p_256x32 u_coef_even (
    .clk(clk),
    .a_enable(even_a_enable),
    .a_write(even_a_write),
    .a_addr(even_a_addr),
    .a_wdata('0),
    .a_mask('1),
    .a_rdata(even_a_rdata),
    .b_enable(even_b_enable),
    .b_write(1'b1),
    .b_addr(even_b_addr),
    .b_wdata(even_b_wdata),
    .b_mask('1),
    .b_rdata(even_b_rdata)
  );

  pcc_sram_2p_256x32 u_coef_odd (
    .clk(clk),
    .a_enable(odd_a_enable),
    .a_write(odd_a_write),
    .a_addr(odd_a_addr),
    .a_wdata('0),
    .a_mask('1),
    .a_rdata(odd_a_rdata),
    .b_enable(odd_b_enable),
    .b_write(1'b1),
    .b_addr(odd_b_addr),
    .b_wdata(odd_b_wdata),
    .b_mask('1),
    .b_rdata(odd_b_rdata)
  );

  // MAC and update lanes
  logic [2*RX_W-1:0] error;
  logic [LANES-1:0][2*PRODUCT_W-1:0] product;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pcc_engine_lane u_lane (
      .clk(clk),
      .test_enable(test_enable),
      .product_valid(token_valid[PRODUCT]),
      .sum_valid(token_valid[SUM]),
      .coef(lane_coef[l]),
      .filter_sample(filter_sample[l]),
      .update_sample(update_sample[l]),
      .error(error),
      .step(sum_step),
      .product(product[l]),
      .gradient(lane_gradient[l])
    );
  end

  // accumulator and residual
  logic residual_valid;
  logic [3:0] residual_pair;
  logic [3:0] residual_pass;
  logic residual_bypass;
  logic [2*RX_W-1:0] residual;

  pcc_engine_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .sum_valid(token_valid[ACCUMULATE]),
    .sum_count(token_count[ACCUMULATE]),
    .product(product),
    .residual_valid_in(token_valid[RESIDUAL]),
    .residual_count(token_count[RESIDUAL]),
    .pass_pair(pass_pair),
    .pass_index(pass_index),
    .pass_bypass(pass_bypass),
    .pass_sample(pass_sample),
    .residual_valid(residual_valid),
    .residual_pair(residual_pair),
    .residual_pass(residual_pass),
    .residual_bypass(residual_bypass),
    .residual(residual)
  );

  // delay tracking
  logic decision_valid;
  logic [3:0] decision_offset;
  logic [4:0] decision_base;
  logic [3:0] decision_drift;
  logic decision_dir;
  logic decision_moved;
  logic decision_edge_hit;
  logic decision_edge_dir;

  pcc_engine_tracking #(
    .LANES(LANES)
  ) u_tracking (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .square_valid(token_valid[PRODUCT]),
    .lane_coef(lane_coef),
    .energy_valid(token_valid[SUM]),
    .energy_count(token_count[SUM]),
    .energy_enable(energy_enable),
    .energy_first_pass(energy_first_pass),
    .threshold(block_threshold),
    .limit(block_limit),
    .bypass(block_bypass),
    .start_offset(block_state.offset),
    .start_base(block_state.base),
    .start_drift(block_state.drift),
    .start_dir(block_state.dir),
    .decision_valid(decision_valid),
    .offset(decision_offset),
    .base(decision_base),
    .drift(decision_drift),
    .dir(decision_dir),
    .moved(decision_moved),
    .edge_hit(decision_edge_hit),
    .edge_dir(decision_edge_dir)
  );

  // loop state
  logic message_push;
  logic [1:0] message_kind;
  logic [COLL_PAYLOAD_W-1:0] message_payload;

  pcc_engine_loop_state u_loop_state (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .error_load(token_valid[LANE] && token_count[LANE] == 5'd0),
    .issue_pass(issue_pass),
    .issue_cont(issue_cont),
    .issue_update(issue_update),
    .error(error),
    .update_enable(update_enable),
    .block_pair(block_pair),
    .block_bypass(block_bypass),
    .block_cont(block_cont),
    .block_state(block_state),
    .decision_valid(decision_valid),
    .offset(decision_offset),
    .base(decision_base),
    .drift(decision_drift),
    .dir(decision_dir),
    .moved(decision_moved),
    .edge_hit(decision_edge_hit),
    .edge_dir(decision_edge_dir),
    .residual_valid(residual_valid),
    .residual_pair(residual_pair),
    .residual_pass(residual_pass),
    .residual_bypass(residual_bypass),
    .residual(residual),
    .held_offset(held_offset),
    .held_base(held_base),
    .held_drift(held_drift),
    .held_dir(held_dir),
    .held_old_valid(held_old_valid),
    .message_push(message_push),
    .message_kind(message_kind),
    .message_payload(message_payload)
  );

  // westward link stop
  pcc_engine_coll_stop #(
    .SEND_SLOTS(SEND_SLOTS)
  ) u_coll_stop (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(test_enable),
    .clear_done(clear_done),
    .in_valid(coll_in_valid),
    .in_data(coll_in_data),
    .out_valid(coll_out_valid),
    .out_data(coll_out_data),
    .message_push(message_push),
    .message_kind(message_kind),
    .message_payload(message_payload),
    .reserve(send_reserve),
    .free(send_free),
    .header_freed(header_pop),
    .receive_freed(receive_pop),
    .reference_freed(reference_pop)
  );

endmodule
