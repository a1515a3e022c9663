module pcc_rx_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        load_valid,
  input  logic [5:0]  load_pair,
  input  logic        sample_valid,
  input  logic [5:0]  sample_pair,
  input  logic [1:0]  sample_slot,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic [3:0]  free_count,

  input  logic        read_valid,
  input  logic [5:0]  read_pair,
  input  logic [1:0]  read_slot,
  input  logic [1:0]  read_engine,
  output logic        out_valid,
  output logic [1:0]  out_engine,
  output logic [23:0] out_sample,

  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [1:0]  read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1
);

  // write side
  logic [47:0][7:0] tail;
  logic [7:0] tail_x;
  logic [7:0] tail_load;
  logic [7:0] next_piece;
  logic need_piece;
  logic tail_clk;

  assign need_piece = sample_valid && sample_slot == 2'd3;

  always_comb begin
    tail_load = (load_pair < 6'd48) ? tail[load_pair] : 8'd0;
    if (need_piece && sample_pair == load_pair) begin
      tail_load = next_piece;
    end
  end

  pcc_clock_gate u_tail_gate (
    .clk(clk),
    .enable(load_valid),
    .test_enable(test_enable),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_x <= tail_load;
  end

  pcc_pair_bank #(.WIDTH(8), .RESET_TO_INDEX(1'b1)) u_tail_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(need_piece),
    .write_pair(sample_pair),
    .write_data(next_piece),
    .value(tail)
  );

  // Word 3 of a piece also carries the next piece of the pair, which is
  // taken from the free list when that word is written.
  assign write_enable = {sample_valid && sample_slot[0], sample_valid && !sample_slot[0]};
  assign write_address = {tail_x, sample_slot[1]};
  assign write_data = {need_piece ? next_piece : 8'd0, sample_i, sample_q};

  // read side
  logic [47:0][7:0] head;
  logic address_valid;
  logic [5:0] address_pair;
  logic [1:0] address_slot;
  logic [1:0] address_engine;
  logic [7:0] address_piece;
  logic access_valid;
  logic [5:0] access_pair;
  logic [1:0] access_slot;
  logic [1:0] access_engine;
  logic [7:0] access_piece;
  logic data_valid;
  logic [5:0] data_pair;
  logic [1:0] data_slot;
  logic [1:0] data_engine;
  logic [7:0] data_piece;
  logic [31:0] data0;
  logic [31:0] data1;
  logic [31:0] word;
  logic piece_done;
  logic address_clk;
  logic access_clk;
  logic data_clk;
  logic data0_clk;
  logic data1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= read_valid;
      access_valid <= address_valid;
      data_valid <= access_valid;
    end
  end

  pcc_clock_gate u_address_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_pair <= read_pair;
    address_slot <= read_slot;
    address_engine <= read_engine;
    address_piece <= head[read_pair];
  end

  assign read_enable = {address_valid && address_slot[0], address_valid && !address_slot[0]};
  assign read_address = {address_piece, address_slot[1]};

  pcc_clock_gate u_access_gate (
    .clk(clk),
    .enable(address_valid),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_pair <= address_pair;
    access_slot <= address_slot;
    access_engine <= address_engine;
    access_piece <= address_piece;
  end

  pcc_clock_gate u_data_gate (
    .clk(clk),
    .enable(access_valid),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_pair <= access_pair;
    data_slot <= access_slot;
    data_engine <= access_engine;
    data_piece <= access_piece;
  end

  // macro outputs go straight into these registers
  pcc_clock_gate u_data0_gate (
    .clk(clk),
    .enable(access_valid && !access_slot[0]),
    .test_enable(test_enable),
    .gated_clk(data0_clk)
  );

  always_ff @(posedge data0_clk) begin
    data0 <= read_data0;
  end

  pcc_clock_gate u_data1_gate (
    .clk(clk),
    .enable(access_valid && access_slot[0]),
    .test_enable(test_enable),
    .gated_clk(data1_clk)
  );

  always_ff @(posedge data1_clk) begin
    data1 <= read_data1;
  end

  assign word = data_slot[0] ? data1 : data0;
  assign piece_done = data_valid && data_slot == 2'd3;
  assign out_valid = data_valid;
  assign out_engine = data_engine;
  assign out_sample = word[23:0];

  pcc_pair_bank #(.WIDTH(8), .RESET_TO_INDEX(1'b1)) u_head_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(piece_done),
    .write_pair(data_pair),
    .write_data(word[31:24]),
    .value(head)
  );

  pcc_free_list u_free_list (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .release_valid(piece_done),
    .release_piece(data_piece),
    .take(need_piece),
    .piece(next_piece),
    .count(free_count)
  );

  // a pair is read again only after its head has moved on
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(read_valid && ((address_valid && address_pair == read_pair && address_slot == 2'd3)
                             || (access_valid && access_pair == read_pair && access_slot == 2'd3)
                             || (data_valid && data_pair == read_pair && data_slot == 2'd3))))
        else $error("pcc_rx_staging: read of a pair whose next piece is not known yet");
    end
  end

endmodule
