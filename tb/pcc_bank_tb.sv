module pcc_bank_tb;

  localparam int PAIRS = 48;
  localparam int PAIRS_PER_ENGINE = 12;
  localparam int ENGINES = 4;
  localparam int PAIR_CODES = 64;

  // registers
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CONTROL = 'h0001;
  localparam int ADDR_STATUS = 'h0002;
  localparam int ADDR_REARM = 'h0005;
  localparam int ADDR_CONFIG = 'h0040;
  localparam int ADDR_LOOPSTATE = 'h0100;

  localparam int ID_VALUE = 'h5043;
  localparam int CONTROL_MASK = 'h0077;
  localparam int CONFIG_MASK = 'h001F;

  // ring commands
  localparam logic [7:0] CMD_READ = 8'h10;
  localparam logic [7:0] CMD_WRITE = 8'h11;
  localparam logic [7:0] RESP_READ = 8'h20;
  localparam logic [7:0] RESP_WRITE = 8'h21;
  localparam logic [7:0] RESP_READ_ERROR = 8'h30;
  localparam logic [7:0] RESP_WRITE_ERROR = 8'h31;

  localparam int LIMIT_READY_LOW = 4096;
  localparam real LIMIT_BLOCK_CYCLES = 260.0;
  localparam int LIMIT_BLOCK_IDLE = 4;
  localparam int PASS_CYCLES = 16;
  localparam int BLOCK_SAMPLES = 16;

  typedef struct {
    byte kind;
    int line;
    int pair;
    int start;
    int i;
    int q;
    int addr;
    int data;
    byte domain;
    int count;
    // receive lines of the same pair earlier in the file
    int need;
  } stim_t;

  typedef struct {
    int line;
    int pair;
    int start;
    int i;
    int q;
    int epoch;
  } expect_t;

  typedef struct {
    // response seen before a ring reset cut the access off
    bit answered;
    logic [7:0] cmd;
    int addr;
    int data;
    // a core reset was asserted while the access was under way
    bit core_reset;
    realtime start_time;
    realtime sent_time;
    realtime first_out_time;
    realtime end_time;
  } ring_result_t;

  // block starts of one engine: the current segment and the folded earlier ones
  typedef struct {
    longint first;
    longint last;
    int count;
    longint span;
    int intervals;
    int blocks;
  } span_t;

  function automatic int reset_value(int addr);
    if (addr == ADDR_ID) return ID_VALUE;
    if (addr == ADDR_CONTROL) return 'h0042;
    if (addr >= ADDR_CONFIG && addr < ADDR_CONFIG + PAIRS) return 'h0012;
    return 0;
  endfunction

  function automatic int storage_mask(int addr);
    if (addr == ADDR_CONTROL) return CONTROL_MASK;
    if (addr >= ADDR_CONFIG && addr < ADDR_CONFIG + PAIRS) return CONFIG_MASK;
    return 'hFFFF;
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;

  logic rx_valid = 1'b0;
  logic rx_ready;
  logic rx_start = 1'b0;
  logic [5:0] rx_pair = '0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;

  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [5:0] ref_pair = '0;
  logic [7:0] ref_i = '0;
  logic [7:0] ref_q = '0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic res_start;
  logic [5:0] res_pair;
  logic [11:0] res_i;
  logic [11:0] res_q;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [7:0] ring_out_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  pcc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_start(rx_start),
    .rx_pair(rx_pair),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_pair(ref_pair),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_start(res_start),
    .res_pair(res_pair),
    .res_i(res_i),
    .res_q(res_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`ifdef WRITEBACK_LAG
  pcc_writeback_monitor u_writeback_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_pair(res_pair),
    .store_enable(dut.loopstate_enable),
    .store_write(dut.loopstate_write),
    .store_address(dut.loopstate_address),
    .store_kind(dut.u_loopstate_store.command_kind),
    .edge_valid(dut.edge_valid),
    .edge_pair(dut.edge_pair)
  );
`endif

  // run settings
  string case_name = "workload";
  int seed = 1;
  int res_mode = 0;
  localparam int RES_ONE = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_STALL = 2;
  localparam int STALL_CYCLES = 20000;
  int gap_percent = 0;
  // pacing from P lines; a reference delay of -1 keeps the plain drivers
  int rx_offer_percent = 100;
  int ref_delay_most = -1;
  int ring_gap_percent = 10;
  bit check_blocks = 1'b0;
  bit measure_idle = 1'b0;
  bit print_figure = 1'b0;
  bit sweep = 1'b0;
  bit phase_steps = 1'b0;
  bit test_pulses = 1'b0;
  int test_pulse_count = 0;
  longint max_cycles = 400000;
  localparam int WATCHDOG_CYCLES = 30000;

  real period_ns = 8.695;
  real ring_period_ns = 40.0;
  real ring_stretch_ns = 0.0;
  realtime ring_last_rise = 0;
  realtime ring_next_rise = 0;
  realtime core_last_rise = 0;

  // clocks
  initial begin : core_clock
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
      if (clk) core_last_rise = $realtime;
    end
  end

  // the first ring edge is placed off any multiple of the core period
  initial begin : ring_clock
    int value;
    real phase_ns;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    phase_ns = 3.1 + 0.173 * ((value * 37) % 41);
    ring_next_rise = phase_ns * 1ns;
    #(phase_ns * 1ns);
    forever begin
      ring_clk = 1'b1;
      ring_last_rise = $realtime;
      #(ring_period_ns * 0.5 * 1ns);
      ring_clk = 1'b0;
      phase_ns = ring_period_ns * 0.5 + ring_stretch_ns;
      ring_stretch_ns = 0.0;
      ring_next_rise = $realtime + phase_ns * 1ns;
      #(phase_ns * 1ns);
    end
  end

  longint cycle = 0;
  longint last_progress = 0;

  // transfers as seen by the monitors at the clock edge; drivers act 1 ns later
  longint rx_transfers = 0;
  longint ref_transfers = 0;
  longint ring_in_transfers = 0;
  localparam real DRIVE_NS = 1.0;

  task automatic core_edge();
    @(posedge clk);
    #(DRIVE_NS * 1ns);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(DRIVE_NS * 1ns);
  endtask

  // a ring input changed in the time step of a ring edge would race the node
  task automatic ring_edge_guard();
    if ($realtime - ring_last_rise < 0.001 * 1ns || ring_next_rise - $realtime < 0.5 * 1ns) #(DRIVE_NS * 1ns);
  endtask

  // reset edges keep off the clock edges, where they would race the monitors
  task automatic core_edge_guard();
    if ($realtime - core_last_rise < 0.001 * 1ns || core_last_rise + period_ns * 1ns - $realtime < 0.5 * 1ns)
      #(DRIVE_NS * 1ns);
  endtask

  // random streams
  localparam int STREAM_RX = 0;
  localparam int STREAM_REF = 1;
  localparam int STREAM_RING = 2;
  localparam int STREAM_RES = 3;
  localparam int STREAM_RESET = 4;
  localparam int STREAM_RING_OUT = 5;
  localparam int STREAM_SWEEP = 6;
  int unsigned random_state[8];

  function automatic int unsigned random_next(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % limit);
  endfunction

  // failures
  int failures = 0;
  int mismatches = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("FAIL cycle %0d: %s", cycle, message);
    if (failures == 40) $display("further failures are counted but not printed");
  endfunction

  // case data
  stim_t stim[$];
  expect_t expected[$];
  int pair_expect[PAIR_CODES][$];
  int pair_head[PAIR_CODES];
  int core_reset_lines = 0;

  // stream bookkeeping
  int rx_resolved[PAIR_CODES];
  int rx_taken_epoch[PAIR_CODES];
  int res_seen_epoch[PAIR_CODES];
  int current_epoch = 0;

  // reference counts as the bank keeps them, from the ports and REARM
  int port_receives[PAIR_CODES];
  int port_references[PAIR_CODES];
  int newest_reference[PAIR_CODES];
  bit in_step[PAIR_CODES];
  bit rearm_pending[PAIR_CODES];
  bit taken_in_rearm[PAIR_CODES];
  int check_from[PAIR_CODES];
  longint rx_taken_total = 0;
  longint ref_taken_total = 0;
  longint rx_abandoned = 0;
  longint ref_abandoned = 0;
  longint res_total = 0;
  longint res_matched = 0;
  longint res_dropped = 0;
  int segment_rx[$];
  int segment_ref[$];
  int segment_ring[$];
  int rx_line_offered = 0;
  int ref_line_offered = 0;
  bit ring_stop = 1'b0;
  bit ring_busy = 1'b0;
  bit stall_started = 1'b0;
  longint stall_end_cycle = 0;

  // reset bookkeeping
  int core_reset_count = 0;
  int ring_reset_count = 0;
  bit core_abort = 1'b0;
  bit bank_ready = 1'b0;
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  bit ready_seen = 1'b0;
  realtime ready_seen_time = 0;
  string ready_seen_what = "";
  bit res_reset_between = 1'b0;

  // ring bookkeeping
  logic [39:0] ring_expect[$];
  bit ring_expect_request[$];
  int ring_expect_id[$];
  logic [39:0] ring_response[int];
  int ring_answered_id = -1;
  int ring_next_id = 0;
  int ring_out_count = 0;
  logic [39:0] ring_out_frame = '0;
  realtime ring_out_first_time = 0;
  int ring_in_count = 0;
  logic [7:0] ring_in_command = '0;
  bit ring_in_await = 1'b0;
  int ring_frames_started = 0;
  int ring_bytes_in_frame = 0;
  bit ring_release_last = 1'b0;
  bit ring_out_always = 1'b0;
  int ring_accesses = 0;
  int ring_error_responses = 0;
  int foreign_sent = 0;
  int foreign_returned = 0;

  // ready-low and throughput records
  int rx_low_run = 0;
  int ref_low_run = 0;
  int rx_low_longest = 0;
  int ref_low_longest = 0;
  span_t block_span[ENGINES];
  span_t late_span[ENGINES];

  // per-block idle records
  int traffic_segment = 0;
  int segment_first_line = 0;
  longint rx_resolved_cycle[PAIR_CODES];
  longint block_complete_cycle[PAIR_CODES][$];
  int block_complete_segment[PAIR_CODES][$];
  longint residual_block_start[PAIR_CODES];
  bit engine_block_seen[ENGINES];
  longint engine_block_start[ENGINES];
  int engine_block_pair[ENGINES];
  int engine_block_index[ENGINES];
  int engine_block_segment[ENGINES];
  int idle_counted = 0;
  int idle_over = 0;
  int idle_most = 0;
  int segment_idle_counted = 0;
  int segment_idle_over = 0;
  int segment_idle_most = 0;

  function automatic void finish_run();
    $display("residuals matched %0d, dropped at core resets %0d, mismatched %0d, received in all %0d",
             res_matched, res_dropped, mismatches, res_total);
    $display("receive samples taken %0d, abandoned %0d; reference samples taken %0d, abandoned %0d",
             rx_taken_total, rx_abandoned, ref_taken_total, ref_abandoned);
    $display("ring accesses %0d (error responses %0d), foreign frames %0d sent %0d returned",
             ring_accesses, ring_error_responses, foreign_sent, foreign_returned);
    $display("core resets %0d, ring resets %0d", core_reset_count, ring_reset_count);
    if (test_pulses) $display("test_mode pulses %0d", test_pulse_count);
    $display("longest rx_ready low while offered: %0d cycles", rx_low_longest);
    $display("longest ref_ready low while offered: %0d cycles", ref_low_longest);
    $display("core cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // settings
  task automatic configure();
    string text;
    bit full_rate;
    int value;
    if ($value$plusargs("case=%s", text)) case_name = text;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    for (int s = 0; s < 8; s++) begin
      random_state[s] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0F1B) ^ (32'(s) << 24);
      if (random_state[s] == 0) random_state[s] = 32'h1234_5678;
      repeat (8) void'(random_next(s));
    end

    full_rate = (case_name == "workload" || case_name == "aligned" || case_name == "stall" || case_name == "single"
                 || case_name == "ahead");
    res_mode = full_rate ? RES_ONE : RES_RANDOM;
    gap_percent = full_rate ? 0 : 10;
    check_blocks = (case_name == "workload" || case_name == "aligned" || case_name == "stall" || case_name == "single");
    sweep = (case_name == "resets");
    phase_steps = (case_name == "resets");
    ring_out_always = full_rate;
    ring_gap_percent = full_rate ? 0 : 10;

    if ($value$plusargs("res=%s", text)) begin
      if (text == "one") res_mode = RES_ONE;
      else if (text == "random") res_mode = RES_RANDOM;
      else if (text == "stall") res_mode = RES_STALL;
      else fatal($sformatf("unknown +res=%s", text));
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    if ($value$plusargs("sweep=%d", value)) sweep = value != 0;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("test_mode=%s", text)) begin
      if (text == "pulse") test_pulses = 1'b1;
      else fatal($sformatf("unknown +test_mode=%s", text));
    end
    print_figure = (case_name == "workload" && res_mode == RES_ONE);
    // idle cycles between blocks mean something only while res_ready stays at 1
    measure_idle = check_blocks && res_mode == RES_ONE;
    if (res_mode == RES_ONE) text = "held at 1";
    else if (res_mode == RES_STALL) text = "low for 20000 cycles, then random";
    else text = "random";
    $display("case %s, seed %0d, res_ready %s, valid gaps %0d%%, clk %0.3f ns, ring_clk %0.1f ns", case_name, seed, text,
             gap_percent, period_ns, ring_period_ns);
  endtask

  // case files
  function automatic bit is_stream_line(byte kind);
    return kind == "R" || kind == "F" || kind == "W" || kind == "Q";
  endfunction

  task automatic load_case();
    int fd;
    string path;
    string text;
    int line_number;
    int fields;
    int a;
    int b;
    int c;
    int d;
    byte domain;
    int rx_count[PAIR_CODES];
    int epoch;
    stim_t s;
    expect_t e;

    foreach (rx_count[p]) rx_count[p] = 0;
    path = {"tests/cases/", case_name, ".stim"};
    fd = $fopen(path, "r");
    if (fd == 0) fatal($sformatf("cannot open %s", path));
    line_number = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0) break;
      line_number++;
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n" || text.getc(0) == " ") continue;
      s = '{default: 0};
      s.kind = text.getc(0);
      s.line = line_number;
      case (s.kind)
        "R": begin
          fields = $sscanf(text, "R %h %h %h %h", a, b, c, d);
          if (fields != 4 || a > 63 || b > 1 || c > 'hFFF || d > 'hFFF)
            fatal($sformatf("%s:%0d: bad line: %s", path, line_number, text));
          s.pair = a;
          s.start = b;
          s.i = c;
          s.q = d;
          rx_count[a]++;
        end
        "F", "B": begin
          fields = (s.kind == "F") ? $sscanf(text, "F %h %h %h", a, b, c) : $sscanf(text, "B %h %h %h", a, b, c);
          if (fields != 3 || a > 63 || b > 'hFF || c > 'hFF)
            fatal($sformatf("%s:%0d: bad line: %s", path, line_number, text));
          s.pair = a;
          s.i = b;
          s.q = c;
          s.need = rx_count[a];
        end
        "W", "Q": begin
          fields = (s.kind == "W") ? $sscanf(text, "W %h %h", a, b) : $sscanf(text, "Q %h %h", a, b);
          if (fields != 2 || a > 'hFFFF || b > 'hFFFF) fatal($sformatf("%s:%0d: bad line: %s", path, line_number, text));
          s.addr = a;
          s.data = b;
        end
        "S": ;
        "P": begin
          fields = $sscanf(text, "P %h %h %h", a, b, c);
          if (fields != 3 || a < 1 || a > 100 || b > 15 || c > 1)
            fatal($sformatf("%s:%0d: bad line: %s", path, line_number, text));
          s.count = a;
          s.data = b;
          s.start = c;
        end
        "I": begin
          fields = $sscanf(text, "I %h", a);
          if (fields != 1) fatal($sformatf("%s:%0d: bad line: %s", path, line_number, text));
          s.count = a;
        end
        "X": begin
          fields = $sscanf(text, "X %c %h", domain, a);
          if (fields != 2 || !(domain == "c" || domain == "r" || domain == "b") || a < 1)
            fatal($sformatf("%s:%0d: bad line: %s", path, line_number, text));
          s.domain = domain;
          s.count = a;
          if (domain != "r") core_reset_lines++;
        end
        default: fatal($sformatf("%s:%0d: unknown line: %s", path, line_number, text));
      endcase
      stim.push_back(s);
    end
    $fclose(fd);

    path = {"tests/cases/", case_name, ".exp"};
    fd = $fopen(path, "r");
    if (fd == 0) fatal($sformatf("cannot open %s", path));
    line_number = 0;
    epoch = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0) break;
      line_number++;
      // residuals before a core reset mark may be dropped at that reset
      if (text.len() >= 5 && text.substr(0, 4) == "# X c" || text.len() >= 5 && text.substr(0, 4) == "# X b") begin
        epoch++;
        continue;
      end
      if (text.len() == 0 || text.getc(0) == "#" || text.getc(0) == "\n" || text.getc(0) == " ") continue;
      fields = $sscanf(text, "E %h %h %h %h", a, b, c, d);
      if (fields != 4 || a >= PAIRS || b > 1 || c > 'hFFF || d > 'hFFF)
        fatal($sformatf("%s:%0d: bad line: %s", path, line_number, text));
      e.line = line_number;
      e.pair = a;
      e.start = b;
      e.i = c;
      e.q = d;
      e.epoch = epoch;
      pair_expect[6'(a)].push_back(expected.size());
      expected.push_back(e);
    end
    $fclose(fd);
    if (epoch != core_reset_lines)
      fatal($sformatf("case files disagree: %0d core resets in the stimulus, %0d marks in the expected residuals",
                      core_reset_lines, epoch));
    foreach (pair_head[p]) pair_head[p] = 0;
    $display("case %s: %0d stimulus lines, %0d expected residuals, %0d core resets", case_name, stim.size(),
             expected.size(), core_reset_lines);
    // long cases get eight cycles a stimulus line
    if (!$test$plusargs("max_cycles=") && 8 * longint'(stim.size()) > max_cycles) max_cycles = 8 * longint'(stim.size());
  endtask

  // residual checks
  function automatic void residual_arrived(int pair, int start, int i, int q);
    expect_t e;
    int engine;
    res_total++;
    last_progress = cycle;
    if (pair >= PAIRS) begin
      fail($sformatf("residual with pair number %0d", pair));
      return;
    end
    // A pass waits until the window holds x(n-d), and d is at most 15. Blocks
    // that a re-arm passes through may leave before its response.
    if (in_step[pair] && !rearm_pending[pair] && res_seen_epoch[pair] >= check_from[pair]
        && newest_reference[pair] < res_seen_epoch[pair] - 15)
      fail($sformatf("pair %0d: residual %0d left when the newest reference taken was %0d", pair, res_seen_epoch[pair],
                     newest_reference[pair]));
    block_residual(pair, res_seen_epoch[pair]);
    res_seen_epoch[pair]++;
    if (start != 0) begin
      engine = pair / PAIRS_PER_ENGINE;
      span_add(block_span[engine], cycle);
      if (res_mode == RES_STALL && cycle >= stall_end_cycle + 1000) span_add(late_span[engine], cycle);
    end
    if (pair_head[pair] >= pair_expect[pair].size()) begin
      mismatches++;
      fail($sformatf("pair %0d: residual s=%0d i=%03h q=%03h arrived with no expected line left", pair, start, i, q));
      return;
    end
    e = expected[pair_expect[pair][pair_head[pair]]];
    if (e.start != start || e.i != i || e.q != q) begin
      mismatches++;
      // a concatenated format string prints as a number in Verilator
      fail({$sformatf("MISMATCH pair %0d index %0d (expected line %0d): ", pair, pair_head[pair], e.line),
            $sformatf("got s=%0d i=%03h q=%03h, expected s=%0d i=%03h q=%03h", start, i, q, e.start, e.i, e.q)});
      if (mismatches >= 20) fatal("too many mismatches");
    end else begin
      res_matched++;
    end
    pair_head[pair]++;
  endfunction

  // block spans
  function automatic void span_add(inout span_t s, input longint at);
    if (s.count == 0) s.first = at;
    s.last = at;
    s.count++;
    s.blocks++;
  endfunction

  function automatic void span_fold(inout span_t s);
    if (s.count >= 2) begin
      s.span += s.last - s.first;
      s.intervals += s.count - 1;
    end
    s.count = 0;
  endfunction

  // The shared res_ port can only delay a residual, so the earliest of
  // (cycle - 16 j) over a block's residuals is taken as the block's start.
  function automatic void block_residual(int pair, int index);
    longint start;
    start = cycle - longint'(PASS_CYCLES * (index % BLOCK_SAMPLES));
    if (index % BLOCK_SAMPLES == 0 || start < residual_block_start[pair]) residual_block_start[pair] = start;
    if (index % BLOCK_SAMPLES == BLOCK_SAMPLES - 1) block_left(pair, index / BLOCK_SAMPLES, residual_block_start[pair]);
  endfunction

  // Blocks of one engine leave res_ in the order the engine ran them. A gap
  // counts only when the next block was complete before the engine could
  // have started it, within one segment of traffic.
  function automatic void block_left(int pair, int block, longint start);
    int engine;
    int idle;
    longint complete;
    int segment;
    engine = pair / PAIRS_PER_ENGINE;
    if (block >= block_complete_cycle[pair].size()) return;
    complete = block_complete_cycle[pair][block];
    segment = block_complete_segment[pair][block];
    if (measure_idle && engine_block_seen[engine] && engine_block_segment[engine] == segment
        && complete < engine_block_start[engine] + BLOCK_SAMPLES * PASS_CYCLES) begin
      idle = int'(start - engine_block_start[engine] - BLOCK_SAMPLES * PASS_CYCLES);
      if (idle_counted == 0 || idle > idle_most) idle_most = idle;
      if (segment_idle_counted == 0 || idle > segment_idle_most) segment_idle_most = idle;
      idle_counted++;
      segment_idle_counted++;
      // Sign-off judges the bound on FIGURE block_idle, so a run over it still judges function, coverage and mutants.
      if (idle > LIMIT_BLOCK_IDLE) begin
        idle_over++;
        segment_idle_over++;
        $display({"over the idle bound: ", $sformatf("engine %0d: %0d idle cycles after block %0d of pair %0d (samples %0d to %0d), over the specified %0d; ",
                        engine, idle, engine_block_index[engine], engine_block_pair[engine],
                        BLOCK_SAMPLES * engine_block_index[engine], BLOCK_SAMPLES * engine_block_index[engine] + 15,
                        LIMIT_BLOCK_IDLE),
              $sformatf("block %0d of pair %0d, next, was complete %0d cycles before the engine was free", block, pair,
                        engine_block_start[engine] + BLOCK_SAMPLES * PASS_CYCLES - complete)});
      end
    end
    engine_block_seen[engine] = 1'b1;
    engine_block_start[engine] = start;
    engine_block_pair[engine] = pair;
    engine_block_index[engine] = block;
    engine_block_segment[engine] = segment;
  endfunction

  // receive side: the cycle at which each block of a pair became complete
  function automatic void receive_taken(int pair);
    port_receives[pair]++;
    if (port_receives[pair] % BLOCK_SAMPLES == 0) begin
      block_complete_cycle[pair].push_back(cycle);
      block_complete_segment[pair].push_back(traffic_segment);
    end
  endfunction

  function automatic void segment_end();
    for (int e = 0; e < ENGINES; e++) begin
      span_fold(block_span[e]);
      span_fold(late_span[e]);
    end
    if (segment_idle_counted > 0)
      $display("block_idle of the segment from line %0d: %0d blocks counted, %0d over %0d, most %0d", segment_first_line,
               segment_idle_counted, segment_idle_over, LIMIT_BLOCK_IDLE, segment_idle_most);
    segment_idle_counted = 0;
    segment_idle_over = 0;
    segment_idle_most = 0;
  endfunction

  function automatic void clear_reference_counts(int pair);
    port_receives[pair] = 0;
    block_complete_cycle[pair].delete();
    block_complete_segment[pair].delete();
    port_references[pair] = 0;
    newest_reference[pair] = -1;
    in_step[pair] = 1'b1;
    rearm_pending[pair] = 1'b0;
    taken_in_rearm[pair] = 1'b0;
    check_from[pair] = 0;
  endfunction

  // a breach leaves the pair out of step, and its blocks may pass through;
  // the count is not known while a re-arm is under way
  function automatic void reference_taken(int pair);
    if (rearm_pending[pair] || port_references[pair] >= port_receives[pair]) begin
      in_step[pair] = 1'b0;
      if (rearm_pending[pair]) taken_in_rearm[pair] = 1'b1;
      return;
    end
    newest_reference[pair] = port_references[pair];
    port_references[pair]++;
  endfunction

  // a core reset loses every residual that has not left yet
  function automatic void drop_expectations();
    for (int p = 0; p < PAIRS; p++) begin
      while (pair_head[p] < pair_expect[p].size() && expected[pair_expect[p][pair_head[p]]].epoch <= current_epoch) begin
        pair_head[p]++;
        res_dropped++;
      end
      rx_taken_epoch[p] = 0;
      res_seen_epoch[p] = 0;
      clear_reference_counts(p);
    end
    for (int e = 0; e < ENGINES; e++) engine_block_seen[e] = 1'b0;
    current_epoch++;
  endfunction

  // a block runs once its 16th sample is taken
  function automatic bit residuals_out();
    for (int p = 0; p < PAIRS; p++) begin
      if (res_seen_epoch[p] < rx_taken_epoch[p] / 16 * 16) return 0;
    end
    return 1;
  endfunction

  function automatic real block_cycles(span_t s);
    return real'(s.span) / real'(s.intervals);
  endfunction

  // port monitors
  logic [30:0] res_held = '0;
  bit res_hold_pending = 1'b0;
  bit core_reset_edge = 1'b0;

  always @(posedge clk) begin : core_monitor
    cycle <= cycle + 1;
    if (rx_valid && rx_ready) rx_transfers++;
    if (ref_valid && ref_ready) ref_transfers++;
    if (rx_transfers == 1 && !stall_started) begin
      stall_started = 1'b1;
      stall_end_cycle = cycle + STALL_CYCLES;
    end

    if (!rst_n) begin
      // A synchronized reset that powers up low has no falling edge, so the
      // flops behind it take their reset at the first clock edge. Outputs are
      // judged from the next edge on.
      if (core_reset_edge) begin
        if (rx_ready) fail("rx_ready high while rst_n is low");
        if (ref_ready) fail("ref_ready high while rst_n is low");
        if (res_valid) fail("res_valid high while rst_n is low");
      end
      core_reset_edge = 1'b1;
      res_hold_pending = 1'b0;
    end else begin
      if (!ready_seen && (rx_ready || ref_ready || res_valid)) begin
        ready_seen = 1'b1;
        ready_seen_time = $realtime;
        ready_seen_what = rx_ready ? "rx_ready" : ref_ready ? "ref_ready" : "res_valid";
      end

      if (res_hold_pending && !res_reset_between) begin
        if (!res_valid) fail("res_valid dropped before its transfer");
        else if ({res_start, res_pair, res_i, res_q} != res_held)
          fail("res_ data changed while res_valid was high and res_ready low");
      end
      res_hold_pending = res_valid && !res_ready;
      res_held = {res_start, res_pair, res_i, res_q};
      res_reset_between = 1'b0;

      if (res_valid && res_ready) residual_arrived(int'(res_pair), int'(res_start), int'(res_i), int'(res_q));

      // a receive and a reference of one pair in one cycle count in that order
      if (rx_valid && rx_ready && rx_pair < PAIRS) receive_taken(int'(rx_pair));
      if (ref_valid && ref_ready && ref_pair < PAIRS) reference_taken(int'(ref_pair));

      if (rx_valid && rx_ready) last_progress = cycle;
      if (ref_valid && ref_ready) last_progress = cycle;

      // ready-low times count only while the bench offers a transfer
      if (bank_ready && !core_abort && rx_valid && !rx_ready) rx_low_run++;
      else rx_low_run = 0;
      if (bank_ready && !core_abort && ref_valid && !ref_ready) ref_low_run++;
      else ref_low_run = 0;
      if (rx_low_run > rx_low_longest) rx_low_longest = rx_low_run;
      if (ref_low_run > ref_low_longest) ref_low_longest = ref_low_run;
      if (res_mode == RES_ONE && rx_low_run == LIMIT_READY_LOW + 1)
        fail($sformatf("rx_ready low for more than %0d cycles while offered with res_ready at 1", LIMIT_READY_LOW));
      if (res_mode == RES_ONE && ref_low_run == LIMIT_READY_LOW + 1)
        fail($sformatf("ref_ready low for more than %0d cycles while offered with res_ready at 1", LIMIT_READY_LOW));
    end

    if (cycle - last_progress > WATCHDOG_CYCLES
        && !(res_mode == RES_STALL && stall_started && cycle < stall_end_cycle + 1000)) begin
      check_expectations();
      if (rx_valid) $display("rx_ is offering stimulus line %0d (pair %0d)", rx_line_offered, rx_pair);
      if (ref_valid) $display("ref_ is offering stimulus line %0d (pair %0d)", ref_line_offered, ref_pair);
      fatal($sformatf("watchdog: no transfer for %0d cycles", WATCHDOG_CYCLES));
    end
    if (cycle > max_cycles) fatal($sformatf("watchdog: run longer than %0d cycles", max_cycles));
  end

  // res_ready
  int res_low_left = 0;

  always @(posedge clk) begin : residual_ready
    if (res_mode == RES_ONE) begin
      res_ready <= 1'b1;
    end else if (res_mode == RES_STALL && (!stall_started || cycle < stall_end_cycle)) begin
      res_ready <= 1'b0;
    end else if (res_low_left > 0) begin
      res_low_left--;
      res_ready <= 1'b0;
    end else if (random_below(STREAM_RES, 100) == 0) begin
      res_low_left = random_below(STREAM_RES, 24);
      res_ready <= 1'b0;
    end else begin
      res_ready <= random_below(STREAM_RES, 10) != 0;
    end
  end

  always @(posedge ring_clk) begin : ring_ready
    ring_out_ready <= ring_out_always || random_below(STREAM_RING_OUT, 4) != 0;
  end

  // ring monitor
  logic [7:0] ring_out_held = '0;
  bit ring_out_hold_pending = 1'b0;
  int ring_out_hold_resets = 0;

  function automatic void ring_frame_out(logic [39:0] frame);
    logic [39:0] sent;
    bit request;
    int id;
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring frame %010h came out with no frame sent", frame));
      return;
    end
    sent = ring_expect.pop_front();
    request = ring_expect_request.pop_front();
    id = ring_expect_id.pop_front();
    if (!request) begin
      if (frame != sent) fail($sformatf("forwarded frame changed: sent %010h, got %010h", sent, frame));
      else foreign_returned++;
      return;
    end
    ring_in_await = 1'b0;
    if (frame[31:16] != sent[31:16]) fail($sformatf("response %010h to request %010h has another address", frame, sent));
    if (sent[39:32] == CMD_READ && !(frame[39:32] == RESP_READ || frame[39:32] == RESP_READ_ERROR))
      fail($sformatf("response %010h to read request %010h has a wrong command", frame, sent));
    if (sent[39:32] == CMD_WRITE && !(frame[39:32] == RESP_WRITE || frame[39:32] == RESP_WRITE_ERROR))
      fail($sformatf("response %010h to write request %010h has a wrong command", frame, sent));
    ring_response[id] = frame;
    ring_answered_id = id;
  endfunction

  bit ring_reset_edge = 1'b0;

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_in_valid && ring_in_ready) ring_in_transfers++;
    if (!ring_rst_n) begin
      if (ring_reset_edge) begin
        if (ring_in_ready) fail("ring_in_ready high while ring_rst_n is low");
        if (ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
      end
      ring_reset_edge = 1'b1;
      ring_out_hold_pending = 1'b0;
    end else begin
      if (ring_out_hold_pending && ring_out_hold_resets == ring_reset_count) begin
        if (!ring_out_valid) fail("ring_out_valid dropped before its transfer");
        else if (ring_out_data != ring_out_held)
          fail("ring_out_data changed while ring_out_valid was high and ring_out_ready low");
      end
      ring_out_hold_pending = ring_out_valid && !ring_out_ready;
      ring_out_held = ring_out_data;
      ring_out_hold_resets = ring_reset_count;

      if (ring_out_valid && ring_out_ready) begin
        last_progress = cycle;
        if (ring_out_count == 0) ring_out_first_time = $realtime;
        ring_out_frame = {ring_out_frame[31:0], ring_out_data};
        ring_out_count++;
        if (ring_out_count == 5) begin
          ring_out_count = 0;
          ring_frame_out(ring_out_frame);
        end
      end

      if (ring_in_valid && ring_in_ready) begin
        last_progress = cycle;
        if (ring_in_await) fail("the ring node took a byte of the next frame before the response to a request had left");
        if (ring_in_count == 0) ring_in_command = ring_in_data;
        ring_in_count++;
        if (ring_in_count == 5) begin
          ring_in_count = 0;
          if (ring_in_command == CMD_READ || ring_in_command == CMD_WRITE) ring_in_await = 1'b1;
        end
      end
    end
  end

  // resets
  task automatic core_reset_assert();
    core_edge_guard();
    rst_n = 1'b0;
    core_reset_count++;
    core_assert_time = $realtime;
    core_abort = 1'b1;
    bank_ready = 1'b0;
    ready_seen = 1'b0;
    res_reset_between = 1'b1;
    drop_expectations();
  endtask

  task automatic core_reset_release();
    core_edge_guard();
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ring_reset_assert();
    ring_edge_guard();
    ring_rst_n = 1'b0;
    ring_reset_count++;
    ring_expect.delete();
    ring_expect_request.delete();
    ring_expect_id.delete();
    ring_out_count = 0;
    ring_in_count = 0;
    ring_in_await = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // a point inside the current core cycle, away from both edges
  task automatic core_mid_cycle(int stream);
    @(posedge clk);
    #((0.1 + 0.8 * real'(random_below(stream, 1000)) / 1000.0) * period_ns * 1ns);
  endtask

  task automatic ring_mid_cycle(int stream);
    @(posedge ring_clk);
    #((0.1 + 0.8 * real'(random_below(stream, 1000)) / 1000.0) * ring_period_ns * 1ns);
  endtask

  task automatic power_on_reset();
    #(1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_count++;
    ring_reset_count++;
    core_assert_time = $realtime;
    repeat (6) @(posedge ring_clk);
    if (random_below(STREAM_RESET, 2) == 0) begin
      ring_mid_cycle(STREAM_RESET);
      ring_edge_guard();
      ring_rst_n = 1'b1;
      core_mid_cycle(STREAM_RESET);
      core_reset_release();
    end else begin
      core_mid_cycle(STREAM_RESET);
      core_reset_release();
      ring_mid_cycle(STREAM_RESET);
      ring_edge_guard();
      ring_rst_n = 1'b1;
    end
  endtask

  // ring access
  task automatic ring_send(input logic [39:0] frame, input bit hold_last, output bit sent, output realtime last_time);
    int resets;
    longint count;
    resets = ring_reset_count;
    sent = 1'b0;
    last_time = 0;
    for (int b = 0; b < 5; b++) begin
      if (ring_gap_percent > 0 && !ring_out_always && random_below(STREAM_RING, 100) < ring_gap_percent) begin
        ring_in_valid = 1'b0;
        repeat (1 + random_below(STREAM_RING, 3)) ring_edge();
      end
      if (b == 4 && hold_last) begin
        ring_in_valid = 1'b0;
        ring_bytes_in_frame = 4;
        while (!ring_release_last && resets == ring_reset_count) #(1ns);
      end
      if (resets != ring_reset_count) begin
        ring_in_valid = 1'b0;
        return;
      end
      ring_edge_guard();
      ring_in_valid = 1'b1;
      ring_in_data = frame[39 - 8 * b -: 8];
      if (b == 0) ring_frames_started++;
      count = ring_in_transfers;
      forever begin
        ring_edge();
        if (resets != ring_reset_count) begin
          ring_in_valid = 1'b0;
          return;
        end
        if (ring_in_transfers != count) break;
      end
      ring_bytes_in_frame = b + 1;
    end
    ring_in_valid = 1'b0;
    ring_bytes_in_frame = 0;
    last_time = $realtime;
    sent = 1'b1;
  endtask

  task automatic ring_foreign();
    logic [39:0] frame;
    logic [7:0] command;
    bit sent;
    realtime last_time;
    command = (random_below(STREAM_RING, 2) == 0) ? 8'h55 : 8'(random_next(STREAM_RING));
    if (command == CMD_READ || command == CMD_WRITE) command = 8'h12;
    frame = {command, random_next(STREAM_RING)};
    ring_expect.push_back(frame);
    ring_expect_request.push_back(1'b0);
    ring_expect_id.push_back(-1);
    foreign_sent++;
    ring_send(frame, 1'b0, sent, last_time);
  endtask

  // one register access; a ring reset during it leaves answered at 0
  task automatic ring_access(input logic [7:0] command, input int addr, input int data, input bit hold_last,
                             input bit follow, output ring_result_t result);
    logic [39:0] frame;
    int id;
    int resets;
    int core_resets;
    int waited;
    bit sent;
    realtime last_time;

    result = '{default: 0};
    frame = {command, 16'(addr), 16'(data)};
    resets = ring_reset_count;
    core_resets = core_reset_count;
    id = ring_next_id++;
    ring_accesses++;
    ring_expect.push_back(frame);
    ring_expect_request.push_back(1'b1);
    ring_expect_id.push_back(id);
    result.start_time = $realtime;
    ring_send(frame, hold_last, sent, last_time);
    result.sent_time = last_time;
    if (sent && follow && resets == ring_reset_count) ring_foreign();
    waited = 0;
    while (sent && ring_answered_id < id && resets == ring_reset_count) begin
      ring_edge();
      waited++;
      if (waited > 4000) fatal($sformatf("no response to ring request %010h after 4000 ring cycles", frame));
    end
    result.core_reset = (core_resets != core_reset_count) || !rst_n;
    result.end_time = $realtime;
    result.first_out_time = ring_out_first_time;
    if (!sent || !ring_response.exists(id)) return;

    result.answered = 1'b1;
    result.cmd = ring_response[id][39:32];
    result.addr = int'(ring_response[id][31:16]);
    result.data = int'(ring_response[id][15:0]);
    ring_response.delete(id);

    if (result.cmd == RESP_READ_ERROR || result.cmd == RESP_WRITE_ERROR) begin
      ring_error_responses++;
      if (result.cmd == RESP_READ_ERROR && result.data != 0)
        fail($sformatf("read error response to %010h carries data %04h", frame, result.data));
      if (result.cmd == RESP_WRITE_ERROR && result.data != data && result.data != 0)
        fail($sformatf("write error response to %010h carries data %04h", frame, result.data));
      // the node sees the core reset through synchronizers, so allow some ring cycles
      if (rst_n && core_release_time > core_assert_time
          && core_release_time + 16.0 * ring_period_ns * 1ns <= result.sent_time)
        fail($sformatf("error response to %010h although rst_n was released well before the request", frame));
    end else begin
      if (!rst_n && core_assert_time + 3.0 * ring_period_ns * 1ns <= result.sent_time)
        fail($sformatf("done response to %010h although rst_n was low before the request and still is", frame));
      if (result.cmd == RESP_WRITE && result.data != data)
        fail($sformatf("write response to %010h carries data %04h", frame, result.data));
      if (result.cmd == RESP_READ && addr == ADDR_ID && result.data != ID_VALUE)
        fail($sformatf("ID read returned %04h", result.data));
    end
  endtask

  // reads until the core domain answers
  task automatic ring_read_served(input int addr, output int value);
    ring_result_t result;
    for (int tries = 0; tries < 200; tries++) begin
      ring_access(CMD_READ, addr, 0, 1'b0, 1'b0, result);
      if (result.answered && result.cmd == RESP_READ) begin
        value = result.data;
        return;
      end
    end
    fatal($sformatf("register %04h not readable after 200 tries", addr));
  endtask

  task automatic ring_write_served(input int addr, input int value);
    ring_result_t result;
    for (int tries = 0; tries < 200; tries++) begin
      ring_access(CMD_WRITE, addr, value, 1'b0, 1'b0, result);
      if (result.answered && result.cmd == RESP_WRITE) return;
    end
    fatal($sformatf("register %04h not writable after 200 tries", addr));
  endtask

  // no port may take a transfer before STATUS bit 0 is set
  task automatic wait_bank_ready();
    ring_result_t result;
    int polls;
    polls = 0;
    forever begin
      ring_access(CMD_READ, ADDR_STATUS, 0, 1'b0, 1'b0, result);
      polls++;
      if (result.answered && result.cmd == RESP_READ) begin
        if (result.data[0]) break;
        if (ready_seen && ready_seen_time <= result.sent_time)
          fail($sformatf("%s rose before STATUS bit 0 was set", ready_seen_what));
      end
      if (polls > 1000) fatal("STATUS bit 0 not set after 1000 reads");
    end
    bank_ready = 1'b1;
    last_progress = cycle;
  endtask

  task automatic ring_startup();
    ring_result_t result;
    ring_foreign();
    ring_access(CMD_READ, ADDR_ID, 0, 1'b0, 1'b1, result);
    ring_foreign();
    ring_foreign();
  endtask

  // stream drivers
  task automatic gap(int stream);
    if (gap_percent > 0 && random_below(stream, 100) < gap_percent) begin
      repeat (1 + random_below(stream, 4)) begin
        if (core_abort) return;
        core_edge();
      end
    end
  endtask

  task automatic rx_driver();
    int n;
    longint count;
    stim_t s;
    n = 0;
    if (segment_rx.size() == 0) return;
    core_edge();
    while (n < segment_rx.size() && !core_abort) begin
      s = stim[segment_rx[n]];
      rx_valid = 1'b0;
      gap(STREAM_RX);
      while (rx_offer_percent < 100 && random_below(STREAM_RX, 100) >= rx_offer_percent && !core_abort) core_edge();
      if (core_abort) break;
      rx_valid = 1'b1;
      rx_line_offered = s.line;
      rx_start = s.start[0];
      rx_pair = 6'(s.pair);
      rx_i = 12'(s.i);
      rx_q = 12'(s.q);
      count = rx_transfers;
      forever begin
        core_edge();
        if (rx_transfers != count || core_abort) break;
      end
      if (rx_transfers == count) break;
      rx_resolved_cycle[s.pair] = cycle;
      rx_resolved[s.pair]++;
      if (s.pair < PAIRS) rx_taken_epoch[s.pair]++;
      rx_taken_total++;
      n++;
    end
    for (int k = n; k < segment_rx.size(); k++) begin
      rx_resolved[stim[segment_rx[k]].pair]++;
      rx_abandoned++;
    end
    if (core_abort) wait (rst_n);
    rx_valid = 1'b0;
  endtask

  task automatic ref_offer(stim_t s, output bit taken);
    longint count;
    ref_valid = 1'b1;
    ref_line_offered = s.line;
    ref_pair = 6'(s.pair);
    ref_i = 8'(s.i);
    ref_q = 8'(s.q);
    count = ref_transfers;
    forever begin
      core_edge();
      if (ref_transfers != count || core_abort) break;
    end
    taken = ref_transfers != count;
    if (taken) ref_taken_total++;
  endtask

  // The receive driver counts a transfer in the same time step as this
  // driver looks, so this one looks 0.1 ns later.
  task automatic ref_wait_paced(stim_t s);
    longint target;
    #(0.1ns);
    while (rx_resolved[s.pair] < s.need && !core_abort) begin
      core_edge();
      #(0.1ns);
    end
    if (rx_resolved[s.pair] != s.need) return;
    target = rx_resolved_cycle[s.pair] + longint'(random_below(STREAM_REF, ref_delay_most + 1));
    while (cycle < target && !core_abort) core_edge();
  endtask

  task automatic ref_driver();
    int n;
    bit taken;
    stim_t s;
    n = 0;
    if (segment_ref.size() == 0) return;
    core_edge();
    while (n < segment_ref.size() && !core_abort) begin
      s = stim[segment_ref[n]];
      ref_valid = 1'b0;
      if (ref_delay_most >= 0) begin
        ref_wait_paced(s);
      end else begin
        while (rx_resolved[s.pair] < s.need && !core_abort) core_edge();
      end
      if (core_abort) break;
      gap(STREAM_REF);
      if (core_abort) break;
      ref_offer(s, taken);
      if (!taken) break;
      n++;
    end
    ref_abandoned += segment_ref.size() - n;
    if (core_abort) wait (rst_n);
    ref_valid = 1'b0;
  endtask

  task automatic ring_line(stim_t s);
    ring_result_t result;
    bit follow;
    bit rearm;
    if (random_below(STREAM_RING, 4) == 0) ring_foreign();
    follow = random_below(STREAM_RING, 8) == 0;
    rearm = s.kind == "W" && s.addr == ADDR_REARM && s.data < PAIRS;
    if (rearm) rearm_pending[s.data] = 1'b1;
    ring_access(s.kind == "W" ? CMD_WRITE : CMD_READ, s.addr, s.data, 1'b0, follow, result);

    // a re-arm takes the receive count as the reference count; a write cut off
    // by a ring reset is taken as done, which only loosens the window check
    if (rearm) begin
      rearm_pending[s.data] = 1'b0;
      if (!result.core_reset) port_references[s.data] = port_receives[s.data];
      // Blocks that start at or after the receive count of a clean re-arm run
      // normally, so their passes again wait for x(n-d). Earlier blocks not yet
      // sent pass through and are not checked.
      if (result.answered && result.cmd == RESP_WRITE && !result.core_reset && !taken_in_rearm[s.data]) begin
        check_from[s.data] = (port_receives[s.data] + BLOCK_SAMPLES - 1) / BLOCK_SAMPLES * BLOCK_SAMPLES;
        in_step[s.data] = 1'b1;
      end
      taken_in_rearm[s.data] = 1'b0;
    end
    if (!result.answered) return;
    if (result.core_reset) begin
      // an access cut by a core reset is done in full or not at all
      if (s.kind == "Q" && result.cmd == RESP_READ && result.data != s.data && result.data != reset_value(s.addr))
        fail($sformatf("line %0d: Q %04h cut by a core reset returned %04h, expected %04h or the reset value",
                       s.line, s.addr, result.data, s.data));
      return;
    end
    if (s.kind == "W" && result.cmd != RESP_WRITE)
      fail($sformatf("line %0d: W %04h %04h got response %02h", s.line, s.addr, s.data, result.cmd));
    if (s.kind == "Q" && (result.cmd != RESP_READ || result.data != s.data))
      fail($sformatf("line %0d: Q %04h got response %02h data %04h, expected %04h", s.line, s.addr, result.cmd,
                     result.data, s.data));
  endtask

  task automatic ring_driver();
    if (segment_ring.size() == 0) return;
    ring_busy = 1'b1;
    foreach (segment_ring[n]) begin
      if (core_abort || ring_stop) break;
      ring_line(stim[segment_ring[n]]);
      last_progress = cycle;
    end
    ring_busy = 1'b0;
  endtask

  // reset lines
  task automatic reset_line(stim_t s);
    ring_result_t result;
    int delay;
    delay = 8 + random_below(STREAM_RESET, 8 + 3 * (segment_rx.size() > 1000 ? 1000 : segment_rx.size()));
    if (phase_steps) ring_stretch_ns = real'(random_below(STREAM_RESET, 1000)) * period_ns / 1000.0;

    if (s.domain == "r") begin
      // register lines before a ring reset complete, as the model has applied them
      while (ring_busy) @(posedge ring_clk);
      repeat (delay) @(posedge clk);
      ring_edge();
      fork
        ring_access(CMD_READ, ADDR_ID, 0, 1'b0, 1'b0, result);
        begin
          repeat (random_below(STREAM_RESET, 120)) @(posedge clk);
          core_mid_cycle(STREAM_RESET);
          ring_reset_assert();
          #(real'(s.count) * ring_period_ns * 1ns);
          ring_edge_guard();
          ring_rst_n = 1'b1;
        end
      join
      // access in the first ring cycle after the release
      ring_access(CMD_READ, ADDR_ID, 0, 1'b0, 1'b0, result);
      if (!result.answered || result.cmd != RESP_READ)
        fail($sformatf("line %0d: read after a ring reset got no done response", s.line));
      return;
    end

    repeat (delay) @(posedge clk);
    if (s.domain == "c") begin
      ring_stop = 1'b1;
      while (ring_busy) @(posedge ring_clk);
      ring_release_last = 1'b0;
      // four bytes of a STATUS read go ahead so that the fifth lands in the
      // first ring cycle after the release
      fork
        ring_access(CMD_READ, ADDR_STATUS, 0, 1'b1, 1'b0, result);
        begin
          while (ring_bytes_in_frame != 4) @(posedge clk);
          core_mid_cycle(STREAM_RESET);
          core_reset_assert();
          #(real'(s.count) * period_ns * 1ns);
          core_reset_release();
          ring_release_last = 1'b1;
        end
      join
      ring_release_last = 1'b0;
      if (result.answered && result.cmd == RESP_READ && !result.data[0] && ready_seen && ready_seen_time <= result.sent_time)
        fail($sformatf("%s rose before STATUS bit 0 was set", ready_seen_what));
    end else begin
      ring_stop = 1'b1;
      core_mid_cycle(STREAM_RESET);
      core_reset_assert();
      ring_reset_assert();
      fork
        begin
          #(real'(s.count) * period_ns * 1ns);
          core_reset_release();
        end
        begin
          #(real'(s.count) * ring_period_ns * 1ns);
          ring_edge_guard();
          ring_rst_n = 1'b1;
        end
      join
      while (ring_busy) @(posedge ring_clk);
    end
    wait_bank_ready();
    ring_stop = 1'b0;
    core_abort = 1'b0;
  endtask

  task automatic run_segment(int reset_index, int first_line);
    segment_end();
    traffic_segment++;
    segment_first_line = first_line;
    fork
      rx_driver();
      ref_driver();
      ring_driver();
      begin
        if (reset_index >= 0) reset_line(stim[reset_index]);
      end
    join
  endtask

  task automatic barrier();
    while (!residuals_out()) @(posedge clk);
    last_progress = cycle;
  endtask

  task automatic breach_line(stim_t s);
    bit taken;
    core_edge();
    ref_offer(s, taken);
    ref_valid = 1'b0;
  endtask

  // register sweeps
  int shadow[int];

  function automatic int sweep_target(int k);
    case (k % 3)
      0: return ADDR_CONTROL;
      1: return ADDR_CONFIG + 1 + (k * 5) % (PAIRS - 1);
      default: return ADDR_LOOPSTATE + (k * 7) % (4 * PAIRS);
    endcase
  endfunction

  task automatic shadow_learn(int addr);
    int value;
    if (shadow.exists(addr)) return;
    ring_read_served(addr, value);
    shadow[addr] = value;
  endtask

  task automatic shadow_check(int addr, string context_text);
    int value;
    ring_read_served(addr, value);
    if (value != shadow[addr])
      fail($sformatf("%s: register %04h holds %04h, expected %04h", context_text, addr, value, shadow[addr]));
    shadow[addr] = value;
  endtask

  // assertion points over one register access, in ns from its first byte:
  // every ring cycle while bytes move, every core cycle around the handshake
  real sweep_points[$];

  task automatic plan_sweep();
    ring_result_t result;
    real sent;
    real first_out;
    real finish;
    real point;
    ring_access(CMD_READ, ADDR_CONTROL, 0, 1'b0, 1'b0, result);
    sent = (result.sent_time - result.start_time) / 1ns;
    first_out = (result.first_out_time - result.start_time) / 1ns;
    finish = (result.end_time - result.start_time) / 1ns;
    sweep_points.delete();
    for (point = 0.0; point < sent; point += ring_period_ns)
      sweep_points.push_back(point);
    for (point = sent; point < first_out; point += period_ns)
      sweep_points.push_back(point);
    for (point = first_out; point < finish + ring_period_ns; point += ring_period_ns)
      sweep_points.push_back(point);
    $display("sweep: access of %0.0f ns, last request byte at %0.0f ns, first response byte at %0.0f ns, %0d points",
             finish, sent, first_out, sweep_points.size());
  endtask

  task automatic sweep_ring_trial(bit write, int k, real point);
    ring_result_t result;
    int target;
    int old_value;
    int new_value;
    int value;
    int other;
    int started;
    string text;

    target = sweep_target(k);
    other = (target == ADDR_CONTROL) ? ADDR_CONFIG : (target >= ADDR_LOOPSTATE) ? (target ^ 1) : ADDR_CONTROL;
    shadow_learn(target);
    shadow_learn(other);
    shadow_learn(ADDR_ID);
    old_value = shadow[target];
    new_value = random_below(STREAM_SWEEP, 'h10000) & storage_mask(target);
    if (new_value == old_value) new_value = old_value ^ (storage_mask(target) & 'h0011);
    text = $sformatf("ring reset %0.1f ns into a %0s of %04h", point, write ? "write" : "read", target);

    ring_stretch_ns = real'(random_below(STREAM_SWEEP, 1000)) * period_ns / 1000.0;
    ring_edge();
    started = ring_frames_started;
    fork
      ring_access(write ? CMD_WRITE : CMD_READ, target, write ? new_value : 0, 1'b0, 1'b0, result);
      begin
        while (ring_frames_started == started) #(1ns);
        #((point + (0.1 + 0.8 * real'(random_below(STREAM_SWEEP, 100)) / 100.0) * period_ns) * 1ns);
        ring_reset_assert();
        #(4.0 * ring_period_ns * 1ns);
        ring_edge_guard();
        ring_rst_n = 1'b1;
      end
    join

    // the read-back starts in the first ring cycle after the release
    ring_read_served(target, value);
    if (write) begin
      if (result.answered && value != new_value)
        fail($sformatf("%s: write answered done but the register holds %04h, written %04h", text, value, new_value));
      if (!result.answered && value != old_value && value != new_value)
        fail($sformatf("%s: register holds %04h, neither the old %04h nor the new %04h", text, value, old_value, new_value));
    end else begin
      if (result.answered && result.data != old_value)
        fail($sformatf("%s: read returned %04h, register held %04h", text, result.data, old_value));
      if (value != old_value) fail($sformatf("%s: register changed to %04h from %04h", text, value, old_value));
    end
    shadow[target] = value;
    if (k % 2 == 0) shadow_check(other, text);
    if (k % 8 == 0) shadow_check(ADDR_ID, text);
  endtask

  task automatic sweep_core_trial(bit write, int k, real point);
    ring_result_t result;
    int target;
    int new_value;
    int value;
    int started;
    string text;

    // reads alternate between ID, which no reset changes, and a written CONTROL
    if (write) target = (k % 2 == 1) ? ADDR_CONFIG + 1 + (k * 5) % (PAIRS - 1) : ADDR_CONTROL;
    else target = (k % 2 == 1) ? ADDR_ID : ADDR_CONTROL;
    new_value = random_below(STREAM_SWEEP, 'h10000) & storage_mask(target);
    if (new_value == reset_value(target)) new_value = new_value ^ 'h0001;
    if (target == ADDR_ID) new_value = ID_VALUE;
    text = $sformatf("core reset %0.1f ns into a %0s of %04h", point, write ? "write" : "read", target);
    if (!write && target != ADDR_ID) ring_write_served(target, new_value);

    ring_stretch_ns = real'(random_below(STREAM_SWEEP, 1000)) * period_ns / 1000.0;
    ring_edge();
    started = ring_frames_started;
    fork
      ring_access(write ? CMD_WRITE : CMD_READ, target, write ? new_value : 0, 1'b0, 1'b0, result);
      begin
        while (ring_frames_started == started) #(1ns);
        #((point + (0.1 + 0.8 * real'(random_below(STREAM_SWEEP, 100)) / 100.0) * period_ns) * 1ns);
        core_reset_assert();
        #(4.0 * period_ns * 1ns);
        core_reset_release();
      end
    join
    core_abort = 1'b0;

    if (!result.answered) begin
      fail($sformatf("%s: no response", text));
      return;
    end
    if (!write && result.cmd == RESP_READ && result.data != new_value && result.data != reset_value(target))
      fail($sformatf("%s: read returned %04h, neither the value %04h nor the reset value", text, result.data, new_value));

    ring_read_served(target, value);
    if (write) begin
      if (value != reset_value(target) && value != new_value)
        fail($sformatf("%s: register holds %04h, neither the reset value nor %04h", text, value, new_value));
      if (result.cmd == RESP_WRITE_ERROR && value != reset_value(target))
        fail($sformatf("%s: error response but the register holds the written %04h", text, value));
    end else if (value != reset_value(target)) begin
      fail($sformatf("%s: register holds %04h after the core reset", text, value));
    end
    if (k % 8 == 0) begin
      ring_read_served(ADDR_ID, value);
      ring_read_served(ADDR_CONFIG, value);
      if (value != reset_value(ADDR_CONFIG)) fail($sformatf("%s: CONFIG[0] holds %04h after the core reset", text, value));
    end
  endtask

  task automatic run_sweeps();
    int value;
    ring_result_t result;
    int trials;

    ring_out_always = 1'b1;
    ring_gap_percent = 0;
    repeat (200) @(posedge clk);
    plan_sweep();
    trials = 0;

    // a read cut by a ring reset can only show side effects, so reads take every other point
    foreach (sweep_points[k]) begin
      sweep_ring_trial(1'b1, k, sweep_points[k]);
      trials++;
      if (k % 2 == 1) begin
        sweep_ring_trial(1'b0, k, sweep_points[k]);
        trials++;
      end
    end
    foreach (shadow[addr]) shadow_check(addr, "after the ring reset sweep");

    foreach (sweep_points[k]) begin
      sweep_core_trial(1'b1, k, sweep_points[k]);
      sweep_core_trial(1'b0, k, sweep_points[k]);
      trials += 2;
    end
    wait_bank_ready();

    // requests while rst_n is low get error responses
    core_mid_cycle(STREAM_SWEEP);
    core_reset_assert();
    repeat (4) @(posedge ring_clk);
    ring_access(CMD_READ, ADDR_CONTROL, 0, 1'b0, 1'b0, result);
    if (!result.answered || result.cmd != RESP_READ_ERROR || result.data != 0)
      fail($sformatf("read while rst_n is low got %02h %04h", result.cmd, result.data));
    ring_access(CMD_WRITE, ADDR_CONFIG + 3, 'h0005, 1'b0, 1'b0, result);
    if (!result.answered || result.cmd != RESP_WRITE_ERROR)
      fail($sformatf("write while rst_n is low got %02h", result.cmd));
    core_mid_cycle(STREAM_SWEEP);
    core_reset_release();
    core_abort = 1'b0;
    wait_bank_ready();
    ring_read_served(ADDR_CONFIG + 3, value);
    if (value != reset_value(ADDR_CONFIG + 3)) fail($sformatf("write during rst_n low took effect: CONFIG[3] %04h", value));
    $display("sweep: %0d reset trials done", trials);
  endtask

  // end of run
  task automatic ring_drain();
    int waited;
    waited = 0;
    while (ring_expect.size() != 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d ring frames never came out", ring_expect.size()));
        break;
      end
    end
  endtask

  function automatic void check_expectations();
    expect_t e;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_head[p] < pair_expect[p].size()) begin
        e = expected[pair_expect[p][pair_head[p]]];
        fail({$sformatf("pair %0d: %0d expected residuals never arrived, ", p, pair_expect[p].size() - pair_head[p]),
              $sformatf("first index %0d (expected line %0d): s=%0d i=%03h q=%03h", pair_head[p], e.line, e.start, e.i,
                        e.q)});
      end
    end
  endfunction

  task automatic report_throughput();
    real sum;
    real value;
    int engines;
    if (measure_idle) begin
      if (idle_counted == 0) begin
        fail("block_idle measured no block at saturation");
      end else begin
        $display("block_idle: %0d blocks counted, %0d over %0d, most %0d", idle_counted, idle_over, LIMIT_BLOCK_IDLE,
                 idle_most);
        $display("FIGURE block_idle %0d", idle_most);
      end
    end

    // spans are taken within each segment of traffic and summed over the segments
    sum = 0.0;
    engines = 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (block_span[e].intervals >= 1) begin
        value = block_cycles(block_span[e]);
        $display("engine %0d: %0d blocks, block_cycles %0.1f", e, block_span[e].blocks, value);
        sum += value;
        engines++;
      end else begin
        $display("engine %0d: %0d blocks", e, block_span[e].blocks);
      end
    end
    if (engines == 0) return;
    value = sum / real'(engines);
    $display("block_cycles %0.1f (mean over %0d engines)", value, engines);
    if (print_figure) $display("FIGURE block_cycles %0d", int'(value + 0.5));

    if (res_mode == RES_STALL) begin
      sum = 0.0;
      engines = 0;
      for (int e = 0; e < ENGINES; e++) begin
        if (late_span[e].intervals >= 1) begin
          sum += block_cycles(late_span[e]);
          engines++;
        end
      end
      if (check_blocks && engines < ENGINES) begin
        fail("too few blocks after the res_ready stall to measure block_cycles");
        return;
      end
      if (engines == 0) return;
      value = sum / real'(engines);
      $display("block_cycles after the res_ready stall %0.1f", value);
    end
    if (check_blocks && engines < ENGINES) fail("block_cycles needs at least two blocks on every engine");
    if (check_blocks && value > LIMIT_BLOCK_CYCLES)
      fail($sformatf("block_cycles %0.1f over the specified %0.0f", value, LIMIT_BLOCK_CYCLES));
  endtask

  // With rst_n high, test_mode at 1 must reset nothing. It is raised for 1 ns
  // while both clocks are low, so that no register may take a new value, and
  // the run then goes on against the model as if nothing had happened.
  task automatic test_mode_pulse();
    forever begin
      @(negedge clk);
      #(0.5ns);
      if (!ring_clk && ring_next_rise - $realtime > 3.0 * 1ns && rst_n && ring_rst_n) break;
    end
    test_mode = 1'b1;
    #(1ns);
    test_mode = 1'b0;
    test_pulse_count++;
  endtask

  // sequencer
  initial begin : sequencer
    int position;
    int reset_index;
    int first_line;
    stim_t s;

    foreach (rx_resolved[p]) rx_resolved[p] = 0;
    foreach (rx_resolved_cycle[p]) rx_resolved_cycle[p] = 0;
    foreach (rx_taken_epoch[p]) rx_taken_epoch[p] = 0;
    foreach (res_seen_epoch[p]) res_seen_epoch[p] = 0;
    foreach (in_step[p]) clear_reference_counts(p);
    for (int e = 0; e < ENGINES; e++) begin
      block_span[e] = '{default: 0};
      late_span[e] = '{default: 0};
      engine_block_seen[e] = 1'b0;
    end

    configure();
    load_case();
    power_on_reset();
    ring_startup();
    wait_bank_ready();

    position = 0;
    while (position < stim.size()) begin
      segment_rx.delete();
      segment_ref.delete();
      segment_ring.delete();
      first_line = stim[position].line;
      while (position < stim.size() && is_stream_line(stim[position].kind)) begin
        case (stim[position].kind)
          "R": segment_rx.push_back(position);
          "F": segment_ref.push_back(position);
          default: segment_ring.push_back(position);
        endcase
        position++;
      end
      reset_index = -1;
      if (position < stim.size() && stim[position].kind == "X") reset_index = position;
      run_segment(reset_index, first_line);
      last_progress = cycle;
      if (position < stim.size()) begin
        s = stim[position];
        case (s.kind)
          "B": breach_line(s);
          "S": barrier();
          "P": begin
            barrier();
            gap_percent = 0;
            rx_offer_percent = s.count;
            ref_delay_most = s.data;
            if (s.start != 0) res_mode = RES_ONE;
          end
          "I": begin
            barrier();
            if (test_pulses) test_mode_pulse();
            repeat (s.count) begin
              @(posedge clk);
              last_progress = cycle;
            end
          end
          default: ;
        endcase
        position++;
      end
    end

    barrier();
    segment_end();
    ring_drain();
    check_expectations();
    report_throughput();
`ifdef WRITEBACK_LAG
    u_writeback_monitor.finish();
`endif
    if (sweep) run_sweeps();
    ring_drain();
    finish_run();
  end

endmodule
