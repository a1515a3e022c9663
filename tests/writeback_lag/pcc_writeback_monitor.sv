module pcc_writeback_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       res_valid,
  input  logic       res_ready,
  input  logic [5:0] res_pair,
  input  logic       store_enable,
  input  logic       store_write,
  input  logic [5:0] store_address,
  input  logic [2:0] store_kind,
  input  logic       edge_valid,
  input  logic [5:0] edge_pair
);

  localparam int PAIRS = 48;
  localparam int GROUPS = 4;
  localparam int GROUP_PAIRS = 12;
  localparam int BLOCK_SAMPLES = 16;
  localparam logic [2:0] KIND_SAVED = 3'd1;

  // bounds of the interface manual, section "Requests that meet", row "loop-state SRAM"
  int limit[GROUPS] = '{480, 170, 60, 8};

  longint cycle = 0;
  bit done = 1'b0;
  int errors = 0;

  int residuals[PAIRS];
  int blocks_out[PAIRS];
  int blocks_written[PAIRS];
  // pop_front() on these queues returns 0 in Verilator 5.046, so entries are read and then deleted.
  longint last_residual[PAIRS][$];
  longint early_writeback[PAIRS][$];
  bit overdue_reported[PAIRS];

  bit exercised[GROUPS];
  int measured[GROUPS];
  int over[GROUPS];
  int most[GROUPS];
  int most_pair[GROUPS];
  int most_block[GROUPS];
  int least[GROUPS];
  int dropped = 0;
  int edges = 0;

  function automatic string group_name(int g);
    return $sformatf("pairs %0d to %0d", GROUP_PAIRS * g, GROUP_PAIRS * g + GROUP_PAIRS - 1);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 40) $display("ERROR writeback_lag cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    string text;
    int values[GROUPS];
    if ($value$plusargs("writeback_limits=%s", text)) begin
      if ($sscanf(text, "%d,%d,%d,%d", values[0], values[1], values[2], values[3]) != GROUPS) begin
        error($sformatf("+writeback_limits=%s needs four bounds", text));
      end else begin
        foreach (limit[g]) limit[g] = values[g];
      end
    end
    foreach (limit[g]) $display("writeback_lag: bound for %s %0d cycles", group_name(g), limit[g]);
    foreach (residuals[p]) begin
      residuals[p] = 0;
      blocks_out[p] = 0;
      blocks_written[p] = 0;
      overdue_reported[p] = 1'b0;
    end
    foreach (exercised[g]) begin
      exercised[g] = 1'b0;
      measured[g] = 0;
      over[g] = 0;
      most[g] = 0;
      least[g] = 0;
    end
  end

  // A block's lag is its write-back cycle less the cycle in which its last
  // residual left res_, so a write-back ahead of that residual counts negative.
  function automatic void measure(int pair, int block, longint lag);
    int g;
    g = pair / GROUP_PAIRS;
    if (measured[g] == 0 || lag > most[g]) begin
      most[g] = int'(lag);
      most_pair[g] = pair;
      most_block[g] = block;
    end
    if (measured[g] == 0 || lag < least[g]) least[g] = int'(lag);
    measured[g]++;
    if (lag > limit[g]) begin
      over[g]++;
      error($sformatf("pair %0d block %0d: write-back lags its last residual by %0d, over the bound of %0d for %s",
                      pair, block, lag, limit[g], group_name(g)));
    end
  endfunction

  function automatic void residual_left(int pair);
    longint written;
    exercised[pair / GROUP_PAIRS] = 1'b1;
    residuals[pair]++;
    if (residuals[pair] % BLOCK_SAMPLES != 0) return;
    if (early_writeback[pair].size() != 0) begin
      written = early_writeback[pair][0];
      early_writeback[pair].delete(0);
      measure(pair, blocks_out[pair], written - cycle);
    end else begin
      last_residual[pair].push_back(cycle);
    end
    blocks_out[pair]++;
  endfunction

  function automatic void written_back(int pair);
    int block;
    longint left;
    if (pair >= PAIRS) begin
      error($sformatf("write-back to word %0d", pair));
      return;
    end
    block = blocks_written[pair];
    blocks_written[pair]++;
    if (last_residual[pair].size() != 0) begin
      left = last_residual[pair][0];
      last_residual[pair].delete(0);
      measure(pair, block, cycle - left);
      overdue_reported[pair] = 1'b0;
    end else begin
      early_writeback[pair].push_back(cycle);
    end
  endfunction

  // a core reset drops the residuals and write-backs still under way
  function automatic void reset_seen();
    for (int p = 0; p < PAIRS; p++) begin
      dropped += last_residual[p].size() + early_writeback[p].size();
      last_residual[p].delete();
      early_writeback[p].delete();
      residuals[p] = 0;
      blocks_out[p] = 0;
      blocks_written[p] = 0;
      overdue_reported[p] = 1'b0;
    end
  endfunction

  function automatic void overdue_check();
    int g;
    for (int p = 0; p < PAIRS; p++) begin
      g = p / GROUP_PAIRS;
      if (last_residual[p].size() != 0 && !overdue_reported[p] && cycle - last_residual[p][0] > limit[g]) begin
        overdue_reported[p] = 1'b1;
        error($sformatf("pair %0d block %0d: no write-back within %0d cycles of its last residual (%s)", p,
                        blocks_written[p], limit[g], group_name(g)));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!done) begin
      if (!rst_n) begin
        reset_seen();
      end else begin
        if (res_valid && res_ready && res_pair < PAIRS) residual_left(int'(res_pair));
        if (store_enable && store_write && store_kind == KIND_SAVED) begin
          written_back(int'(store_address));
          if (edge_valid) edges++;
        end
        if (edge_valid && !(store_enable && store_write && store_kind == KIND_SAVED && edge_pair == store_address))
          error($sformatf("edge event of pair %0d outside its write-back", edge_pair));
        overdue_check();
      end
    end
  end

  function automatic int waiting();
    int count;
    count = 0;
    for (int p = 0; p < PAIRS; p++) count += last_residual[p].size();
    return count;
  endfunction

  // called at the end of traffic, before anything else may reset the bank
  task automatic finish();
    int most_limit;
    longint waited;
    most_limit = 0;
    foreach (limit[g]) if (limit[g] > most_limit) most_limit = limit[g];
    waited = 0;
    while (waiting() != 0 && waited <= most_limit) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    done = 1'b1;

    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < last_residual[p].size(); k++)
        error($sformatf("pair %0d block %0d: write-back never seen, last residual left at cycle %0d", p,
                        blocks_written[p] + k, last_residual[p][k]));
      for (int k = 0; k < early_writeback[p].size(); k++)
        error($sformatf("pair %0d: write-back at cycle %0d whose block's residuals never all left", p, early_writeback[p][k]));
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (measured[g] != 0) begin
        $display("writeback_lag: %s: %0d blocks, most %0d (pair %0d block %0d), least %0d, over %0d: %0d", group_name(g),
                 measured[g], most[g], most_pair[g], most_block[g], least[g], limit[g], over[g]);
        $display("FIGURE writeback_lag_%0d %0d", g, most[g]);
      end else if (exercised[g]) begin
        error($sformatf("%s: residuals left but no block was measured", group_name(g)));
      end else begin
        $display("writeback_lag: %s: no traffic", group_name(g));
      end
    end
    $display("writeback_lag: blocks dropped at core resets %0d, edge events %0d", dropped, edges);
    if (errors == 0) $display("WRITEBACK LAG PASS");
    else $display("WRITEBACK LAG FAIL (%0d errors)", errors);
  endtask

endmodule
