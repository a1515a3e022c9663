"""Link traffic for two chained pcc_engine copies, with the residuals and saved states that the model expects."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pcc_model import BLOCK, LOCAL_PAIRS, WINDOW, Pair  # noqa: E402

ENGINES = 2


def clip(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, int(round(value))))


class Stream:
    """Reference and receive samples of one pair: a sparse echo plus noise."""

    def __init__(self, rng, delays, gain, amplitude=lambda m: 128):
        self.rng = rng
        self.delays = delays
        self.gain = gain
        self.amplitude = amplitude
        self.reference = []

    def x(self, m):
        while len(self.reference) <= m:
            top = self.amplitude(len(self.reference))
            self.reference.append((self.rng.randint(-top, top - 1), self.rng.randint(-top, top - 1)))
        return self.reference[m] if m >= 0 else (0, 0)

    def r(self, n):
        total = complex(self.rng.gauss(0, 30), self.rng.gauss(0, 30))
        for delay, weight in self.delays:
            x_i, x_q = self.x(n - delay)
            total += self.gain * weight * complex(x_i, x_q)
        return clip(total.real, 12), clip(total.imag, 12)


class Local:
    def __init__(self, stream, origin):
        self.stream = stream
        self.model = Pair()
        self.received = origin
        self.referenced = origin
        self.held = None
        self.passes = []


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.pairs = [[None] * LOCAL_PAIRS for _ in range(ENGINES)]
        self.messages = [[] for _ in range(ENGINES)]
        self.expected = []
        self.last_pair = [None] * ENGINES

    def pair(self, engine, local, delays, gain=4.0, offset=0, base=0, amplitude=lambda m: 128, origin=0):
        stream = Stream(self.rng, delays, gain, amplitude)
        entry = Local(stream, origin)
        entry.model.state.offset = offset
        entry.model.state.base = base
        self.pairs[engine][local] = entry

    def block(self, engine, local, step=2, adapt=True, bypass=False, threshold=2, limit=4, cont=None):
        entry = self.pairs[engine][local]
        model = entry.model
        start = entry.received
        if cont is None:
            cont = self.last_pair[engine] == local
        self.last_pair[engine] = local
        before = model.state.copy()
        state_word = self.rng.getrandbits(64) if cont else before.pack()
        self.messages[engine].append(
            f"H {local:x} {start & 0xFFFF:04x} {step:x} {int(adapt)} {int(bypass)} {int(cont)} "
            f"{threshold:x} {limit:x} {state_word:016x}")

        samples = [entry.stream.r(n) for n in range(start, start + BLOCK)]
        for i, q in samples:
            self.messages[engine].append(f"R {i & 0xFFF:03x} {q & 0xFFF:03x}")
        entry.received += BLOCK

        last_needed = start + BLOCK - 1 - before.offset
        while entry.referenced <= last_needed:
            self.reference(engine, local)

        residuals, edge = model.run_block(start, samples, step=step, adapt=adapt, threshold=threshold,
                                          limit=limit, bypass=bypass)
        for j, (i, q) in enumerate(residuals):
            self.expected.append(f"E {engine} {local:x} {int(j == 0)} {i & 0xFFF:03x} {q & 0xFFF:03x}")
            entry.passes.append((start + j - before.offset, bypass))
        saved = before if bypass else model.state
        edge_hit = int(edge is not None)
        edge_dir = int(edge == 'late')
        self.expected.append(f"S {engine} {local:x} {edge_hit} {edge_dir} {saved.pack():016x}")

    def reference(self, engine, local):
        entry = self.pairs[engine][local]
        m = entry.referenced
        hold = len(entry.passes) + 1 if m == entry.held else 0
        x_i, x_q = entry.stream.x(m)
        entry.model.write_reference(m, x_i, x_q)
        self.messages[engine].append(["F", local, m, x_i, x_q, hold])
        entry.referenced += 1

    def jump(self, engine, local, step, hold=True):
        # The references run on to step before the next block's start and then continue at that start,
        # as after a re-arm. The sample at the start waits for the block's first residual.
        entry = self.pairs[engine][local]
        while entry.referenced <= entry.received - step:
            self.reference(engine, local)
        entry.referenced = entry.received
        entry.held = entry.received if hold else None

    def write(self, path):
        # a reference sample m overwrites x(m-80), which passes with n-d up to m-47 still read: it is
        # sent once that many residuals of the pair have come back
        with open(path + ".stim", "w") as stim:
            for engine in range(ENGINES):
                for message in self.messages[engine]:
                    if isinstance(message, list):
                        _, local, m, x_i, x_q, hold = message
                        passes = self.pairs[engine][local].passes
                        release = hold
                        for number, (lead, bypass) in enumerate(passes):
                            if not bypass and lead <= m - (WINDOW - 33):
                                release = max(release, number + 1)
                        message = f"F {local:x} {m & 0xFFFF:04x} {x_i & 0xFF:02x} {x_q & 0xFF:02x} {release:x}"
                    stim.write(f"{engine} {message}\n")
        with open(path + ".exp", "w") as exp:
            exp.write("\n".join(self.expected) + "\n")


def saturate(case, blocks):
    # every local pair of both engines in turn, so that the passes follow without a gap
    for engine in range(ENGINES):
        for local in range(LOCAL_PAIRS):
            delay = case.rng.randint(2, 28)
            case.pair(engine, local, [(delay, 1.0), (delay + 1, -0.4)], gain=case.rng.uniform(2.0, 6.0),
                      offset=case.rng.randint(0, 6), base=case.rng.randint(0, 31))
    for _ in range(blocks):
        for local in range(LOCAL_PAIRS):
            for engine in range(ENGINES):
                case.block(engine, local, step=case.rng.choice([0, 1, 2, 3]), limit=0)


def moves(case):
    # one pair an engine, blocks back to back: engine 0 drifts early, then late to d = 15, engine 1 early
    # to d = 0; a bypass block, a header that does not continue and a block without adaptation between
    case.pair(0, 5, [(36, 1.0), (37, 0.5)], gain=4.0, offset=11, base=7)
    case.pair(1, 9, [(5, 1.0), (6, -0.5)], gain=5.0, offset=4, base=30)
    plan = [dict(), dict(), dict(), dict(bypass=True), dict(), dict(cont=False), dict(), dict(adapt=False),
            dict(), dict(), dict(), dict(), dict(), dict(bypass=True, cont=False), dict(), dict()]
    for settings in plan:
        for engine, local, step in ((0, 5, 1), (1, 9, 0)):
            config = dict(step=step, threshold=2, limit=1)
            config.update(settings)
            case.block(engine, local, **config)


def extreme(case):
    # a weak reference drives the coefficients into saturation, then returns at full scale and
    # saturates the residuals; engine 1 starts just below the wrap of the 16-bit sample index
    for engine, local, origin in ((0, 1, 0), (1, 11, 65536 - 48)):
        case.pair(engine, local, [(3, 1.0), (4, 0.8)], gain=300.0, offset=2, base=3 + engine,
                  amplitude=lambda m, origin=origin: 16 if m < origin + 320 else 128, origin=origin)
    for _ in range(24):
        for engine, local in ((0, 1), (1, 11)):
            case.block(engine, local, step=0, limit=0)


def rearm(case, hold):
    # d = 15 and no moves, jumps of 15 and 4 on engine 0 and of 7 across the wrap on engine 1
    case.pair(0, 3, [(20, 1.0), (21, -0.5)], gain=4.0, offset=15, base=9)
    case.pair(1, 7, [(18, 1.0), (19, 0.6)], gain=5.0, offset=15, base=22, origin=65536 - 7 * BLOCK)
    for engine, local, blocks, jumps in ((0, 3, 14, {6: 15, 11: 4}), (1, 7, 10, {7: 7})):
        for number in range(blocks):
            if number in jumps:
                case.jump(engine, local, jumps[number], hold)
            case.block(engine, local, step=1, limit=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=["saturate", "moves", "extreme", "rearm"])
    parser.add_argument("path")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=3)
    parser.add_argument("--prompt", action="store_true", help="rearm: send the jumped sample without a hold")
    args = parser.parse_args()
    case = Case(args.seed)
    if args.name == "saturate":
        saturate(case, args.blocks)
    elif args.name == "moves":
        moves(case)
    elif args.name == "rearm":
        rearm(case, not args.prompt)
    else:
        extreme(case)
    case.write(args.path)


if __name__ == "__main__":
    main()
