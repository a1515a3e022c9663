module pcc_registers (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 access_start,
  input  logic                 access_write,
  input  logic [15:0]          access_address,
  input  logic [15:0]          access_data,
  output logic                 access_done,
  output logic [15:0]          access_read_data,

  input  logic                 status_ready,
  input  logic                 rx_pair_error,
  input  logic                 ref_pair_error,
  input  logic                 start_error,
  input  logic                 edge_valid,
  input  logic [5:0]           edge_pair,
  input  logic [47:0]          out_of_step,

  output logic                 rearm_request,
  output logic [5:0]           rearm_pair,
  input  logic                 rearm_done,

  output logic                 loop_request,
  output logic                 loop_write,
  output logic [1:0]           loop_field,
  output logic [5:0]           loop_pair,
  output logic [1:0]           loop_word,
  output logic [15:0]          loop_data,
  input  logic                 loop_done,
  input  logic [15:0]          loop_read_data,

  output logic [2:0]           threshold,
  output logic [2:0]           limit
);

  localparam logic [15:0] ID_VALUE = 16'h5043;

  // decode
  logic [5:0] pair;
  logic pair_valid;
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_error_pair;
  logic is_error_start;
  logic is_rearm;
  logic is_config;
  logic is_pstatus;
  logic is_breach;
  logic is_loop;

  assign pair = access_address[5:0];
  assign pair_valid = pair < 6'd48;
  assign is_id = access_address == 16'h0000;
  assign is_control = access_address == 16'h0001;
  assign is_status = access_address == 16'h0002;
  assign is_error_pair = access_address == 16'h0003;
  assign is_error_start = access_address == 16'h0004;
  assign is_rearm = access_address == 16'h0005;
  assign is_config = access_address[15:6] == 10'd1 && pair_valid;
  assign is_pstatus = access_address[15:6] == 10'd2 && pair_valid;
  assign is_breach = access_address[15:6] == 10'd3 && pair_valid;
  assign is_loop = access_address[15:8] == 8'd1 && access_address[7:2] < 6'd48;

  // access sequencing
  logic working;
  logic first;
  logic wait_rearm;
  logic wait_loop;
  logic wait_pstatus;
  logic pstatus_accept;
  logic pstatus_done;
  logic taken;
  logic finish;
  logic write_now;

  assign wait_rearm = access_write && is_rearm && access_data < 16'd48;
  assign wait_loop = is_loop || is_config || is_breach;
  assign wait_pstatus = is_pstatus;

  always_comb begin
    if (wait_rearm) begin
      finish = rearm_done;
    end else if (wait_loop) begin
      finish = loop_done;
    end else if (wait_pstatus) begin
      finish = access_write ? pstatus_accept : pstatus_done;
    end else begin
      finish = first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working <= 1'b0;
      first <= 1'b0;
    end else begin
      first <= access_start;
      if (access_start) begin
        working <= 1'b1;
      end else if (finish) begin
        working <= 1'b0;
      end
    end
  end

  // a counter read is taken once and answered two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (access_start) begin
      taken <= 1'b0;
    end else if (pstatus_accept) begin
      taken <= 1'b1;
    end
  end

  // The rearm request is registered at the start of the access, because it
  // selects the stream counter's shared read of every pair state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm_request <= 1'b0;
    end else if (access_start) begin
      rearm_request <= wait_rearm;
    end else if (rearm_done) begin
      rearm_request <= 1'b0;
    end
  end

  assign access_done = working && finish;
  assign write_now = first && access_write;

  assign rearm_pair = access_data[5:0];
  assign loop_request = working && wait_loop;
  assign loop_write = access_write;
  // CONFIG and BREACH are kept in the loop-state SRAM as well
  assign loop_field = is_config ? 2'd1 : (is_breach ? 2'd2 : 2'd0);
  assign loop_pair = is_loop ? access_address[7:2] : pair;
  assign loop_word = access_address[1:0];
  assign loop_data = access_data;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 3'd2;
      limit <= 3'd4;
    end else if (write_now && is_control) begin
      threshold <= access_data[2:0];
      limit <= access_data[6:4];
    end
  end

  // error counters, a ring write wins over an increment in the same cycle
  logic [15:0] error_pair;
  logic [15:0] error_start;
  logic [16:0] error_pair_sum;
  logic [16:0] error_start_sum;

  assign error_pair_sum = {1'b0, error_pair} + {15'd0, rx_pair_error} + {15'd0, ref_pair_error};
  assign error_start_sum = {1'b0, error_start} + {15'd0, start_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pair <= 16'd0;
      error_start <= 16'd0;
    end else begin
      if (write_now && is_error_pair) begin
        error_pair <= 16'd0;
      end else if (error_pair_sum[16]) begin
        error_pair <= 16'hFFFF;
      end else begin
        error_pair <= error_pair_sum[15:0];
      end
      if (write_now && is_error_start) begin
        error_start <= 16'd0;
      end else if (error_start_sum[16]) begin
        error_start <= 16'hFFFF;
      end else begin
        error_start <= error_start_sum[15:0];
      end
    end
  end

  // edge counts
  logic [8:0] edge_read;

  pcc_pair_counter #(.WIDTH(9), .STICKY(1'b1)) u_edge_counter (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .event_valid(edge_valid),
    .event_pair(edge_pair),
    .access_request(working && wait_pstatus && !taken),
    .access_clear(access_write),
    .access_pair(pair),
    .access_accept(pstatus_accept),
    .read_done(pstatus_done),
    .read_data(edge_read)
  );

  // read data
  logic flag_read;

  assign flag_read = pair_valid ? out_of_step[pair] : 1'b0;

  always_comb begin
    access_read_data = 16'd0;
    if (!access_write) begin
      if (is_id) begin
        access_read_data = ID_VALUE;
      end else if (is_control) begin
        access_read_data = {9'd0, limit, 1'b0, threshold};
      end else if (is_status) begin
        access_read_data = {15'd0, status_ready};
      end else if (is_error_pair) begin
        access_read_data = error_pair;
      end else if (is_error_start) begin
        access_read_data = error_start;
      end else if (is_pstatus) begin
        access_read_data = {edge_read[8:1], 6'd0, edge_read[0], flag_read};
      end else if (wait_loop) begin
        access_read_data = loop_read_data;
      end
    end
  end

endmodule
