module pcc_ring_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        request,
  input  logic        held_write,
  input  logic [15:0] held_address,
  input  logic [15:0] held_data,
  output logic        acknowledge,
  output logic [15:0] response_data,
  output logic        alive,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_data,
  input  logic        access_done,
  input  logic [15:0] access_read_data
);

  localparam logic [2:0] WAIT_LOW = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] START = 3'd2;
  localparam logic [2:0] BUSY = 3'd3;
  localparam logic [2:0] RAISE = 3'd4;
  localparam logic [2:0] HANDSHAKE = 3'd5;

  logic request_sync;
  logic [4:0] settle;
  logic [2:0] state;
  logic capture;
  logic capture_clk;
  logic response_clk;

  pcc_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // The status seen by the ring stays low for 32 cycles after the reset, so
  // that the ring domain sees even the shortest core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 5'd0;
      alive <= 1'b0;
    end else if (!alive) begin
      settle <= settle + 1'b1;
      alive <= settle == 5'd31;
    end
  end

  // A request already high after a reset belongs to an access the ring has
  // answered with an error, so a new access needs the request low first.
  assign capture = state == ARMED && request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (alive && !request_sync) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (capture) begin
            state <= START;
          end
        end
        START: begin
          state <= BUSY;
        end
        BUSY: begin
          if (access_done) begin
            state <= RAISE;
          end
        end
        RAISE: begin
          acknowledge <= 1'b1;
          state <= HANDSHAKE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= ARMED;
          end
        end
      endcase
    end
  end

  assign access_start = state == START;

  // held ring-side registers, taken by an enable from the synchronized request
  pcc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_data <= held_data;
  end

  // response held until the next request, not cleared by the core reset
  pcc_clock_gate u_response_gate (
    .clk(clk),
    .enable(state == BUSY && access_done),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= access_read_data;
  end

endmodule
