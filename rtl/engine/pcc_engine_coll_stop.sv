module pcc_engine_coll_stop
  import pcc_pkg::*;
#(
  parameter int SEND_SLOTS = 4,
  localparam int FREE_W = $clog2(SEND_SLOTS + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      clear_done,

  input  logic                      in_valid,
  input  logic [COLL_W-1:0]         in_data,
  output logic                      out_valid,
  output logic [COLL_W-1:0]         out_data,

  // residuals and saved loop states, each with a slot reserved at pass start
  input  logic                      message_push,
  input  logic [1:0]                message_kind,
  input  logic [COLL_PAYLOAD_W-1:0] message_payload,
  input  logic [1:0]                reserve,
  output logic [FREE_W-1:0]         free,

  // queue entries freed since the last credit return
  input  logic                      header_freed,
  input  logic                      receive_freed,
  input  logic                      reference_freed
);

  localparam int ENTRY_W = COLL_W - 2;

  logic in_clk;
  logic out_clk;
  logic in_valid_q;
  coll_msg_t in_q;
  coll_msg_t next_out;
  logic own_valid;
  logic own_pop;
  logic [ENTRY_W-1:0] own_head;
  logic [$clog2(SEND_SLOTS + 1)-1:0] own_count;

  logic [2:0] header_credit;
  logic [5:0] receive_credit;
  logic [4:0] reference_credit;
  logic credit_pending;
  logic credit_send;
  credit_t credit;

  // entry register
  pcc_clock_gate u_in_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_q <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  // credit return batching, starting with the whole queue depths
  // The credits due wait in these counters and leave as one message in a link
  // cycle that no forwarded or queued message takes, so they never hold a send
  // entry that a pass needs. Receive credits wait until four are due or another
  // credit leaves, to spare link cycles. Reference credits leave as soon as
  // one is due, since a sample short of a credit holds one of the top's four
  // reference slots, and four such samples stop the reference port.
  assign credit_pending = header_credit != '0 || receive_credit >= 6'd4 || reference_credit != '0;
  assign credit_send = clear_done && credit_pending && !in_valid_q && !own_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_credit <= 3'(HEADER_SLOTS);
      receive_credit <= 6'(RX_SLOTS);
      reference_credit <= 5'(REF_SLOTS);
    end else if (credit_send) begin
      header_credit <= 3'(header_freed);
      receive_credit <= 6'(receive_freed);
      reference_credit <= 5'(reference_freed);
    end else begin
      header_credit <= header_credit + 3'(header_freed);
      receive_credit <= receive_credit + 6'(receive_freed);
      reference_credit <= reference_credit + 5'(reference_freed);
    end
  end

  always_comb begin
    credit = '0;
    credit.header = header_credit;
    credit.receive = receive_credit;
    credit.reference = reference_credit;
  end

  // own queue
  pcc_engine_fifo #(
    .NAME("send queue"),
    .WIDTH(ENTRY_W),
    .DEPTH(SEND_SLOTS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(message_push),
    .push_data({message_kind, message_payload}),
    .pop(own_pop),
    .head(own_head),
    .count(own_count)
  );

  assign own_valid = own_count != '0;
  assign own_pop = own_valid && !in_valid_q;

  // free slots: depth less queued entries and reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= FREE_W'(SEND_SLOTS);
    end else begin
      free <= free - FREE_W'(reserve) + FREE_W'(own_pop);
    end
  end

  // forwarded messages first, then queued ones, then credits
  always_comb begin
    if (in_valid_q) begin
      next_out = in_q;
      next_out.hops = in_q.hops + 2'd1;
    end else if (own_valid) begin
      next_out = {2'b00, own_head};
    end else begin
      next_out = {2'b00, COLL_CREDIT, credit};
    end
  end

  pcc_clock_gate u_out_gate (
    .clk(clk),
    .enable(in_valid_q || own_valid || credit_send),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= next_out;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid_q || own_valid || credit_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (FREE_W'(reserve) <= free)
        else $error("send queue: reservation beyond the free slots");
      assert ({1'b0, header_credit} + 4'(header_freed) <= 4'(HEADER_SLOTS))
        else $error("credit return: header count overflow");
      assert ({1'b0, receive_credit} + 7'(receive_freed) <= 7'(RX_SLOTS))
        else $error("credit return: receive count overflow");
      assert ({1'b0, reference_credit} + 6'(reference_freed) <= 6'(REF_SLOTS))
        else $error("credit return: reference count overflow");
    end
  end

endmodule
