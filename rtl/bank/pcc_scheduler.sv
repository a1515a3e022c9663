module pcc_scheduler (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 reference_valid,
  input  logic [5:0]           reference_pair,
  input  logic [15:0]          reference_index,
  input  logic [7:0]           reference_i,
  input  logic [7:0]           reference_q,
  output logic [2:0]           queue_count,

  output logic [5:0]           scan_pair,
  input  logic                 scan_free,
  input  logic [11:0]          scan_blocks,
  input  logic [6:0]           scan_switch,
  input  logic                 scan_recorded,
  input  logic [15:0]          scan_reference,
  input  logic [5:0]           rearm_pair,
  output logic                 rearm_quiet,
  output logic [5:0]           check_pair,
  input  logic                 check_free,
  input  logic [15:0]          check_count,
  input  logic [47:0][3:0]     offset,
  input  logic [47:0][1:0]     runs,
  input  logic [2:0]           threshold,
  input  logic [2:0]           limit,

  input  logic [3:0]           reference_credit,
  input  logic                 reference_slot_free,
  output logic                 reference_accept,
  output logic [1:0]           reference_engine,
  output logic [3:0]           reference_local,
  output logic [15:0]          reference_message_index,
  output logic [7:0]           reference_message_i,
  output logic [7:0]           reference_message_q,

  input  logic [3:0]           header_credit,
  output logic                 header_take,
  output logic [1:0]           header_take_engine,
  output logic                 header_valid,
  output logic [1:0]           header_engine,
  output logic [5:0]           header_pair,
  output logic [96:0]          header_payload,
  input  logic                 header_sent,

  output logic                 state_request,
  output logic                 state_config,
  output logic [5:0]           state_pair,
  input  logic                 state_grant,
  input  logic                 state_valid,
  input  logic [63:0]          state_data,
  input  logic                 config_valid,
  input  logic [4:0]           config_value
);

  function automatic logic [1:0] engine_of(input logic [5:0] pair);
    if (pair >= 6'd36) begin
      return 2'd3;
    end else if (pair >= 6'd24) begin
      return 2'd2;
    end else if (pair >= 6'd12) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [5:0] first_pair(input logic [1:0] engine);
    return 6'(engine * pcc_pkg::LOCAL_PAIRS);
  endfunction

  // reference slots and window rule
  // A sample that waits for window room or for a credit keeps its slot while
  // the other slots are checked and taken, so it holds back no other pair.
  logic [3:0] slot_valid;
  logic [3:0][37:0] slot;
  logic [3:0][5:0] slot_pair;
  logic [3:0] slot_free;
  logic [3:0] slot_write;
  logic [3:0] slot_taken;
  logic [1:0] pick;
  logic pick_valid;
  logic check_start;
  logic check_valid;
  logic [1:0] check_slot;
  logic [37:0] checked;
  logic [5:0] head_pair;
  logic [15:0] head_index;
  logic [1:0] head_engine;
  logic [15:0] check_residual;
  logic [3:0] check_offset;
  logic [15:0] window_room;
  logic window_ok;
  logic [3:0] older;
  logic in_order;
  logic waiting;
  logic check_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, reference_valid} - {2'd0, reference_accept};
    end
  end

  // new sample into the lowest free slot
  // A slot whose sample is sent in this cycle is free for the next sample.
  assign slot_free = ~slot_valid | slot_taken;
  assign slot_write[0] = reference_valid && slot_free[0];
  assign slot_write[1] = reference_valid && slot_free[1] && !slot_free[0];
  assign slot_write[2] = reference_valid && slot_free[2] && slot_free[1:0] == 2'b00;
  assign slot_write[3] = reference_valid && slot_free[3] && slot_free[2:0] == 3'b000;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic slot_clk;
    logic [37:0] stored;

    assign slot_taken[k] = reference_accept && check_slot == 2'(k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[k] <= 1'b0;
      end else if (slot_write[k] || slot_taken[k]) begin
        slot_valid[k] <= slot_write[k];
      end
    end

    pcc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[k]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= {reference_pair, reference_index, reference_i, reference_q};
    end

    assign slot[k] = stored;
    assign slot_pair[k] = stored[37:32];

    // An older sample of the same pair is still held. The samples of one
    // pair in the slots are consecutive, so three index bits order them, and
    // the checked slot itself gives a step of zero.
    logic [2:0] index_step;

    assign index_step = head_index[2:0] - slot[k][18:16];
    assign older[k] = slot_valid[k] && slot_pair[k] == head_pair && index_step != 3'd0 && !index_step[2];
  end

  assign in_order = older == 4'd0;

  // checks start once the reset has acted
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(reference_valid && slot_free == 4'd0))
        else $error("pcc_scheduler: reference sample arrived with every slot taken");
    end
  end

  // next slot to check, round robin from the one after the last check
  always_comb begin
    pick = check_slot;
    pick_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (slot_valid[2'(check_slot + 3'(step))]) begin
        pick = 2'(check_slot + 3'(step));
        pick_valid = 1'b1;
      end
    end
  end

  // The counts of the picked pair are registered first and may be one cycle
  // old, which only delays an acceptance. The residual count is read through
  // the collection's port, so a cycle in which a residual arrives is skipped.
  assign check_pair = slot_pair[pick];

  // No check starts in a cycle with an acceptance, because the distribution
  // holds that sample in the next cycle and could take no other.
  assign check_start = pick_valid && check_free && !reference_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_slot <= 2'd0;
    end else begin
      check_valid <= check_start;
      if (check_start) begin
        check_slot <= pick;
      end
    end
  end

  pcc_clock_gate u_check_gate (
    .clk(clk),
    .enable(check_start),
    .test_enable(test_enable),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_residual <= check_count;
    check_offset <= offset[check_pair];
  end

  assign checked = slot[check_slot];
  assign head_pair = checked[37:32];
  assign head_index = checked[31:16];
  assign head_engine = engine_of(head_pair);

  // Taken only if index <= S - D + 45: the sample overwrites x(index - 80),
  // and a pass at or after S reads back to x(S - D - 34) allowing one move.
  assign window_room = check_residual + 16'(pcc_pkg::WINDOW - 35) - {12'd0, check_offset} - head_index;
  assign window_ok = $signed(window_room) >= 0;
  assign waiting = check_valid && !window_ok;
  assign reference_accept = check_valid && window_ok && in_order && reference_credit[head_engine] && reference_slot_free;
  assign reference_engine = head_engine;
  assign reference_local = 4'(head_pair - first_pair(head_engine));
  assign reference_message_index = head_index;
  assign reference_message_i = checked[15:8];
  assign reference_message_q = checked[7:0];

  // candidate: the waiting pair every other turn, round robin otherwise
  // The candidate's counts are read through the reference lane of the stream
  // counter, so the candidate holds in a cycle in which that lane loads. A
  // turn of the waiting pair that finds no failed check stays due, so that
  // checks that fail only at one phase of the turns still reach it.
  logic alternate;
  logic [1:0] scan_engine;
  logic [3:0] scan_local;
  logic use_waiting;
  logic s1_valid;
  logic s1_waiting;
  logic [5:0] s1_pair;
  logic [1:0] s1_engine;
  logic [3:0] s1_local;

  assign use_waiting = alternate && waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alternate <= 1'b0;
      scan_engine <= 2'd0;
      scan_local <= 4'd0;
      s1_valid <= 1'b0;
      s1_waiting <= 1'b0;
      s1_pair <= 6'd0;
      s1_engine <= 2'd0;
      s1_local <= 4'd0;
    end else if (scan_free) begin
      alternate <= !use_waiting;
      s1_valid <= 1'b1;
      s1_waiting <= use_waiting;
      if (use_waiting) begin
        s1_pair <= head_pair;
        s1_engine <= head_engine;
        s1_local <= reference_local;
      end else begin
        s1_pair <= first_pair(scan_engine) + {2'd0, scan_local};
        s1_engine <= scan_engine;
        s1_local <= scan_local;
        if (scan_local == 4'd11) begin
          scan_local <= 4'd0;
          scan_engine <= scan_engine + 1'b1;
        end else begin
          scan_local <= scan_local + 1'b1;
        end
      end
    end
  end

  // stage 2: the candidate's state
  // Only the low seven bits of each pair's dispatched block count are kept.
  // At most 64 complete blocks of a pair wait in the staging, so the full count
  // is the receive block count less the difference of the low bits.
  logic [47:0][6:0] dispatched;
  logic dispatch;
  logic s2_valid;
  logic [5:0] s2_pair;
  logic [1:0] s2_engine;
  logic [3:0] s2_local;
  logic [11:0] s2_blocks;
  logic [15:0] s2_reference;
  logic [6:0] s2_switch;
  logic s2_recorded;
  logic [6:0] s2_mark;
  logic [1:0] s2_runs;
  logic [3:0] s2_offset;
  logic [6:0] dispatched_load;
  logic [2:0] s2_waiting;
  logic [2:0] waiting_load;
  logic s2_waiting_turn;
  logic s2_clk;

  // samples of the candidate still in the slots
  // The reference count already includes them, so the dispatch rule takes
  // them off again.
  logic [3:0] waiting_match;

  for (genvar k = 0; k < 4; k++) begin : g_waiting
    assign waiting_match[k] = slot_valid[k] && slot_pair[k] == s1_pair;
  end

  assign waiting_load = {2'd0, waiting_match[0]} + {2'd0, waiting_match[1]} + {2'd0, waiting_match[2]}
                      + {2'd0, waiting_match[3]};

  // s3 fields used for the bypass of the dispatch count
  logic s3_valid;
  logic [5:0] s3_pair;
  logic [1:0] s3_engine;
  logic [3:0] s3_local;
  logic [11:0] s3_dispatched;

  assign scan_pair = s1_pair;

  assign dispatched_load = (dispatch && s3_pair == s1_pair) ? s3_dispatched[6:0] + 1'b1 : dispatched[s1_pair];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && s1_pair < 6'd48 && scan_free;
    end
  end

  pcc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid && scan_free),
    .test_enable(test_enable),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_pair <= s1_pair;
    s2_engine <= s1_engine;
    s2_local <= s1_local;
    s2_waiting_turn <= s1_waiting;
    s2_blocks <= scan_blocks;
    s2_reference <= scan_reference;
    s2_switch <= scan_switch;
    s2_recorded <= scan_recorded;
    s2_mark <= dispatched_load;
    s2_waiting <= waiting_load;
    s2_runs <= runs[s1_pair];
    s2_offset <= offset[s1_pair];
  end

  // stage 3: the dispatch rules
  logic [11:0] s2_dispatched;
  logic complete;
  logic [1:0] outstanding;
  logic busy;
  logic [3:0] back;
  logic [4:0] back_threshold;
  logic [15:0] reference_lead;
  logic [15:0] reference_margin;
  logic references_ok;
  logic [6:0] blocks_after;
  logic [6:0] blocks_since_switch;
  logic bypass;

  assign blocks_after = s2_blocks[6:0] - s2_mark;
  assign s2_dispatched = s2_blocks - {5'd0, blocks_after};
  assign complete = blocks_after != 7'd0;
  assign outstanding = s2_mark[1:0] - s2_runs;
  assign busy = outstanding != 2'd0;
  assign back = (s2_offset > {3'd0, busy}) ? s2_offset - {3'd0, busy} : 4'd0;
  assign back_threshold = 5'd16 - {1'b0, back};
  assign reference_lead = s2_reference - {s2_blocks, 4'd0};
  assign reference_margin = reference_lead + {5'd0, blocks_after, 4'd0} - {13'd0, s2_waiting}
                          - {11'd0, back_threshold};
  assign references_ok = $signed(reference_margin) >= 0;

  // Blocks completed from the recorded switch on carry the recorded flag,
  // older ones its other value. At most 64 blocks wait, so seven bits of the
  // block indices are enough.
  assign blocks_since_switch = s2_blocks[6:0] - s2_switch;
  assign bypass = (blocks_after <= blocks_since_switch) ? s2_recorded : !s2_recorded;

  // A pair to be rearmed is quiet when no block of it is outstanding, no
  // reference of it waits in a slot and its oldest complete block can be
  // sent neither as pass-through nor with its references.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm_quiet <= 1'b0;
    end else begin
      rearm_quiet <= s2_valid && s2_pair == rearm_pair && !busy && s2_waiting == 3'd0
                  && !(complete && (bypass || references_ok));
    end
  end

  logic s3_eligible;
  logic s3_continue;
  logic s3_bypass;
  logic s3_waiting_turn;
  logic s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !(dispatch && s3_pair == s2_pair);
    end
  end

  pcc_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(test_enable),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_pair <= s2_pair;
    s3_engine <= s2_engine;
    s3_local <= s2_local;
    s3_dispatched <= s2_dispatched;
    s3_eligible <= complete && outstanding != 2'd2 && (bypass || references_ok);
    s3_continue <= busy;
    s3_bypass <= bypass;
    s3_waiting_turn <= s2_waiting_turn;
  end

  // last header sent to each engine
  logic [3:0] last_valid;
  logic [3:0][3:0] last_local;
  logic follows_last;

  localparam logic [2:0] JOB_IDLE = 3'd0;
  localparam logic [2:0] JOB_CONFIG = 3'd1;
  localparam logic [2:0] JOB_CONFIG_WAIT = 3'd2;
  localparam logic [2:0] JOB_FETCH = 3'd3;
  localparam logic [2:0] JOB_WAIT = 3'd4;
  localparam logic [2:0] JOB_READY = 3'd5;

  logic [2:0] job;

  assign follows_last = last_valid[s3_engine] && last_local[s3_engine] == s3_local;

  // header held for the waiting pair
  // A waiting pair found ready on its own turn but not sent, for want of a
  // header credit or of the header job, keeps its engine's next header until
  // it reaches stage 3 again. Otherwise every credit that the engine frees can
  // fall on a round-robin turn and go to another of its pairs.
  logic ready_to_go;
  logic [3:0] held;
  logic [3:0][3:0] held_local;
  logic held_by_other;
  logic held_by_this;

  assign ready_to_go = s3_valid && s3_eligible && (!s3_continue || follows_last);
  assign held_by_this = held[s3_engine] && held_local[s3_engine] == s3_local;
  assign held_by_other = held[s3_engine] && !held_by_this;
  assign dispatch = ready_to_go && header_credit[s3_engine] && job == JOB_IDLE && !held_by_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 4'd0;
      held_local <= '0;
    end else if (s3_waiting_turn && ready_to_go && !dispatch && !held_by_other) begin
      held[s3_engine] <= 1'b1;
      held_local[s3_engine] <= s3_local;
    end else if (s3_valid && held_by_this && (dispatch || !ready_to_go)) begin
      held[s3_engine] <= 1'b0;
    end
  end

  assign header_take = dispatch;
  assign header_take_engine = s3_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 4'd0;
      last_local <= '0;
    end else if (dispatch) begin
      last_valid[s3_engine] <= 1'b1;
      last_local[s3_engine] <= s3_local;
    end
  end

  pcc_pair_bank #(.WIDTH(7)) u_dispatched_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(dispatch),
    .write_pair(s3_pair),
    .write_data(s3_dispatched[6:0] + 1'b1),
    .value(dispatched)
  );

  // header job
  // Every header reads its pair's CONFIG from the loop-state SRAM after the
  // dispatch, and a header that is not continued then reads the loop state.
  logic [3:0] header_local;
  logic [11:0] header_block;
  logic header_bypass;
  logic header_continue;
  logic [2:0] header_threshold;
  logic [2:0] header_limit;
  logic [4:0] header_config;
  logic config_clk;
  logic [63:0] header_state;
  logic header_clk;
  logic state_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= JOB_IDLE;
    end else begin
      case (job)
        JOB_IDLE: begin
          if (dispatch) begin
            job <= JOB_CONFIG;
          end
        end
        JOB_CONFIG: begin
          if (state_grant) begin
            job <= JOB_CONFIG_WAIT;
          end
        end
        JOB_CONFIG_WAIT: begin
          if (config_valid) begin
            job <= header_continue ? JOB_READY : JOB_FETCH;
          end
        end
        JOB_FETCH: begin
          if (state_grant) begin
            job <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          if (state_valid) begin
            job <= JOB_READY;
          end
        end
        JOB_READY: begin
          if (header_sent) begin
            job <= JOB_IDLE;
          end
        end
        default: begin
          job <= JOB_IDLE;
        end
      endcase
    end
  end

  pcc_clock_gate u_header_gate (
    .clk(clk),
    .enable(dispatch),
    .test_enable(test_enable),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_engine <= s3_engine;
    header_pair <= s3_pair;
    header_local <= s3_local;
    header_block <= s3_dispatched;
    header_bypass <= s3_bypass;
    header_continue <= s3_continue;
    header_threshold <= threshold;
    header_limit <= limit;
  end

  pcc_clock_gate u_config_gate (
    .clk(clk),
    .enable(job == JOB_CONFIG_WAIT && config_valid),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    header_config <= config_value;
  end

  // a continued header carries no state
  pcc_clock_gate u_state_gate (
    .clk(clk),
    .enable(dispatch || (job == JOB_WAIT && state_valid)),
    .test_enable(test_enable),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    header_state <= dispatch ? 64'd0 : state_data;
  end

  assign state_request = job == JOB_FETCH || job == JOB_CONFIG;
  assign state_config = job == JOB_CONFIG;
  assign state_pair = header_pair;
  assign header_valid = job == JOB_READY;
  assign header_payload = {header_local, header_block, 4'd0, header_config[3:0], header_config[4], header_bypass,
                           header_continue, header_threshold, header_limit, header_state};

endmodule
