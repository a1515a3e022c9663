diff --git a/model/cases.py b/model/cases.py
index 8b8d257..b9ff4e3 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -9,8 +9,8 @@ import time
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from pcc_model import (BLOCK, BREACH, CONFIG, CONTROL, ERR_PAIR, ERR_START, ID, LOCAL_PAIRS, LOOPSTATE,
-                       PAIRS, PSTATUS, REARM, STATUS, Bank, ContractError, Pair, apply_line, check_case,
-                       engine_of)
+                       PAIRS, PSTATUS, REARM, STATUS, TAPS, Bank, ContractError, Pair, apply_line, check_case,
+                       clipped, engine_of)
 
 COMMAND = "python3 model/cases.py"
 CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
@@ -25,8 +25,8 @@ RING_CYCLE = 40.0 / 8.695
 REFERENCE_RMS = 50.0
 
 
-def config_word(step, adapt=True):
-    return int(adapt) << 4 | step
+def config_word(step, adapt=True, clip_hold=False):
+    return int(clip_hold) << 5 | int(adapt) << 4 | step
 
 
 def control_word(threshold, limit):
@@ -45,13 +45,15 @@ def clip(value, bits):
 class Echo:
     """Reference stream of one pair and the receive samples it returns through a sparse channel."""
 
-    def __init__(self, rng, taps, reference_rms=REFERENCE_RMS, signal_rms=20.0, noise_rms=3.0, reference=None):
+    def __init__(self, rng, taps, reference_rms=REFERENCE_RMS, signal_rms=20.0, noise_rms=3.0, reference=None,
+                 interferer=None):
         self.rng = rng
         self.taps = list(taps)
         self.reference_rms = reference_rms
         self.signal_rms = signal_rms
         self.noise_rms = noise_rms
         self.source = reference
+        self.interferer = interferer
         self.history = []
         self.clipped = 0
 
@@ -76,6 +78,8 @@ class Echo:
         value = self.echo(n)
         value += complex(self.rng.gauss(0, self.signal_rms), self.rng.gauss(0, self.signal_rms))
         value += complex(self.rng.gauss(0, self.noise_rms), self.rng.gauss(0, self.noise_rms))
+        if self.interferer:
+            value += self.interferer(n, self.echo(n))
         i, q = clip(value.real, 12), clip(value.imag, 12)
         if (i, q) != (round(value.real), round(value.imag)):
             self.clipped += 1
@@ -148,6 +152,16 @@ class CoveragePair(Pair):
         self.events['saturated coefficient'] += sum(value in (-32768, 32767) for tap in self.coef for value in tap)
         return residuals, edge
 
+    def run_pass(self, n, sample, error, step, adapt, energy=None, zero_tap=None, clip_hold=False):
+        before = list(self.coef)
+        residual = super().run_pass(n, sample, error, step, adapt, energy, zero_tap, clip_hold)
+        if adapt and clip_hold and error is not None and clipped(error):
+            self.events['held update'] += 1
+            cleared = None if zero_tap is None else (zero_tap + self.state.base) % TAPS
+            if any(self.coef[k] != before[k] for k in range(TAPS) if k != cleared):
+                raise ContractError(f"a coefficient moved on the clipped error {error} of pass {n}")
+        return residual
+
 
 class Case:
     def __init__(self, name, summary):
@@ -1259,7 +1273,204 @@ def rearm():
     return case
 
 
-GENERATORS = (workload, aligned, stall, ahead, single, moves, breach, ring, resets, overflow, index, rearm, counters)
+# burst: pairs converged on their echoes, a receive burst that clips their residuals, then the echoes again
+
+# pair: (d, first sample of the burst in block 40)
+BURST_PAIRS = {2: (3, 5), 7: (6, 15), 19: (9, 10), 22: (1, 3), 28: (14, 8), 33: (0, 0), 37: (5, 11), 44: (12, 13)}
+BURST_BLOCK = 40
+BURST_SAMPLES = 24
+BURST_AFTER = 24
+BURST_MEASURED = 4
+
+
+def burst_case(name, clip_hold):
+    """The burst drives I and Q of each receive sample to the rail opposite to the echo, so that every residual of
+    the burst clips once the estimate follows the echo."""
+    rng = random.Random(1014)
+    setting = "on" if clip_hold else "off"
+    case = Case(name, f"pairs converged on an echo, a {BURST_SAMPLES}-sample receive burst that clips the residuals, "
+                      f"then the echo again, clip hold {setting}")
+    sources = {}
+    for pair, (offset, phase) in BURST_PAIRS.items():
+        first = BURST_BLOCK * BLOCK + phase
+
+        def interferer(n, echo, first=first):
+            if not first <= n < first + BURST_SAMPLES:
+                return 0
+            return -8000 * complex(math.copysign(1, echo.real), math.copysign(1, echo.imag))
+
+        echo = Echo(rng, channel(rng, offset + 15, 350.0, REFERENCE_RMS), signal_rms=12.0, interferer=interferer)
+        sources[pair] = Source(case, pair, echo)
+        case.write(CONFIG + pair, config_word(0, clip_hold=clip_hold))
+        if offset:
+            case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offset))
+    case.barrier()
+
+    blocks = BURST_BLOCK + 3 + BURST_AFTER
+    for _ in range(blocks * BLOCK):
+        for source in sources.values():
+            source.send_receive()
+            source.send_reference()
+    case.barrier()
+    for pair in sources:
+        case.read(PSTATUS + pair)
+        case.read(CONFIG + pair)
+    return case
+
+
+def burst():
+    return burst_case("burst", False)
+
+
+def burst_hold():
+    return burst_case("burst_hold", True)
+
+
+def burst_power(case):
+    """Mean residual power of each burst pair in the four blocks before the burst and in the measured block after it."""
+    residual = {}
+    for pair, _, i, q in case.bank.residuals:
+        residual.setdefault(pair, []).append(i * i + q * q)
+    figures = {}
+    for pair, (_, phase) in BURST_PAIRS.items():
+        power = residual[pair]
+        clean = -(-(BURST_BLOCK * BLOCK + phase + BURST_SAMPLES) // BLOCK)
+        measured = clean + BURST_MEASURED - 1
+        before = power[(BURST_BLOCK - 4) * BLOCK:BURST_BLOCK * BLOCK]
+        after = power[measured * BLOCK:(measured + 1) * BLOCK]
+        figures[pair] = (sum(before) / len(before), sum(after) / len(after))
+    return figures
+
+
+def print_burst_figure(off, on):
+    """The residual power after the burst with clip hold off and on, and the difference as the figure."""
+    def decibel(value):
+        return 10 * math.log10(max(value, 1e-3))
+
+    without, held = burst_power(off), burst_power(on)
+    before = decibel(sum(value[0] for value in without.values()) / len(without))
+    after_off = decibel(sum(value[1] for value in without.values()) / len(without))
+    after_on = decibel(sum(value[1] for value in held.values()) / len(held))
+    print(f"  burst: residual power {BURST_MEASURED} blocks after the burst, mean of {len(held)} pairs: "
+          f"{after_off:.1f} dB with clip hold off, {after_on:.1f} dB with it on ({before:.1f} dB before the burst)")
+    print(f"FIGURE clip_hold_gain_db {after_off - after_on:.1f}")
+
+
+# clip_config: CONFIG bit 5 on every pair, and a change that applies from the next dispatched block
+
+CLIP_PAIRS = (6, 13, 30, 47)
+
+
+def clip_config():
+    rng = random.Random(1016)
+    strikes = random.Random(1017)
+    case = Case("clip_config", "CONFIG bit 5 written and read on every pair, clip hold switched between blocks")
+    for pair in range(PAIRS):
+        case.read(CONFIG + pair)
+    for pair in range(PAIRS):
+        case.write(CONFIG + pair, 0xFFC0 | config_word(pair % 16, adapt=pair % 3 != 0, clip_hold=True))
+    for pair in range(PAIRS):
+        case.read(CONFIG + pair)
+    for pair in range(PAIRS):
+        case.write(CONFIG + pair, config_word(15 - pair % 16, clip_hold=pair % 2 == 1))
+    for pair in range(PAIRS):
+        case.read(CONFIG + pair)
+
+    # one pair an engine, with three receive samples in ten driven to a rail
+    def interferer(n, echo):
+        if strikes.random() < 0.3:
+            return 8000 * complex(strikes.choice((-1, 1)), strikes.choice((-1, 1)))
+        return 0
+
+    case.write(CONTROL, control_word(2, 0))
+    sources = {}
+    for pair in CLIP_PAIRS:
+        echo = Echo(rng, channel(rng, 15, 350.0, REFERENCE_RMS), signal_rms=12.0, interferer=interferer)
+        sources[pair] = Source(case, pair, echo)
+        case.write(CONFIG + pair, config_word(0))
+    case.barrier()
+
+    def send(blocks, held_back=0):
+        for sample in range(blocks * BLOCK):
+            for source in sources.values():
+                source.send_receive()
+                if blocks * BLOCK - sample > held_back:
+                    source.send_reference()
+
+    # The change is written while the next block of each pair is complete but lacks its last reference
+    # sample, so that block is dispatched after the write's response and the one before it ahead of the
+    # write. Discarded references of pair 53 keep the lines in order where a barrier would wait for ever.
+    def switch(clip_hold):
+        send(1, held_back=1)
+        case.breach(0x35, 5, 6)
+        for pair in CLIP_PAIRS:
+            case.write(CONFIG + pair, config_word(0, clip_hold=clip_hold))
+        case.register_lines = False
+        case.breach(0x35, 5, 6)
+        for source in sources.values():
+            source.catch_up()
+
+    send(5)
+    case.barrier()
+    switch(True)
+    send(3)
+    case.barrier()
+    switch(False)
+    send(3)
+    case.barrier()
+    schedule = [False] * 5 + [True] * 4 + [False] * 4
+    for pair in CLIP_PAIRS:
+        case.read(CONFIG + pair)
+    case.read(ERR_PAIR)
+    held_by_schedule(case, sources, schedule)
+
+    # a core reset clears the bit
+    case.reset('c', 4)
+    for pair in range(PAIRS):
+        case.read(CONFIG + pair)
+    for pair in CLIP_PAIRS:
+        echo = Echo(rng, channel(rng, 15, 350.0, REFERENCE_RMS), signal_rms=12.0, interferer=interferer)
+        sources[pair] = Source(case, pair, echo)
+    send(3)
+    case.barrier()
+    return case
+
+
+def held_by_schedule(case, sources, schedule):
+    """Stops the case unless each pair's residuals change with a switch of clip hold one block earlier or later."""
+    switches = [block for block in range(1, len(schedule)) if schedule[block] != schedule[block - 1]]
+    residuals = {}
+    for pair, _, i, q in case.bank.residuals:
+        residuals.setdefault(pair, []).append((i, q))
+
+    def replay(pair, hold):
+        echo = sources[pair].echo
+        owner = Pair()
+        result = []
+        for block, clip_hold in enumerate(hold):
+            start = block * BLOCK
+            for m in range(start, start + BLOCK):
+                owner.write_reference(m, *echo.reference(m))
+            samples = case.received[pair][start:start + BLOCK]
+            result += owner.run_block(start, samples, step=0, limit=0, clip_hold=clip_hold)[0]
+        return result
+
+    for pair in sources:
+        if replay(pair, schedule) != residuals[pair][:len(schedule) * BLOCK]:
+            raise ContractError(f"{case.name}: pair {pair} replayed with its schedule differs from the case")
+        for block in switches:
+            earlier = list(schedule)
+            earlier[block - 1] = schedule[block]
+            later = list(schedule)
+            later[block] = schedule[block - 1]
+            for moved, shifted in ((block - 1, earlier), (block + 1, later)):
+                if replay(pair, shifted) == residuals[pair][:len(schedule) * BLOCK]:
+                    raise ContractError(f"{case.name}: pair {pair} gives the same residuals with the switch at "
+                                        f"block {block} moved to block {moved}")
+
+
+GENERATORS = (workload, aligned, stall, ahead, single, moves, breach, ring, resets, overflow, index, rearm, counters, burst,
+              burst_hold, clip_config)
 
 
 class UnroundedPair(Pair):
@@ -1284,11 +1495,13 @@ def main():
     os.makedirs(CASE_DIR, exist_ok=True)
     started = time.time()
     names = sys.argv[1:]
+    made = {}
     for generator in GENERATORS:
         if names and generator.__name__ not in names:
             continue
         case = generator()
         case.finish()
+        made[case.name] = case
         print(case.summary_line())
         if case.name in ('workload', 'aligned', 'ahead', 'single', 'moves'):
             print_reduction(case)
@@ -1298,6 +1511,8 @@ def main():
         problems = check_case(stim, stim[:-len(".stim")] + ".exp")
         if problems:
             sys.exit("\n".join(problems))
+    if 'burst' in made and 'burst_hold' in made:
+        print_burst_figure(made['burst'], made['burst_hold'])
     print(f"done in {time.time() - started:.1f} s")
 
 
diff --git a/model/pcc_model.py b/model/pcc_model.py
index 7f47b46..7642e00 100644
--- a/model/pcc_model.py
+++ b/model/pcc_model.py
@@ -27,7 +27,7 @@ CONFIG_RESET = 0x0012
 
 # bits that are stored; the others read as zero
 CONTROL_MASK = 0x0077
-CONFIG_MASK = 0x001F
+CONFIG_MASK = 0x003F
 
 
 def saturate(value, bits):
@@ -40,6 +40,11 @@ def wrap(value, bits):
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+def clipped(error):
+    limit = 1 << (RX_BITS - 1)
+    return -limit in error or limit - 1 in error
+
+
 def engine_of(pair):
     return pair // LOCAL_PAIRS
 
@@ -159,13 +164,13 @@ class Pair:
         acc_q = wrap(sum(p_q for _, p_q in products), ACC_BITS)
         return (acc_i + 1024) >> 11, (acc_q + 1024) >> 11
 
-    def run_pass(self, n, sample, error, step, adapt, energy=None, zero_tap=None):
+    def run_pass(self, n, sample, error, step, adapt, energy=None, zero_tap=None, clip_hold=False):
         """Filter receive sample n, then update the taps with error e(n-2); returns the residual."""
         offset = self.state.offset
         base = self.state.base
         shift = step + 8
         rounding = 1 << (step + 7)
-        update = adapt and error is not None
+        update = adapt and error is not None and not (clip_hold and clipped(error))
         products = []
         for k in range(TAPS):
             physical = (k + base) % TAPS
@@ -227,7 +232,7 @@ class Pair:
         state.old_valid = False
         self.moved = True
 
-    def run_block(self, start, samples, step=2, adapt=True, threshold=2, limit=4, bypass=False):
+    def run_block(self, start, samples, step=2, adapt=True, threshold=2, limit=4, bypass=False, clip_hold=False):
         """Process one 16-sample block from sample index start; returns (residuals, edge event)."""
         if len(samples) != BLOCK:
             raise ValueError("a block has 16 samples")
@@ -247,9 +252,9 @@ class Pair:
             else:
                 error = state.new if state.new_valid else None
             if j == 0:
-                residuals.append(self.run_pass(start, sample, error, step, adapt, energy, zero_tap))
+                residuals.append(self.run_pass(start, sample, error, step, adapt, energy, zero_tap, clip_hold))
             else:
-                residuals.append(self.run_pass(start + j, sample, error, step, adapt))
+                residuals.append(self.run_pass(start + j, sample, error, step, adapt, clip_hold=clip_hold))
 
         state.old, state.old_valid = residuals[-2], True
         state.new, state.new_valid = residuals[-1], True
@@ -358,6 +363,7 @@ class Bank:
             block.start, block.samples,
             step=config & 0xF,
             adapt=bool(config >> 4 & 1),
+            clip_hold=bool(config >> 5 & 1),
             threshold=self.control & 0x7,
             limit=self.control >> 4 & 0x7,
             bypass=block.bypass)
diff --git a/model/test_model.py b/model/test_model.py
index f144770..a52d1b8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -45,6 +45,12 @@ class StalePair(Pair):
         return None
 
 
+class HoldlessPair(Pair):
+    def run_block(self, start, samples, **config):
+        config['clip_hold'] = False
+        return super().run_block(start, samples, **config)
+
+
 class ForgetfulPair(Pair):
     def run_block(self, start, samples, **config):
         self.state.old_valid = False
@@ -292,6 +298,42 @@ def check_carried_errors(fault):
     return differ == 0, f"{differ} of {len(errors)} residuals differ from the sample-by-sample update"
 
 
+def check_clip_hold(fault):
+    rng = random.Random(19)
+    pair = HoldlessPair() if fault == 'clip_hold_ignored' else Pair()
+    blocks = 12
+    reference = gaussian_reference(rng, blocks * BLOCK)
+    receive = echo_stream(rng, reference, {3: 4 + 4j, 9: -3j}, signal_rms=20.0)
+    receive = [(2047, q) if n % 7 == 3 else (i, -2048) if n % 11 == 5 else (i, q) for n, (i, q) in enumerate(receive)]
+    residuals, _ = run_pair(pair, reference, receive, blocks, step=1, limit=0, clip_hold=True)
+
+    # sample by sample, an error at a limit of its range makes no update
+    coef = [(0, 0)] * TAPS
+    errors = []
+    held = 0
+    x = lambda m: reference[m] if m >= 0 else (0, 0)
+    for n, (r_i, r_q) in enumerate(receive):
+        acc_i = acc_q = 0
+        for k in range(TAPS):
+            (c_i, c_q), (x_i, x_q) = coef[k], x(n - k)
+            acc_i += (c_i * x_i - c_q * x_q + 2) >> 2
+            acc_q += (c_i * x_q + c_q * x_i + 2) >> 2
+        errors.append((saturate(r_i - ((acc_i + 256) >> 9), 12), saturate(r_q - ((acc_q + 256) >> 9), 12)))
+        if n >= 2 and not {-2048, 2047} & set(errors[n - 2]):
+            e_i, e_q = errors[n - 2]
+            for k in range(TAPS):
+                (c_i, c_q), (y_i, y_q) = coef[k], x(n - 2 - k)
+                g_i, g_q = e_i * y_i + e_q * y_q, e_q * y_i - e_i * y_q
+                coef[k] = (saturate(c_i + ((g_i + 256) >> 9), 16), saturate(c_q + ((g_q + 256) >> 9), 16))
+        elif n >= 2:
+            held += 1
+    differ = sum(a != b for a, b in zip(residuals, errors))
+    carried = [n for n in range(BLOCK - 2, blocks * BLOCK, BLOCK) if {-2048, 2047} & set(errors[n] + errors[n + 1])]
+    good = differ == 0 and held > 0 and bool(carried)
+    return good, f"{differ} of {len(errors)} residuals differ from the sample-by-sample update, {held} updates held, " \
+                 f"{len(carried)} blocks end with a clipped error"
+
+
 def check_pass_through(fault):
     rng = random.Random(17)
     bank = (StartSamplingBank if fault == 'start_sampling' else Bank)()
@@ -375,7 +417,7 @@ def check_registers(fault):
     bank.write(CONTROL, 0xFFFF)
     bank.write(CONFIG + 5, 0xFFEF)
     results = [bank.read(ID) == 0x5043, bank.read(STATUS) == 1, bank.read(0x0007) == 0,
-               bank.read(CONTROL) == 0x0077, bank.read(CONFIG + 5) == 0x000F]
+               bank.read(CONTROL) == 0x0077, bank.read(CONFIG + 5) == 0x002F]
 
     # counters saturate and clear on any write
     bank.error_pair = 0xFFFE
@@ -449,6 +491,7 @@ CHECKS = [
     ("wrapped tap contributes zero and is cleared", check_wrapped_tap, 'wrapped_tap_kept'),
     ("loop-state packing round trip", check_packing, 'packing_swapped'),
     ("carried errors continue the update across blocks", check_carried_errors, 'carried_errors_dropped'),
+    ("clip hold: no update from a clipped error", check_clip_hold, 'clip_hold_ignored'),
     ("out of step sampled when the block completes", check_pass_through, 'start_sampling'),
     ("register access, counters and re-arm", check_registers, 'pstatus_clears_all'),
     ("register reset values", check_reset_values, 'control_reset'),
diff --git a/rtl/bank/pcc_bank.sv b/rtl/bank/pcc_bank.sv
index a03b0f8..898c1f4 100644
--- a/rtl/bank/pcc_bank.sv
+++ b/rtl/bank/pcc_bank.sv
@@ -294,7 +294,7 @@ module pcc_bank (
   logic state_valid;
   logic [63:0] state_data;
   logic config_valid;
-  logic [4:0] config_value;
+  logic [5:0] config_value;
   logic loop_request;
   logic loop_write;
   logic [1:0] loop_field;
diff --git a/rtl/bank/pcc_distribution.sv b/rtl/bank/pcc_distribution.sv
index 463b314..3a62a46 100644
--- a/rtl/bank/pcc_distribution.sv
+++ b/rtl/bank/pcc_distribution.sv
@@ -295,16 +295,16 @@ module pcc_distribution (
     .gated_clk(link_clk)
   );
 
-  // A header's start is block-aligned, and the other messages pad these bits with zeros, so the four low
-  // start bits are zero in every message and have no register.
-  localparam int START_LSB = $bits(pcc_pkg::loop_state_t) + 13;
-  logic [pcc_pkg::DIST_W-5:0] link_word;
+  // The spare header bits are zero, and the other messages pad these bits with zeros, so they are zero in
+  // every message and have no register.
+  localparam int SPARE_LSB = $bits(pcc_pkg::loop_state_t) + 14;
+  logic [pcc_pkg::DIST_W-4:0] link_word;
 
   always_ff @(posedge link_clk) begin
-    link_word <= {message[pcc_pkg::DIST_W-1:START_LSB+4], message[START_LSB-1:0]};
+    link_word <= {message[pcc_pkg::DIST_W-1:SPARE_LSB+3], message[SPARE_LSB-1:0]};
   end
 
-  assign link_data = {link_word[pcc_pkg::DIST_W-5:START_LSB], 4'd0, link_word[START_LSB-1:0]};
+  assign link_data = {link_word[pcc_pkg::DIST_W-4:SPARE_LSB], 3'd0, link_word[SPARE_LSB-1:0]};
 
   // credits never exceed the engine's queue depths, the slot is never overwritten
   logic checking;
diff --git a/rtl/bank/pcc_loopstate_store.sv b/rtl/bank/pcc_loopstate_store.sv
index 0c3b6dd..82e70a7 100644
--- a/rtl/bank/pcc_loopstate_store.sv
+++ b/rtl/bank/pcc_loopstate_store.sv
@@ -17,7 +17,7 @@ module pcc_loopstate_store (
   output logic                 state_valid,
   output logic [63:0]          state_data,
   output logic                 config_valid,
-  output logic [4:0]           config_value,
+  output logic [5:0]           config_value,
 
   input  logic                 ring_request,
   input  logic                 ring_write,
@@ -63,7 +63,8 @@ module pcc_loopstate_store (
 
   // Words 48 to 63 hold CONFIG and BREACH of three pairs each: pair p is in
   // word 48 + p mod 16, at bit 21 * (p / 16), with CONFIG in the low 5 bits
-  // and BREACH in the 16 bits above.
+  // and BREACH in the 16 bits above. Bit 63 holds CONFIG bit 5 of the pair in
+  // slot 0.
   localparam logic [20:0] SLOT_RESET = 21'h00012;
 
   function automatic logic [20:0] slot_of(input logic [62:0] word, input logic [1:0] slot);
@@ -248,6 +249,38 @@ module pcc_loopstate_store (
   assign edge_valid = sram_enable && command_kind == KIND_SAVED && command_edge;
   assign edge_pair = sram_address;
 
+  // CONFIG bit 5 of pairs 16 to 47 in flops, since a spare word has room for one pair's bit only
+  // The bit of the granted pair travels with the command and the read data, so that a header and a ring
+  // read get it from the moment that their word is read. Every ring grant comes while the scheduler does not
+  // request. The read index turns slots 0 and 3 into a neighbour's bit, which no requester takes.
+  logic [47:16] clip_hold;
+  logic clip_clk;
+  logic [5:0] clip_pair;
+  logic command_clip;
+  logic access_clip;
+  logic data_clip;
+
+  assign clip_pair = state_request ? state_pair : ring_pair;
+
+  pcc_clock_gate u_clip_gate (
+    .clk(clk),
+    .enable((ring_write_grant && ring_field == FIELD_CONFIG && ring_slot != 2'd0) || !rst_n),
+    .test_enable(test_enable),
+    .gated_clk(clip_clk)
+  );
+
+  always_ff @(posedge clip_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_hold <= '0;
+    end else begin
+      clip_hold[clip_pair] <= ring_data[5];
+    end
+  end
+
+  always_ff @(posedge command_clk) begin
+    command_clip <= clip_hold[{clip_pair[5], !clip_pair[5], clip_pair[3:0]}];
+  end
+
   // read data: macro output into a register, then to the requester
   logic access_read;
   logic [2:0] access_kind;
@@ -276,8 +309,13 @@ module pcc_loopstate_store (
     .gated_clk(data_clk)
   );
 
+  always_ff @(posedge clk) begin
+    access_clip <= command_clip;
+  end
+
   always_ff @(posedge data_clk) begin
     state_data <= sram_read_data;
+    data_clip <= access_clip;
   end
 
   assign state_valid = data_read && data_kind == KIND_STATE;
@@ -286,6 +324,7 @@ module pcc_loopstate_store (
   logic [1:0] read_slot;
   logic [20:0] slot_old;
   logic [20:0] slot_new;
+  logic slot_clip;
 
   always_comb begin
     if (data_kind == KIND_CONFIG) begin
@@ -298,7 +337,8 @@ module pcc_loopstate_store (
   end
 
   assign slot_old = slot_of(state_data[62:0], read_slot);
-  assign config_value = slot_old[4:0];
+  assign slot_clip = (read_slot == 2'd0) ? state_data[63] : data_clip;
+  assign config_value = {slot_clip, slot_old[4:0]};
 
   // breach count: read, increment with saturation, write back
   // The bank takes no reference while an update is under way, but one more
@@ -393,6 +433,9 @@ module pcc_loopstate_store (
 
   always_comb begin
     merge_value = slot_merged;
+    if (ring_field == FIELD_CONFIG && ring_slot == 2'd0) begin
+      merge_value[63] = ring_data[5];
+    end
     if (ring_field == FIELD_WORD) begin
       merge_value = state_data;
       case (ring_word)
@@ -465,7 +508,7 @@ module pcc_loopstate_store (
         default: ring_read_data = state_data[63:48];
       endcase
     end else if (ring_field == FIELD_CONFIG) begin
-      ring_read_data = {11'd0, slot_old[4:0]};
+      ring_read_data = {10'd0, slot_clip, slot_old[4:0]};
     end else begin
       ring_read_data = slot_old[20:5];
     end
diff --git a/rtl/bank/pcc_scheduler.sv b/rtl/bank/pcc_scheduler.sv
index 748c7fd..1c511de 100644
--- a/rtl/bank/pcc_scheduler.sv
+++ b/rtl/bank/pcc_scheduler.sv
@@ -51,7 +51,7 @@ module pcc_scheduler (
   input  logic                 state_valid,
   input  logic [63:0]          state_data,
   input  logic                 config_valid,
-  input  logic [4:0]           config_value
+  input  logic [5:0]           config_value
 );
 
   function automatic logic [1:0] engine_of(input logic [5:0] pair);
@@ -422,7 +422,7 @@ module pcc_scheduler (
   logic header_continue;
   logic [2:0] header_threshold;
   logic [2:0] header_limit;
-  logic [4:0] header_config;
+  logic [5:0] header_config;
   logic config_clk;
   logic [63:0] header_state;
   logic header_clk;
@@ -515,7 +515,7 @@ module pcc_scheduler (
   assign state_config = job == JOB_CONFIG;
   assign state_pair = header_pair;
   assign header_valid = job == JOB_READY;
-  assign header_payload = {header_local, header_block, 4'd0, header_config[3:0], header_config[4], header_bypass,
-                           header_continue, header_threshold, header_limit, header_state};
+  assign header_payload = {header_local, header_block, 3'd0, header_config[5], header_config[3:0], header_config[4],
+                           header_bypass, header_continue, header_threshold, header_limit, header_state};
 
 endmodule
diff --git a/rtl/engine/pcc_engine.sv b/rtl/engine/pcc_engine.sv
index 59c6c19..846ab8f 100644
--- a/rtl/engine/pcc_engine.sv
+++ b/rtl/engine/pcc_engine.sv
@@ -182,6 +182,7 @@ module pcc_engine
   logic [5:0] issue_word;
   logic issue_bypass;
   logic issue_update;
+  logic issue_clip;
   logic issue_cont;
   logic [3:0] address_pair;
   logic [5:0] address_word;
@@ -243,6 +244,7 @@ module pcc_engine
     .issue_word(issue_word),
     .issue_bypass(issue_bypass),
     .issue_update(issue_update),
+    .issue_clip(issue_clip),
     .issue_cont(issue_cont),
     .address_pair(address_pair),
     .address_word(address_word),
@@ -540,6 +542,7 @@ module pcc_engine
     .issue_pass(issue_pass),
     .issue_cont(issue_cont),
     .issue_update(issue_update),
+    .issue_clip(issue_clip),
     .error(error),
     .update_enable(update_enable),
     .block_pair(block_pair),
diff --git a/rtl/engine/pcc_engine_loop_state.sv b/rtl/engine/pcc_engine_loop_state.sv
index c93f539..1675a75 100644
--- a/rtl/engine/pcc_engine_loop_state.sv
+++ b/rtl/engine/pcc_engine_loop_state.sv
@@ -10,6 +10,7 @@ module pcc_engine_loop_state
   input  logic [3:0]                issue_pass,
   input  logic                      issue_cont,
   input  logic                      issue_update,
+  input  logic                      issue_clip,
   output logic [2*RX_W-1:0]         error,
   output logic                      update_enable,
 
@@ -95,6 +96,18 @@ module pcc_engine_loop_state
     end
   end
 
+  // no update from an error at a limit of its range
+  logic [RX_W-1:0] source_i;
+  logic [RX_W-1:0] source_q;
+  logic source_clipped;
+  logic source_used;
+
+  assign source_i = source[2*RX_W-1:RX_W];
+  assign source_q = source[RX_W-1:0];
+  assign source_clipped = source_i == {1'b1, {(RX_W-1){1'b0}}} || source_i == {1'b0, {(RX_W-1){1'b1}}}
+                       || source_q == {1'b1, {(RX_W-1){1'b0}}} || source_q == {1'b0, {(RX_W-1){1'b1}}};
+  assign source_used = issue_update && source_valid && !(issue_clip && source_clipped);
+
   logic error_clk;
 
   pcc_clock_gate u_error_gate (
@@ -105,8 +118,8 @@ module pcc_engine_loop_state
   );
 
   always_ff @(posedge error_clk) begin
-    update_enable <= issue_update && source_valid;
-    error <= (issue_update && source_valid) ? source : '0;
+    update_enable <= source_used;
+    error <= source_used ? source : '0;
   end
 
   // held position, written once a block's decision is made; a bypass block
diff --git a/rtl/engine/pcc_engine_sequencer.sv b/rtl/engine/pcc_engine_sequencer.sv
index c36d0c0..186e397 100644
--- a/rtl/engine/pcc_engine_sequencer.sv
+++ b/rtl/engine/pcc_engine_sequencer.sv
@@ -15,7 +15,10 @@ module pcc_engine_sequencer
   // header queue; the running block keeps its header at the head until
   // its last pass is issued
   input  logic                       header_valid,
+  // the spare bits are not read
+  /* verilator lint_off UNUSEDSIGNAL */
   input  header_t                    header,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic                       header_pop,
 
   // receive queue
@@ -62,6 +65,7 @@ module pcc_engine_sequencer
   output logic [5:0]                 issue_word,
   output logic                       issue_bypass,
   output logic                       issue_update,
+  output logic                       issue_clip,
   output logic                       issue_cont,
 
   // pass at the address stage
@@ -124,6 +128,7 @@ module pcc_engine_sequencer
   logic candidate_valid;
   logic [INDEX_W-1:0] candidate_m;
   logic candidate_last;
+  logic [INDEX_W-1:0] header_start;
 
   logic r1_valid;
   logic r1_new;
@@ -160,8 +165,9 @@ module pcc_engine_sequencer
   assign head_drift = header.cont ? held_drift : header.state.drift;
   assign head_dir = header.cont ? held_dir : header.state.dir;
   assign head_old_valid = header.cont ? held_old_valid : header.state.old_valid;
+  assign header_start = {header.start, 4'd0};
   assign candidate_valid = block_open || header_valid;
-  assign candidate_m = block_open ? block_m + INDEX_W'(next_pass) : header.start - INDEX_W'(head_offset);
+  assign candidate_m = block_open ? block_m + INDEX_W'(next_pass) : header_start - INDEX_W'(head_offset);
   assign candidate_last = block_open && next_pass == 4'd15;
 
   // readiness, two stages behind the candidate; the candidate only changes
@@ -288,7 +294,7 @@ module pcc_engine_sequencer
     block_base <= head_base;
     block_drift <= head_drift;
     block_dir <= head_dir;
-    block_m <= header.start - INDEX_W'(head_offset);
+    block_m <= header_start - INDEX_W'(head_offset);
     block_threshold <= header.threshold;
     block_limit <= header.limit;
   end
@@ -322,6 +328,7 @@ module pcc_engine_sequencer
     issue_word_reg <= r2_word;
     issue_bypass <= r2_bypass;
     issue_update <= header.adapt && !r2_bypass;
+    issue_clip <= header.clip_hold;
     issue_cont <= header.cont;
     issue_base <= r2_new ? head_base : block_base;
     issue_step <= header.step;
diff --git a/rtl/pcc_pkg.sv b/rtl/pcc_pkg.sv
index 6f84f7d..d328893 100644
--- a/rtl/pcc_pkg.sv
+++ b/rtl/pcc_pkg.sv
@@ -46,7 +46,10 @@ package pcc_pkg;
 
   typedef struct packed {
     logic [3:0] pair;
-    logic [INDEX_W-1:0] start;
+    // blocks start at multiples of 16, so the low four bits of the index are not sent
+    logic [INDEX_W-1:4] start;
+    logic [2:0] spare;
+    logic clip_hold;
     logic [3:0] step;
     logic adapt;
     logic bypass;
diff --git a/tb/pcc_bank_tb.sv b/tb/pcc_bank_tb.sv
index b62d34f..f0cb0c9 100644
--- a/tb/pcc_bank_tb.sv
+++ b/tb/pcc_bank_tb.sv
@@ -15,7 +15,7 @@ module pcc_bank_tb;
 
   localparam int ID_VALUE = 'h5043;
   localparam int CONTROL_MASK = 'h0077;
-  localparam int CONFIG_MASK = 'h001F;
+  localparam int CONFIG_MASK = 'h003F;
 
   // ring commands
   localparam logic [7:0] CMD_READ = 8'h10;
diff --git a/tests/engine/engine_case.py b/tests/engine/engine_case.py
index fbe78b8..a945c19 100644
--- a/tests/engine/engine_case.py
+++ b/tests/engine/engine_case.py
@@ -67,7 +67,7 @@ class Case:
         entry.model.state.base = base
         self.pairs[engine][local] = entry
 
-    def block(self, engine, local, step=2, adapt=True, bypass=False, threshold=2, limit=4, cont=None):
+    def block(self, engine, local, step=2, adapt=True, bypass=False, threshold=2, limit=4, cont=None, clip_hold=False):
         entry = self.pairs[engine][local]
         model = entry.model
         start = entry.received
@@ -78,7 +78,7 @@ class Case:
         state_word = self.rng.getrandbits(64) if cont else before.pack()
         self.messages[engine].append(
             f"H {local:x} {start & 0xFFFF:04x} {step:x} {int(adapt)} {int(bypass)} {int(cont)} "
-            f"{threshold:x} {limit:x} {state_word:016x}")
+            f"{threshold:x} {limit:x} {int(clip_hold)} {state_word:016x}")
 
         samples = [entry.stream.r(n) for n in range(start, start + BLOCK)]
         for i, q in samples:
@@ -90,7 +90,7 @@ class Case:
             self.reference(engine, local)
 
         residuals, edge = model.run_block(start, samples, step=step, adapt=adapt, threshold=threshold,
-                                          limit=limit, bypass=bypass)
+                                          limit=limit, bypass=bypass, clip_hold=clip_hold)
         for j, (i, q) in enumerate(residuals):
             self.expected.append(f"E {engine} {local:x} {int(j == 0)} {i & 0xFFF:03x} {q & 0xFFF:03x}")
             entry.passes.append((start + j - before.offset, bypass))
@@ -185,9 +185,21 @@ def rearm(case, hold):
             case.block(engine, local, step=1, limit=0)
 
 
+def clip_hold(case):
+    # the saturating echo of extreme, with clip hold off in every third block, so that residuals at both
+    # limits meet held and applied updates, carried errors among them. Engine 1 moves its window to d = 0
+    # and then meets the edge.
+    for engine, local, origin in ((0, 4, 0), (1, 7, 65536 - 64)):
+        case.pair(engine, local, [(3, 1.0), (4, 0.8)], gain=300.0, offset=2, base=5 + engine,
+                  amplitude=lambda m, origin=origin: 16 if m < origin + 320 else 128, origin=origin)
+    for block in range(24):
+        for engine, local in ((0, 4), (1, 7)):
+            case.block(engine, local, step=0, limit=1 if engine else 0, clip_hold=block % 3 != 2)
+
+
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("name", choices=["saturate", "moves", "extreme", "rearm"])
+    parser.add_argument("name", choices=["saturate", "moves", "extreme", "rearm", "clip_hold"])
     parser.add_argument("path")
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--blocks", type=int, default=3)
@@ -200,6 +212,8 @@ def main():
         moves(case)
     elif args.name == "rearm":
         rearm(case, not args.prompt)
+    elif args.name == "clip_hold":
+        clip_hold(case)
     else:
         extreme(case)
     case.write(args.path)
diff --git a/tests/engine/pcc_engine_tb.sv b/tests/engine/pcc_engine_tb.sv
index 5c714d0..831a775 100644
--- a/tests/engine/pcc_engine_tb.sv
+++ b/tests/engine/pcc_engine_tb.sv
@@ -126,14 +126,14 @@ module pcc_engine_tb;
         header_t header;
         int key;
         header = header_t'(g_engine[e].u_engine.u_dist_stop.take_payload);
-        key = (e << 20) | (int'(header.pair) << 16) | int'(header.start);
+        key = (e << 20) | (int'(header.pair) << 16) | (int'(header.start) << 4);
         if (!header_cycle.exists(key)) header_cycle[key] = cycle;
       end
       if (g_engine[e].u_engine.u_sequencer.start && g_engine[e].u_engine.u_sequencer.r2_new) begin
         header_t header;
         int key;
         header = g_engine[e].u_engine.u_sequencer.header;
-        key = (e << 20) | (int'(header.pair) << 16) | int'(header.start);
+        key = (e << 20) | (int'(header.pair) << 16) | (int'(header.start) << 4);
         if (!pass_cycle.exists(key)) pass_cycle[key] = cycle;
       end
       if (g_engine[e].u_engine.u_window_unit.reference_write) begin
@@ -164,11 +164,13 @@ module pcc_engine_tb;
     wait_for = 0;
     void'($sscanf(text, "%s", tag));
     if (tag == "H") begin
-      void'($sscanf(text, "%s %h %h %h %h %h %h %h %h %h", tag, fields[0], fields[1], fields[2], fields[3],
-                    fields[4], fields[5], fields[6], fields[7], state));
+      void'($sscanf(text, "%s %h %h %h %h %h %h %h %h %h %h", tag, fields[0], fields[1], fields[2], fields[3],
+                    fields[4], fields[5], fields[6], fields[7], fields[8], state));
+      if (fields[1] % 16 != 0) $display("ERROR: header start %h is not a block start", fields[1]);
       header = '0;
       header.pair = 4'(fields[0]);
-      header.start = 16'(fields[1]);
+      header.start = 12'(fields[1] >> 4);
+      header.clip_hold = 1'(fields[8]);
       header.step = 4'(fields[2]);
       header.adapt = 1'(fields[3]);
       header.bypass = 1'(fields[4]);
diff --git a/tests/engine/run.sh b/tests/engine/run.sh
index 3158761..2ad8a13 100755
--- a/tests/engine/run.sh
+++ b/tests/engine/run.sh
@@ -25,6 +25,7 @@ python3 "$root/tests/engine/engine_case.py" moves "$out/moves"
 python3 "$root/tests/engine/engine_case.py" extreme "$out/extreme"
 python3 "$root/tests/engine/engine_case.py" rearm "$out/rearm"
 python3 "$root/tests/engine/engine_case.py" rearm "$out/rearm_prompt" --prompt
+python3 "$root/tests/engine/engine_case.py" clip_hold "$out/clip_hold"
 
 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
   -Mdir "$out/obj" --top-module pcc_engine_tb -o pcc_engine_tb \
@@ -40,6 +41,7 @@ status=0
 # rearm holds each jumped sample until the first residual of the block that starts at it, so that
 # the first pass runs on the old samples, and rearm_prompt sends the sample at once
 for run in "saturate" "moves" "extreme" "rearm" "saturate +stall" "moves +stall" "rearm +stall" "rearm_prompt" \
+           "clip_hold" "clip_hold +stall" \
            "moves +credits=2 +grant_lag=1" "moves +credits=2 +grant_lag=7" "moves +credits=3 +grant_lag=17"; do
   set -- $run
   case_name=$1
