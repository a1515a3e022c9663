module pcc_engine_lane
  import pcc_pkg::*;
#(
  localparam int SAMPLE_W = 2 * REF_W,
  localparam int PRODUCT_W = 22,
  localparam int SCALED_W = 14
) (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    product_valid,
  input  logic                    sum_valid,

  input  logic [2*COEF_W-1:0]     coef,
  input  logic [SAMPLE_W-1:0]     filter_sample,
  input  logic [SAMPLE_W-1:0]     update_sample,
  input  logic [2*RX_W-1:0]       error,
  input  logic [3:0]              step,

  // rounded product R = (P + 2) >>> 2, and g >>> (s+7) of the gradient
  // g = e * conj(x)
  output logic [2*PRODUCT_W-1:0]  product,
  output logic [2*SCALED_W-1:0]   gradient
);

  localparam int FULL_W = COEF_W + REF_W;
  localparam int ERROR_FULL_W = RX_W + REF_W;
  localparam int SUM_W = PRODUCT_W + 2;
  localparam int GRADIENT_W = 21;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(2);

  logic signed [COEF_W-1:0] coef_i;
  logic signed [COEF_W-1:0] coef_q;
  logic signed [REF_W-1:0] filter_i;
  logic signed [REF_W-1:0] filter_q;
  logic signed [REF_W-1:0] update_i;
  logic signed [REF_W-1:0] update_q;
  logic signed [RX_W-1:0] error_i;
  logic signed [RX_W-1:0] error_q;

  assign coef_i = coef[2*COEF_W-1:COEF_W];
  assign coef_q = coef[COEF_W-1:0];
  assign filter_i = filter_sample[SAMPLE_W-1:REF_W];
  assign filter_q = filter_sample[REF_W-1:0];
  assign update_i = update_sample[SAMPLE_W-1:REF_W];
  assign update_q = update_sample[REF_W-1:0];
  assign error_i = error[2*RX_W-1:RX_W];
  assign error_q = error[RX_W-1:0];

  // first stage: the eight real products, sixteen by eight and twelve by eight
  logic product_clk;
  logic signed [FULL_W-1:0] ii;
  logic signed [FULL_W-1:0] qq;
  logic signed [FULL_W-1:0] iq;
  logic signed [FULL_W-1:0] qi;
  logic signed [ERROR_FULL_W-1:0] ei_xi;
  logic signed [ERROR_FULL_W-1:0] eq_xq;
  logic signed [ERROR_FULL_W-1:0] eq_xi;
  logic signed [ERROR_FULL_W-1:0] ei_xq;

  pcc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    ii <= FULL_W'(coef_i * filter_i);
    qq <= FULL_W'(coef_q * filter_q);
    iq <= FULL_W'(coef_i * filter_q);
    qi <= FULL_W'(coef_q * filter_i);
    ei_xi <= ERROR_FULL_W'(error_i * update_i);
    eq_xq <= ERROR_FULL_W'(error_q * update_q);
    eq_xi <= ERROR_FULL_W'(error_q * update_i);
    ei_xq <= ERROR_FULL_W'(error_i * update_q);
  end

  // second stage: complex sums and product rounding
  logic sum_clk;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [GRADIENT_W-1:0] gradient_i;
  logic signed [GRADIENT_W-1:0] gradient_q;
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;

  assign sum_i = SUM_W'(ii) - SUM_W'(qq) + ROUND;
  assign sum_q = SUM_W'(iq) + SUM_W'(qi) + ROUND;
  assign gradient_i = GRADIENT_W'(ei_xi) + GRADIENT_W'(eq_xq);
  assign gradient_q = GRADIENT_W'(eq_xi) - GRADIENT_W'(ei_xq);
  assign scaled_i = SCALED_W'(gradient_i >>> 7) >>> step;
  assign scaled_q = SCALED_W'(gradient_q >>> 7) >>> step;

  pcc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product <= {PRODUCT_W'(sum_i >>> 2), PRODUCT_W'(sum_q >>> 2)};
    gradient <= {scaled_i, scaled_q};
  end

endmodule
