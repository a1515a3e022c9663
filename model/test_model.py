import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcc_model
from pcc_model import (BLOCK, WINDOW, BREACH, CONFIG, CONTROL, ERR_PAIR, ERR_START, ID, LOOPSTATE, PAIRS, PSTATUS, REARM,
                       STATUS, TAPS, Bank, LoopState, Pair, saturate)


# faults that each check must detect

class UnroundedPair(Pair):
    product_rounding = False


class CentreCountedPair(Pair):
    early_taps = range(0, 16)
    late_taps = range(16, 32)


class ReversedPair(Pair):
    def move(self, step):
        super().move(-step)


class WrappingPair(Pair):
    def track(self, energy, threshold, limit):
        state = self.state
        offset, base = state.offset, state.base
        edge = super().track(energy, threshold, limit)
        if edge:
            step = 1 if edge == 'late' else -1
            state.offset = (offset + step) % 16
            state.base = (base + step) % TAPS
            edge = None
        return edge


class StalePair(Pair):
    def wrapped_tap(self):
        return None


class ForgetfulPair(Pair):
    def run_block(self, start, samples, **config):
        self.state.old_valid = False
        self.state.new_valid = False
        return super().run_block(start, samples, **config)


class NarrowDriftPair(Pair):
    def track(self, energy, threshold, limit):
        edge = super().track(energy, threshold, limit)
        if edge == 'late' and limit == 7:
            self.move(-1)
            edge = None
        return edge


class SwappedLoopState(LoopState):
    def pack(self):
        word = super().pack()
        return word & ~0xFFFFFFFFFFFF | (word & 0xFFFFFF) << 24 | (word >> 24 & 0xFFFFFF)


class StartSamplingBank(Bank):
    def receive(self, pair, start, i, q):
        if pair >= PAIRS:
            return super().receive(pair, start, i, q)
        stream = self.streams[pair]
        if stream.received % BLOCK == 0:
            stream.flag_at_start = stream.out_of_step
        if stream.received % BLOCK != BLOCK - 1:
            return super().receive(pair, start, i, q)
        current, stream.out_of_step = stream.out_of_step, stream.flag_at_start
        super().receive(pair, start, i, q)
        stream.out_of_step = current


class PlainRearmBank(Bank):
    def rearm(self, pair):
        stream = self.streams[pair]
        stream.out_of_step = False
        stream.referenced = stream.received


class ClearingBank(Bank):
    def write(self, address, data):
        super().write(address, data)
        if PSTATUS <= address < PSTATUS + PAIRS:
            self.streams[address - PSTATUS].out_of_step = False


# stimulus helpers

def gaussian_reference(rng, count, rms=50.0):
    return [(saturate(round(rng.gauss(0, rms)), 8), saturate(round(rng.gauss(0, rms)), 8)) for _ in range(count)]


def echo_stream(rng, reference, taps, signal_rms=6.0):
    """Receive samples: the reference through taps {delay: gain} plus a small signal."""
    samples = []
    for n in range(len(reference)):
        value = complex(rng.gauss(0, signal_rms), rng.gauss(0, signal_rms))
        for delay, gain in taps.items():
            if n >= delay:
                value += gain * complex(*reference[n - delay])
        samples.append((saturate(round(value.real), 12), saturate(round(value.imag), 12)))
    return samples


def run_pair(pair, reference, receive, blocks, **config):
    """Feed a lone pair block by block; returns all residuals and the edge events."""
    residuals = []
    edges = []
    for block in range(blocks):
        start = block * BLOCK
        for m in range(start, start + BLOCK):
            pair.write_reference(m, *reference[m])
        result, edge = pair.run_block(start, receive[start:start + BLOCK], **config)
        residuals += result
        edges.append(edge)
    return residuals, edges


def power(samples):
    return sum(i * i + q * q for i, q in samples) / len(samples)


def feed(bank, pair, reference, receive):
    for m, sample in enumerate(receive):
        bank.receive(pair, int(m % BLOCK == 0), *sample)
        bank.reference(pair, *reference[m])


# checks

def check_convergence(fault):
    rng = random.Random(11)
    reference = gaussian_reference(rng, 40 * BLOCK)
    receive = echo_stream(rng, reference, {14: 6 - 3j, 15: -2 + 1j, 17: 1.5j})
    residuals, _ = run_pair(Pair(), reference, receive, 40, step=0, adapt=fault != 'no_adaptation')
    tail = slice(-4 * BLOCK, None)
    reduction = 10 * math.log10(power(receive[tail]) / power(residuals[tail]))
    return reduction > 20, f"echo over residual power {reduction:.1f} dB in the last four blocks"


def check_accumulator(fault):
    pair = UnroundedPair() if fault == 'no_product_rounding' else Pair()
    pair.coef = [(20000, -20000)] * TAPS
    for m in range(200):
        pair.write_reference(m, *((3, -2) if m < 100 else (127, 127)))
    pair.state.old_valid = pair.state.new_valid = True
    residuals, _ = pair.run_block(184, [(100, -100)] * BLOCK, adapt=False)
    products = [(pair.coef[k][0] * 127 - pair.coef[k][1] * 127, 0) for k in range(TAPS)]
    estimate = pair.estimate(products)
    good = estimate == (79375, 0) and residuals[0] == (-2048, -100)
    return good, f"estimate {estimate}, first residual {residuals[0]}"


def check_centre_echo(fault):
    rng = random.Random(12)
    pair = CentreCountedPair() if fault == 'centre_taps_counted' else Pair()
    pair.state.offset = 4
    reference = gaussian_reference(rng, 50 * BLOCK)
    receive = echo_stream(rng, reference, {4 + 16: 7 + 4j})
    offsets = []
    for block in range(50):
        run_pair_block(pair, reference, receive, block, step=0)
        offsets.append((pair.state.offset, pair.state.base))
    return set(offsets) == {(4, 0)}, f"d and base over 50 blocks {sorted(set(offsets))}, final {pair.state}"


def check_off_centre(fault):
    rng = random.Random(13)
    pair = ReversedPair() if fault == 'reversed_move' else Pair()
    reference = gaussian_reference(rng, 80 * BLOCK)
    receive = echo_stream(rng, reference, {22: 5 - 5j, 23: 2j})
    offsets = []
    for block in range(80):
        run_pair_block(pair, reference, receive, block, step=0)
        offsets.append(pair.state.offset)
    settled = len(set(offsets[-30:])) == 1 and offsets[-1] in (5, 6, 7)
    return settled and offsets[0] == 0, f"d over the blocks: {offsets[0]} to {offsets[-1]}, last 30 {sorted(set(offsets[-30:]))}"


def run_pair_block(pair, reference, receive, block, **config):
    start = block * BLOCK
    for m in range(start, start + BLOCK):
        pair.write_reference(m, *reference[m])
    return pair.run_block(start, receive[start:start + BLOCK], **config)


def check_edge(fault):
    rng = random.Random(14)
    pair_class = WrappingPair if fault == 'offset_wraps' else Pair
    bank = Bank(pair_class)
    reference = gaussian_reference(rng, 20 * BLOCK)
    bank.write(CONFIG + 3, 0x10)
    bank.write(LOOPSTATE + 4 * 3 + 3, 15 << 2)
    feed(bank, 3, reference, echo_stream(rng, reference, {15 + 26: 8 - 1j}))
    bank.write(CONFIG + 4, 0x10)
    feed(bank, 4, reference, echo_stream(rng, reference, {2: 3 + 6j}))
    late, early = bank.pairs[3].state, bank.pairs[4].state
    statuses = bank.read(PSTATUS + 3), bank.read(PSTATUS + 4)
    good = (late.offset, late.base, late.drift, early.offset, early.base, early.drift) == (15, 0, 4, 0, 0, -4)
    good = good and all(status & 0xFF == 0x02 and status >> 8 > 0 for status in statuses)
    return good, f"late {late}, early {early}, PSTATUS {statuses[0]:04x} {statuses[1]:04x}"


def check_drift_limit(fault):
    rng = random.Random(15)
    pair = NarrowDriftPair() if fault == 'drift_wraps' else Pair()
    pair.state.offset = 15
    reference = gaussian_reference(rng, 30 * BLOCK)
    receive = echo_stream(rng, reference, {15 + 27: 9j})
    edges = []
    for block in range(30):
        edges.append(run_pair_block(pair, reference, receive, block, step=0, threshold=2, limit=7)[1])
    state = pair.state
    good = (state.offset, state.drift) == (15, 7) and edges[-10:] == ['late'] * 10
    return good, f"d {state.offset}, drift {state.drift}, last events {edges[-3:]}"


def check_wrapped_tap(fault):
    pair = StalePair() if fault == 'wrapped_tap_kept' else Pair()
    pair.coef = [(60 * (k + 1), -30 * k) for k in range(TAPS)]
    for m in range(128):
        pair.write_reference(m, 50 - m % 7, m % 5 - 2)
    pair.state.base = 9
    pair.state.dir = 1
    pair.state.new_valid = True
    edge_physical = (31 + 9) % TAPS
    expected = [tap if k != 31 else (0, 0) for k, tap in enumerate(pair.taps())]
    x = [pair.reference_at(64 - pair.state.offset - k) for k in range(TAPS)]
    products = [(c[0] * v[0] - c[1] * v[1], c[0] * v[1] + c[1] * v[0]) for c, v in zip(expected, x)]
    estimate = Pair().estimate(products)
    residuals, _ = pair.run_block(64, [(0, 0)] * BLOCK, adapt=False)
    good = pair.coef[edge_physical] == (0, 0) and residuals[0] == (saturate(-estimate[0], 12), saturate(-estimate[1], 12))
    return good, f"edge coefficient {pair.coef[edge_physical]}, first residual {residuals[0]}, expected {estimate}"


def check_packing(fault):
    state_class = SwappedLoopState if fault == 'packing_swapped' else LoopState
    state = state_class()
    state.dir, state.drift, state.base, state.offset = 1, -3, 21, 9
    state.new_valid, state.new = True, (-5, 100)
    state.old_valid, state.old = False, (2047, -2048)
    # fields placed by hand from the loop-state table
    expected = 0xED67FF60C87FF800
    word = state.pack()
    again = state_class.unpack(word)
    fields = lambda s: (s.dir, s.drift, s.base, s.offset, s.new_valid, s.new, s.old_valid, s.old)
    bank = Bank()
    for index in range(4):
        bank.write(LOOPSTATE + 4 * 47 + index, word >> 16 * index & 0xFFFF)
    through_ring = bank.pairs[47].state
    good = word == expected and fields(again) == fields(state) and fields(through_ring) == fields(state)
    return good, f"packed {word:016x}, table gives {expected:016x}"


def check_carried_errors(fault):
    rng = random.Random(16)
    pair = ForgetfulPair() if fault == 'carried_errors_dropped' else Pair()
    blocks = 12
    reference = gaussian_reference(rng, blocks * BLOCK)
    receive = echo_stream(rng, reference, {3: 4 + 4j, 9: -3j}, signal_rms=20.0)
    residuals, _ = run_pair(pair, reference, receive, blocks, step=1, limit=0)

    # sample by sample from the update equations, with no blocks at all
    coef = [(0, 0)] * TAPS
    errors = []
    x = lambda m: reference[m] if m >= 0 else (0, 0)
    for n, (r_i, r_q) in enumerate(receive):
        acc_i = acc_q = 0
        for k in range(TAPS):
            (c_i, c_q), (x_i, x_q) = coef[k], x(n - k)
            acc_i += (c_i * x_i - c_q * x_q + 2) >> 2
            acc_q += (c_i * x_q + c_q * x_i + 2) >> 2
        errors.append((saturate(r_i - ((acc_i + 256) >> 9), 12), saturate(r_q - ((acc_q + 256) >> 9), 12)))
        if n >= 2:
            e_i, e_q = errors[n - 2]
            for k in range(TAPS):
                (c_i, c_q), (y_i, y_q) = coef[k], x(n - 2 - k)
                g_i, g_q = e_i * y_i + e_q * y_q, e_q * y_i - e_i * y_q
                coef[k] = (saturate(c_i + ((g_i + 256) >> 9), 16), saturate(c_q + ((g_q + 256) >> 9), 16))
    differ = sum(a != b for a, b in zip(residuals, errors))
    return differ == 0, f"{differ} of {len(errors)} residuals differ from the sample-by-sample update"


def check_pass_through(fault):
    rng = random.Random(17)
    bank = (StartSamplingBank if fault == 'start_sampling' else Bank)()
    bank.write(CONFIG + 8, 0x10)
    reference = gaussian_reference(rng, 5 * BLOCK)
    receive = echo_stream(rng, reference, {15: 5 + 2j})
    feed(bank, 8, reference[:2 * BLOCK], receive[:2 * BLOCK])
    half = 2 * BLOCK + BLOCK // 2

    # a breach inside block 2, which completes out of step
    for m in range(2 * BLOCK, half):
        bank.receive(8, int(m % BLOCK == 0), *receive[m])
        bank.reference(8, *reference[m])
    breach = bank.reference(8, 1, 1)
    state = bank.pairs[8].state.pack()
    coef = list(bank.pairs[8].coef)
    for m in range(half, 3 * BLOCK):
        bank.receive(8, int(m % BLOCK == 0), *receive[m])
        bank.reference(8, *reference[m])
    status = bank.read(PSTATUS + 8), bank.read(BREACH + 8)
    unchanged = bank.pairs[8].state.pack() == state and bank.pairs[8].coef == coef

    # re-armed inside block 3, which started before the re-arm and passes through; block 4 runs normally
    for m in range(3 * BLOCK, 3 * BLOCK + 4):
        bank.receive(8, int(m % BLOCK == 0), *receive[m])
        bank.reference(8, *reference[m])
    bank.write(REARM, 8)
    for m in range(3 * BLOCK + 4, 5 * BLOCK):
        bank.receive(8, int(m % BLOCK == 0), *receive[m])
        bank.reference(8, *reference[m])
    bank.barrier()
    passed = [(i, q) for _, _, i, q in bank.residuals[2 * BLOCK:4 * BLOCK]]
    normal = [(i, q) for _, _, i, q in bank.residuals[4 * BLOCK:]]
    good = breach == 'breach' and status == (1, 1) and unchanged and passed == receive[2 * BLOCK:4 * BLOCK]
    good = good and normal != receive[4 * BLOCK:] and bank.pairs[8].coef != coef
    return good, f"breach {breach}, PSTATUS {status[0]:04x}, BREACH {status[1]:04x}, blocks 2 and 3 passed through " \
                 f"{passed == receive[2 * BLOCK:4 * BLOCK]}, block 4 ran {normal != receive[4 * BLOCK:]}"


def check_rearm(fault):
    rng = random.Random(29)
    bank = (PlainRearmBank if fault == 'rearm_runs_waiting' else Bank)()
    reference = gaussian_reference(rng, 12 * BLOCK)
    receive = echo_stream(rng, reference, {15: 4 - 3j})

    def send(first, last, referenced_to):
        for m in range(first, last):
            bank.receive(29, int(m % BLOCK == 0), *receive[m])
            if m < referenced_to:
                bank.reference(29, *reference[m])

    # block 0 starts from zero coefficients, so it reads as passed through; blocks 1 to 4 lack their references at
    # the re-arm
    send(0, BLOCK, BLOCK)
    state = bank.pairs[29].state.pack()
    coef = list(bank.pairs[29].coef)
    send(BLOCK, 5 * BLOCK, 0)
    bank.write(REARM, 29)
    counts = [bank.streams[29].referenced == 5 * BLOCK]
    unchanged = bank.pairs[29].state.pack() == state and bank.pairs[29].coef == coef

    # the second re-arm finds block 9 without its last six references and block 10 partly received
    send(5 * BLOCK, 9 * BLOCK, 9 * BLOCK)
    send(9 * BLOCK, 10 * BLOCK + 5, 9 * BLOCK + 10)
    bank.write(REARM, 29)
    counts.append(bank.streams[29].referenced == 10 * BLOCK + 5 and bank.read(PSTATUS + 29) == 0)
    send(10 * BLOCK + 5, 12 * BLOCK, 12 * BLOCK)
    bank.barrier()
    residuals = [(i, q) for _, _, i, q in bank.residuals]
    through = [block for block in range(1, 12)
               if residuals[block * BLOCK:(block + 1) * BLOCK] == receive[block * BLOCK:(block + 1) * BLOCK]]
    good = all(counts) and unchanged and through == [1, 2, 3, 4, 9, 10] and len(residuals) == 12 * BLOCK
    return good, f"blocks passed through {through}, loop state kept {unchanged}, reference counts {counts}"


def check_registers(fault):
    bank = (ClearingBank if fault == 'pstatus_clears_all' else Bank)()
    bank.write(ID, 0x1111)
    bank.write(STATUS, 0)
    bank.write(0x0007, 0xFFFF)
    bank.write(CONTROL, 0xFFFF)
    bank.write(CONFIG + 5, 0xFFEF)
    results = [bank.read(ID) == 0x5043, bank.read(STATUS) == 1, bank.read(0x0007) == 0,
               bank.read(CONTROL) == 0x0077, bank.read(CONFIG + 5) == 0x000F]

    # counters saturate and clear on any write
    bank.error_pair = 0xFFFE
    for _ in range(3):
        bank.receive(48, 1, 0, 0)
    bank.reference(63, 0, 0)
    results.append(bank.read(ERR_PAIR) == 0xFFFF)
    bank.write(ERR_PAIR, 0x1234)
    results.append(bank.read(ERR_PAIR) == 0)
    bank.receive(2, 0, 1, 1)
    bank.receive(2, 0, 1, 1)
    bank.receive(2, 1, 1, 1)
    results.append(bank.read(ERR_START) == 2)

    # out of step survives a PSTATUS write, REARM clears it and takes the receive count
    bank.streams[2].edge_request, bank.streams[2].edge_count = True, 0xFF
    bank.reference(2, 0, 0)
    bank.reference(2, 0, 0)
    bank.reference(2, 0, 0)
    bank.reference(2, 0, 0)
    results.append(bank.read(PSTATUS + 2) == 0xFF03 and bank.read(BREACH + 2) == 1)
    bank.write(PSTATUS + 2, 0)
    results.append(bank.read(PSTATUS + 2) == 0x0001)
    bank.receive(2, 0, 1, 1)
    bank.write(REARM, 2)
    bank.write(REARM, 48)
    results.append(bank.read(PSTATUS + 2) == 0 and bank.streams[2].referenced == 4 and bank.read(REARM) == 0)

    # loop-state words merge into the stored word
    bank.write(LOOPSTATE + 4 * 9 + 3, 0x8000 | 5 << 6 | 7 << 2)
    bank.write(LOOPSTATE + 4 * 9 + 0, 0xBEEF)
    state = bank.pairs[9].state
    results.append((state.dir, state.base, state.offset, bank.read(LOOPSTATE + 4 * 9)) == (1, 5, 7, 0xBEEF))
    failed = [index for index, result in enumerate(results) if not result]
    return not failed, f"register steps failing: {failed}" if failed else "every register step as specified"


def check_reset_values(fault):
    saved = pcc_model.CONTROL_RESET
    if fault == 'control_reset':
        pcc_model.CONTROL_RESET = 0x0024
    try:
        bank = Bank()
        bank.write(CONTROL, 0x0011)
        bank.write(CONFIG + 30, 0x0003)
        bank.write(LOOPSTATE + 4 * 30 + 2, 0x1234)
        bank.receive(30, 0, 1, 1)
        bank.core_reset()
        expected = {ID: 0x5043, CONTROL: 0x0042, STATUS: 0x0001, ERR_PAIR: 0, ERR_START: 0, REARM: 0}
        for pair in range(PAIRS):
            expected[CONFIG + pair] = 0x0012
            expected[PSTATUS + pair] = 0
            expected[BREACH + pair] = 0
            for word in range(4):
                expected[LOOPSTATE + 4 * pair + word] = 0
        wrong = [f"{address:04x}" for address, value in expected.items() if bank.read(address) != value]
        clear = all(pair.coef == [(0, 0)] * TAPS and pair.window == [(0, 0)] * WINDOW for pair in bank.pairs)
        clear = clear and all(stream.received == 0 and stream.referenced == 0 for stream in bank.streams)
    finally:
        pcc_model.CONTROL_RESET = saved
    return not wrong and clear, f"registers off their reset value: {wrong}" if wrong else "reset values as specified"


CHECKS = [
    ("echo canceller converges", check_convergence, 'no_adaptation'),
    ("accumulator example keeps its sign", check_accumulator, 'no_product_rounding'),
    ("echo on tap 16 never moves the window", check_centre_echo, 'centre_taps_counted'),
    ("echo off centre moves the window and settles", check_off_centre, 'reversed_move'),
    ("d saturates at 0 and 15 with an edge event", check_edge, 'offset_wraps'),
    ("drift limit 7 at the edge", check_drift_limit, 'drift_wraps'),
    ("wrapped tap contributes zero and is cleared", check_wrapped_tap, 'wrapped_tap_kept'),
    ("loop-state packing round trip", check_packing, 'packing_swapped'),
    ("carried errors continue the update across blocks", check_carried_errors, 'carried_errors_dropped'),
    ("out of step sampled when the block completes", check_pass_through, 'start_sampling'),
    ("register access, counters and re-arm", check_registers, 'pstatus_clears_all'),
    ("register reset values", check_reset_values, 'control_reset'),
    ("re-arm passes the blocks before the receive count through", check_rearm, 'rearm_runs_waiting'),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--fault', choices=[fault for _, _, fault in CHECKS],
                        help="run every check on a model with this fault")
    parser.add_argument('--every-fault', action='store_true',
                        help="run each check on its own fault and report whether the check fails")
    arguments = parser.parse_args()
    if arguments.every_fault:
        missed = 0
        for name, check, fault in CHECKS:
            good, detail = check(fault)
            print(f"{'MISSED' if good else 'caught'}  {fault}: {name} fails with {detail}")
            missed += good
        print(f"{len(CHECKS) - missed} faults caught, {missed} missed")
        return 1 if missed else 0
    passed = failed = 0
    for name, check, _ in CHECKS:
        try:
            good, detail = check(arguments.fault)
        except Exception as error:
            good, detail = False, f"{type(error).__name__}: {error}"
        print(f"{'pass' if good else 'FAIL'}  {name}: {detail}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
