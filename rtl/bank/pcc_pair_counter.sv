module pcc_pair_counter #(
  parameter int WIDTH = 16,
  parameter bit STICKY = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   event_valid,
  input  logic [5:0]             event_pair,
  input  logic                   access_request,
  input  logic                   access_clear,
  input  logic [5:0]             access_pair,
  output logic                   access_accept,
  output logic                   read_done,
  output logic [WIDTH-1:0]       read_data
);

  // With STICKY set, bit 0 is a flag set by every event and the bits above
  // it count; otherwise all bits count. Both saturate.
  localparam int COUNT_W = STICKY ? WIDTH - 1 : WIDTH;

  logic take_valid;
  logic take_clear;
  logic take_read;
  logic [5:0] take_pair;
  logic write_valid;
  logic write_clear;
  logic write_read;
  logic [5:0] write_pair;
  logic [WIDTH-1:0] write_old;
  logic [WIDTH-1:0] write_new;
  logic [COUNT_W-1:0] new_count;
  logic [WIDTH-1:0] old_load;
  logic take_clk;
  logic write_clk;
  logic [47:0][WIDTH-1:0] value;

  // A ring access waits for a cycle without an event. A read takes the same
  // path as an increment, so the bank has a single read port, and its value
  // is ready two cycles after the access is taken.
  assign access_accept = access_request && !event_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      take_valid <= event_valid || access_accept;
      write_valid <= take_valid;
    end
  end

  pcc_clock_gate u_take_gate (
    .clk(clk),
    .enable(event_valid || access_accept),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_clear <= !event_valid && access_clear;
    take_read <= !event_valid && !access_clear;
    take_pair <= event_valid ? event_pair : access_pair;
  end

  // a pair over 47 is never written, so its read is left free
  assign old_load = (write_valid && !write_read && write_pair == take_pair) ? write_new : value[take_pair];

  pcc_clock_gate u_write_gate (
    .clk(clk),
    .enable(take_valid),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_clear <= take_clear;
    write_read <= take_read;
    write_pair <= take_pair;
    write_old <= old_load;
  end

  assign new_count = (&write_old[WIDTH-1:WIDTH-COUNT_W]) ? write_old[WIDTH-1:WIDTH-COUNT_W]
                                                         : write_old[WIDTH-1:WIDTH-COUNT_W] + 1'b1;

  if (STICKY) begin : g_sticky
    assign write_new = write_clear ? '0 : {new_count, 1'b1};
  end else begin : g_plain
    assign write_new = write_clear ? '0 : new_count;
  end

  assign read_done = write_valid && write_read;
  assign read_data = write_old;

  pcc_pair_bank #(.WIDTH(WIDTH)) u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(write_valid && !write_read && write_pair < 6'd48),
    .write_pair(write_pair),
    .write_data(write_new),
    .value(value)
  );

endmodule
