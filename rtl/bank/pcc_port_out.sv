module pcc_port_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  output logic             empty,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_ready
);

  logic hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic ready_q;
  logic valid_q;
  logic hold_q;
  logic block_q;
  logic moved;
  logic port_enable;
  logic load;
  logic hold_clk;
  logic port_clk;

  // The ready pin drives only the enable of the output register. Whether
  // the holding register was moved out is worked out one cycle later from
  // registered copies, and a second load of the same entry is blocked.
  assign moved = (!valid_q || ready_q) && hold_q && !block_q;
  assign port_enable = !port_valid || port_ready;
  assign load = hold_valid && !moved;
  assign source_ready = !hold_valid || moved;
  assign empty = !hold_valid && !port_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      hold_q <= 1'b0;
      block_q <= 1'b0;
      hold_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      ready_q <= port_ready;
      valid_q <= port_valid;
      hold_q <= hold_valid;
      block_q <= moved;
      if (source_ready) begin
        hold_valid <= source_valid;
      end
      if (port_enable) begin
        port_valid <= load;
      end
    end
  end

  pcc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(source_ready && source_valid),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= source_data;
  end

  pcc_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable && load),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  // reset, so that the port's framing bits are known before the first transfer
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= hold_data;
    end
  end

endmodule
