module pcc_port_in #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  output logic             port_ready,
  input  logic             ready_next,
  output logic             take,
  output logic [WIDTH-1:0] data
);

  logic valid_q;
  logic ready_q;
  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      port_ready <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= port_valid;
      port_ready <= ready_next;
      ready_q <= port_ready;
    end
  end

  // data pins are sampled only at edges where ready was high
  pcc_clock_gate u_gate (
    .clk(clk),
    .enable(port_ready),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= port_data;
  end

  assign take = valid_q && ready_q;

endmodule
