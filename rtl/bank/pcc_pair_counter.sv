module pcc_pair_counter #(
  parameter int WIDTH = 16,
  parameter bit STICKY = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   event_valid,
  input  logic [5:0]             event_pair,
  input  logic                   clear_request,
  input  logic [5:0]             clear_pair,
  output logic                   clear_accept,
  output logic [47:0][WIDTH-1:0] value
);

  // With STICKY set, bit 0 is a flag set by every event and the bits above
  // it count; otherwise all bits count. Both saturate.
  localparam int COUNT_W = STICKY ? WIDTH - 1 : WIDTH;

  logic take_valid;
  logic take_clear;
  logic [5:0] take_pair;
  logic write_valid;
  logic write_clear;
  logic [5:0] write_pair;
  logic [COUNT_W-1:0] write_old;
  logic [WIDTH-1:0] write_new;
  logic [COUNT_W-1:0] new_count;
  logic [COUNT_W-1:0] old_load;
  logic take_clk;
  logic write_clk;

  // a clear waits for a cycle without an event
  assign clear_accept = clear_request && !event_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      take_valid <= event_valid || clear_accept;
      write_valid <= take_valid;
    end
  end

  pcc_clock_gate u_take_gate (
    .clk(clk),
    .enable(event_valid || clear_accept),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_clear <= !event_valid;
    take_pair <= event_valid ? event_pair : clear_pair;
  end

  logic [47:0][COUNT_W-1:0] count;

  for (genvar p = 0; p < pcc_pkg::PAIRS; p++) begin : g_count
    assign count[p] = value[p][WIDTH-1:WIDTH-COUNT_W];
  end

  assign old_load = (write_valid && write_pair == take_pair) ? write_new[WIDTH-1:WIDTH-COUNT_W] : count[take_pair];

  pcc_clock_gate u_write_gate (
    .clk(clk),
    .enable(take_valid),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_clear <= take_clear;
    write_pair <= take_pair;
    write_old <= old_load;
  end

  assign new_count = (&write_old) ? write_old : write_old + 1'b1;

  if (STICKY) begin : g_sticky
    assign write_new = write_clear ? '0 : {new_count, 1'b1};
  end else begin : g_plain
    assign write_new = write_clear ? '0 : new_count;
  end

  pcc_pair_bank #(.WIDTH(WIDTH)) u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(write_valid && write_pair < 6'd48),
    .write_pair(write_pair),
    .write_data(write_new),
    .value(value)
  );

endmodule
