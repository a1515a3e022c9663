module pcc_engine_coef
  import pcc_pkg::*;
#(
  parameter int LANES = 2,
  localparam int PHASES = 2 / LANES,
  localparam int SCALED_W = 14
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                clearing,
  input  logic [7:0]                          clear_count,

  // pass at the address stage
  input  logic                                address_valid,
  // bit 4 and the phase serve one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                          address_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                          address_pair,
  input  logic [4:0]                          address_base,
  input  logic                                address_bypass,
  input  logic                                address_wrap,
  input  logic                                address_dir,

  // pass at the lane stage
  input  logic                                lane_valid,
  // bit 4 and the phase serve one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                          lane_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                lane_base_odd,
  input  logic                                lane_wrap,
  input  logic                                lane_dir,

  // update enable of the pass, from the first product stage on
  input  logic                                product_valid,
  input  logic                                update_enable,
  input  logic                                sum_valid,

  // pass at the write-back
  input  logic                                write_valid,
  // bit 4 and the phase serve one lane only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                          write_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                          write_pair,
  input  logic [4:0]                          write_base,

  // u_coef_even and u_coef_odd
  output logic                                even_a_enable,
  output logic                                even_a_write,
  output logic [7:0]                          even_a_addr,
  input  logic [31:0]                         even_a_rdata,
  output logic                                even_b_enable,
  output logic [7:0]                          even_b_addr,
  output logic [31:0]                         even_b_wdata,
  output logic                                odd_a_enable,
  output logic                                odd_a_write,
  output logic [7:0]                          odd_a_addr,
  input  logic [31:0]                         odd_a_rdata,
  output logic                                odd_b_enable,
  output logic [7:0]                          odd_b_addr,
  output logic [31:0]                         odd_b_wdata,

  // lanes: coefficient read, then the gradient for its update
  output logic [LANES-1:0][2*COEF_W-1:0]      lane_coef,
  input  logic [LANES-1:0][2*SCALED_W-1:0]    lane_gradient
);

  logic [3:0] address_pair_index;
  logic [3:0] lane_pair_index;
  logic [3:0] write_pair_index;
  logic address_phase_zero;
  /* verilator lint_off UNUSEDSIGNAL */
  logic lane_phase;
  logic write_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  if (PHASES == 1) begin : g_one_phase
    assign address_pair_index = address_count[3:0];
    assign lane_pair_index = lane_count[3:0];
    assign write_pair_index = write_count[3:0];
    assign address_phase_zero = 1'b1;
    assign lane_phase = 1'b0;
    assign write_phase = 1'b0;
  end else begin : g_two_phases
    assign address_pair_index = address_count[4:1];
    assign lane_pair_index = lane_count[4:1];
    assign write_pair_index = write_count[4:1];
    assign address_phase_zero = !address_count[0];
    assign lane_phase = lane_count[0];
    assign write_phase = write_count[0];
  end

  // read addresses: tap pair j sits at physical (2j + base) mod 32, an odd
  // base puts tap 2j in u_coef_odd
  logic [3:0] odd_word;
  logic [3:0] even_word;
  logic wrap_pair;
  logic wrap_in_odd;
  logic read;
  logic even_read_next;
  logic odd_read_next;
  logic [7:0] even_addr_next;
  logic [7:0] odd_addr_next;

  assign odd_word = address_pair_index + address_base[4:1];
  assign even_word = odd_word + 4'(address_base[0]);

  // the wrapped tap is zeroed anyway, so it is not read: after a move to an
  // earlier window its word can be the one written back for the previous
  // pass in the same cycle
  assign wrap_pair = address_wrap && address_pair_index == (address_dir ? 4'd15 : 4'd0);
  assign wrap_in_odd = address_dir ^ address_base[0];
  assign read = address_valid && address_phase_zero && !address_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_read_next <= 1'b0;
      odd_read_next <= 1'b0;
    end else begin
      even_read_next <= read && !(wrap_pair && !wrap_in_odd);
      odd_read_next <= read && !(wrap_pair && wrap_in_odd);
    end
  end

  always_ff @(posedge clk) begin
    even_addr_next <= {address_pair, even_word};
    odd_addr_next <= {address_pair, odd_word};
  end

  // port A flops
  logic even_read;
  logic odd_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_a_enable <= 1'b0;
      odd_a_enable <= 1'b0;
      even_a_write <= 1'b0;
      odd_a_write <= 1'b0;
      even_read <= 1'b0;
      odd_read <= 1'b0;
    end else begin
      even_a_enable <= clearing || even_read_next;
      odd_a_enable <= clearing || odd_read_next;
      even_a_write <= clearing;
      odd_a_write <= clearing;
      even_read <= !clearing && even_read_next;
      odd_read <= !clearing && odd_read_next;
    end
  end

  always_ff @(posedge clk) begin
    even_a_addr <= clearing ? clear_count : even_addr_next;
    odd_a_addr <= clearing ? clear_count : odd_addr_next;
  end

  // output registers, straight from the macro pins
  logic even_arrive;
  logic odd_arrive;
  logic even_out_clk;
  logic odd_out_clk;
  logic [31:0] even_word_q;
  logic [31:0] odd_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_arrive <= 1'b0;
      odd_arrive <= 1'b0;
    end else begin
      even_arrive <= even_read;
      odd_arrive <= odd_read;
    end
  end

  pcc_clock_gate u_even_out_gate (
    .clk(clk),
    .enable(even_arrive),
    .test_enable(test_enable),
    .gated_clk(even_out_clk)
  );

  always_ff @(posedge even_out_clk) begin
    even_word_q <= even_a_rdata;
  end

  pcc_clock_gate u_odd_out_gate (
    .clk(clk),
    .enable(odd_arrive),
    .test_enable(test_enable),
    .gated_clk(odd_out_clk)
  );

  always_ff @(posedge odd_out_clk) begin
    odd_word_q <= odd_a_rdata;
  end

  // lane swap and the wrapped tap
  logic [2*COEF_W-1:0] tap0;
  logic [2*COEF_W-1:0] tap1;
  logic zero0;
  logic zero1;

  assign zero0 = lane_wrap && !lane_dir && lane_pair_index == 4'd0;
  assign zero1 = lane_wrap && lane_dir && lane_pair_index == 4'd15;
  assign tap0 = zero0 ? '0 : (lane_base_odd ? odd_word_q : even_word_q);
  assign tap1 = zero1 ? '0 : (lane_base_odd ? even_word_q : odd_word_q);

  logic lane_clk;
  logic [LANES-1:0] lane_zero;

  pcc_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  if (LANES == 2) begin : g_two_lanes
    always_ff @(posedge lane_clk) begin
      lane_coef[0] <= tap0;
      lane_coef[1] <= tap1;
      lane_zero[0] <= zero0;
      lane_zero[1] <= zero1;
    end
  end else begin : g_one_lane
    always_ff @(posedge lane_clk) begin
      lane_coef[0] <= lane_phase ? tap1 : tap0;
      lane_zero[0] <= lane_phase ? zero1 : zero0;
    end
  end

  // coefficient delay to the write-back, with its write flag
  logic product_clk;
  logic sum_clk;
  logic [LANES-1:0][2*COEF_W-1:0] coef1;
  logic [LANES-1:0][2*COEF_W-1:0] coef2;
  logic [LANES-1:0] write1;
  logic [LANES-1:0] write2;

  pcc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    coef1 <= lane_coef;
    write1 <= lane_zero | {LANES{update_enable}};
  end

  pcc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    coef2 <= coef1;
    write2 <= write1;
  end

  // c + ((g + 2^(s+7)) >>> (s+8)), saturated to 16 bits; the lanes deliver
  // h = g >>> (s+7), and the rounded step (h + 1) >>> 1 is h >>> 1 with bit 0
  // of h as the carry in
  logic [LANES-1:0][2*COEF_W-1:0] updated;

  for (genvar l = 0; l < LANES; l++) begin : g_add
    logic signed [SCALED_W-1:0] scaled_i;
    logic signed [SCALED_W-1:0] scaled_q;
    logic signed [COEF_W:0] sum_i;
    logic signed [COEF_W:0] sum_q;

    assign scaled_i = lane_gradient[l][2*SCALED_W-1:SCALED_W];
    assign scaled_q = lane_gradient[l][SCALED_W-1:0];
    assign sum_i = (COEF_W+1)'($signed(coef2[l][2*COEF_W-1:COEF_W])) + (COEF_W+1)'(scaled_i >>> 1)
                 + (COEF_W+1)'(scaled_i[0]);
    assign sum_q = (COEF_W+1)'($signed(coef2[l][COEF_W-1:0])) + (COEF_W+1)'(scaled_q >>> 1)
                 + (COEF_W+1)'(scaled_q[0]);
    assign updated[l] = {saturate(sum_i), saturate(sum_q)};
  end

  function automatic logic [COEF_W-1:0] saturate(input logic signed [COEF_W:0] value);
    if (value[COEF_W] != value[COEF_W-1]) begin
      return value[COEF_W] ? {1'b1, {(COEF_W-1){1'b0}}} : {1'b0, {(COEF_W-1){1'b1}}};
    end
    return value[COEF_W-1:0];
  endfunction

  // write-back on port B to the words read six cycles before
  logic [3:0] write_odd_word;
  logic [3:0] write_even_word;
  logic even_write;
  logic odd_write;
  logic [2*COEF_W-1:0] even_data;
  logic [2*COEF_W-1:0] odd_data;

  assign write_odd_word = write_pair_index + write_base[4:1];
  assign write_even_word = write_odd_word + 4'(write_base[0]);

  if (LANES == 2) begin : g_two_writes
    assign even_write = write_valid && write2[write_base[0]];
    assign odd_write = write_valid && write2[!write_base[0]];
    assign even_data = updated[write_base[0]];
    assign odd_data = updated[!write_base[0]];
  end else begin : g_one_write
    assign even_write = write_valid && write2[0] && (write_phase == write_base[0]);
    assign odd_write = write_valid && write2[0] && (write_phase != write_base[0]);
    assign even_data = updated[0];
    assign odd_data = updated[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_b_enable <= 1'b0;
      odd_b_enable <= 1'b0;
    end else begin
      even_b_enable <= even_write;
      odd_b_enable <= odd_write;
    end
  end

  logic even_b_clk;
  logic odd_b_clk;

  pcc_clock_gate u_even_b_gate (
    .clk(clk),
    .enable(even_write),
    .test_enable(test_enable),
    .gated_clk(even_b_clk)
  );

  always_ff @(posedge even_b_clk) begin
    even_b_addr <= {write_pair, write_even_word};
    even_b_wdata <= even_data;
  end

  pcc_clock_gate u_odd_b_gate (
    .clk(clk),
    .enable(odd_write),
    .test_enable(test_enable),
    .gated_clk(odd_b_clk)
  );

  always_ff @(posedge odd_b_clk) begin
    odd_b_addr <= {write_pair, write_odd_word};
    odd_b_wdata <= odd_data;
  end

endmodule
