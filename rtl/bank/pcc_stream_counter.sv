module pcc_stream_counter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                rx_take,
  input  logic                rx_start,
  input  logic [5:0]          rx_pair,
  input  logic [11:0]         rx_i,
  input  logic [11:0]         rx_q,

  input  logic                ref_take,
  input  logic                ref_window,
  input  logic [5:0]          ref_pair,
  input  logic [7:0]          ref_i,
  input  logic [7:0]          ref_q,

  input  logic                rearm_request,
  input  logic [5:0]          rearm_pair,
  input  logic                rearm_quiet,
  output logic                rearm_ready,
  output logic                rearm_done,

  output logic                rx_busy,
  output logic                ref_busy,

  output logic                sample_valid,
  output logic [5:0]          sample_pair,
  output logic [1:0]          sample_slot,
  output logic [11:0]         sample_i,
  output logic [11:0]         sample_q,

  output logic                reference_valid,
  output logic [5:0]          reference_pair,
  output logic [15:0]         reference_index,
  output logic [7:0]          reference_i,
  output logic [7:0]          reference_q,

  output logic                rx_pair_error,
  output logic                ref_pair_error,
  output logic                start_error,
  output logic                breach,
  output logic [5:0]          breach_pair,

  input  logic [5:0]          scan_pair,
  output logic                scan_free,
  output logic [11:0]         scan_blocks,
  output logic [6:0]          scan_switch,
  output logic                scan_recorded,
  output logic [15:0]         scan_reference,

  output logic [47:0]         out_of_step
);

  // execute stage, receive lane
  logic rx_valid_x;
  logic rx_start_x;
  logic [5:0] rx_pair_x;
  logic [11:0] rx_i_x;
  logic [11:0] rx_q_x;
  logic [15:0] rx_count_x;
  logic [6:0] rx_switch_x;
  logic rx_recorded_x;
  logic rx_flag_x;
  logic rx_write;
  logic [15:0] rx_count_next;
  logic [6:0] rx_blocks;
  logic [6:0] rx_since;
  logic [6:0] rx_switch_new;
  logic rx_recorded_new;
  logic receive_write;
  logic [5:0] receive_write_pair;
  logic [23:0] receive_write_data;

  // execute stage, reference lane
  logic ref_valid_x;
  logic ref_rearm_x;
  logic [5:0] ref_pair_x;
  logic [7:0] ref_i_x;
  logic [7:0] ref_q_x;
  logic [15:0] ref_receive_x;
  logic [15:0] ref_count_x;
  logic ref_flag_x;
  logic ref_write;
  logic [15:0] receive_now;
  logic ref_breach;
  logic [15:0] ref_count_new;
  logic ref_flag_new;

  // loads into the execute stage
  logic load_rearm;
  logic [5:0] ref_load_pair;
  logic [23:0] rx_state_load;
  logic rx_flag_load;
  logic [15:0] ref_receive_load;
  logic [16:0] ref_state_load;
  logic [47:0][23:0] rx_state;
  logic [47:0][16:0] ref_state;
  logic ref_read;
  logic [5:0] shared_pair;
  logic [23:0] shared_rx_state;
  logic [16:0] shared_ref_state;

  // pair state reads
  // Each read is a tree of four-way and-or selects, one level for each two
  // bits of the pair number. Indexed reads mapped with an inverter on about
  // half of the stored bits, and a select decoded over all 48 pairs brought
  // every stored bit to each read, which the top could not route. The
  // reference bank is read through the same tree, widened with zeros.
  function automatic logic [23:0] pair_read(input logic [47:0][23:0] state, input logic [5:0] pair);
    logic [11:0][23:0] quad;
    logic [2:0][23:0] sixteen;
    logic [23:0] value;
    for (int g = 0; g < 12; g++) begin
      quad[g] = '0;
      for (int k = 0; k < 4; k++) begin
        quad[g] = quad[g] | (state[4 * g + k] & {24{pair[1:0] == 2'(k)}});
      end
    end
    for (int g = 0; g < 3; g++) begin
      sixteen[g] = '0;
      for (int k = 0; k < 4; k++) begin
        sixteen[g] = sixteen[g] | (quad[4 * g + k] & {24{pair[3:2] == 2'(k)}});
      end
    end
    value = '0;
    for (int k = 0; k < 3; k++) begin
      value = value | (sixteen[k] & {24{pair[5:4] == 2'(k)}});
    end
    return value;
  endfunction

  logic [47:0][23:0] ref_state_wide;
  logic [23:0] shared_ref_wide;

  for (genvar p = 0; p < 48; p++) begin : g_ref_wide
    assign ref_state_wide[p] = {7'd0, ref_state[p]};
  end

  assign rx_write = rx_valid_x && rx_pair_x < 6'd48;
  assign rx_count_next = rx_count_x + 1'b1;

  // The receive lane records the block index from which completed blocks
  // carry the out-of-step flag as last seen here, and the flag itself.
  // Older blocks carry the other value. The record is moved up on every
  // sample so that it never trails by more than 64 blocks, which is more than
  // the staging can hold, and seven bits of the index are enough.
  // A cleared flag is recorded only at the first sample of a block, so that
  // the block that was partly received at a rearm still passes through.
  assign rx_blocks = rx_count_x[10:4];
  assign rx_since = rx_blocks - rx_switch_x;

  always_comb begin
    rx_switch_new = rx_switch_x;
    rx_recorded_new = rx_recorded_x;
    if (rx_flag_x != rx_recorded_x && (rx_flag_x || rx_count_x[3:0] == 4'd0)) begin
      rx_switch_new = rx_blocks;
      rx_recorded_new = rx_flag_x;
    end else if (rx_since > 7'd64) begin
      rx_switch_new = rx_blocks - 7'd64;
    end
  end

  // receive bank write, lent to the rearm in its execute cycle
  // A rearm marks every block of the pair that is not sent yet as passing
  // through. Blocks from the switch on carry the recorded flag, so a switch
  // 64 blocks back covers all that the staging can hold.
  assign receive_write = rx_write || ref_rearm_x;
  assign receive_write_pair = ref_rearm_x ? ref_pair_x : rx_pair_x;
  assign receive_write_data = ref_rearm_x ? {ref_receive_x, ref_receive_x[10:4] - 7'd64, 1'b1}
                                          : {rx_count_next, rx_switch_new, rx_recorded_new};

  // A receive taken in the same cycle as a reference of its pair counts first.
  assign receive_now = (rx_write && rx_pair_x == ref_pair_x) ? rx_count_next : ref_receive_x;
  assign ref_write = (ref_valid_x || ref_rearm_x) && ref_pair_x < 6'd48;
  assign ref_breach = ref_valid_x && ref_count_x == receive_now;

  always_comb begin
    ref_count_new = ref_count_x;
    ref_flag_new = ref_flag_x;
    if (ref_rearm_x) begin
      ref_count_new = receive_now;
      ref_flag_new = 1'b0;
    end else if (ref_breach) begin
      ref_flag_new = 1'b1;
    end else begin
      ref_count_new = ref_count_x + 1'b1;
    end
  end

  // The scheduler reports once that the pair has nothing outstanding and
  // nothing it would send. The pair's streams are paused, so that holds until
  // the rearm is loaded. The load needs a cycle in which the reference lane is
  // free and no receive sample is taken, because the rearm writes the receive
  // bank in its execute cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm_ready <= 1'b0;
    end else begin
      rearm_ready <= rearm_request && !ref_rearm_x && (rearm_ready || rearm_quiet);
    end
  end

  // pair state read with bypass of this cycle's writes
  // The state read for a pair over 47 reads as zero and is never used.
  assign load_rearm = rearm_request && rearm_ready && !ref_window && !ref_rearm_x && !rx_take;
  assign ref_load_pair = ref_window ? ref_pair : rearm_pair;

  // The reference lane lends its read of both banks to the scheduler's scan
  // in every cycle in which it can take nothing and loads no rearm. The read
  // follows the registered ready rather than the take, which keeps the
  // port's valid flop out of the read select.
  assign ref_read = ref_window || load_rearm;
  assign shared_pair = ref_read ? ref_load_pair : scan_pair;
  assign shared_rx_state = pair_read(rx_state, shared_pair);
  assign shared_ref_wide = pair_read(ref_state_wide, shared_pair);
  assign shared_ref_state = shared_ref_wide[16:0];

  always_comb begin
    rx_state_load = pair_read(rx_state, rx_pair);
    if (receive_write && receive_write_pair == rx_pair) begin
      rx_state_load = receive_write_data;
    end
    rx_flag_load = out_of_step[rx_pair];
    if (ref_write && ref_pair_x == rx_pair) begin
      rx_flag_load = ref_flag_new;
    end
    ref_receive_load = shared_rx_state[23:8];
    if (rx_write && rx_pair_x == ref_load_pair) begin
      ref_receive_load = rx_count_next;
    end
    ref_state_load = shared_ref_state;
    if (ref_write && ref_pair_x == ref_load_pair) begin
      ref_state_load = {ref_count_new, ref_flag_new};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_x <= 1'b0;
      ref_valid_x <= 1'b0;
      ref_rearm_x <= 1'b0;
    end else begin
      rx_valid_x <= rx_take;
      ref_valid_x <= ref_take;
      ref_rearm_x <= load_rearm;
    end
  end

  logic rx_clk;
  logic ref_clk;

  pcc_clock_gate u_rx_gate (
    .clk(clk),
    .enable(rx_take),
    .test_enable(test_enable),
    .gated_clk(rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_start_x <= rx_start;
    rx_pair_x <= rx_pair;
    rx_i_x <= rx_i;
    rx_q_x <= rx_q;
    {rx_count_x, rx_switch_x, rx_recorded_x} <= rx_state_load;
    rx_flag_x <= rx_flag_load;
  end

  pcc_clock_gate u_ref_gate (
    .clk(clk),
    .enable(ref_take || load_rearm),
    .test_enable(test_enable),
    .gated_clk(ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_pair_x <= ref_load_pair;
    ref_i_x <= ref_i;
    ref_q_x <= ref_q;
    ref_receive_x <= ref_receive_load;
    {ref_count_x, ref_flag_x} <= ref_state_load;
  end

  // per-pair banks
  pcc_pair_bank #(.WIDTH(24)) u_receive_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(receive_write),
    .write_pair(receive_write_pair),
    .write_data(receive_write_data),
    .value(rx_state)
  );

  pcc_pair_bank #(.WIDTH(17)) u_reference_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(ref_write),
    .write_pair(ref_pair_x),
    .write_data({ref_count_new, ref_flag_new}),
    .value(ref_state)
  );

  for (genvar p = 0; p < pcc_pkg::PAIRS; p++) begin : g_split
    assign out_of_step[p] = ref_state[p][0];
  end

  // scan read
  assign scan_free = !ref_read;
  assign scan_blocks = shared_rx_state[23:12];
  assign scan_switch = shared_rx_state[7:1];
  assign scan_recorded = shared_rx_state[0];
  assign scan_reference = shared_ref_state[16:1];

  // outputs
  assign rx_busy = rx_valid_x;
  assign ref_busy = ref_valid_x;
  assign rearm_done = ref_rearm_x;

  assign sample_valid = rx_write;
  assign sample_pair = rx_pair_x;
  assign sample_slot = rx_count_x[1:0];
  assign sample_i = rx_i_x;
  assign sample_q = rx_q_x;

  assign reference_valid = ref_valid_x && ref_pair_x < 6'd48 && !ref_breach;
  assign reference_pair = ref_pair_x;
  assign reference_index = ref_count_x;
  assign reference_i = ref_i_x;
  assign reference_q = ref_q_x;

  assign rx_pair_error = rx_valid_x && rx_pair_x >= 6'd48;
  assign ref_pair_error = ref_valid_x && ref_pair_x >= 6'd48;
  assign start_error = rx_write && (rx_start_x != (rx_count_x[3:0] == 4'd0));
  assign breach = ref_breach && ref_pair_x < 6'd48;
  assign breach_pair = ref_pair_x;

endmodule
