module pcc_pair_bank #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit RESET_TO_INDEX = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   write_enable,
  input  logic [5:0]             write_pair,
  input  logic [WIDTH-1:0]       write_data,
  output logic [47:0][WIDTH-1:0] value
);

  // One clock gate per pair, all pairs share the write data. The gates are
  // also open during reset, so that the reset value is loaded even in a
  // simulation where the reset input never has a falling edge.
  for (genvar p = 0; p < pcc_pkg::PAIRS; p++) begin : g_pair
    logic pair_clk;
    logic [WIDTH-1:0] stored;

    pcc_clock_gate u_gate (
      .clk(clk),
      .enable((write_enable && write_pair == 6'(p)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= RESET_TO_INDEX ? WIDTH'(p) : RESET_VALUE;
      end else begin
        stored <= write_data;
      end
    end

    assign value[p] = stored;
  end

endmodule
