// The flops update by nonblocking assignment, so that a flop further down a clock tree still takes the
// value from before the edge. Under Verilator the kit's own models of these cells never load a value.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end
endmodule

// transparent while GATE_N is low
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output reg Q;
  input D, GATE_N, RESET_B;

  always @* begin
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
  end
endmodule

// enable latched while CLK is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @* begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_1 (X, A0, A1, S);
  output X;
  input A0, A1, S;

  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input A0, A1, S;

  assign X = S ? A1 : A0;
endmodule
