module pcc_distribution (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          credit_valid,
  input  logic [1:0]    credit_engine,
  input  logic [2:0]    credit_header,
  input  logic [5:0]    credit_receive,
  input  logic [4:0]    credit_reference,
  output logic          credits_ready,
  input  logic          residual_left,
  input  logic [1:0]    residual_left_engine,

  output logic [3:0]    header_credit,
  input  logic          header_take,
  input  logic [1:0]    header_take_engine,
  input  logic          header_valid,
  input  logic [1:0]    header_engine,
  input  logic [5:0]    header_pair,
  input  logic [96:0]   header_payload,
  output logic          header_sent,

  output logic [3:0]    reference_credit,
  output logic          reference_slot_free,
  input  logic          reference_accept,
  input  logic [1:0]    reference_engine,
  input  logic [3:0]    reference_local,
  input  logic [15:0]   reference_index,
  input  logic [7:0]    reference_i,
  input  logic [7:0]    reference_q,

  output logic          read_valid,
  output logic [5:0]    read_pair,
  output logic [1:0]    read_slot,
  output logic [1:0]    read_engine,
  input  logic          sample_valid,
  input  logic [1:0]    sample_engine,
  input  logic [23:0]   sample_data,

  output logic          link_valid,
  output logic [pcc_pkg::DIST_W-1:0] link_data
);

  // credits of each engine
  logic [3:0][2:0] headers;
  logic [3:0][5:0] receives;
  logic [3:0][4:0] references;
  logic [3:0][3:0] grants;
  logic [3:0] seen;
  logic [3:0] receive_take;
  logic [3:0] grant_sent;
  logic [1:0] grant_engine;

  assign credits_ready = &seen;

  for (genvar e = 0; e < pcc_pkg::ENGINES; e++) begin : g_credit
    logic returned;
    logic header_used;
    logic reference_used;
    logic left;

    assign returned = credit_valid && credit_engine == 2'(e);
    assign header_used = header_take && header_take_engine == 2'(e);
    assign reference_used = reference_accept && reference_engine == 2'(e);
    assign left = residual_left && residual_left_engine == 2'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        headers[e] <= 3'd0;
        receives[e] <= 6'd0;
        references[e] <= 5'd0;
        grants[e] <= 4'd0;
        seen[e] <= 1'b0;
      end else begin
        headers[e] <= headers[e] + (returned ? credit_header : 3'd0) - {2'd0, header_used};
        receives[e] <= receives[e] + (returned ? credit_receive : 6'd0) - {5'd0, receive_take[e]};
        references[e] <= references[e] + (returned ? credit_reference : 5'd0) - {4'd0, reference_used};
        // residual credits: the queue depth once the engine is up, then one per residual sent on
        if (returned && !seen[e]) begin
          seen[e] <= 1'b1;
        end
        grants[e] <= grants[e] + ((returned && !seen[e]) ? 4'(pcc_pkg::RESIDUAL_SLOTS) : 4'd0) + {3'd0, left}
                   - (grant_sent[e] ? grants[e] : 4'd0);
      end
    end

    assign header_credit[e] = headers[e] != 3'd0;
    assign reference_credit[e] = references[e] != 5'd0;
  end

  // The engine with most credits pending is granted first. A fixed order let
  // engines 2 and 3 idle while the link was busy and engine 0 had fewer than
  // four credits to send.
  logic low_pair_upper;
  logic high_pair_upper;
  logic [3:0] low_pair_most;
  logic [3:0] high_pair_most;
  logic [3:0] grant_most;

  assign low_pair_upper = grants[1] > grants[0];
  assign high_pair_upper = grants[3] > grants[2];
  assign low_pair_most = low_pair_upper ? grants[1] : grants[0];
  assign high_pair_most = high_pair_upper ? grants[3] : grants[2];
  assign grant_engine = (high_pair_most > low_pair_most) ? {1'b1, high_pair_upper} : {1'b0, low_pair_upper};
  assign grant_most = (high_pair_most > low_pair_most) ? high_pair_most : low_pair_most;

  // reference slot
  logic reference_full;
  logic [1:0] slot_engine;
  logic [35:0] slot_reference;
  logic reference_sent;
  logic reference_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_full <= 1'b0;
    end else if (reference_accept) begin
      reference_full <= 1'b1;
    end else if (reference_sent) begin
      reference_full <= 1'b0;
    end
  end

  pcc_clock_gate u_reference_gate (
    .clk(clk),
    .enable(reference_accept),
    .test_enable(test_enable),
    .gated_clk(reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    slot_engine <= reference_engine;
    slot_reference <= {reference_local, reference_index, reference_i, reference_q};
  end

  assign reference_slot_free = !reference_full;

  // receive reader: blocks whose header has been sent, in order per engine
  logic [3:0] block_ready;
  logic [3:0][5:0] block_pair;
  logic [3:0][3:0] position;
  logic [3:0][1:0] hold;
  logic [3:0][1:0] slot;
  logic [3:0] candidate;
  logic [1:0] turn;
  logic [1:0] chosen;
  logic issue;
  logic [2:0] in_flight;
  logic [25:0] sample_head;
  logic [2:0] sample_count;
  logic receive_sent;
  logic read_clk;

  for (genvar e = 0; e < pcc_pkg::ENGINES; e++) begin : g_reader
    logic [1:0] blocks;
    logic block_done;

    assign block_done = issue && chosen == 2'(e) && position[e] == 4'(pcc_pkg::BLOCK - 1);

    pcc_fifo #(.WIDTH(6), .DEPTH(2)) u_blocks (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .push(header_sent && header_engine == 2'(e)),
      .push_data(header_pair),
      .pop(block_done),
      .head(block_pair[e]),
      .count(blocks)
    );

    assign block_ready[e] = blocks != 2'd0;
    assign slot[e] = position[e][1:0];
    assign candidate[e] = block_ready[e] && receives[e] != 6'd0 && hold[e] == 2'd0;
    assign receive_take[e] = issue && chosen == 2'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position[e] <= 4'd0;
        hold[e] <= 2'd0;
      end else if (receive_take[e]) begin
        position[e] <= position[e] + 1'b1;
        // the next piece of the pair is known only once word 3 is back
        hold[e] <= (position[e][1:0] == 2'd3) ? 2'd3 : 2'd0;
      end else if (hold[e] != 2'd0) begin
        hold[e] <= hold[e] - 1'b1;
      end
    end
  end

  always_comb begin
    chosen = turn;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(turn + 2'(k))]) begin
        chosen = 2'(turn + 2'(k));
      end
    end
  end

  assign issue = |candidate && ({1'b0, sample_count} + {1'b0, in_flight}) < 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
      read_valid <= 1'b0;
      in_flight <= 3'd0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        turn <= chosen + 1'b1;
      end
      in_flight <= in_flight + {2'd0, issue} - {2'd0, sample_valid};
    end
  end

  pcc_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pair <= block_pair[chosen];
    read_slot <= slot[chosen];
    read_engine <= chosen;
  end

  pcc_fifo #(.WIDTH(26), .DEPTH(4)) u_samples (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(sample_valid),
    .push_data({sample_engine, sample_data}),
    .pop(receive_sent),
    .head(sample_head),
    .count(sample_count)
  );

  // link arbiter, round robin over grant, header, reference and receive
  logic [3:0] request;
  logic [1:0] pointer;
  logic [1:0] pick;
  logic send;
  logic [pcc_pkg::DIST_W-1:0] message;
  logic link_clk;
  logic others;

  assign others = header_valid || reference_full || sample_count != 3'd0;
  assign request[0] = grant_most != 4'd0 && (grant_most >= 4'd4 || !others);
  assign request[1] = header_valid;
  assign request[2] = reference_full;
  assign request[3] = sample_count != 3'd0;

  always_comb begin
    pick = pointer;
    for (int k = 3; k >= 0; k--) begin
      if (request[2'(pointer + 2'(k))]) begin
        pick = 2'(pointer + 2'(k));
      end
    end
  end

  assign send = |request;
  assign grant_sent = (send && pick == 2'd0) ? (4'd1 << grant_engine) : 4'd0;
  assign header_sent = send && pick == 2'd1;
  assign reference_sent = send && pick == 2'd2;
  assign receive_sent = send && pick == 2'd3;

  always_comb begin
    case (pick)
      2'd0: message = {grant_engine, pcc_pkg::DIST_CREDIT, 93'd0, grant_most};
      2'd1: message = {header_engine, pcc_pkg::DIST_HEADER, header_payload};
      2'd2: message = {slot_engine, pcc_pkg::DIST_REFERENCE, 61'd0, slot_reference};
      default: message = {sample_head[25:24], pcc_pkg::DIST_RECEIVE, 73'd0, sample_head[23:0]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
      if (send) begin
        pointer <= pick + 1'b1;
      end
    end
  end

  pcc_clock_gate u_link_gate (
    .clk(clk),
    .enable(send),
    .test_enable(test_enable),
    .gated_clk(link_clk)
  );

  // A header's start is block-aligned, and the other messages pad these bits with zeros, so the four low
  // start bits are zero in every message and have no register.
  localparam int START_LSB = $bits(pcc_pkg::loop_state_t) + 13;
  logic [pcc_pkg::DIST_W-5:0] link_word;

  always_ff @(posedge link_clk) begin
    link_word <= {message[pcc_pkg::DIST_W-1:START_LSB+4], message[START_LSB-1:0]};
  end

  assign link_data = {link_word[pcc_pkg::DIST_W-5:START_LSB], 4'd0, link_word[START_LSB-1:0]};

  // credits never exceed the engine's queue depths, the slot is never overwritten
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
      for (int e = 0; e < pcc_pkg::ENGINES; e++) begin
        assert (headers[e] <= 3'(pcc_pkg::HEADER_SLOTS) && receives[e] <= 6'(pcc_pkg::RX_SLOTS)
                && references[e] <= 5'(pcc_pkg::REF_SLOTS))
          else $error("pcc_distribution: engine %0d credit above its queue depth", e);
      end
      assert (!(reference_accept && reference_full))
        else $error("pcc_distribution: reference slot overwritten");
    end
  end

endmodule
