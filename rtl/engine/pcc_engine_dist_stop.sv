module pcc_engine_dist_stop
  import pcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      in_valid,
  input  logic [DIST_W-1:0]         in_data,
  output logic                      out_valid,
  output logic [DIST_W-1:0]         out_data,

  // messages addressed to this engine
  output logic                      take_header,
  output logic                      take_receive,
  output logic                      take_reference,
  output logic                      take_grant,
  output logic [DIST_PAYLOAD_W-1:0] take_payload
);

  logic in_clk;
  logic out_clk;
  logic in_valid_q;
  dist_msg_t in_q;
  dist_msg_t forward;
  logic forward_valid;

  // entry register
  pcc_clock_gate u_in_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_q <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  // take or pass on
  assign take_header = in_valid_q && in_q.hops == 2'd0 && in_q.kind == DIST_HEADER;
  assign take_receive = in_valid_q && in_q.hops == 2'd0 && in_q.kind == DIST_RECEIVE;
  assign take_reference = in_valid_q && in_q.hops == 2'd0 && in_q.kind == DIST_REFERENCE;
  assign take_grant = in_valid_q && in_q.hops == 2'd0 && in_q.kind == DIST_CREDIT;
  assign take_payload = in_q.payload;

  assign forward_valid = in_valid_q && in_q.hops != 2'd0;

  always_comb begin
    forward = in_q;
    forward.hops = in_q.hops - 2'd1;
  end

  // exit register
  pcc_clock_gate u_out_gate (
    .clk(clk),
    .enable(forward_valid),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= forward;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_valid;
    end
  end

endmodule
