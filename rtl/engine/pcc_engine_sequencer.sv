module pcc_engine_sequencer
  import pcc_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FREE_W = 3,
  localparam int PHASES = 2 / LANES,
  localparam int PASS_CYCLES = TAPS / LANES,
  localparam int STAGES = 2 * PHASES + 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       clear_done,

  // header queue; the running block keeps its header at the head until
  // its last pass is issued
  input  logic                       header_valid,
  input  header_t                    header,
  output logic                       header_pop,

  // receive queue
  input  logic                       receive_valid,
  input  logic [2*RX_W-1:0]          receive_sample,
  output logic                       receive_pop,

  // residual credit grants
  input  logic                       grant_valid,
  input  logic [3:0]                 grant_count,

  // send queue room
  input  logic [FREE_W-1:0]          send_free,
  output logic [1:0]                 send_reserve,

  // loop state held from the last block
  input  logic [3:0]                 held_offset,
  input  logic [4:0]                 held_base,
  input  logic [3:0]                 held_drift,
  input  logic                       held_dir,
  input  logic                       held_old_valid,

  // newest reference sample of the candidate pair
  output logic [3:0]                 lookup_pair,
  input  logic                       lookup_valid,
  input  logic [INDEX_W-1:0]         lookup_index,
  input  logic [2:0]                 lookup_wraps,

  // one token a cycle of a pass, delayed by stage
  output logic [STAGES-1:0]          token_valid,
  output logic [STAGES-1:0][4:0]     token_count,

  // running block, with the state it started from
  output logic [3:0]                 block_pair,
  output logic                       block_bypass,
  output logic                       block_cont,
  output logic [2:0]                 block_threshold,
  output logic [2:0]                 block_limit,
  output loop_state_t                block_state,

  // pass at issue
  output logic [3:0]                 issue_pair,
  output logic [3:0]                 issue_pass,
  output logic [5:0]                 issue_word,
  output logic                       issue_bypass,
  output logic                       issue_update,
  output logic                       issue_cont,

  // pass at the address stage
  output logic [3:0]                 address_pair,
  output logic [5:0]                 address_word,
  output logic [4:0]                 address_base,
  output logic                       address_bypass,
  output logic                       address_wrap,
  output logic                       address_dir,

  // pass at the lane stage
  output logic                       lane_base_odd,
  output logic                       lane_m_odd,
  output logic                       lane_wrap,
  output logic                       lane_dir,

  // pass at the product sums
  output logic                       energy_enable,
  output logic                       energy_first_pass,
  output logic [3:0]                 sum_step,

  // pass at the write-back
  output logic [3:0]                 write_pair,
  output logic [4:0]                 write_base,

  // pass at the residual
  output logic [3:0]                 residual_pair,
  output logic [3:0]                 residual_pass,
  output logic                       residual_bypass,
  output logic [2*RX_W-1:0]          residual_sample
);

  localparam int LAST = PASS_CYCLES - 1;
  localparam int ADDRESS = 2 * PHASES - 1;
  localparam int LANE = 2 * PHASES + 3;
  localparam int SUM = LANE + 2;
  localparam int ACCUMULATE = LANE + 3;
  localparam int RESIDUAL = LANE + 4;

  logic active;
  logic [4:0] count;
  logic start;
  logic [3:0] credit;

  logic block_open;
  logic [3:0] next_pass;
  logic [3:0] block_offset;
  logic [4:0] block_base;
  logic [3:0] block_drift;
  logic block_dir;
  logic [INDEX_W-1:0] block_m;
  logic receive_ready;
  logic [2*RX_W-1:0] receive_head;
  logic [3:0] head_offset;
  logic [4:0] head_base;
  logic [3:0] head_drift;
  logic head_dir;
  logic head_old_valid;

  logic candidate_valid;
  logic [INDEX_W-1:0] candidate_m;
  logic candidate_last;

  logic r1_valid;
  logic r1_new;
  logic [3:0] r1_pair;
  logic [INDEX_W-1:0] r1_m;
  logic r1_bypass;
  logic r1_last;
  logic [INDEX_W-1:0] r1_lead;
  logic [2:0] r1_wraps;
  logic r2_ready;
  logic r2_new;
  logic [3:0] r2_pair;
  logic r2_m_odd;
  logic [5:0] r2_word;
  logic r2_far;
  logic r2_bypass;
  logic r2_last;
  logic [1:0] need;

  logic issue_m_odd;
  logic [5:0] issue_word_reg;
  logic [4:0] issue_base;
  logic [3:0] issue_step;
  logic issue_wrap;
  logic issue_dir;
  logic [2*RX_W-1:0] issue_sample;

  logic [STAGES-1:1] delay_valid;
  logic [STAGES-1:1][4:0] delay_count;

  // candidate for the next pass: the running block, else the next header
  assign head_offset = header.cont ? held_offset : header.state.offset;
  assign head_base = header.cont ? held_base : header.state.base;
  assign head_drift = header.cont ? held_drift : header.state.drift;
  assign head_dir = header.cont ? held_dir : header.state.dir;
  assign head_old_valid = header.cont ? held_old_valid : header.state.old_valid;
  assign candidate_valid = block_open || header_valid;
  assign candidate_m = block_open ? block_m + INDEX_W'(next_pass) : header.start - INDEX_W'(head_offset);
  assign candidate_last = block_open && next_pass == 4'd15;

  // readiness, two stages behind the candidate; the candidate only changes
  // at a pass start, at least a pass before the next decision
  assign lookup_pair = r1_pair;
  assign r1_lead = lookup_index - r1_m;

  // window word of x(m), one wrap back if m precedes the newest's wrap
  assign r1_wraps = (r1_m[INDEX_W-1] && !lookup_index[INDEX_W-1]) ? ((lookup_wraps == 3'd0) ? 3'd4 : lookup_wraps - 3'd1)
                  : lookup_wraps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_ready <= 1'b0;
    end else begin
      r1_valid <= candidate_valid;
      r2_ready <= r1_valid && (r1_bypass || (lookup_valid && !r1_lead[INDEX_W-1]));
    end
  end

  always_ff @(posedge clk) begin
    r1_new <= !block_open;
    r1_pair <= header.pair;
    r1_m <= candidate_m;
    r1_bypass <= header.bypass;
    r1_last <= candidate_last;

    r2_new <= r1_new;
    r2_pair <= r1_pair;
    r2_m_odd <= r1_m[0];
    r2_word <= {window_row(r1_m[INDEX_W-1:4], r1_wraps), r1_m[3:1]};
    r2_far <= r1_lead >= INDEX_W'(WINDOW);
    r2_bypass <= r1_bypass;
    r2_last <= r1_last;
  end

  // receive queue head, registered; a pop is at least a pass before the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_ready <= 1'b0;
    end else begin
      receive_ready <= receive_valid;
    end
  end

  always_ff @(posedge clk) begin
    receive_head <= receive_sample;
  end

  // pass start
  assign need = r2_last ? 2'd2 : 2'd1;
  assign start = clear_done && (!active || count == 5'(LAST)) && r2_ready && receive_ready
              && credit != '0 && send_free >= FREE_W'(need);

  assign header_pop = start && r2_last;
  assign receive_pop = start;
  assign send_reserve = start ? need : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      count <= '0;
    end else if (active && count == 5'(LAST)) begin
      active <= 1'b0;
    end else if (active) begin
      count <= count + 5'd1;
    end
  end

  // residual credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit + (grant_valid ? grant_count : 4'd0) - 4'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_valid && {1'b0, credit} + {1'b0, grant_count} > 5'(RESIDUAL_SLOTS)))
        else $error("sequencer: residual credit overflow");
    end
  end

  // x(m) must be among the pair's last WINDOW samples
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && !r2_bypass && r2_far))
        else $error("sequencer: pass read beyond the window");
    end
  end

  // block bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      next_pass <= '0;
    end else if (start && r2_new) begin
      block_open <= 1'b1;
      next_pass <= 4'd1;
    end else if (start) begin
      block_open <= !r2_last;
      next_pass <= next_pass + 4'd1;
    end
  end

  // window position the block started from: its own or the held one
  logic block_clk;

  pcc_clock_gate u_block_gate (
    .clk(clk),
    .enable(start && r2_new),
    .test_enable(test_enable),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_offset <= head_offset;
    block_base <= head_base;
    block_drift <= head_drift;
    block_dir <= head_dir;
    block_m <= header.start - INDEX_W'(head_offset);
    block_threshold <= header.threshold;
    block_limit <= header.limit;
  end

  assign block_pair = header.pair;
  assign block_bypass = header.bypass;
  assign block_cont = header.cont;

  always_comb begin
    block_state = header.state;
    block_state.offset = block_offset;
    block_state.base = block_base;
    block_state.drift = block_drift;
    block_state.dir = block_dir;
  end

  // pass context at issue
  logic issue_clk;

  pcc_clock_gate u_issue_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_pair <= r2_pair;
    issue_pass <= r2_new ? 4'd0 : next_pass;
    issue_m_odd <= r2_m_odd;
    issue_word_reg <= r2_word;
    issue_bypass <= r2_bypass;
    issue_update <= header.adapt && !r2_bypass;
    issue_cont <= header.cont;
    issue_base <= r2_new ? head_base : block_base;
    issue_step <= header.step;
    issue_wrap <= r2_new && !r2_bypass && !head_old_valid;
    issue_dir <= head_dir;
    issue_sample <= receive_head;
  end

  assign issue_word = issue_word_reg;

  // tokens
  logic token_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[STAGES-2:1], active};
    end
  end

  pcc_clock_gate u_token_gate (
    .clk(clk),
    .enable(active || delay_valid != '0),
    .test_enable(test_enable),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    delay_count <= {delay_count[STAGES-2:1], count};
  end

  assign token_valid = {delay_valid, active};
  assign token_count = {delay_count, count};

  // stage contexts, each loaded from the issue context one cycle before
  // the first token of its pass reaches the stage
  logic address_clk;
  logic lane_clk;
  logic energy_clk;
  logic write_clk;
  logic residual_clk;

  pcc_clock_gate u_address_gate (
    .clk(clk),
    .enable(token_valid[ADDRESS-1] && token_count[ADDRESS-1] == 5'd0),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_pair <= issue_pair;
    address_word <= issue_word_reg;
    address_base <= issue_base;
    address_bypass <= issue_bypass;
    address_wrap <= issue_wrap;
    address_dir <= issue_dir;
  end

  pcc_clock_gate u_lane_gate (
    .clk(clk),
    .enable(token_valid[LANE-1] && token_count[LANE-1] == 5'd0),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_base_odd <= issue_base[0];
    lane_m_odd <= issue_m_odd;
    lane_wrap <= issue_wrap;
    lane_dir <= issue_dir;
  end

  pcc_clock_gate u_energy_gate (
    .clk(clk),
    .enable(token_valid[SUM-1] && token_count[SUM-1] == 5'd0),
    .test_enable(test_enable),
    .gated_clk(energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy_enable <= issue_pass == 4'd0 && !issue_bypass;
    energy_first_pass <= issue_pass == 4'd0;
    sum_step <= issue_step;
  end

  pcc_clock_gate u_write_gate (
    .clk(clk),
    .enable(token_valid[ACCUMULATE-1] && token_count[ACCUMULATE-1] == 5'd0),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_pair <= issue_pair;
    write_base <= issue_base;
  end

  pcc_clock_gate u_residual_gate (
    .clk(clk),
    .enable(token_valid[RESIDUAL-1] && token_count[RESIDUAL-1] == 5'd0),
    .test_enable(test_enable),
    .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_pair <= issue_pair;
    residual_pass <= issue_pass;
    residual_bypass <= issue_bypass;
    residual_sample <= issue_sample;
  end

endmodule
