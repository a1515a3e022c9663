module pcc_engine_window
  import pcc_pkg::*;
#(
  parameter int LANES = 2,
  localparam int PHASES = 2 / LANES,
  localparam int SAMPLE_W = 2 * REF_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic                            clearing,
  input  logic [7:0]                      clear_count,

  // pass at issue: port B reads the two newest words
  input  logic                            issue_valid,
  // bit 4 and the phase serve one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                      issue_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                      issue_pair,
  input  logic [5:0]                      issue_word,
  input  logic                            issue_bypass,

  // pass at the address stage: port A streams the rest
  input  logic                            address_valid,
  // bit 4 and the phase serve one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                      address_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                      address_pair,
  input  logic [5:0]                      address_word,
  input  logic                            address_bypass,

  // pass at the lane stage
  input  logic                            lane_valid,
  // bit 4 and the phase serve one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                      lane_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            lane_m_odd,

  // reference queue head, taken into a staging register
  input  logic                            reference_valid,
  input  logic [4+INDEX_W+SAMPLE_W-1:0]   reference,
  output logic                            reference_pop,

  // newest reference sample written for a local pair
  input  logic [3:0]                      lookup_pair,
  output logic                            lookup_valid,
  output logic [INDEX_W-1:0]              lookup_index,
  output logic [2:0]                      lookup_wraps,

  // u_window
  output logic                            a_enable,
  output logic                            a_write,
  output logic [8:0]                      a_addr,
  input  logic [31:0]                     a_rdata,
  output logic                            b_enable,
  output logic                            b_write,
  output logic [8:0]                      b_addr,
  output logic [31:0]                     b_wdata,
  output logic [31:0]                     b_mask,
  input  logic [31:0]                     b_rdata,

  // samples for the lanes: filter x(n-d-k), update x(n-2-d-k)
  output logic [LANES-1:0][SAMPLE_W-1:0]  filter_sample,
  output logic [LANES-1:0][SAMPLE_W-1:0]  update_sample
);

  logic [3:0] reference_pair;
  logic [INDEX_W-1:0] reference_index;
  logic [SAMPLE_W-1:0] reference_sample;
  logic [2:0] reference_wraps;
  logic [LOCAL_PAIRS-1:0] newest_valid;
  logic [INDEX_W-1:0] newest_index [LOCAL_PAIRS];
  logic [2:0] newest_wraps [LOCAL_PAIRS];
  logic [3:0] issue_pair_index;
  logic [3:0] address_pair_index;
  logic [3:0] lane_pair_index;
  logic issue_phase_zero;
  logic address_phase_zero;
  logic lane_phase_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic lane_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  // pair index and phase of each token
  if (PHASES == 1) begin : g_one_phase
    assign issue_pair_index = issue_count[3:0];
    assign address_pair_index = address_count[3:0];
    assign lane_pair_index = lane_count[3:0];
    assign issue_phase_zero = 1'b1;
    assign address_phase_zero = 1'b1;
    assign lane_phase_last = 1'b1;
    assign lane_phase = 1'b0;
  end else begin : g_two_phases
    assign issue_pair_index = issue_count[4:1];
    assign address_pair_index = address_count[4:1];
    assign lane_pair_index = lane_count[4:1];
    assign issue_phase_zero = !issue_count[0];
    assign address_phase_zero = !address_count[0];
    assign lane_phase_last = lane_count[0];
    assign lane_phase = lane_count[0];
  end

  // Each pair's WINDOW_WORDS words are a ring of WINDOW samples, with x(m) in
  // the half that m's parity selects. Ring words 0 to 31 of a pair are at
  // pair * 32, words 32 to 39 at 384 + pair * 8.
  function automatic logic [8:0] ring_addr(logic [3:0] pair, logic [5:0] word);
    return word[5] ? {2'b11, pair, word[2:0]} : {pair, word[4:0]};
  endfunction

  function automatic logic [8:0] window_addr(logic [3:0] pair, logic [5:0] word, logic [4:0] back);
    logic [6:0] offset;
    offset = {1'b0, word} - {2'b0, back};
    if (offset[6]) begin
      offset = offset + 7'(WINDOW_WORDS);
    end
    return ring_addr(pair, offset[5:0]);
  endfunction

  // port A stream address, one cycle ahead so that reference writes can
  // be checked against it
  logic stream_enable;
  logic [8:0] stream_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 1'b0;
    end else begin
      stream_enable <= address_valid && address_phase_zero && !address_bypass;
    end
  end

  always_ff @(posedge clk) begin
    stream_addr <= window_addr(address_pair, address_word, 5'(address_pair_index) + 5'd2);
  end

  // port B: the two newest words of a pass, else a reference write
  logic newest_read;
  logic [8:0] newest_addr;
  logic [8:0] reference_addr;
  logic [3:0] head_pair;
  logic [INDEX_W-1:0] head_index;
  logic forward;
  logic prior_valid;
  logic [2:0] prior_wraps;
  logic prior_high;
  logic [2:0] head_wraps;
  logic reference_write;
  logic staged;
  logic stage_clk;

  assign newest_read = issue_valid && issue_phase_zero && !issue_bypass && issue_pair_index < 4'd2;
  assign newest_addr = window_addr(issue_pair, issue_word, 5'(issue_pair_index));

  // the macro has no conflict handling, so a write to the word that port A
  // reads next cycle is held for a cycle
  assign reference_write = !clearing && !newest_read && staged
                        && !(stream_enable && stream_addr == reference_addr);
  assign reference_pop = reference_valid && (!staged || reference_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (reference_pop) begin
      staged <= 1'b1;
    end else if (reference_write) begin
      staged <= 1'b0;
    end
  end

  pcc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(reference_pop),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  // A pair's index has wrapped when a sample with bit 15 clear follows one
  // with it set. The staged sample stands in for the pair's newest while it
  // is written in the cycle of the pop.
  assign head_pair = reference[4+INDEX_W+SAMPLE_W-1 -: 4];
  assign head_index = reference[INDEX_W+SAMPLE_W-1 -: INDEX_W];
  assign forward = staged && reference_pair == head_pair;
  assign prior_valid = forward || (head_pair < 4'(LOCAL_PAIRS) && newest_valid[head_pair]);
  assign prior_wraps = forward ? reference_wraps : newest_wraps[head_pair];
  assign prior_high = forward ? reference_index[INDEX_W-1] : newest_index[head_pair][INDEX_W-1];
  assign head_wraps = !prior_valid ? 3'd0
                    : (prior_high && !head_index[INDEX_W-1]) ? ((prior_wraps == 3'd4) ? 3'd0 : prior_wraps + 3'd1)
                    : prior_wraps;

  always_ff @(posedge stage_clk) begin
    {reference_pair, reference_index, reference_sample} <= reference;
    reference_wraps <= head_wraps;
    reference_addr <= ring_addr(head_pair, {window_row(head_index[INDEX_W-1:4], head_wraps), head_index[3:1]});
  end

  // port flops
  logic a_read;
  logic b_read;
  logic [SAMPLE_W-1:0] b_sample;
  logic b_high;
  logic b_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      a_read <= 1'b0;
      b_enable <= 1'b0;
      b_write <= 1'b0;
      b_read <= 1'b0;
    end else begin
      a_enable <= clearing || stream_enable;
      a_write <= clearing;
      a_read <= !clearing && stream_enable;
      b_enable <= clearing || newest_read || reference_write;
      b_write <= clearing || reference_write;
      b_read <= !clearing && newest_read;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= clearing ? {1'b0, clear_count} : stream_addr;
    b_addr <= clearing ? {1'b1, clear_count} : (newest_read ? newest_addr : reference_addr);
    b_sample <= clearing ? '0 : reference_sample;
    b_high <= clearing || reference_index[0];
    b_low <= clearing || !reference_index[0];
  end

  assign b_wdata = {b_sample, b_sample};
  assign b_mask = {{SAMPLE_W{b_high}}, {SAMPLE_W{b_low}}};

  // newest written index and wrap count per local pair
  for (genvar p = 0; p < LOCAL_PAIRS; p++) begin : g_newest
    logic newest_clk;
    logic [INDEX_W-1:0] index;
    logic [2:0] wraps;

    pcc_clock_gate u_gate (
      .clk(clk),
      .enable(reference_write && reference_pair == 4'(p)),
      .test_enable(test_enable),
      .gated_clk(newest_clk)
    );

    always_ff @(posedge newest_clk) begin
      index <= reference_index;
      wraps <= reference_wraps;
    end

    assign newest_index[p] = index;
    assign newest_wraps[p] = wraps;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= '0;
    end else if (reference_write && reference_pair < 4'(LOCAL_PAIRS)) begin
      newest_valid[reference_pair] <= 1'b1;
    end
  end

  assign lookup_valid = lookup_pair < 4'(LOCAL_PAIRS) && newest_valid[lookup_pair];
  assign lookup_index = newest_index[lookup_pair];
  assign lookup_wraps = newest_wraps[lookup_pair];

  // output registers, straight from the macro pins
  logic a_arrive;
  logic b_arrive;
  logic a_out_clk;
  logic b_out_clk;
  logic [31:0] a_word;
  logic [31:0] b_word;
  logic [31:0] b_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_arrive <= 1'b0;
      b_arrive <= 1'b0;
    end else begin
      a_arrive <= a_read;
      b_arrive <= b_read;
    end
  end

  pcc_clock_gate u_a_out_gate (
    .clk(clk),
    .enable(a_arrive),
    .test_enable(test_enable),
    .gated_clk(a_out_clk)
  );

  always_ff @(posedge a_out_clk) begin
    a_word <= a_rdata;
  end

  // port B reads come in pairs, newest word first
  pcc_clock_gate u_b_out_gate (
    .clk(clk),
    .enable(b_arrive),
    .test_enable(test_enable),
    .gated_clk(b_out_clk)
  );

  always_ff @(posedge b_out_clk) begin
    b_word <= b_rdata;
    b_first <= b_word;
  end

  // stream of words w(j), w(j+1), w(j+2) for tap pair j
  logic stream_clk;
  logic [31:0] stream_next;
  logic [31:0] stream_last;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [SAMPLE_W-1:0] word2_high;

  pcc_clock_gate u_stream_gate (
    .clk(clk),
    .enable(lane_valid && lane_phase_last),
    .test_enable(test_enable),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_next <= a_word;
    stream_last <= (lane_pair_index == 4'd0) ? b_word : stream_next;
  end

  assign word0 = (lane_pair_index == 4'd0) ? b_first : stream_last;
  assign word1 = (lane_pair_index == 4'd0) ? b_word : stream_next;
  assign word2_high = a_word[31:16];

  // sample select: even x(m) in the low half, odd in the high half
  logic [SAMPLE_W-1:0] filter0;
  logic [SAMPLE_W-1:0] filter1;
  logic [SAMPLE_W-1:0] update0;
  logic [SAMPLE_W-1:0] update1;

  always_comb begin
    if (lane_m_odd) begin
      filter0 = word0[31:16];
      filter1 = word0[15:0];
      update0 = word1[31:16];
      update1 = word1[15:0];
    end else begin
      filter0 = word0[15:0];
      filter1 = word1[31:16];
      update0 = word1[15:0];
      update1 = word2_high;
    end
  end

  // lane registers
  logic lane_clk;

  pcc_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  if (LANES == 2) begin : g_two_lanes
    always_ff @(posedge lane_clk) begin
      filter_sample[0] <= filter0;
      filter_sample[1] <= filter1;
      update_sample[0] <= update0;
      update_sample[1] <= update1;
    end
  end else begin : g_one_lane
    always_ff @(posedge lane_clk) begin
      filter_sample[0] <= lane_phase ? filter1 : filter0;
      update_sample[0] <= lane_phase ? update1 : update0;
    end
  end

endmodule
