module pcc_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       release_valid,
  input  logic [7:0] release_piece,
  input  logic       take,
  output logic [7:0] piece,
  output logic [3:0] count
);

  logic [15:0][15:0] free_map;
  logic [3:0] group;
  logic [15:0] group_bits;
  logic [3:0] first_free;
  logic found;
  logic room;
  logic grab;

  // scan one group of 16 pieces a cycle
  assign group_bits = free_map[group];
  assign room = count < 4'd8 || take;
  assign grab = found && room;

  always_comb begin
    found = 1'b0;
    first_free = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (group_bits[b]) begin
        found = 1'b1;
        first_free = 4'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 4'd3;
    end else if (!found) begin
      group <= group + 1'b1;
    end
  end

  // free map, pieces 0 to 47 start as the pairs' first pieces
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic group_clk;
    logic release_here;
    logic grab_here;

    assign release_here = release_valid && release_piece[7:4] == 4'(g);
    assign grab_here = grab && group == 4'(g);

    logic [15:0] bits;

    pcc_clock_gate u_gate (
      .clk(clk),
      .enable(release_here || grab_here || !rst_n),
      .test_enable(test_enable),
      .gated_clk(group_clk)
    );

    for (genvar b = 0; b < 16; b++) begin : g_bit
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          bits[b] <= (g * 16 + b) >= pcc_pkg::PAIRS;
        end else if (release_here && release_piece[3:0] == 4'(b)) begin
          bits[b] <= 1'b1;
        end else if (grab_here && first_free == 4'(b)) begin
          bits[b] <= 1'b0;
        end
      end
    end

    assign free_map[g] = bits;
  end

  pcc_fifo #(.WIDTH(8), .DEPTH(8)) u_ready (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(grab),
    .push_data({group, first_free}),
    .pop(take),
    .head(piece),
    .count(count)
  );

  // checks start once the reset has acted
  logic checking;
  logic [15:0] released_group;

  assign released_group = free_map[release_piece[7:4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(release_valid && released_group[release_piece[3:0]]))
        else $error("pcc_free_list: piece released twice");
      assert (!(take && count == 4'd0))
        else $error("pcc_free_list: no piece to take");
    end
  end

endmodule
