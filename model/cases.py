import cmath
import collections
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pcc_model import (BLOCK, BREACH, CONFIG, CONTROL, ERR_PAIR, ERR_START, ID, LOCAL_PAIRS, LOOPSTATE,
                       PAIRS, PSTATUS, REARM, STATUS, Bank, ContractError, Pair, apply_line, check_case,
                       engine_of)

COMMAND = "python3 model/cases.py"
CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# rough cycle costs for the estimate printed with each case
PASS_CYCLES = 16.25
SEGMENT_CYCLES = 120
RING_ACCESS_CYCLES = 90
CORE_RESET_CYCLES = 500
RING_CYCLE = 40.0 / 8.695

REFERENCE_RMS = 50.0


def config_word(step, adapt=True):
    return int(adapt) << 4 | step


def control_word(threshold, limit):
    return limit << 4 | threshold


def loopstate_top(offset, base=0, drift=0, direction=0):
    return direction << 15 | (drift & 0xF) << 11 | base << 6 | offset << 2


def clip(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, int(round(value))))


class Echo:
    """Reference stream of one pair and the receive samples it returns through a sparse channel."""

    def __init__(self, rng, taps, reference_rms=REFERENCE_RMS, signal_rms=20.0, noise_rms=3.0, reference=None):
        self.rng = rng
        self.taps = list(taps)
        self.reference_rms = reference_rms
        self.signal_rms = signal_rms
        self.noise_rms = noise_rms
        self.source = reference
        self.history = []
        self.clipped = 0

    def reference(self, m):
        while len(self.history) <= m:
            if self.source:
                self.history.append(self.source(len(self.history)))
            else:
                sigma = self.reference_rms
                self.history.append((clip(self.rng.gauss(0, sigma), 8), clip(self.rng.gauss(0, sigma), 8)))
        return self.history[m]

    def echo(self, n):
        total = 0j
        for delay, gain in self.taps:
            if n - delay >= 0:
                x_i, x_q = self.reference(n - delay)
                total += gain * complex(x_i, x_q)
        return total

    def receive(self, n):
        value = self.echo(n)
        value += complex(self.rng.gauss(0, self.signal_rms), self.rng.gauss(0, self.signal_rms))
        value += complex(self.rng.gauss(0, self.noise_rms), self.rng.gauss(0, self.noise_rms))
        i, q = clip(value.real, 12), clip(value.imag, 12)
        if (i, q) != (round(value.real), round(value.imag)):
            self.clipped += 1
        return i, q


def channel(rng, delay, echo_rms, reference_rms, extra=((-2, 0.3), (1, 0.45), (3, 0.25))):
    """Main tap at delay and smaller taps around it, scaled to the wanted echo level."""
    taps = [(delay, 1.0)] + [(delay + step, size) for step, size in extra]
    norm = math.sqrt(sum(size ** 2 for _, size in taps))
    scale = echo_rms / reference_rms / norm
    return [(d, scale * size * cmath.exp(2j * math.pi * rng.random())) for d, size in taps]


class Source:
    """One pair's sample counts as the case file sends them."""

    def __init__(self, case, pair, echo):
        self.case = case
        self.pair = pair
        self.echo = echo
        case.echoes.append(echo)
        self.received = 0
        self.referenced = 0

    def send_receive(self, start=None):
        i, q = self.echo.receive(self.received)
        self.case.receive(self.pair, i, q, start)
        self.received += 1

    def send_reference(self):
        i, q = self.echo.reference(self.referenced)
        self.case.reference(self.pair, i, q)
        self.referenced += 1

    def send_breach(self):
        rng = self.echo.rng
        self.case.breach(self.pair, rng.randint(-128, 127), rng.randint(-128, 127))

    def send_block(self, lag=0):
        for _ in range(BLOCK):
            self.send_receive()
            if self.received - self.referenced > lag:
                self.send_reference()
        self.catch_up()

    def catch_up(self):
        while self.referenced < self.received:
            self.send_reference()

    def rearm(self):
        self.case.write(REARM, self.pair)
        self.referenced = self.received


class CoveragePair(Pair):
    """Counts the events a case exercises, over every pair of the case."""

    events = collections.Counter()

    def run_block(self, start, samples, **config):
        zero_tap = None if config.get('bypass') else self.wrapped_tap()
        if zero_tap is not None and self.tap(zero_tap) != (0, 0):
            self.events['wrapped tap cleared'] += 1
        residuals, edge = super().run_block(start, samples, **config)
        self.events['pass-through block' if config.get('bypass') else 'block'] += 1
        self.events['window move'] += self.moved
        self.events['edge event'] += bool(edge)
        self.events['saturated residual'] += sum(value in (-2048, 2047) for sample in residuals for value in sample)
        self.events['saturated coefficient'] += sum(value in (-32768, 32767) for tap in self.coef for value in tap)
        return residuals, edge


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        CoveragePair.events = collections.Counter()
        self.bank = Bank(CoveragePair)
        self.lines = []
        self.marks = []
        self.received = {}
        self.segment_start = 0
        self.cycles = 0.0
        self.counts = {}
        self.echoes = []
        self.register_lines = False

    def count(self, kind):
        self.counts[kind] = self.counts.get(kind, 0) + 1

    # stimulus lines

    def traffic(self):
        # register lines run beside the sample lines, so a barrier keeps them apart
        if self.register_lines:
            self.barrier()

    def receive(self, pair, i, q, start=None):
        self.traffic()
        if start is None:
            start = int(pair >= PAIRS or self.bank.streams[pair].received % BLOCK == 0)
        self.lines.append(f"R {pair:02x} {start} {i & 0xFFF:03x} {q & 0xFFF:03x}")
        self.count('R')
        if pair < PAIRS:
            self.received.setdefault(pair, []).append((i, q))
        self.bank.receive(pair, start, i, q)

    def reference(self, pair, i, q):
        self.traffic()
        self.lines.append(f"F {pair:02x} {i & 0xFF:02x} {q & 0xFF:02x}")
        self.count('F')
        if self.bank.reference(pair, i, q) == 'breach':
            raise ContractError(f"{self.name}: reference line of pair {pair} breaks the stream contract")

    def breach(self, pair, i, q):
        self.traffic()
        self.segment()
        self.lines.append(f"B {pair:02x} {i & 0xFF:02x} {q & 0xFF:02x}")
        self.count('B')
        self.bank.breach(pair, i, q)

    def breach_reference(self, pair, i, q):
        """Reference line of a pair with no receive sample left to match it, offered in order on the reference port."""
        self.traffic()
        self.lines.append(f"F {pair:02x} {i & 0xFF:02x} {q & 0xFF:02x}")
        self.count('F')
        if self.bank.reference(pair, i, q) != 'breach':
            raise ContractError(f"{self.name}: reference line of pair {pair} sent as a breach was taken")

    def write(self, address, data, beside_traffic=False):
        """Write; beside_traffic marks a register that no sample in flight depends on."""
        self.lines.append(f"W {address:04x} {data & 0xFFFF:04x}")
        self.register_lines |= not beside_traffic
        self.count('W')
        self.cycles += RING_ACCESS_CYCLES
        self.bank.write(address, data)

    def read(self, address, beside_traffic=False):
        """Read and expect the model's value; beside_traffic marks a register that samples cannot change."""
        value = self.bank.read(address)
        self.lines.append(f"Q {address:04x} {value:04x}")
        self.register_lines |= not beside_traffic
        self.count('Q')
        self.cycles += RING_ACCESS_CYCLES
        return value

    def barrier(self):
        self.lines.append("S")
        self.count('S')
        self.settle()

    def pace(self, offer_percent, reference_delay, hold_residuals=False):
        """Barrier, then receive samples offered in offer_percent of cycles, references up to reference_delay late and,
        with hold_residuals, res_ready held at 1."""
        self.lines.append(f"P {offer_percent:02x} {reference_delay:x} {int(hold_residuals)}")
        self.count('P')
        self.settle()

    def idle(self, cycles):
        self.lines.append(f"I {cycles:04x}")
        self.count('I')
        self.settle()
        self.cycles += cycles

    def reset(self, domain, cycles):
        self.lines.append(f"X {domain} {cycles:04x}")
        self.count('X')
        self.register_lines = False
        if domain == 'r':
            self.cycles += cycles * RING_CYCLE + RING_ACCESS_CYCLES
            return
        self.segment()
        self.bank.core_reset()
        self.marks.append((len(self.bank.residuals), f"X {domain}"))
        self.segment_start = len(self.bank.residuals)
        self.cycles += cycles * (RING_CYCLE if domain == 'b' else 1) + CORE_RESET_CYCLES

    def settle(self):
        self.register_lines = False
        stuck = self.bank.barrier()
        if stuck:
            raise ContractError(f"{self.name}: blocks of pairs {stuck} lack reference samples at a barrier")
        self.segment()

    def segment(self):
        passes = [0] * (PAIRS // LOCAL_PAIRS)
        for pair, _, _, _ in self.bank.residuals[self.segment_start:]:
            passes[engine_of(pair)] += 1
        self.segment_start = len(self.bank.residuals)
        if any(passes):
            self.cycles += max(passes) * PASS_CYCLES + SEGMENT_CYCLES

    # output

    def finish(self):
        self.settle()
        header = f"# generated by {COMMAND}, do not edit: {self.summary}"
        with open(os.path.join(CASE_DIR, self.name + ".stim"), "w") as stim:
            stim.write(header + "\n")
            stim.write("\n".join(self.lines) + "\n")
        with open(os.path.join(CASE_DIR, self.name + ".exp"), "w") as exp:
            exp.write(header + "\n")
            marks = iter(self.marks + [(None, None)])
            position, label = next(marks)
            for index, (pair, start, i, q) in enumerate(self.bank.residuals):
                while index == position:
                    exp.write(f"# {label}: residuals since the previous mark may be dropped at this reset\n")
                    position, label = next(marks)
                exp.write(f"E {pair:02x} {start} {i & 0xFFF:03x} {q & 0xFFF:03x}\n")
            while position is not None:
                exp.write(f"# {label}: residuals since the previous mark may be dropped at this reset\n")
                position, label = next(marks)

    def reduction(self):
        """Receive over residual power per pair, in blocks 1 and 2 and in the last four blocks, in dB."""
        residual = {}
        for pair, _, i, q in self.bank.residuals[self.reported_from():]:
            residual.setdefault(pair, []).append(i * i + q * q)
        figures = []
        for pair, power in sorted(residual.items()):
            received = [i * i + q * q for i, q in self.received[pair][-len(power):]]
            if len(power) < 8 * BLOCK:
                continue
            early = slice(BLOCK, 3 * BLOCK)
            late = slice(len(power) - 4 * BLOCK, len(power))
            before = sum(received[early]) / max(sum(power[early]), 1)
            after = sum(received[late]) / max(sum(power[late]), 1)
            figures.append((pair, 10 * math.log10(max(before, 1e-3)), 10 * math.log10(max(after, 1e-3))))
        return figures

    def reported_from(self):
        return self.marks[-1][0] if self.marks else 0

    def summary_line(self):
        residuals = len(self.bank.residuals)
        counts = " ".join(f"{kind}={self.counts[kind]}" for kind in sorted(self.counts))
        events = collections.Counter(CoveragePair.events)
        events['clipped receive'] = sum(echo.clipped for echo in self.echoes)
        events = ", ".join(f"{kind} {count}" for kind, count in sorted(events.items()) if count)
        return f"{self.name:9s} {len(self.lines) + 1:6d} stim lines, {residuals:6d} residuals, " \
               f"about {int(self.cycles):7d} core cycles\n  lines: {counts}\n  events: {events}"


def print_reduction(case):
    figures = case.reduction()
    if not figures:
        return
    before = sum(figure[1] for figure in figures) / len(figures)
    after = sum(figure[2] for figure in figures) / len(figures)
    worst = min(figures, key=lambda figure: figure[2])
    print(f"  {case.name}: echo over residual power {before:.1f} dB in blocks 1 to 2, {after:.1f} dB in the last four "
          f"blocks (lowest {worst[2]:.1f} dB, pair {worst[0]}), mean of {len(figures)} pairs")


# workload: all 48 pairs at full rate, staggered block starts

def workload():
    rng = random.Random(1001)
    case = Case("workload", "all 48 pairs at full rate with echoes on every pair")
    sources = []
    for pair in range(PAIRS):
        if pair % 12 == 5:
            delay, offset = rng.randint(6, 11), 0
        else:
            offset = rng.randint(0, 15)
            delay = offset + 15 + rng.choice([-2, -1, 0, 0, 0, 1, 1, 2])
        taps = channel(rng, delay, rng.uniform(250, 450), REFERENCE_RMS)
        echo = Echo(rng, [(d, h) for d, h in taps if d >= 0], signal_rms=rng.uniform(8, 24))
        sources.append(Source(case, pair, echo))
        case.write(CONFIG + pair, config_word(1 if pair % 8 == 3 else 0))
        if offset:
            case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offset))
    case.barrier()

    blocks = 32
    first = {pair: (pair * 7) % BLOCK for pair in range(PAIRS)}
    lag = {pair: pair % 4 for pair in range(PAIRS)}
    total = blocks * BLOCK
    time_step = 0
    while any(source.received < total for source in sources):
        for source in sources:
            if time_step >= first[source.pair] and source.received < total:
                source.send_receive()
                if source.received - source.referenced > lag[source.pair]:
                    source.send_reference()
        time_step += 1
    for source in sources:
        source.catch_up()
    case.barrier()
    for pair in (0, 5, 17, 29, 41):
        case.read(PSTATUS + pair)
    return case


# aligned: block starts in step across all pairs

def aligned_pairs(case, rng):
    sources = []
    for pair in range(PAIRS):
        offset = 15 if pair % 3 == 0 else rng.randint(0, 14)
        delay = offset + 15 + rng.choice([-1, 0, 1])
        echo = Echo(rng, channel(rng, delay, rng.uniform(250, 450), REFERENCE_RMS), signal_rms=15.0)
        sources.append(Source(case, pair, echo))
        case.write(CONFIG + pair, config_word(0))
        case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offset))
    case.barrier()

    def run(blocks):
        for _ in range(blocks * BLOCK):
            for source in sources:
                source.send_receive()
                source.send_reference()
    return run


def full_load(case, rng, far, blocks, control=None, turn=1):
    """Core reset, then all 48 pairs in turn from sample 0, turn samples each, with the pairs in far at d = 15."""
    case.reset('c', 4)
    sources = []
    for pair in range(PAIRS):
        delay = rng.randint(10, 30)
        echo = Echo(rng, channel(rng, delay, rng.uniform(250, 450), REFERENCE_RMS), signal_rms=15.0)
        sources.append(Source(case, pair, echo))
    for pair in sorted(far):
        case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(15, base=rng.randrange(32)))
    if control is not None:
        case.write(CONTROL, control)
    case.pace(100, 2)
    for _ in range(blocks * BLOCK // turn):
        for source in sources:
            for _ in range(turn):
                source.send_receive()
                source.send_reference()
    case.barrier()


def aligned():
    rng = random.Random(1002)
    case = Case("aligned", "block starts aligned across all 48 pairs at full rate, with L = 0 and at a 30% receive offer, "
                           "then from core resets every pair at d = 15 with L = 0, and a random half of the pairs at d = 15")
    run = aligned_pairs(case, rng)

    # each reference sample offered up to two cycles after its receive sample
    case.pace(100, 2)
    run(10)

    # the same with window moves off
    case.write(CONTROL, control_word(2, 0))
    case.barrier()
    run(10)

    # receive samples offered in about 30% of cycles
    case.write(CONTROL, control_word(2, 4))
    case.pace(30, 2)
    run(10)
    case.barrier()

    # Credit returns fill engine 0's westward queue while forwarded messages hold it, so that a pass waits for send
    # room. Two samples a pair in turn lengthen engine 0's bursts of reference samples.
    full_load(case, random.Random(1031), range(PAIRS), 8, control=control_word(2, 0), turn=2)

    # A reference sample that waits for window room holds every pair's samples back. Half the pairs at d = 15 among
    # pairs at d = 0 reach that wait within three blocks for this choice of the half.
    rng = random.Random(6)
    far = rng.sample(range(PAIRS), PAIRS // 2)
    full_load(case, rng, far, 3)

    # At the start of full load the reference port takes a sample at most every second cycle and the receive port one a
    # cycle, so a block of a pair late in the turn can lack its reference samples while its engine runs dry. Another
    # half at d = 15 shows that wait at seed 1.
    rng = random.Random(15)
    far = rng.sample(range(PAIRS), PAIRS // 2)
    full_load(case, rng, far, 3)

    # A block-wise source sends two whole blocks of a pair a turn, every loop state at reset. A pair's reference samples
    # then run ahead of window room whenever its engine serves other pairs first, and four such samples fill the slots.
    full_load(case, random.Random(1041), [], 10, turn=2 * BLOCK)
    return case


# stall: the aligned start alone, for the res_ready stall

def stall():
    rng = random.Random(1002)
    case = Case("stall", "block starts aligned across all 48 pairs at full rate")
    run = aligned_pairs(case, rng)
    run(10)
    case.barrier()
    return case


# ahead: reference sources running ahead, bursts, a block waiting for its references

def ahead():
    rng = random.Random(1003)
    case = Case("ahead", "references ahead of blocked pairs, reference bursts, blocks waiting for references")
    sources = []
    for pair in range(PAIRS):
        offset = [0, 15, 7, 3][pair % 4]
        echo = Echo(rng, channel(rng, offset + 15, 300.0, REFERENCE_RMS), signal_rms=12.0)
        sources.append(Source(case, pair, echo))
        case.write(CONFIG + pair, config_word(0))
        if offset:
            case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offset))
    case.barrier()

    # pair 0 runs ahead while pairs 1 to 11 of its engine hold the engine
    for _ in range(3):
        for pair in range(1, 12):
            sources[pair].send_block()
        for _ in range(4):
            sources[0].send_block()
    case.barrier()

    # receive paused, then 15-sample reference bursts for pairs 0 to 11
    for _ in range(2):
        for pair in range(12):
            for _ in range(2 * BLOCK):
                sources[pair].send_receive()
        while any(sources[pair].referenced < sources[pair].received for pair in range(12)):
            for pair in range(12):
                for _ in range(15):
                    if sources[pair].referenced < sources[pair].received:
                        sources[pair].send_reference()
    case.barrier()

    # a complete block of pair 12 waits for its references behind 48 samples of pair 13
    for _ in range(2):
        for _ in range(BLOCK):
            sources[12].send_receive()
        for _ in range(3 * BLOCK):
            sources[13].send_receive()
            sources[13].send_reference()
        sources[12].catch_up()
    case.barrier()

    # blocks of one pair separated by another pair's block on the same engine
    order = [24, 25, 24, 25, 25, 24, 26, 24, 25, 24, 26, 26, 24, 25, 24]
    for _ in range(2):
        for pair in order:
            sources[pair].send_block()
            sources[pair + 12].send_block(lag=pair % 3)
    case.barrier()
    return case


# single: one active pair per engine, many blocks, one drifting echo

def single():
    rng = random.Random(1004)
    case = Case("single", "one active pair per engine with a drifting echo")
    pairs = (0, 12, 24, 36)
    offsets = {0: 0, 12: 9, 24: 3, 36: 12}
    sources = {}
    for pair in pairs:
        delay = offsets[pair] + 15 + (1 if pair == 36 else 0)
        echo = Echo(rng, channel(rng, delay, 350.0, REFERENCE_RMS), signal_rms=10.0)
        sources[pair] = Source(case, pair, echo)
        case.write(CONFIG + pair, config_word(0))
        if offsets[pair]:
            case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offsets[pair]))
    case.write(CONTROL, control_word(2, 2))

    # each reference sample offered up to two cycles after its receive sample
    case.pace(100, 2)
    blocks = 36
    drifting = sources[24].echo
    for sample in range(blocks * BLOCK):
        if sample and sample % (10 * BLOCK) == 0 and sample <= (blocks - 16) * BLOCK:
            drifting.taps = [(d + 1, h) for d, h in drifting.taps]
        for pair in pairs:
            sources[pair].send_receive()
            sources[pair].send_reference()
    case.barrier()
    for pair in pairs:
        case.read(PSTATUS + pair)
        for word in range(4):
            if not case.bank.pairs[pair].moved:
                case.read(LOOPSTATE + 4 * pair + word)
    return case


# moves: ramps past both window limits, an echo on tap 16

def moves():
    rng = random.Random(1005)
    case = Case("moves", "echo delay ramped past both window limits, an echo centred on tap 16")
    wide = ((-15, 0.2), (-14, 0.25), (-2, 0.3), (1, 0.4), (14, 0.25), (15, 0.2))
    up = Echo(rng, channel(rng, 8 + 15, 350.0, REFERENCE_RMS, wide), signal_rms=8.0)
    down = Echo(rng, channel(rng, 7 + 15, 350.0, REFERENCE_RMS, wide), signal_rms=8.0)
    centred = Echo(rng, [(4 + 16, 9.0 * cmath.exp(0.7j))], signal_rms=8.0)
    edges = Echo(rng, channel(rng, 5 + 20, 350.0, REFERENCE_RMS, ((-20, 0.35), (11, 0.35))), signal_rms=8.0)
    sources = {0: Source(case, 0, up), 13: Source(case, 13, down), 26: Source(case, 26, centred),
               39: Source(case, 39, edges)}
    for pair, offset in ((0, 8), (13, 7), (26, 4), (39, 5)):
        case.write(CONFIG + pair, config_word(0))
        case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offset))
    case.barrier()

    def run(blocks, ramp_every=None):
        for block in range(blocks):
            if ramp_every and block % ramp_every == ramp_every - 1:
                up.taps = [(d + 1, h) for d, h in up.taps]
                down.taps = [(d - 1, h) for d, h in down.taps if d > 0]
            for _ in range(BLOCK):
                for source in sources.values():
                    source.send_receive()
                    source.send_reference()

    def check():
        case.barrier()
        for pair in sources:
            case.read(PSTATUS + pair)
            if not case.bank.pairs[pair].moved:
                for word in range(4):
                    case.read(LOOPSTATE + 4 * pair + word)

    run(24)
    check()
    run(100, ramp_every=5)
    check()
    case.write(PSTATUS + 0, 0)
    case.write(PSTATUS + 13, 0)
    case.read(PSTATUS + 0)
    case.write(CONTROL, control_word(2, 7))
    run(24)
    check()
    case.write(CONTROL, control_word(2, 0))
    run(8)
    check()
    return case


# breach: reference burst ahead of the receive samples, pass through, re-arm, bad pair numbers and start flags

def breach():
    rng = random.Random(1006)
    case = Case("breach", "reference burst before its receive samples, pass through, re-arm, bad pair and start")
    sources = {}
    for pair in (0, 1, 12, 30):
        offset = {0: 2, 1: 0, 12: 9, 30: 4}[pair]
        echo = Echo(rng, channel(rng, offset + 15, 300.0, REFERENCE_RMS), signal_rms=10.0)
        sources[pair] = Source(case, pair, echo)
        case.write(CONFIG + pair, config_word(0))
        if offset:
            case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offset))
    case.barrier()

    def blocks(pairs, count):
        for _ in range(count):
            for pair in pairs:
                sources[pair].send_block(lag=1)

    blocks((0, 12, 30), 6)
    case.barrier()

    # a block of pair 1 leaves its state held in engine 0 before pair 0 passes through
    blocks((1,), 1)
    case.barrier()

    # 64 references of pair 0 ahead of its receive samples
    for _ in range(64):
        sources[0].send_breach()
    blocks((0, 12), 3)
    case.barrier()
    for word in range(4):
        case.read(LOOPSTATE + word)
    case.read(BREACH + 0)
    case.read(PSTATUS + 0)
    case.read(PSTATUS + 12)
    case.write(PSTATUS + 0, 0xFFFF)
    case.read(PSTATUS + 0)
    sources[0].rearm()
    case.read(PSTATUS + 0)
    blocks((0, 12), 4)
    case.barrier()
    case.read(PSTATUS + 0)
    case.write(BREACH + 0, 0x1234)
    case.read(BREACH + 0)

    # breach inside a block: the block that completes after it passes through
    for _ in range(8):
        sources[12].send_receive()
        sources[12].send_reference()
    sources[12].send_breach()
    blocks((12,), 2)
    case.barrier()
    case.read(BREACH + 12)
    case.read(PSTATUS + 12)
    sources[12].rearm()
    blocks((12, 30), 2)
    case.barrier()
    case.read(PSTATUS + 12)

    # breach at a block boundary
    sources[30].send_breach()
    sources[30].send_breach()
    blocks((30,), 1)
    case.barrier()
    case.read(BREACH + 30)
    sources[30].rearm()
    blocks((30,), 2)
    case.barrier()

    # re-arm with references missing: the count skips, the window keeps older samples
    for _ in range(8):
        sources[1].send_receive()
    for _ in range(4):
        sources[1].send_reference()
    case.barrier()
    sources[1].rearm()
    blocks((1,), 4)
    case.barrier()

    # pair numbers over 47 and start flags that disagree with the count
    for block in range(4):
        for sample in range(BLOCK):
            start = None
            if block == 1 and sample == 5:
                start = 1
            if block == 2 and sample == 0:
                start = 0
            sources[30].send_receive(start)
            sources[30].send_reference()
            if sample == 3:
                case.receive(0x30, 0x123, -0x45, start=1)
                case.reference(0x30, 0x11, -0x22)
            if sample == 9:
                case.receive(0x3F, -1, 1, start=0)
        case.breach(0x35, 5, 6)
    case.barrier()
    case.read(ERR_PAIR)
    case.read(ERR_START)
    case.write(ERR_PAIR, 0)
    case.write(ERR_START, 0xFFFF)
    case.read(ERR_PAIR)
    case.read(ERR_START)
    for pair in sources:
        case.read(BREACH + pair)
        case.read(PSTATUS + pair)
    return case


# ring: every register class, read-only and unmapped addresses, loop-state words

def ring():
    rng = random.Random(1007)
    case = Case("ring", "register reads and writes of every class, loop-state access")

    # reset values
    for address in (ID, CONTROL, STATUS, ERR_PAIR, ERR_START, REARM):
        case.read(address)
    # every pair's registers are read after a core reset in the resets case
    for pair in (0, 11, 12, 23, 24, 35, 36, 47):
        case.read(CONFIG + pair)
        case.read(PSTATUS + pair)
        case.read(BREACH + pair)
        for word in range(4):
            case.read(LOOPSTATE + 4 * pair + word)
    unmapped = (0x0006, 0x003F, 0x0070, 0x007F, 0x00B0, 0x00BF, 0x00F0, 0x00FF, 0x01C0, 0x01FF, 0x0200, 0x8100, 0xFFFF)
    for address in unmapped:
        case.read(address)

    # writes that change nothing
    case.write(ID, 0x1234)
    case.write(STATUS, 0xFFFF)
    for address in unmapped:
        case.write(address, rng.randrange(0x10000))
    for address in (ID, STATUS) + unmapped:
        case.read(address)
    case.write(REARM, 0x0030)
    case.write(REARM, 0xFFFF)
    case.read(REARM)

    # read-write registers
    for data in (0xFFFF, 0x0000, 0x0031, 0x0042):
        case.write(CONTROL, data)
        case.read(CONTROL)
    for pair in range(0, PAIRS, 5):
        case.write(CONFIG + pair, rng.randrange(0x10000))
        case.read(CONFIG + pair)
        case.read(CONFIG + pair + 1)
    for pair in range(PAIRS):
        case.write(CONFIG + pair, 0x0012)
    for pair in (3, 20, 44):
        for word in range(4):
            case.write(LOOPSTATE + 4 * pair + word, rng.randrange(0x10000))
        for word in range(4):
            case.read(LOOPSTATE + 4 * pair + word)
    case.write(LOOPSTATE + 4 * 20 + 1, 0xA5A5)
    for word in range(4):
        case.read(LOOPSTATE + 4 * 20 + word)
    case.write(PSTATUS + 7, 0xFFFF)
    case.write(BREACH + 7, 0xFFFF)
    case.write(ERR_PAIR, 0xFFFF)
    case.write(ERR_START, 0xFFFF)
    for address in (PSTATUS + 7, BREACH + 7, ERR_PAIR, ERR_START):
        case.read(address)

    # traffic from written loop states and configurations
    states = {
        3: dict(direction=1, drift=-2, base=17, offset=6, new=(-300, 150), old=(45, -1000)),
        20: dict(direction=0, drift=1, base=30, offset=11, new=(700, -20), old=None),
        44: dict(direction=1, drift=0, base=1, offset=0, new=None, old=(-5, 9)),
        7: dict(direction=0, drift=0, base=9, offset=14, new=(0, 0), old=(0, 0)),
    }
    sources = {}
    for pair, fields in states.items():
        word = loopstate_top(fields['offset'], fields['base'], fields['drift'], fields['direction']) << 48
        if fields['new']:
            word |= 1 << 49 | (fields['new'][0] & 0xFFF) << 37 | (fields['new'][1] & 0xFFF) << 25
        if fields['old']:
            word |= 1 << 24 | (fields['old'][0] & 0xFFF) << 12 | fields['old'][1] & 0xFFF
        for index in range(4):
            case.write(LOOPSTATE + 4 * pair + index, word >> 16 * index & 0xFFFF)
        echo = Echo(rng, channel(rng, fields['offset'] + 15, 300.0, REFERENCE_RMS), signal_rms=10.0)
        sources[pair] = Source(case, pair, echo)
    case.write(CONFIG + 3, config_word(0))
    case.write(CONFIG + 20, config_word(1))
    case.write(CONFIG + 44, config_word(3))
    case.write(CONFIG + 7, config_word(0, adapt=False))
    case.write(CONTROL, control_word(1, 3))
    case.barrier()
    # accesses to idle pairs beside the traffic, which wait behind its loop-state accesses
    for block in range(6):
        for pair in sources:
            sources[pair].send_block(lag=pair % 3)
        idle_pair = (0, 16, 32, 47, 15, 31)[block]
        case.write(CONFIG + idle_pair, config_word(block + 1), beside_traffic=True)
        case.read(CONFIG + idle_pair, beside_traffic=True)
        case.read(LOOPSTATE + 4 * idle_pair + 3, beside_traffic=True)
    case.barrier()
    for pair in sources:
        case.read(PSTATUS + pair)
        if not case.bank.pairs[pair].moved:
            for word in range(4):
                case.read(LOOPSTATE + 4 * pair + word)
    case.write(CONFIG + 7, config_word(0))
    case.write(CONTROL, control_word(2, 4))
    case.barrier()
    for _ in range(4):
        for pair in sources:
            sources[pair].send_block()
    case.barrier()
    for pair in sources:
        case.read(CONFIG + pair)
        case.read(PSTATUS + pair)
    return case


# resets: each reset alone and together in mid-traffic, then register accesses and traffic

def resets():
    rng = random.Random(1008)
    case = Case("resets", "core, ring and both resets in mid-traffic at the minimum length and longer")
    pairs = (2, 9, 14, 27, 33, 46)

    def start(configure=True):
        sources = {}
        for pair in pairs:
            offset = rng.randint(0, 15)
            echo = Echo(rng, channel(rng, offset + 15, 300.0, REFERENCE_RMS), signal_rms=10.0)
            sources[pair] = Source(case, pair, echo)
            if configure:
                case.write(CONFIG + pair, config_word(rng.randint(0, 2)))
                case.write(LOOPSTATE + 4 * pair + 3, loopstate_top(offset))
        case.barrier()
        return sources

    def traffic(sources, blocks, tail=0):
        for step in range(blocks * BLOCK + tail):
            for source in sources.values():
                if rng.random() < 0.8:
                    source.send_receive()
                if source.referenced < source.received and rng.random() < 0.85:
                    source.send_reference()
            if step % 23 == 11:
                case.receive(0x3A, 0x7FF, -0x800, start=1)

    def settle(sources):
        for source in sources.values():
            while source.received % BLOCK:
                source.send_receive()
            source.catch_up()
        case.barrier()

    def after_core_reset():
        for address in (STATUS, CONTROL, CONFIG + 2, CONFIG + 46, PSTATUS + 9, BREACH + 9, ERR_PAIR, ERR_START,
                        LOOPSTATE + 4 * 14 + 3, LOOPSTATE + 4 * 27):
            case.read(address)

    # random start state, then a core reset of minimum length
    case.write(CONTROL, control_word(1, 2))
    sources = start()
    traffic(sources, 5, tail=7)
    case.write(PSTATUS + 9, 0)
    case.reset('c', 4)
    after_core_reset()

    # ring reset alone: traffic runs on
    sources = start()
    traffic(sources, 3, tail=5)
    case.write(CONFIG + 2, case.bank.config[2])
    case.reset('r', 4)
    case.read(CONFIG + 2, beside_traffic=True)
    traffic(sources, 3)
    settle(sources)
    case.read(ERR_PAIR)
    case.idle(0x100)

    # a register write cut by a ring reset is done in full or not at all
    case.write(CONFIG + 40, 0x0013)
    case.reset('r', 4)
    case.write(CONFIG + 40, 0x0011)
    case.read(CONFIG + 40)
    case.read(CONFIG + 41)
    traffic(sources, 2, tail=9)

    # both together
    case.reset('b', 4)
    after_core_reset()
    sources = start()
    traffic(sources, 4, tail=3)

    # longer resets
    case.reset('c', 0x40)
    after_core_reset()
    sources = start(configure=False)
    traffic(sources, 3, tail=11)
    case.reset('r', 0x20)
    case.read(ID, beside_traffic=True)
    traffic(sources, 2)
    case.reset('b', 0x10)
    case.read(STATUS)
    after_core_reset()
    sources = start()
    traffic(sources, 5)
    settle(sources)
    for pair in pairs:
        case.read(PSTATUS + pair)
        case.read(CONFIG + pair)

    per_pair_registers_across_reset(case, rng)
    return case


def per_pair_registers_across_reset(case, rng):
    """Edge events and breaches on every pair, a core reset, then every pair's registers and traffic."""
    case.reset('c', 4)
    case.write(CONTROL, control_word(2, 1))
    sources = {}
    for pair in range(PAIRS):
        echo = Echo(rng, channel(rng, rng.randint(3, 9), 400.0, REFERENCE_RMS), signal_rms=10.0)
        sources[pair] = Source(case, pair, echo)

    def samples(chosen, count):
        for _ in range(count):
            for pair in chosen:
                sources[pair].send_receive()
                sources[pair].send_reference()

    def local(index):
        return [LOCAL_PAIRS * engine + index for engine in range(PAIRS // LOCAL_PAIRS)]

    # Each engine runs a block of pair A and then writes one reference of
    # another pair B with an older index before the barrier. A's passes must
    # wait for A's own references, not for the newest one written on the engine.
    samples(local(11), BLOCK)
    samples(local(0), 1)
    case.barrier()
    samples([pair for index in range(1, LOCAL_PAIRS - 1) for pair in local(index)], BLOCK)
    samples(local(0), BLOCK - 1)
    case.barrier()
    for index in range(LOCAL_PAIRS - 1):
        samples(local(index), BLOCK if index == 0 else BLOCK - 1)
        samples(local(index + 1), 1)
        case.barrier()
    samples(local(11), BLOCK - 1)
    case.barrier()

    # the early echo gives every pair an edge event at d = 0 in its second block
    missing = [pair for pair in range(PAIRS) if case.bank.streams[pair].edge_count == 0]
    if missing:
        raise ContractError(f"{case.name}: pairs {missing} have no edge event before the core reset")
    for pair in range(PAIRS):
        sources[pair].send_breach()
    for pair in (5, 18, 31, 44):
        case.read(PSTATUS + pair)
        case.read(BREACH + pair)

    # the receive sample that opens the traffic after the reset has the pair
    # number of the last one taken before it, and that pair's receive count
    # then decides whether a reference is a breach
    last = local(11)[-1]
    case.barrier()
    case.reset('c', 4)
    for pair in range(PAIRS):
        case.read(PSTATUS + pair)
        case.read(BREACH + pair)
        case.read(CONFIG + pair)
    sources = {}
    for pair in range(PAIRS):
        echo = Echo(rng, channel(rng, rng.randint(10, 20), 300.0, REFERENCE_RMS), signal_rms=10.0)
        sources[pair] = Source(case, pair, echo)

    # step shifts of 4 and 8 and above on every engine
    for engine in range(PAIRS // LOCAL_PAIRS):
        case.write(CONFIG + LOCAL_PAIRS * engine + 7, config_word(5))
        case.write(CONFIG + LOCAL_PAIRS * engine + 10, config_word(8 + engine))
    order = [last] + [pair for pair in range(PAIRS) if pair != last and pair % LOCAL_PAIRS != 8]
    samples(order, BLOCK)
    case.barrier()

    # Local pair 8 of each engine completes a block with no reference since
    # the reset and is then re-armed, so that block passes through and the
    # next one waits for references that come a few register reads later.
    # Discarded references of pair 53 keep the lines in order where a barrier
    # would wait for ever.
    waiting = local(8)
    for _ in range(BLOCK):
        for pair in waiting:
            sources[pair].send_receive()
    case.breach(0x35, 5, 6)
    for pair in waiting:
        sources[pair].rearm()
    for _ in range(4):
        case.read(ID, beside_traffic=True)
    case.register_lines = False
    case.breach(0x35, 5, 6)
    samples(waiting, BLOCK)
    sources[last].send_breach()
    for pair in (last, 0, 23):
        case.read(PSTATUS + pair)
        case.read(BREACH + pair)


# overflow: large coefficients from a weak reference, then a strong reference

def overflow():
    rng = random.Random(1009)
    case = Case("overflow", "large coefficients from a weak reference that then returns strong")
    weak = {0: (4, 0), 12: (0, 4), 24: (4, 0), 36: (3, -3)}
    strong = {0: (127, 127), 12: (-127, -127), 24: (127, -127), 36: (127, 127)}
    gains = {0: 16 - 16j, 12: 16 - 16j, 24: 16 + 16j, 36: 11 - 11j}
    phase = {pair: 'weak' for pair in weak}

    def reference_for(pair):
        return lambda m: weak[pair] if phase[pair] == 'weak' else strong[pair]

    sources = {}
    for pair in weak:
        echo = Echo(rng, [(k, gains[pair]) for k in range(32)], signal_rms=2.0, noise_rms=1.0,
                    reference=reference_for(pair))
        sources[pair] = Source(case, pair, echo)
        case.write(CONFIG + pair, config_word(0))

    # An echo tap of 18 - 18j needs coefficients beyond the 16-bit range, so tap 16 of pair 1 saturates at
    # both limits. A real reference of +-110 keeps the receive samples unclipped.
    limited_rng = random.Random(1013)
    signs = [limited_rng.choice((-110, 110)) for _ in range(12 * BLOCK)]
    limited = Source(case, 1, Echo(limited_rng, [(16, 18 - 18j)], signal_rms=2.0, noise_rms=1.0,
                                   reference=lambda m: (signs[m], 0)))
    case.write(CONFIG + 1, config_word(0))
    case.barrier()

    def run(blocks, extra=()):
        for _ in range(blocks * BLOCK):
            for source in list(sources.values()) + list(extra):
                source.send_receive()
                source.send_reference()

    run(12, [limited])
    run(48)
    case.barrier()

    # hold the coefficients: a step shift of 15 rounds every update to zero
    case.write(CONFIG + 0, config_word(15))
    case.write(CONFIG + 12, config_word(15))
    case.write(CONFIG + 24, config_word(0, adapt=False))
    case.write(CONFIG + 36, config_word(0, adapt=False))
    case.barrier()
    for pair in phase:
        phase[pair] = 'strong'
    run(4)
    for pair in phase:
        phase[pair] = 'weak'
    run(3)
    case.barrier()
    for pair in sources:
        case.read(PSTATUS + pair)
    return case


# counters: BREACH, ERR_PAIR and ERR_START driven past 0xFFFF

def counters():
    rng = random.Random(1010)
    case = Case("counters", "BREACH, ERR_PAIR and ERR_START past 0xFFFF")
    case.write(CONTROL, control_word(2, 0))
    tracked = Source(case, 0, Echo(rng, channel(rng, 30, 300.0, REFERENCE_RMS), signal_rms=10.0))
    case.write(CONFIG + tracked.pair, config_word(1))
    case.write(LOOPSTATE + 4 * tracked.pair + 3, loopstate_top(15))
    case.barrier()
    tracked.send_block()
    tracked.send_block()
    case.barrier()

    # Pair 11 never gets a receive sample, so each of its references is a
    # breach. The other pairs but pair 0 pass through after a breach, so that
    # they need no references. Pairs 9 and 10 stay idle and pair 0 takes
    # four samples a round, which loads the four engines evenly.
    breached = 11
    passing = [pair for pair in range(1, PAIRS) if pair >= LOCAL_PAIRS or pair < 9]
    sources = {pair: Source(case, pair, Echo(rng, [], signal_rms=300.0)) for pair in passing}
    for pair in passing:
        sources[pair].send_breach()
    case.barrier()

    # Each sample of a round is followed by a sample of pair 63 and a breach
    # of pair 11. The breaches, about six cycles each, set the pace. Start
    # flags disagree with the count on every sample, or on the first few.
    def rounds(count, wrong=None):
        left = [wrong]

        def send(source):
            flag = None
            if left[0] is None or left[0] > 0:
                flag = int(source.received % BLOCK != 0)
                if left[0] is not None:
                    left[0] -= 1
            source.send_receive(flag)
            case.receive(0x3F, rng.randint(-2048, 2047), rng.randint(-2048, 2047), start=rng.randint(0, 1))
            case.breach_reference(breached, rng.randint(-128, 127), rng.randint(-128, 127))

        for _ in range(count):
            for pair in passing:
                send(sources[pair])
                if pair == 4:
                    for _ in range(4):
                        send(tracked)
                        if tracked.received - tracked.referenced > 1:
                            tracked.send_reference()
        tracked.catch_up()

    def check():
        case.barrier()
        for address in (ERR_START, ERR_PAIR, BREACH + breached, PSTATUS + breached):
            case.read(address)

    rounds(1366)
    check()
    rounds(1)
    check()
    for address in (ERR_START, ERR_PAIR, BREACH + breached):
        case.write(address, 0)
    check()
    rounds(1, wrong=3)
    check()
    return case


# index: re-arms of a pair past sample 4,096

def index():
    rng = random.Random(1012)
    case = Case("index", "re-arms of pair 0 past sample 4,096, with the next block waiting for its references")
    tracked = Source(case, 0, Echo(rng, channel(rng, 30, 300.0, REFERENCE_RMS), signal_rms=10.0))
    case.write(CONFIG + tracked.pair, config_word(1))
    case.write(LOOPSTATE + 4 * tracked.pair + 3, loopstate_top(15))
    case.barrier()
    while tracked.received < 4096:
        tracked.send_block()
    case.barrier()

    # Pair 0 is re-armed five samples into a block. With d at 15 the top sends
    # the block as soon as it is complete, and engine 0 must hold its passes
    # until the first reference after the re-arm is written. That reference
    # waits behind 400 receive samples of pair 63 and one reference of pair 62.
    first = tracked.received
    for _ in range(2):
        tracked.send_breach()
        for _ in range(BLOCK + 5):
            tracked.send_receive()
        case.barrier()
        tracked.rearm()
        case.read(PSTATUS + tracked.pair)
        for _ in range(BLOCK - 5):
            tracked.send_receive()
        for _ in range(400):
            case.receive(0x3F, rng.randint(-2048, 2047), rng.randint(-2048, 2047), start=0)
        case.receive(0x3E, 0x100, 0x200, start=1)
        case.reference(0x3E, 0x10, 0x20)
        tracked.catch_up()
        case.barrier()
    if not 4096 <= first < tracked.received < 8192:
        raise ContractError(f"{case.name}: pair 0 runs samples {first} to {tracked.received}, "
                            "outside the range with bit 12 set")
    case.read(ERR_PAIR)
    case.read(PSTATUS + tracked.pair)
    return case


# lagging re-arms, run at the end of the rearm case

def rearm_lagging(case, rng):
    """Re-arms of pairs whose reference samples lag their receive samples, from a core reset."""
    case.reset('c', 4)

    def source(pair):
        return Source(case, pair, Echo(rng, channel(rng, 15, 300.0, REFERENCE_RMS), signal_rms=10.0))

    # A discarded reference of pair 53 orders the lines where a barrier would
    # wait for the blocks that lack their references, so that the pair's
    # streams are paused from the first byte of the write to its response.
    def rearm_paused(paused):
        case.breach(0x35, 5, 6)
        paused.rearm()
        case.read(PSTATUS + paused.pair)

    def stream_on(sources, count):
        for _ in range(count):
            for each in sources:
                each.send_receive()
                each.send_reference()

    # pair 29 at 80 receive and 16 reference samples: blocks 1 to 4 pass through
    lagging = source(29)
    partner = source(17)
    case.pace(100, 0, hold_residuals=True)
    stream_on([lagging], BLOCK)
    stream_on([partner], BLOCK)
    case.barrier()
    for _ in range(4 * BLOCK):
        lagging.send_receive()
    rearm_paused(lagging)
    case.barrier()
    stream_on([lagging, partner], 4 * BLOCK)

    # Pair 40 comes behind two blocks of each other pair of engine 3, so
    # ref_ready holds its references back. Its block 2 has its references and
    # must run before the re-arm takes effect, and block 3 passes through.
    crowd = [source(pair) for pair in range(36, 48) if pair != 40]
    held = source(40)
    case.pace(100, 2, hold_residuals=True)
    for each in crowd:
        stream_on([each], 2 * BLOCK)
    for m in range(4 * BLOCK):
        held.send_receive()
        if m < 3 * BLOCK:
            held.send_reference()
    rearm_paused(held)
    case.pace(100, 0, hold_residuals=True)
    stream_on([held, partner], 4 * BLOCK)

    # pair 29 re-armed five samples into block 10, with block 9 short of six
    # references: both pass through and block 11 runs normally
    for m in range(BLOCK + 5):
        lagging.send_receive()
        if m < 10:
            lagging.send_reference()
    rearm_paused(lagging)
    case.barrier()
    stream_on([lagging, partner], 2 * BLOCK - 5)
    case.barrier()
    for pair in (lagging.pair, held.pair, partner.pair):
        case.read(PSTATUS + pair)
        for word in range(4):
            case.read(LOOPSTATE + 4 * pair + word)
    case.read(ERR_PAIR)


# rearm: re-arms with the reference port idle or taking another pair's samples

def rearm():
    rng = random.Random(1011)
    case = Case("rearm", "re-arms while the reference port is idle or busy, idle periods for test_mode pulses, "
                         "re-arms of pairs whose references lag")
    rearmed = Source(case, 5, Echo(rng, channel(rng, 17, 300.0, REFERENCE_RMS), signal_rms=10.0))
    other = Source(case, 17, Echo(rng, channel(rng, 16, 300.0, REFERENCE_RMS), signal_rms=10.0))
    for source in (rearmed, other):
        case.write(CONFIG + source.pair, config_word(1))
    case.barrier()
    for _ in range(3):
        rearmed.send_block()
        other.send_block()
    case.idle(0x40)

    # Each trial leaves pair 5 out of step with five samples of a block
    # taken, then re-arms it. Even trials write REARM while the reference port
    # is idle, so ref_ready rises in cycles that take nothing. Odd trials write
    # it while references of pair 17 are being taken.
    for trial in range(8):
        rearmed.send_breach()
        for _ in range(BLOCK + 5):
            rearmed.send_receive()
        case.barrier()
        if trial % 2 == 0:
            rearmed.rearm()
        else:
            for _ in range(3 * BLOCK):
                other.send_receive()
            case.write(REARM, rearmed.pair, beside_traffic=True)
            rearmed.referenced = rearmed.received
            other.catch_up()
            case.barrier()
        case.read(PSTATUS + rearmed.pair)
        for _ in range(BLOCK - 5):
            rearmed.send_receive()
            rearmed.send_reference()
        rearmed.send_block(lag=1)
        other.send_block()
        case.idle(0x40)
        case.read(BREACH + rearmed.pair)
    for _ in range(2):
        rearmed.send_block()
        other.send_block()
    case.barrier()
    for pair in (rearmed.pair, other.pair):
        case.read(PSTATUS + pair)
        for word in range(4):
            case.read(LOOPSTATE + 4 * pair + word)
    rearm_lagging(case, rng)
    return case


GENERATORS = (workload, aligned, stall, ahead, single, moves, breach, ring, resets, overflow, index, rearm, counters)


class UnroundedPair(Pair):
    product_rounding = False


def overflow_demonstration(case):
    """Replay the overflow case on a 28-bit accumulator without product rounding and count the changes."""
    wrapped = Bank(UnroundedPair)
    for line in case.lines:
        apply_line(wrapped, line)
    wrapped.barrier()
    differ = sum(a != b for a, b in zip(case.bank.residuals, wrapped.residuals))
    peak = max(pair.peak_accumulator for pair in case.bank.pairs)
    largest = max(max(abs(c) for tap in pair.coef for c in tap) for pair in case.bank.pairs)
    print(f"  overflow: largest coefficient seen at the end {largest}, largest accumulator {peak} "
          f"(28-bit limit {1 << 27}); without product rounding {differ} of {len(wrapped.residuals)} residuals change")
    return differ


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    started = time.time()
    names = sys.argv[1:]
    for generator in GENERATORS:
        if names and generator.__name__ not in names:
            continue
        case = generator()
        case.finish()
        print(case.summary_line())
        if case.name in ('workload', 'aligned', 'ahead', 'single', 'moves'):
            print_reduction(case)
        if case.name == 'overflow':
            overflow_demonstration(case)
        stim = os.path.join(CASE_DIR, case.name + ".stim")
        problems = check_case(stim, stim[:-len(".stim")] + ".exp")
        if problems:
            sys.exit("\n".join(problems))
    print(f"done in {time.time() - started:.1f} s")


if __name__ == '__main__':
    main()
