module pcc_engine_tb;
  import pcc_pkg::*;

  localparam int ENGINES = 2;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  // two engines in a row, as engines 0 and 1 of the bank
  logic dist_valid [ENGINES+1];
  logic [DIST_W-1:0] dist_data [ENGINES+1];
  logic coll_valid [ENGINES+1];
  logic [COLL_W-1:0] coll_data [ENGINES+1];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    pcc_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(4'd0),
      .scan_out(),
      .dist_in_valid(dist_valid[e]),
      .dist_in_data(dist_data[e]),
      .dist_out_valid(dist_valid[e+1]),
      .dist_out_data(dist_data[e+1]),
      .coll_in_valid(coll_valid[e+1]),
      .coll_in_data(coll_data[e+1]),
      .coll_out_valid(coll_valid[e]),
      .coll_out_data(coll_data[e])
    );
  end

  assign coll_valid[ENGINES] = 1'b0;
  assign coll_data[ENGINES] = '0;

  // stimulus, headers and receive samples apart from reference samples as at the top, and expected messages
  string stimulus [2*ENGINES][$];
  string expected [string];
  int expected_count [ENGINES*LOCAL_PAIRS];
  int expected_read [ENGINES*LOCAL_PAIRS];
  int expected_left = 0;
  int errors = 0;
  string path;
  bit stall;
  int lag;
  int grants;
  int grant_lag;
  int grant_later [ENGINES][64];

  task automatic load();
    int file;
    string line;
    int engine;
    int pair;
    file = $fopen({path, ".stim"}, "r");
    if (file == 0) $fatal(1, "cannot open %s.stim", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d", engine) == 1) begin
        stimulus[2 * engine + int'(line.substr(2, 2) == "F")].push_back(line.substr(2, line.len() - 2));
      end
    end
    $fclose(file);
    file = $fopen({path, ".exp"}, "r");
    if (file == 0) $fatal(1, "cannot open %s.exp", path);
    while ($fgets(line, file)) begin
      string kind;
      if ($sscanf(line, "%s %d %h", kind, engine, pair) == 3) begin
        expected[$sformatf("%0d.%0d", engine*LOCAL_PAIRS+pair, expected_count[engine*LOCAL_PAIRS+pair])] =
          line.substr(0, line.len() - 2);
        expected_count[engine*LOCAL_PAIRS+pair]++;
        expected_left++;
      end
    end
    $fclose(file);
  endtask

  // link state kept by the top
  int header_credit [ENGINES];
  int receive_credit [ENGINES];
  int reference_credit [ENGINES];
  int grant_due [ENGINES];
  int residuals_seen [ENGINES][LOCAL_PAIRS];
  bit ready [ENGINES];
  int block_first [ENGINES];
  int block_last [ENGINES];
  int block_count [ENGINES];
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // reference writes held for a port A read of the same word
  int held_writes [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_probe
    always @(posedge clk) begin
      if (g_engine[e].u_engine.u_window_unit.staged && !g_engine[e].u_engine.u_window_unit.clearing
          && !g_engine[e].u_engine.u_window_unit.newest_read && g_engine[e].u_engine.u_window_unit.stream_enable
          && g_engine[e].u_engine.u_window_unit.stream_addr == g_engine[e].u_engine.u_window_unit.reference_addr) begin
        held_writes[e]++;
      end
    end
  end

  // index jumps of a pair's reference stream, against the header and first pass of the block
  // that starts at the new index
  typedef struct {
    int engine;
    int pair;
    int from;
    int to;
    int written;
  } jump_t;

  jump_t jumps [$];
  int header_cycle [int];
  int pass_cycle [int];
  int last_index [ENGINES][LOCAL_PAIRS];

  for (genvar e = 0; e < ENGINES; e++) begin : g_order
    always @(posedge clk) begin
      if (g_engine[e].u_engine.u_dist_stop.take_header) begin
        header_t header;
        int key;
        header = header_t'(g_engine[e].u_engine.u_dist_stop.take_payload);
        key = (e << 20) | (int'(header.pair) << 16) | int'(header.start);
        if (!header_cycle.exists(key)) header_cycle[key] = cycle;
      end
      if (g_engine[e].u_engine.u_sequencer.start && g_engine[e].u_engine.u_sequencer.r2_new) begin
        header_t header;
        int key;
        header = g_engine[e].u_engine.u_sequencer.header;
        key = (e << 20) | (int'(header.pair) << 16) | int'(header.start);
        if (!pass_cycle.exists(key)) pass_cycle[key] = cycle;
      end
      if (g_engine[e].u_engine.u_window_unit.reference_write) begin
        int pair;
        int index;
        pair = int'(g_engine[e].u_engine.u_window_unit.reference_pair);
        index = int'(g_engine[e].u_engine.u_window_unit.reference_index);
        if (pair < LOCAL_PAIRS) begin
          if (last_index[e][pair] >= 0 && index != ((last_index[e][pair] + 1) & 16'hffff)) begin
            jumps.push_back('{engine: e, pair: pair, from: last_index[e][pair], to: index, written: cycle});
          end
          last_index[e][pair] = index;
        end
      end
    end
  end

  function automatic dist_msg_t message(int engine, string text, output int kind, output int wait_for);
    dist_msg_t value;
    header_t header;
    receive_t receive;
    reference_t reference;
    string tag;
    int fields [10];
    longint unsigned state;
    value = '0;
    value.hops = 2'(engine);
    wait_for = 0;
    void'($sscanf(text, "%s", tag));
    if (tag == "H") begin
      void'($sscanf(text, "%s %h %h %h %h %h %h %h %h %h", tag, fields[0], fields[1], fields[2], fields[3],
                    fields[4], fields[5], fields[6], fields[7], state));
      header = '0;
      header.pair = 4'(fields[0]);
      header.start = 16'(fields[1]);
      header.step = 4'(fields[2]);
      header.adapt = 1'(fields[3]);
      header.bypass = 1'(fields[4]);
      header.cont = 1'(fields[5]);
      header.threshold = 3'(fields[6]);
      header.limit = 3'(fields[7]);
      header.state = state;
      value.kind = DIST_HEADER;
      value.payload = header;
      kind = 0;
    end else if (tag == "R") begin
      void'($sscanf(text, "%s %h %h", tag, fields[0], fields[1]));
      receive = '0;
      receive.i = 12'(fields[0]);
      receive.q = 12'(fields[1]);
      value.kind = DIST_RECEIVE;
      value.payload = receive;
      kind = 1;
    end else begin
      void'($sscanf(text, "%s %h %h %h %h %h", tag, fields[0], fields[1], fields[2], fields[3], fields[4]));
      reference = '0;
      reference.pair = 4'(fields[0]);
      reference.index = 16'(fields[1]);
      reference.i = 8'(fields[2]);
      reference.q = 8'(fields[3]);
      value.kind = DIST_REFERENCE;
      value.payload = reference;
      kind = 2;
      wait_for = (fields[4] << 4) | fields[0];
    end
    return value;
  endfunction

  // residual credits go back +grant_lag cycles after their residual
  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      grant_due[e] += grant_later[e][cycle % 64];
      grant_later[e][cycle % 64] = 0;
    end
  end

  // eastward driver: grants first, then each engine's traffic in turn
  int turn = 0;
  int sendable_since [2*ENGINES];

  always @(posedge clk) begin
    dist_valid[0] <= 1'b0;
    if (rst_n && !(stall && $urandom_range(0, 3) == 0)) begin
      bit sent;
      sent = 1'b0;
      for (int k = 0; k < ENGINES && !sent; k++) begin
        int e;
        e = (turn + k) % ENGINES;
        if (grant_due[e] > 0 && !(stall && $urandom_range(0, 1) == 0)) begin
          grant_t grant;
          int amount;
          amount = grant_due[e] > 15 ? 15 : grant_due[e];
          grant = '0;
          grant.residual = 4'(amount);
          dist_valid[0] <= 1'b1;
          dist_data[0] <= {2'(e), DIST_CREDIT, DIST_PAYLOAD_W'(grant)};
          grant_due[e] -= amount;
          sent = 1'b1;
        end
      end
      for (int k = 0; k < 2 * ENGINES && !sent; k++) begin
        int e;
        int s;
        s = (turn + k) % (2 * ENGINES);
        e = s / 2;
        if (ready[e] && stimulus[s].size() > 0) begin
          int kind;
          int wait_for;
          int pair;
          bit ok;
          dist_msg_t value;
          value = message(e, stimulus[s][0], kind, wait_for);
          pair = wait_for & 15;
          ok = kind == 0 ? header_credit[e] > 0
             : kind == 1 ? receive_credit[e] > 0
             : reference_credit[e] > 0 && residuals_seen[e][pair] >= (wait_for >> 4);
          // +lag holds a reference that long after it could go, to move its write against the pass
          if (kind == 2 && ok && sendable_since[s] < 0) sendable_since[s] = cycle;
          if (kind == 2 && ok && cycle - sendable_since[s] < lag) ok = 1'b0;
          if (ok) begin
            sendable_since[s] = -1;
            dist_valid[0] <= 1'b1;
            dist_data[0] <= value;
            void'(stimulus[s].pop_front());
            if (kind == 0) header_credit[e]--;
            if (kind == 1) receive_credit[e]--;
            if (kind == 2) reference_credit[e]--;
            sent = 1'b1;
          end
        end
      end
      turn <= (turn + 1) % (2 * ENGINES);
    end
  end

  // westward monitor
  always @(posedge clk) begin
    if (rst_n && coll_valid[0]) begin
      coll_msg_t value;
      int e;
      string seen;
      value = coll_data[0];
      e = int'(value.hops);
      if (e >= ENGINES) begin
        $display("ERROR: message with hops %0d", e);
        errors++;
      end else if (value.kind == COLL_CREDIT) begin
        credit_t credit;
        credit = credit_t'(value.payload);
        if (!ready[e] && (credit.header != 3'(HEADER_SLOTS) || credit.receive != 6'(RX_SLOTS) || credit.reference != 5'(REF_SLOTS))) begin
          $display("ERROR: engine %0d first credit return %0d %0d %0d", e, credit.header, credit.receive,
                   credit.reference);
          errors++;
        end
        if (!ready[e]) grant_due[e] += grants;
        ready[e] <= 1'b1;
        header_credit[e] += int'(credit.header);
        receive_credit[e] += int'(credit.receive);
        reference_credit[e] += int'(credit.reference);
      end else begin
        int pair;
        if (value.kind == COLL_RESIDUAL) begin
          residual_t residual;
          residual = residual_t'(value.payload);
          pair = int'(residual.pair);
          seen = $sformatf("E %0d %0x %0d %03x %03x", e, residual.pair, residual.start, residual.i, residual.q);
          residuals_seen[e][pair]++;
          grant_later[e][(cycle + 1 + grant_lag) % 64]++;
          if (residual.start) begin
            if (block_count[e] == 0) block_first[e] = cycle;
            block_last[e] = cycle;
            block_count[e]++;
          end
        end else begin
          saved_t saved;
          saved = saved_t'(value.payload);
          pair = int'(saved.pair);
          seen = $sformatf("S %0d %0x %0d %0d %016x", e, saved.pair, saved.edge_hit, saved.edge_dir, saved.state);
        end
        if (pair >= LOCAL_PAIRS || expected_read[e*LOCAL_PAIRS+pair] >= expected_count[e*LOCAL_PAIRS+pair]) begin
          $display("ERROR: unexpected %s", seen);
          errors++;
        end else begin
          string want;
          want = expected[$sformatf("%0d.%0d", e*LOCAL_PAIRS+pair, expected_read[e*LOCAL_PAIRS+pair])];
          expected_read[e*LOCAL_PAIRS+pair]++;
          expected_left--;
          if (seen != want) begin
            $display("ERROR: cycle %0d: got %s, expected %s", cycle, seen, want);
            errors++;
          end
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case=PATH");
    stall = $test$plusargs("stall");
    if (!$value$plusargs("lag=%d", lag)) lag = 0;
    if (!$value$plusargs("credits=%d", grants)) grants = RESIDUAL_SLOTS;
    if (!$value$plusargs("grant_lag=%d", grant_lag)) grant_lag = 0;
    for (int k = 0; k < ENGINES * LOCAL_PAIRS; k++) begin
      expected_count[k] = 0;
      expected_read[k] = 0;
    end
    load();
    for (int e = 0; e < ENGINES; e++) begin
      header_credit[e] = 0;
      receive_credit[e] = 0;
      reference_credit[e] = 0;
      grant_due[e] = 0;
      ready[e] = 1'b0;
      block_count[e] = 0;
      held_writes[e] = 0;
      for (int k = 0; k < 64; k++) grant_later[e][k] = 0;
      sendable_since[2*e] = -1;
      sendable_since[2*e+1] = -1;
      for (int p = 0; p < LOCAL_PAIRS; p++) begin
        residuals_seen[e][p] = 0;
        last_index[e][p] = -1;
      end
    end
    dist_valid[0] = 1'b0;
    dist_data[0] = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (expected_left > 0 && cycle < TIMEOUT && errors < 20) @(posedge clk);
    repeat (50) @(posedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      $display("engine %0d: %0d reference writes held", e, held_writes[e]);
      if (block_count[e] > 1) begin
        $display("FIGURE block_cycles engine %0d %0.2f over %0d blocks", e,
                 real'(block_last[e] - block_first[e]) / real'(block_count[e] - 1), block_count[e]);
      end
      for (int p = 0; p < LOCAL_PAIRS; p++) begin
        if (expected_read[e*LOCAL_PAIRS+p] < expected_count[e*LOCAL_PAIRS+p]) begin
          $display("ERROR: engine %0d pair %0d: %0d messages missing, next %s", e, p,
                   expected_count[e*LOCAL_PAIRS+p] - expected_read[e*LOCAL_PAIRS+p],
                   expected[$sformatf("%0d.%0d", e*LOCAL_PAIRS+p, expected_read[e*LOCAL_PAIRS+p])]);
          errors++;
        end
      end
      if (stimulus[2*e].size() + stimulus[2*e+1].size() > 0) begin
        $display("ERROR: engine %0d: %0d stimulus lines not sent", e, stimulus[2*e].size() + stimulus[2*e+1].size());
        errors++;
      end
    end
    foreach (jumps[k]) begin
      int key;
      int header_at;
      int pass_at;
      string order;
      key = (jumps[k].engine << 20) | (jumps[k].pair << 16) | jumps[k].to;
      header_at = header_cycle.exists(key) ? header_cycle[key] : -1;
      pass_at = pass_cycle.exists(key) ? pass_cycle[key] : -1;
      order = pass_at >= 0 && pass_at < jumps[k].written ? "pass first" : "write first";
      $display("FIGURE rearm engine %0d pair %0d index %04x to %04x: header cycle %0d, first pass cycle %0d, written cycle %0d (%s)",
               jumps[k].engine, jumps[k].pair, jumps[k].from, jumps[k].to, header_at, pass_at, jumps[k].written, order);
    end
    if (cycle >= TIMEOUT) $display("ERROR: time-out");
    $display("%s: %0d cycles, %0d errors", errors == 0 && cycle < TIMEOUT ? "ENGINE PASS" : "ENGINE FAIL", cycle,
             errors);
    $finish;
  end

endmodule
