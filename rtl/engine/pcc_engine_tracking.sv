module pcc_engine_tracking
  import pcc_pkg::*;
#(
  parameter int LANES = 2,
  localparam int PHASES = 2 / LANES,
  localparam int PASS_CYCLES = TAPS / LANES
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // tap energies of pass 0
  input  logic                           square_valid,
  input  logic [LANES-1:0][2*COEF_W-1:0] lane_coef,
  input  logic                           energy_valid,
  input  logic [4:0]                     energy_count,
  input  logic                           energy_enable,
  input  logic                           energy_first_pass,

  // running block
  input  logic [2:0]                     threshold,
  input  logic [2:0]                     limit,
  input  logic                           bypass,
  input  logic [3:0]                     start_offset,
  input  logic [4:0]                     start_base,
  input  logic [3:0]                     start_drift,
  input  logic                           start_dir,

  // window position for the block end
  output logic                           decision_valid,
  output logic [3:0]                     offset,
  output logic [4:0]                     base,
  output logic [3:0]                     drift,
  output logic                           dir,
  output logic                           moved,
  output logic                           edge_hit,
  output logic                           edge_dir
);

  localparam int SQUARE_W = 16;
  localparam int HALF_W = 19;
  localparam int TOTAL_W = 21;
  localparam int DIFF_W = 22;

  // q = (c_i >>> 8)^2 + (c_q >>> 8)^2
  logic square_clk;
  logic [LANES-1:0][SQUARE_W-1:0] square;

  pcc_clock_gate u_square_gate (
    .clk(clk),
    .enable(square_valid),
    .test_enable(test_enable),
    .gated_clk(square_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_square
    logic signed [7:0] high_i;
    logic signed [7:0] high_q;

    assign high_i = lane_coef[l][2*COEF_W-1:2*COEF_W-8];
    assign high_q = lane_coef[l][COEF_W-1:COEF_W-8];

    always_ff @(posedge square_clk) begin
      square[l] <= SQUARE_W'(high_i * high_i) + SQUARE_W'(high_q * high_q);
    end
  end

  // sums: early over k 0..13, late over k 18..31, total over all
  logic [3:0] pair_index;
  logic first;
  logic last;
  logic [SQUARE_W:0] pair_sum;
  logic energy_clk;
  logic [HALF_W-1:0] early;
  logic [HALF_W-1:0] late;
  logic [TOTAL_W-1:0] total;

  if (PHASES == 1) begin : g_one_phase
    assign pair_index = energy_count[3:0];
  end else begin : g_two_phases
    assign pair_index = energy_count[4:1];
  end

  assign first = energy_count == 5'd0;
  assign last = energy_count == 5'(PASS_CYCLES - 1);

  always_comb begin
    pair_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      pair_sum = pair_sum + (SQUARE_W+1)'(square[l]);
    end
  end

  pcc_clock_gate u_energy_gate (
    .clk(clk),
    .enable(energy_valid && energy_enable),
    .test_enable(test_enable),
    .gated_clk(energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    early <= (first ? '0 : early) + ((pair_index <= 4'd6) ? HALF_W'(pair_sum) : '0);
    late <= (first ? '0 : late) + ((pair_index >= 4'd9) ? HALF_W'(pair_sum) : '0);
    total <= (first ? '0 : total) + TOTAL_W'(pair_sum);
  end

  // decision, two stages after the last tap of pass 0
  logic decide1;
  logic decide2;
  logic signed [DIFF_W-1:0] margin;
  logic signed [DIFF_W-1:0] late_lead;
  logic signed [DIFF_W-1:0] early_lead;
  logic late_heavy;
  logic early_heavy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide1 <= 1'b0;
      decide2 <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      decide1 <= energy_valid && last && energy_first_pass;
      decide2 <= decide1;
      decision_valid <= decide2;
    end
  end

  // late heavy: late - early > total >> T; early heavy: early - late > total >> T
  assign margin = DIFF_W'(total >> threshold);
  assign late_lead = DIFF_W'(late) - DIFF_W'(early) - margin;
  assign early_lead = DIFF_W'(early) - DIFF_W'(late) - margin;

  logic compare_clk;

  pcc_clock_gate u_compare_gate (
    .clk(clk),
    .enable(decide1),
    .test_enable(test_enable),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    late_heavy <= late_lead > DIFF_W'(0);
    early_heavy <= early_lead > DIFF_W'(0);
  end

  // drift counter and window move
  logic signed [4:0] drift_now;
  logic signed [4:0] drift_next;
  logic signed [4:0] bound;
  logic [3:0] next_offset;
  logic [4:0] next_base;
  logic [3:0] next_drift;
  logic next_dir;
  logic next_moved;
  logic next_edge_hit;
  logic next_edge_dir;

  assign drift_now = 5'($signed(start_drift));
  assign bound = 5'(limit);

  always_comb begin
    if (late_heavy) begin
      drift_next = drift_now + 5'sd1;
    end else if (early_heavy) begin
      drift_next = drift_now - 5'sd1;
    end else if (drift_now > 5'sd0) begin
      drift_next = drift_now - 5'sd1;
    end else if (drift_now < 5'sd0) begin
      drift_next = drift_now + 5'sd1;
    end else begin
      drift_next = drift_now;
    end
  end

  always_comb begin
    next_offset = start_offset;
    next_base = start_base;
    next_drift = start_drift;
    next_dir = start_dir;
    next_moved = 1'b0;
    next_edge_hit = 1'b0;
    next_edge_dir = 1'b0;
    if (!bypass && limit != 3'd0) begin
      if (drift_next >= bound) begin
        if (start_offset == 4'd15) begin
          next_edge_hit = 1'b1;
          next_edge_dir = 1'b1;
          next_drift = bound[3:0];
        end else begin
          next_offset = start_offset + 4'd1;
          next_base = start_base + 5'd1;
          next_drift = 4'd0;
          next_dir = 1'b1;
          next_moved = 1'b1;
        end
      end else if (drift_next <= -bound) begin
        if (start_offset == 4'd0) begin
          next_edge_hit = 1'b1;
          next_drift = 4'(-bound);
        end else begin
          next_offset = start_offset - 4'd1;
          next_base = start_base - 5'd1;
          next_drift = 4'd0;
          next_dir = 1'b0;
          next_moved = 1'b1;
        end
      end else begin
        next_drift = drift_next[3:0];
      end
    end
  end

  logic result_clk;

  pcc_clock_gate u_result_gate (
    .clk(clk),
    .enable(decide2),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    offset <= next_offset;
    base <= next_base;
    drift <= next_drift;
    dir <= next_dir;
    moved <= next_moved;
    edge_hit <= next_edge_hit;
    edge_dir <= next_edge_dir;
  end

endmodule
