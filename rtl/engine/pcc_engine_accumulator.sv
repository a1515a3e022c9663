module pcc_engine_accumulator
  import pcc_pkg::*;
#(
  parameter int LANES = 2,
  localparam int PASS_CYCLES = TAPS / LANES,
  localparam int PRODUCT_W = 22
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // accumulate stage
  input  logic                              sum_valid,
  input  logic [4:0]                        sum_count,
  input  logic [LANES-1:0][2*PRODUCT_W-1:0] product,

  // residual stage
  input  logic                              residual_valid_in,
  input  logic [4:0]                        residual_count,
  input  logic [3:0]                        pass_pair,
  input  logic [3:0]                        pass_index,
  input  logic                              pass_bypass,
  input  logic [2*RX_W-1:0]                 pass_sample,

  output logic                              residual_valid,
  output logic [3:0]                        residual_pair,
  output logic [3:0]                        residual_pass,
  output logic                              residual_bypass,
  output logic [2*RX_W-1:0]                 residual
);

  // three-input add, acc + lane 0 + lane 1, in I and in Q
  logic sum_clk;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic signed [ACC_W-1:0] next_i;
  logic signed [ACC_W-1:0] next_q;
  logic first;

  assign first = sum_count == 5'd0;

  always_comb begin
    next_i = first ? '0 : acc_i;
    next_q = first ? '0 : acc_q;
    for (int l = 0; l < LANES; l++) begin
      next_i = next_i + ACC_W'($signed(product[l][2*PRODUCT_W-1:PRODUCT_W]));
      next_q = next_q + ACC_W'($signed(product[l][PRODUCT_W-1:0]));
    end
  end

  pcc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    acc_i <= next_i;
    acc_q <= next_q;
  end

  // est = (acc + 256) >>> 9, residual = sat12(r - est), as one add with carry
  logic last;
  logic signed [RX_W-1:0] sample_i;
  logic signed [RX_W-1:0] sample_q;
  logic [RX_W-1:0] value_i;
  logic [RX_W-1:0] value_q;

  assign last = residual_count == 5'(PASS_CYCLES - 1);
  assign sample_i = pass_sample[2*RX_W-1:RX_W];
  assign sample_q = pass_sample[RX_W-1:0];

  function automatic logic [RX_W-1:0] subtract(input logic signed [RX_W-1:0] sample,
                                               input logic [ACC_W-1:8] acc);
    logic signed [ACC_W-9:0] difference;
    difference = (ACC_W-8)'(sample) + (ACC_W-8)'($signed(~acc[ACC_W-1:9])) + (ACC_W-8)'(!acc[8]);
    if (difference > (ACC_W-8)'(2047)) begin
      return 12'h7ff;
    end
    if (difference < -(ACC_W-8)'(2048)) begin
      return 12'h800;
    end
    return difference[RX_W-1:0];
  endfunction

  assign value_i = pass_bypass ? sample_i : subtract(sample_i, acc_i[ACC_W-1:8]);
  assign value_q = pass_bypass ? sample_q : subtract(sample_q, acc_q[ACC_W-1:8]);

  logic residual_clk;

  pcc_clock_gate u_residual_gate (
    .clk(clk),
    .enable(residual_valid_in && last),
    .test_enable(test_enable),
    .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= {value_i, value_q};
    residual_pair <= pass_pair;
    residual_pass <= pass_index;
    residual_bypass <= pass_bypass;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= residual_valid_in && last;
    end
  end

endmodule
