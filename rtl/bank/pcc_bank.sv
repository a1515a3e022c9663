module pcc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic        rx_start,
  input  logic [5:0]  rx_pair,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [5:0]  ref_pair,
  input  logic [7:0]  ref_i,
  input  logic [7:0]  ref_q,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_start,
  output logic [5:0]  res_pair,
  output logic [11:0] res_i,
  output logic [11:0] res_q,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  logic test_enable;
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic status_ready;

  assign test_enable = test_mode || scan_en;

  // resets
  pcc_reset_sync u_core_reset (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  pcc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .raw_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_domain_rst_n)
  );

  // receive and reference ports
  logic rx_take;
  logic rx_start_in;
  logic [5:0] rx_pair_in;
  logic [11:0] rx_i_in;
  logic [11:0] rx_q_in;
  logic rx_ready_next;
  logic ref_take;
  logic [5:0] ref_pair_in;
  logic [7:0] ref_i_in;
  logic [7:0] ref_q_in;
  logic ref_ready_next;

  pcc_port_in #(.WIDTH(31)) u_rx_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .port_valid(rx_valid),
    .port_data({rx_start, rx_pair, rx_i, rx_q}),
    .port_ready(rx_ready),
    .ready_next(rx_ready_next),
    .take(rx_take),
    .data({rx_start_in, rx_pair_in, rx_i_in, rx_q_in})
  );

  pcc_port_in #(.WIDTH(22)) u_ref_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .port_valid(ref_valid),
    .port_data({ref_pair, ref_i, ref_q}),
    .port_ready(ref_ready),
    .ready_next(ref_ready_next),
    .take(ref_take),
    .data({ref_pair_in, ref_i_in, ref_q_in})
  );

  // stream counts
  logic rearm_request;
  logic [5:0] rearm_pair;
  logic rearm_quiet;
  logic rearm_ready;
  logic rearm_done;
  logic rx_busy;
  logic ref_busy;
  logic ref_window;
  logic sample_valid;
  logic [5:0] sample_pair;
  logic [1:0] sample_slot;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic reference_valid;
  logic [5:0] reference_pair;
  logic [15:0] reference_index;
  logic [7:0] reference_i;
  logic [7:0] reference_q;
  logic rx_pair_error;
  logic ref_pair_error;
  logic start_error;
  logic breach;
  logic [5:0] breach_pair;
  logic [5:0] scan_pair;
  logic scan_free;
  logic [11:0] scan_blocks;
  logic [6:0] scan_switch;
  logic scan_recorded;
  logic [15:0] scan_reference;
  logic [47:0] out_of_step;

  // a take is possible only in the cycle after ref_ready
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_window <= 1'b0;
    end else begin
      ref_window <= ref_ready;
    end
  end

  pcc_stream_counter u_stream_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .rx_take(rx_take),
    .rx_start(rx_start_in),
    .rx_pair(rx_pair_in),
    .rx_i(rx_i_in),
    .rx_q(rx_q_in),
    .ref_take(ref_take),
    .ref_window(ref_window),
    .ref_pair(ref_pair_in),
    .ref_i(ref_i_in),
    .ref_q(ref_q_in),
    .rearm_request(rearm_request),
    .rearm_pair(rearm_pair),
    .rearm_quiet(rearm_quiet),
    .rearm_ready(rearm_ready),
    .rearm_done(rearm_done),
    .rx_busy(rx_busy),
    .ref_busy(ref_busy),
    .sample_valid(sample_valid),
    .sample_pair(sample_pair),
    .sample_slot(sample_slot),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .reference_valid(reference_valid),
    .reference_pair(reference_pair),
    .reference_index(reference_index),
    .reference_i(reference_i),
    .reference_q(reference_q),
    .rx_pair_error(rx_pair_error),
    .ref_pair_error(ref_pair_error),
    .start_error(start_error),
    .breach(breach),
    .breach_pair(breach_pair),
    .scan_pair(scan_pair),
    .scan_free(scan_free),
    .scan_blocks(scan_blocks),
    .scan_switch(scan_switch),
    .scan_recorded(scan_recorded),
    .scan_reference(scan_reference),
    .out_of_step(out_of_step)
  );

  // receive staging
  logic [3:0] free_count;
  logic read_valid;
  logic [5:0] read_pair;
  logic [1:0] read_slot;
  logic [1:0] read_engine;
  logic staged_valid;
  logic [1:0] staged_engine;
  logic [23:0] staged_sample;
  logic [1:0] rxbuf_write_enable;
  logic [8:0] rxbuf_write_address;
  logic [31:0] rxbuf_write_data;
  logic [1:0] rxbuf_read_enable;
  logic [8:0] rxbuf_read_address;
  logic [31:0] rxbuf0_read_data;
  logic [31:0] rxbuf1_read_data;

  pcc_rx_staging u_rx_staging (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .load_valid(rx_take),
    .load_pair(rx_pair_in),
    .sample_valid(sample_valid),
    .sample_pair(sample_pair),
    .sample_slot(sample_slot),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .free_count(free_count),
    .read_valid(read_valid),
    .read_pair(read_pair),
    .read_slot(read_slot),
    .read_engine(read_engine),
    .out_valid(staged_valid),
    .out_engine(staged_engine),
    .out_sample(staged_sample),
    .write_enable(rxbuf_write_enable),
    .write_address(rxbuf_write_address),
    .write_data(rxbuf_write_data),
    .read_enable(rxbuf_read_enable),
    .read_address(rxbuf_read_address),
    .read_data0(rxbuf0_read_data),
    .read_data1(rxbuf1_read_data)
  );

  pcc_sram_2p_512x32 u_rxbuf0 (
    .clk(clk),
    .a_enable(rxbuf_read_enable[0]),
    .a_write(1'b0),
    .a_addr(rxbuf_read_address),
    .a_wdata(32'd0),
    .a_mask(32'd0),
    .a_rdata(rxbuf0_read_data),
    .b_enable(rxbuf_write_enable[0]),
    .b_write(1'b1),
    .b_addr(rxbuf_write_address),
    .b_wdata(rxbuf_write_data),
    .b_mask({32{1'b1}}),
    /* verilator lint_off PINCONNECTEMPTY */
    .b_rdata()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  pcc_sram_2p_512x32 u_rxbuf1 (
    .clk(clk),
    .a_enable(rxbuf_read_enable[1]),
    .a_write(1'b0),
    .a_addr(rxbuf_read_address),
    .a_wdata(32'd0),
    .a_mask(32'd0),
    .a_rdata(rxbuf1_read_data),
    .b_enable(rxbuf_write_enable[1]),
    .b_write(1'b1),
    .b_addr(rxbuf_write_address),
    .b_wdata(rxbuf_write_data),
    .b_mask({32{1'b1}}),
    /* verilator lint_off PINCONNECTEMPTY */
    .b_rdata()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Readiness counts every sample that may still reach the staging, so a free
  // piece is always there when a sample needs one. Both ports pause for a few
  // cycles once a rearm may be loaded, so that it finds a cycle without a take.
  // While a rearm waits for its pair to go quiet, other pairs keep flowing.
  // The reference port takes at most one sample every other cycle. Once the
  // receive stream leads the reference stream by 32 samples, receive samples
  // are also taken at most every other cycle, so that the reference samples
  // of complete blocks do not fall behind at the start of full load.
  logic [5:0] stream_lead;
  logic lead_limit;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_lead <= 6'd0;
    end else if (rx_take && !ref_take && stream_lead != 6'd63) begin
      stream_lead <= stream_lead + 6'd1;
    end else if (ref_take && !rx_take && stream_lead != 6'd0) begin
      stream_lead <= stream_lead - 6'd1;
    end
  end

  assign lead_limit = stream_lead[5];

  assign rx_ready_next = status_ready && !rearm_ready && !(lead_limit && rx_ready)
                      && free_count >= 4'd1 + {3'd0, rx_take} + {3'd0, rx_busy} + {3'd0, rx_ready};

  // A reference is taken at most every other cycle, and none while a breach
  // count is updated in the loop-state SRAM.
  logic [2:0] reference_queue_count;
  logic breach_busy;

  assign ref_ready_next = status_ready && !rearm_ready && !ref_ready && !breach && !breach_busy
                       && reference_queue_count + {2'd0, ref_take} + {2'd0, ref_busy} < 3'd4;

  // loop-state store
  logic cleared;
  logic [3:0] saved_valid;
  logic [3:0][5:0] saved_pair;
  logic [3:0] saved_edge;
  logic [3:0][63:0] saved_state;
  logic [3:0] saved_taken;
  logic state_request;
  logic state_config;
  logic [5:0] state_pair;
  logic state_grant;
  logic state_valid;
  logic [63:0] state_data;
  logic config_valid;
  logic [4:0] config_value;
  logic loop_request;
  logic loop_write;
  logic [1:0] loop_field;
  logic [5:0] loop_pair;
  logic [1:0] loop_word;
  logic [15:0] loop_data;
  logic loop_done;
  logic [15:0] loop_read_data;
  logic edge_valid;
  logic [5:0] edge_pair;
  logic [47:0][3:0] offset;
  logic [47:0][1:0] runs;
  logic loopstate_enable;
  logic loopstate_write;
  logic [5:0] loopstate_address;
  logic [63:0] loopstate_write_data;
  logic [63:0] loopstate_read_data;

  pcc_loopstate_store u_loopstate_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .cleared(cleared),
    .saved_valid(saved_valid),
    .saved_pair(saved_pair),
    .saved_edge(saved_edge),
    .saved_state(saved_state),
    .saved_taken(saved_taken),
    .state_request(state_request),
    .state_config(state_config),
    .state_pair(state_pair),
    .state_grant(state_grant),
    .state_valid(state_valid),
    .state_data(state_data),
    .config_valid(config_valid),
    .config_value(config_value),
    .ring_request(loop_request),
    .ring_write(loop_write),
    .ring_field(loop_field),
    .ring_pair(loop_pair),
    .ring_word(loop_word),
    .ring_data(loop_data),
    .ring_done(loop_done),
    .ring_read_data(loop_read_data),
    .breach_valid(breach),
    .breach_pair(breach_pair),
    .breach_busy(breach_busy),
    .edge_valid(edge_valid),
    .edge_pair(edge_pair),
    .offset(offset),
    .runs(runs),
    .sram_enable(loopstate_enable),
    .sram_write(loopstate_write),
    .sram_address(loopstate_address),
    .sram_write_data(loopstate_write_data),
    .sram_read_data(loopstate_read_data)
  );

  pcc_sram_1p_64x64 u_loopstate (
    .clk(clk),
    .enable(loopstate_enable),
    .write(loopstate_write),
    .addr(loopstate_address),
    .wdata(loopstate_write_data),
    .rdata(loopstate_read_data)
  );

  // registers and the ring node
  logic access_start;
  logic access_write;
  logic [15:0] access_address;
  logic [15:0] access_data;
  logic access_done;
  logic [15:0] access_read_data;
  logic [2:0] threshold;
  logic [2:0] limit;
  logic ring_request;
  logic held_write;
  logic [15:0] held_address;
  logic [15:0] held_data;
  logic ring_acknowledge;
  logic [15:0] response_data;
  logic core_alive;

  pcc_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .status_ready(status_ready),
    .rx_pair_error(rx_pair_error),
    .ref_pair_error(ref_pair_error),
    .start_error(start_error),
    .edge_valid(edge_valid),
    .edge_pair(edge_pair),
    .out_of_step(out_of_step),
    .rearm_request(rearm_request),
    .rearm_pair(rearm_pair),
    .rearm_done(rearm_done),
    .loop_request(loop_request),
    .loop_write(loop_write),
    .loop_field(loop_field),
    .loop_pair(loop_pair),
    .loop_word(loop_word),
    .loop_data(loop_data),
    .loop_done(loop_done),
    .loop_read_data(loop_read_data),
    .threshold(threshold),
    .limit(limit)
  );

  pcc_ring_access u_ring_access (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .request(ring_request),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .acknowledge(ring_acknowledge),
    .response_data(response_data),
    .alive(core_alive),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  pcc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_domain_rst_n),
    .test_enable(test_enable),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .in_ready(ring_in_ready),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .out_ready(ring_out_ready),
    .request(ring_request),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .acknowledge(ring_acknowledge),
    .response_data(response_data),
    .alive(core_alive)
  );

  // engine links
  logic [3:0] dist_valid;
  logic [3:0][pcc_pkg::DIST_W-1:0] dist_data;
  logic [4:0] coll_valid;
  logic [4:0][pcc_pkg::COLL_W-1:0] coll_data;

  // collection
  logic credit_valid;
  logic [1:0] credit_engine;
  logic [2:0] credit_header;
  logic [5:0] credit_receive;
  logic [4:0] credit_reference;
  logic residual_valid;
  logic [30:0] residual_data;
  logic residual_ready;
  logic residual_left;
  logic [1:0] residual_left_engine;
  logic [5:0] check_pair;
  logic check_free;
  logic [15:0] check_count;

  pcc_collection u_collection (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .link_in_valid(coll_valid[0]),
    .link_in_data(coll_data[0]),
    .credit_valid(credit_valid),
    .credit_engine(credit_engine),
    .credit_header(credit_header),
    .credit_receive(credit_receive),
    .credit_reference(credit_reference),
    .saved_valid(saved_valid),
    .saved_pair(saved_pair),
    .saved_edge(saved_edge),
    .saved_state(saved_state),
    .saved_taken(saved_taken),
    .residual_valid(residual_valid),
    .residual_data(residual_data),
    .residual_ready(residual_ready),
    .residual_left(residual_left),
    .residual_left_engine(residual_left_engine),
    .check_pair(check_pair),
    .check_free(check_free),
    .check_residual(check_count)
  );

  pcc_port_out #(.WIDTH(31)) u_res_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .source_valid(residual_valid),
    .source_data(residual_data),
    .source_ready(residual_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty(),
    /* verilator lint_on PINCONNECTEMPTY */
    .port_valid(res_valid),
    .port_data({res_pair, res_start, res_i, res_q}),
    .port_ready(res_ready)
  );

  // scheduler and distribution
  logic credits_ready;
  logic [3:0] header_credit;
  logic header_take;
  logic [1:0] header_take_engine;
  logic header_valid;
  logic [1:0] header_engine;
  logic [5:0] header_pair;
  logic [96:0] header_payload;
  logic header_sent;
  logic [3:0] reference_credit;
  logic reference_slot_free;
  logic reference_accept;
  logic [1:0] reference_engine;
  logic [3:0] reference_local;
  logic [15:0] reference_message_index;
  logic [7:0] reference_message_i;
  logic [7:0] reference_message_q;

  assign status_ready = cleared && credits_ready;

  pcc_scheduler u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .reference_valid(reference_valid),
    .reference_pair(reference_pair),
    .reference_index(reference_index),
    .reference_i(reference_i),
    .reference_q(reference_q),
    .queue_count(reference_queue_count),
    .scan_pair(scan_pair),
    .scan_free(scan_free),
    .scan_blocks(scan_blocks),
    .scan_switch(scan_switch),
    .scan_recorded(scan_recorded),
    .scan_reference(scan_reference),
    .rearm_pair(rearm_pair),
    .rearm_quiet(rearm_quiet),
    .check_pair(check_pair),
    .check_free(check_free),
    .check_count(check_count),
    .offset(offset),
    .runs(runs),
    .threshold(threshold),
    .limit(limit),
    .reference_credit(reference_credit),
    .reference_slot_free(reference_slot_free),
    .reference_accept(reference_accept),
    .reference_engine(reference_engine),
    .reference_local(reference_local),
    .reference_message_index(reference_message_index),
    .reference_message_i(reference_message_i),
    .reference_message_q(reference_message_q),
    .header_credit(header_credit),
    .header_take(header_take),
    .header_take_engine(header_take_engine),
    .header_valid(header_valid),
    .header_engine(header_engine),
    .header_pair(header_pair),
    .header_payload(header_payload),
    .header_sent(header_sent),
    .state_request(state_request),
    .state_config(state_config),
    .state_pair(state_pair),
    .state_grant(state_grant),
    .state_valid(state_valid),
    .state_data(state_data),
    .config_valid(config_valid),
    .config_value(config_value)
  );

  pcc_distribution u_distribution (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .credit_valid(credit_valid),
    .credit_engine(credit_engine),
    .credit_header(credit_header),
    .credit_receive(credit_receive),
    .credit_reference(credit_reference),
    .credits_ready(credits_ready),
    .residual_left(residual_left),
    .residual_left_engine(residual_left_engine),
    .header_credit(header_credit),
    .header_take(header_take),
    .header_take_engine(header_take_engine),
    .header_valid(header_valid),
    .header_engine(header_engine),
    .header_pair(header_pair),
    .header_payload(header_payload),
    .header_sent(header_sent),
    .reference_credit(reference_credit),
    .reference_slot_free(reference_slot_free),
    .reference_accept(reference_accept),
    .reference_engine(reference_engine),
    .reference_local(reference_local),
    .reference_index(reference_message_index),
    .reference_i(reference_message_i),
    .reference_q(reference_message_q),
    .read_valid(read_valid),
    .read_pair(read_pair),
    .read_slot(read_slot),
    .read_engine(read_engine),
    .sample_valid(staged_valid),
    .sample_engine(staged_engine),
    .sample_data(staged_sample),
    .link_valid(dist_valid[0]),
    .link_data(dist_data[0])
  );

  // engines, west to east: dist runs east from the top, coll runs west to it
  pcc_engine u_engine0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .dist_in_valid(dist_valid[0]),
    .dist_in_data(dist_data[0]),
    .dist_out_valid(dist_valid[1]),
    .dist_out_data(dist_data[1]),
    .coll_in_valid(coll_valid[1]),
    .coll_in_data(coll_data[1]),
    .coll_out_valid(coll_valid[0]),
    .coll_out_data(coll_data[0])
  );

  pcc_engine u_engine1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .dist_in_valid(dist_valid[1]),
    .dist_in_data(dist_data[1]),
    .dist_out_valid(dist_valid[2]),
    .dist_out_data(dist_data[2]),
    .coll_in_valid(coll_valid[2]),
    .coll_in_data(coll_data[2]),
    .coll_out_valid(coll_valid[1]),
    .coll_out_data(coll_data[1])
  );

  pcc_engine u_engine2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .dist_in_valid(dist_valid[2]),
    .dist_in_data(dist_data[2]),
    .dist_out_valid(dist_valid[3]),
    .dist_out_data(dist_data[3]),
    .coll_in_valid(coll_valid[3]),
    .coll_in_data(coll_data[3]),
    .coll_out_valid(coll_valid[2]),
    .coll_out_data(coll_data[2])
  );

  pcc_engine u_engine3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .dist_in_valid(dist_valid[3]),
    .dist_in_data(dist_data[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dist_out_valid(),
    .dist_out_data(),
    /* verilator lint_on PINCONNECTEMPTY */
    .coll_in_valid(coll_valid[4]),
    .coll_in_data(coll_data[4]),
    .coll_out_valid(coll_valid[3]),
    .coll_out_data(coll_data[3])
  );

  // the eastern end of both links
  assign coll_valid[4] = 1'b0;
  assign coll_data[4] = '0;

  // chains 16 and 17 are stitched at scan insertion
  assign scan_out[17:16] = 2'b00;

endmodule
