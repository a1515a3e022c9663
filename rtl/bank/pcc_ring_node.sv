module pcc_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic        out_ready,

  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [15:0] held_data,
  input  logic        acknowledge,
  input  logic [15:0] response_data,
  input  logic        alive
);

  localparam logic [7:0] READ_REQUEST = 8'h10;
  localparam logic [7:0] WRITE_REQUEST = 8'h11;

  localparam logic [1:0] RECEIVE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  // ports
  logic take;
  logic [7:0] take_data;
  logic in_ready_next;
  logic [7:0] byte_in;
  logic [2:0] byte_count;
  logic pop;
  logic send;
  logic [7:0] send_data;
  logic send_ready;
  logic out_empty;

  pcc_port_in #(.WIDTH(8)) u_in (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .port_valid(in_valid),
    .port_data(in_data),
    .port_ready(in_ready),
    .ready_next(in_ready_next),
    .take(take),
    .data(take_data)
  );

  pcc_fifo #(.WIDTH(8), .DEPTH(4)) u_skid (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(take),
    .push_data(take_data),
    .pop(pop),
    .head(byte_in),
    .count(byte_count)
  );

  // Bytes are counted as they are taken at the port. Once the fifth byte of
  // a frame for this node may have been taken, the port stays closed until
  // the last byte of the response has left the output port.
  logic [2:0] frame_taken;
  logic frame_own;
  logic own_now;
  logic [3:0] taken_after;
  logic frame_closed;
  logic response_sent;
  logic response_handed;

  assign own_now = (frame_taken == 3'd0) ? take && (take_data == READ_REQUEST || take_data == WRITE_REQUEST)
                                         : frame_own;
  assign taken_after = {1'b0, frame_taken} + {3'd0, take} + {3'd0, in_ready};
  assign frame_closed = own_now && taken_after >= 4'd5;
  assign in_ready_next = ({1'b0, byte_count} + {3'd0, take} + {3'd0, in_ready}) < 4'd4 && !frame_closed;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken <= 3'd0;
      frame_own <= 1'b0;
      response_handed <= 1'b0;
    end else if (response_handed && out_empty) begin
      frame_taken <= 3'd0;
      frame_own <= 1'b0;
      response_handed <= 1'b0;
    end else if (response_sent) begin
      response_handed <= 1'b1;
    end else if (take) begin
      if (frame_taken == 3'd0) begin
        frame_own <= own_now;
      end
      if (frame_taken == 3'd4 && !frame_own) begin
        frame_taken <= 3'd0;
      end else begin
        frame_taken <= frame_taken + 1'b1;
      end
    end
  end

  pcc_port_out #(.WIDTH(8)) u_out (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .source_valid(send),
    .source_data(send_data),
    .source_ready(send_ready),
    .empty(out_empty),
    .port_valid(out_valid),
    .port_data(out_data),
    .port_ready(out_ready)
  );

  // crossing from the core domain
  logic acknowledge_sync;
  logic alive_sync;

  pcc_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  pcc_sync u_alive_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .d(alive),
    .q(alive_sync)
  );

  // framing
  logic [1:0] state;
  logic [2:0] position;
  logic own;
  logic failed;
  logic available;
  logic own_command;
  logic forward;
  logic load_command;
  logic load_byte;
  logic response_take;

  assign available = byte_count != 3'd0;
  assign own_command = byte_in == READ_REQUEST || byte_in == WRITE_REQUEST;
  assign forward = state == RECEIVE && available && (position == 3'd0 ? !own_command : !own);
  assign load_command = state == RECEIVE && available && position == 3'd0 && own_command;
  assign load_byte = state == RECEIVE && available && position != 3'd0 && own;
  assign pop = load_command || load_byte || (forward && send_ready);
  assign response_take = state == WAIT && acknowledge_sync;
  assign response_sent = state == RESPOND && send_ready && position == 3'd4;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      position <= 3'd0;
      own <= 1'b0;
      failed <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (pop) begin
            if (position == 3'd0) begin
              own <= own_command;
            end
            if (position == 3'd4) begin
              position <= 3'd0;
              if (own) begin
                state <= REQUEST;
              end
            end else begin
              position <= position + 1'b1;
            end
          end
        end
        REQUEST: begin
          // held registers were loaded at least one cycle earlier
          if (!alive_sync) begin
            failed <= 1'b1;
            state <= RESPOND;
          end else if (!acknowledge_sync) begin
            failed <= 1'b0;
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            state <= RESPOND;
          end else if (!alive_sync) begin
            request <= 1'b0;
            failed <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          if (send_ready) begin
            if (position == 3'd4) begin
              position <= 3'd0;
              state <= RECEIVE;
            end else begin
              position <= position + 1'b1;
            end
          end
        end
      endcase
    end
  end

  // held registers, not cleared by the ring reset
  logic command_clk;
  logic address_high_clk;
  logic address_low_clk;
  logic data_high_clk;
  logic data_low_clk;

  pcc_clock_gate u_command_gate (
    .clk(ring_clk),
    .enable(load_command),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_write <= byte_in[0];
  end

  pcc_clock_gate u_address_high_gate (
    .clk(ring_clk),
    .enable(load_byte && position == 3'd1),
    .test_enable(test_enable),
    .gated_clk(address_high_clk)
  );

  logic [7:0] address_high;
  logic [7:0] address_low;
  logic [7:0] data_high;
  logic [7:0] data_low;

  always_ff @(posedge address_high_clk) begin
    address_high <= byte_in;
  end

  pcc_clock_gate u_address_low_gate (
    .clk(ring_clk),
    .enable(load_byte && position == 3'd2),
    .test_enable(test_enable),
    .gated_clk(address_low_clk)
  );

  always_ff @(posedge address_low_clk) begin
    address_low <= byte_in;
  end

  pcc_clock_gate u_data_high_gate (
    .clk(ring_clk),
    .enable(load_byte && position == 3'd3),
    .test_enable(test_enable),
    .gated_clk(data_high_clk)
  );

  always_ff @(posedge data_high_clk) begin
    data_high <= byte_in;
  end

  pcc_clock_gate u_data_low_gate (
    .clk(ring_clk),
    .enable(load_byte && position == 3'd4),
    .test_enable(test_enable),
    .gated_clk(data_low_clk)
  );

  always_ff @(posedge data_low_clk) begin
    data_low <= byte_in;
  end

  assign held_address = {address_high, address_low};
  assign held_data = {data_high, data_low};

  // response data, taken by an enable from the synchronized acknowledge
  logic [15:0] response;
  logic response_clk;

  pcc_clock_gate u_response_gate (
    .clk(ring_clk),
    .enable(response_take),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= response_data;
  end

  // response frame
  logic [15:0] frame_data;

  always_comb begin
    if (held_write) begin
      frame_data = held_data;
    end else if (failed) begin
      frame_data = 16'd0;
    end else begin
      frame_data = response;
    end
  end

  always_comb begin
    send = 1'b0;
    send_data = byte_in;
    if (forward) begin
      send = 1'b1;
    end else if (state == RESPOND) begin
      send = 1'b1;
      case (position)
        3'd0: send_data = {failed ? 4'h3 : 4'h2, 3'd0, held_write};
        3'd1: send_data = held_address[15:8];
        3'd2: send_data = held_address[7:0];
        3'd3: send_data = frame_data[15:8];
        default: send_data = frame_data[7:0];
      endcase
    end
  end

endmodule
