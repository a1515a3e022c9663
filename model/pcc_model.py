from collections import deque

PAIRS = 48
LOCAL_PAIRS = 12
TAPS = 32
BLOCK = 16
WINDOW = 80
RX_BITS = 12
COEF_BITS = 16
ACC_BITS = 28

# register map
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
ERR_PAIR = 0x0003
ERR_START = 0x0004
REARM = 0x0005
CONFIG = 0x0040
PSTATUS = 0x0080
BREACH = 0x00C0
LOOPSTATE = 0x0100

ID_VALUE = 0x5043
CONTROL_RESET = 0x0042
CONFIG_RESET = 0x0012

# bits that are stored; the others read as zero
CONTROL_MASK = 0x0077
CONFIG_MASK = 0x001F


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def engine_of(pair):
    return pair // LOCAL_PAIRS


class ContractError(Exception):
    pass


class LoopState:
    def __init__(self):
        self.dir = 0
        self.drift = 0
        self.base = 0
        self.offset = 0
        self.new_valid = False
        self.new = (0, 0)
        self.old_valid = False
        self.old = (0, 0)

    def pack(self):
        word = self.dir << 63
        word |= (self.drift & 0xF) << 59
        word |= (self.base & 0x1F) << 54
        word |= (self.offset & 0xF) << 50
        word |= int(self.new_valid) << 49
        word |= (self.new[0] & 0xFFF) << 37
        word |= (self.new[1] & 0xFFF) << 25
        word |= int(self.old_valid) << 24
        word |= (self.old[0] & 0xFFF) << 12
        word |= self.old[1] & 0xFFF
        return word

    @classmethod
    def unpack(cls, word):
        state = cls()
        state.dir = word >> 63 & 1
        state.drift = wrap(word >> 59, 4)
        state.base = word >> 54 & 0x1F
        state.offset = word >> 50 & 0xF
        state.new_valid = bool(word >> 49 & 1)
        state.new = (wrap(word >> 37, 12), wrap(word >> 25, 12))
        state.old_valid = bool(word >> 24 & 1)
        state.old = (wrap(word >> 12, 12), wrap(word, 12))
        return state

    def copy(self):
        return type(self).unpack(self.pack())

    def __eq__(self, other):
        return self.pack() == other.pack()

    def __repr__(self):
        return (f"LoopState(d={self.offset}, base={self.base}, drift={self.drift}, dir={self.dir}, "
                f"new={self.new if self.new_valid else None}, old={self.old if self.old_valid else None})")


class Pair:
    """Window, coefficients and loop state of one pair, as an engine processes them."""

    early_taps = range(0, 14)
    late_taps = range(18, 32)
    product_rounding = True

    def __init__(self):
        self.window = [(0, 0)] * WINDOW
        self.newest = None
        self.wraps = 0
        self.coef = [(0, 0)] * TAPS
        self.state = LoopState()
        self.moved = False
        self.peak_accumulator = 0

    def slot(self, index):
        # the ring is addressed as if the 16-bit index counted on past each wrap
        index &= 0xFFFF
        wraps = self.wraps
        if index >> 15 and not self.newest >> 15:
            wraps -= 1
        return (index + 16 * wraps) % WINDOW

    def write_reference(self, index, i, q):
        index &= 0xFFFF
        if self.newest is None:
            self.wraps = 0
        elif self.newest >> 15 and not index >> 15:
            self.wraps += 1
        self.newest = index
        self.window[self.slot(index)] = (i, q)

    def reference_at(self, index):
        if self.newest is None:
            return (0, 0)
        return self.window[self.slot(index)]

    def tap(self, k):
        return self.coef[(k + self.state.base) % TAPS]

    def set_tap(self, k, value):
        self.coef[(k + self.state.base) % TAPS] = value

    def taps(self):
        return [self.tap(k) for k in range(TAPS)]

    def wrapped_tap(self):
        # the tap that a window move left at the far edge, stale until its first pass
        if self.state.old_valid:
            return None
        return TAPS - 1 if self.state.dir else 0

    def estimate(self, products):
        if self.product_rounding:
            acc_i = sum((p_i + 2) >> 2 for p_i, _ in products)
            acc_q = sum((p_q + 2) >> 2 for _, p_q in products)
            self.peak_accumulator = max(self.peak_accumulator, abs(acc_i), abs(acc_q))
            return (acc_i + 256) >> 9, (acc_q + 256) >> 9
        acc_i = wrap(sum(p_i for p_i, _ in products), ACC_BITS)
        acc_q = wrap(sum(p_q for _, p_q in products), ACC_BITS)
        return (acc_i + 1024) >> 11, (acc_q + 1024) >> 11

    def run_pass(self, n, sample, error, step, adapt, energy=None, zero_tap=None):
        """Filter receive sample n, then update the taps with error e(n-2); returns the residual."""
        offset = self.state.offset
        base = self.state.base
        shift = step + 8
        rounding = 1 << (step + 7)
        update = adapt and error is not None
        products = []
        for k in range(TAPS):
            physical = (k + base) % TAPS
            c_i, c_q = self.coef[physical]
            if k == zero_tap:
                c_i, c_q = 0, 0
            x_i, x_q = self.reference_at(n - offset - k)
            products.append((c_i * x_i - c_q * x_q, c_i * x_q + c_q * x_i))
            if energy is not None:
                energy[k] = (c_i >> 8) ** 2 + (c_q >> 8) ** 2
            if update:
                e_i, e_q = error
                y_i, y_q = self.reference_at(n - 2 - offset - k)
                g_i = e_i * y_i + e_q * y_q
                g_q = e_q * y_i - e_i * y_q
                c_i = saturate(c_i + ((g_i + rounding) >> shift), COEF_BITS)
                c_q = saturate(c_q + ((g_q + rounding) >> shift), COEF_BITS)
            self.coef[physical] = (c_i, c_q)
        est_i, est_q = self.estimate(products)
        return saturate(sample[0] - est_i, RX_BITS), saturate(sample[1] - est_q, RX_BITS)

    def track(self, energy, threshold, limit):
        """Delay tracking at a block end; returns 'late' or 'early' for an edge event, else None."""
        state = self.state
        self.moved = False
        if limit == 0:
            return None
        early = sum(energy[k] for k in self.early_taps)
        late = sum(energy[k] for k in self.late_taps)
        total = sum(energy)
        if late - early > total >> threshold:
            state.drift += 1
        elif early - late > total >> threshold:
            state.drift -= 1
        elif state.drift > 0:
            state.drift -= 1
        elif state.drift < 0:
            state.drift += 1

        if state.drift >= limit:
            if state.offset == 15:
                state.drift = limit
                return 'late'
            self.move(1)
        elif state.drift <= -limit:
            if state.offset == 0:
                state.drift = -limit
                return 'early'
            self.move(-1)
        return None

    def move(self, step):
        state = self.state
        state.offset += step
        state.base = (state.base + step) % TAPS
        state.drift = 0
        state.dir = 1 if step > 0 else 0
        state.new_valid = False
        state.old_valid = False
        self.moved = True

    def run_block(self, start, samples, step=2, adapt=True, threshold=2, limit=4, bypass=False):
        """Process one 16-sample block from sample index start; returns (residuals, edge event)."""
        if len(samples) != BLOCK:
            raise ValueError("a block has 16 samples")
        if bypass:
            self.moved = False
            return list(samples), None

        state = self.state
        zero_tap = self.wrapped_tap()
        energy = [0] * TAPS
        residuals = []
        for j, sample in enumerate(samples):
            if j >= 2:
                error = residuals[j - 2]
            elif j == 0:
                error = state.old if state.old_valid else None
            else:
                error = state.new if state.new_valid else None
            if j == 0:
                residuals.append(self.run_pass(start, sample, error, step, adapt, energy, zero_tap))
            else:
                residuals.append(self.run_pass(start + j, sample, error, step, adapt))

        state.old, state.old_valid = residuals[-2], True
        state.new, state.new_valid = residuals[-1], True
        edge = self.track(energy, threshold, limit)
        return residuals, edge


class Block:
    def __init__(self, start, samples, bypass):
        self.start = start
        self.samples = samples
        self.bypass = bypass


class Stream:
    """Counts, flags and waiting blocks that the top keeps for one pair."""

    def __init__(self):
        self.received = 0
        self.referenced = 0
        self.out_of_step = False
        self.breaches = 0
        self.edge_request = False
        self.edge_count = 0
        self.partial = []
        # the partial block at a re-arm passes through when it completes
        self.partial_bypass = False
        self.waiting = deque()


class Bank:
    """The 48 pairs and the register file of pcc_bank, driven line by line as a case file orders them."""

    def __init__(self, pair_class=Pair):
        self.pair_class = pair_class
        self.residuals = []
        self.reset_core()

    def reset_core(self):
        self.pairs = [self.pair_class() for _ in range(PAIRS)]
        self.streams = [Stream() for _ in range(PAIRS)]
        self.control = CONTROL_RESET
        self.config = [CONFIG_RESET] * PAIRS
        self.error_pair = 0
        self.error_start = 0

    # receive and reference samples

    def receive(self, pair, start, i, q):
        if pair >= PAIRS:
            self.error_pair = min(self.error_pair + 1, 0xFFFF)
            return
        stream = self.streams[pair]
        if bool(start) != (stream.received % BLOCK == 0):
            self.error_start = min(self.error_start + 1, 0xFFFF)
        stream.partial.append((i, q))
        stream.received += 1
        if len(stream.partial) == BLOCK:
            bypass = stream.out_of_step or stream.partial_bypass
            stream.waiting.append(Block(stream.received - BLOCK, stream.partial, bypass))
            stream.partial = []
            stream.partial_bypass = False
        self.run_waiting(pair)

    def reference(self, pair, i, q):
        """Offer one reference sample; returns 'taken', 'breach' or 'discarded'."""
        if pair >= PAIRS:
            self.error_pair = min(self.error_pair + 1, 0xFFFF)
            return 'discarded'
        stream = self.streams[pair]
        if stream.referenced >= stream.received:
            stream.breaches = min(stream.breaches + 1, 0xFFFF)
            stream.out_of_step = True
            return 'breach'
        self.pairs[pair].write_reference(stream.referenced, i, q)
        stream.referenced += 1
        self.run_waiting(pair)
        return 'taken'

    def breach(self, pair, i, q):
        outcome = self.reference(pair, i, q)
        if outcome == 'taken':
            raise ContractError(f"reference of pair {pair} sent as a breach was taken")
        return outcome

    # block processing

    def run_waiting(self, pair, force=False):
        """Run the pair's complete blocks in order; returns the number run without all their references."""
        stream = self.streams[pair]
        forced = 0
        while stream.waiting:
            block = stream.waiting[0]
            last_needed = block.start + BLOCK - 1 - self.pairs[pair].state.offset
            ready = block.bypass or stream.referenced > last_needed
            if not ready and not force:
                break
            forced += not ready
            stream.waiting.popleft()
            self.run_block(pair, block)
        return forced

    def run_block(self, pair, block):
        config = self.config[pair]
        residuals, edge = self.pairs[pair].run_block(
            block.start, block.samples,
            step=config & 0xF,
            adapt=bool(config >> 4 & 1),
            threshold=self.control & 0x7,
            limit=self.control >> 4 & 0x7,
            bypass=block.bypass)
        for j, (i, q) in enumerate(residuals):
            self.residuals.append((pair, int(j == 0), i, q))
        if edge:
            stream = self.streams[pair]
            stream.edge_request = True
            stream.edge_count = min(stream.edge_count + 1, 0xFF)

    def barrier(self):
        """Run every complete block; returns the pairs that had a block without its references."""
        return [pair for pair in range(PAIRS) if self.run_waiting(pair, force=True)]

    def core_reset(self):
        self.barrier()
        self.reset_core()

    def rearm(self, pair):
        """Every block that starts before the receive count and has not run passes through; later blocks run normally."""
        stream = self.streams[pair]
        for block in stream.waiting:
            block.bypass = True
        stream.partial_bypass = bool(stream.partial)
        stream.out_of_step = False
        stream.referenced = stream.received
        self.run_waiting(pair)

    # register file

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return 0x0001
        if address == ERR_PAIR:
            return self.error_pair
        if address == ERR_START:
            return self.error_start
        if CONFIG <= address < CONFIG + PAIRS:
            return self.config[address - CONFIG]
        if PSTATUS <= address < PSTATUS + PAIRS:
            stream = self.streams[address - PSTATUS]
            return stream.edge_count << 8 | int(stream.edge_request) << 1 | int(stream.out_of_step)
        if BREACH <= address < BREACH + PAIRS:
            return self.streams[address - BREACH].breaches
        if LOOPSTATE <= address < LOOPSTATE + 4 * PAIRS:
            pair, word = divmod(address - LOOPSTATE, 4)
            return self.pairs[pair].state.pack() >> 16 * word & 0xFFFF
        return 0x0000

    def write(self, address, data):
        data &= 0xFFFF
        if address == CONTROL:
            self.control = data & CONTROL_MASK
        elif address == ERR_PAIR:
            self.error_pair = 0
        elif address == ERR_START:
            self.error_start = 0
        elif address == REARM:
            if data < PAIRS:
                self.rearm(data)
        elif CONFIG <= address < CONFIG + PAIRS:
            self.config[address - CONFIG] = data & CONFIG_MASK
        elif PSTATUS <= address < PSTATUS + PAIRS:
            stream = self.streams[address - PSTATUS]
            stream.edge_request = False
            stream.edge_count = 0
        elif BREACH <= address < BREACH + PAIRS:
            self.streams[address - BREACH].breaches = 0
        elif LOOPSTATE <= address < LOOPSTATE + 4 * PAIRS:
            pair, word = divmod(address - LOOPSTATE, 4)
            owner = self.pairs[pair]
            merged = owner.state.pack() & ~(0xFFFF << 16 * word) | data << 16 * word
            owner.state = type(owner.state).unpack(merged)


# case files

def parse_signed(text, bits):
    return wrap(int(text, 16), bits)


def apply_line(bank, line):
    """Apply one stimulus line; returns a message for a read that differs from the model, else None."""
    fields = line.split()
    if not fields or fields[0].startswith('#'):
        return None
    kind = fields[0]
    if kind == 'R':
        bank.receive(int(fields[1], 16), int(fields[2], 16), parse_signed(fields[3], 12), parse_signed(fields[4], 12))
    elif kind == 'F':
        bank.reference(int(fields[1], 16), parse_signed(fields[2], 8), parse_signed(fields[3], 8))
    elif kind == 'B':
        bank.breach(int(fields[1], 16), parse_signed(fields[2], 8), parse_signed(fields[3], 8))
    elif kind == 'W':
        bank.write(int(fields[1], 16), int(fields[2], 16))
    elif kind == 'Q':
        address, expected = int(fields[1], 16), int(fields[2], 16)
        value = bank.read(address)
        if value != expected:
            return f"read {address:04x}: file expects {expected:04x}, model gives {value:04x}"
    elif kind in ('S', 'I', 'P'):
        bank.barrier()
    elif kind == 'X':
        if fields[1] in ('c', 'b'):
            bank.core_reset()
    else:
        raise ValueError(f"unknown stimulus line: {line.strip()}")
    return None


def expected_lines(bank):
    return [f"E {pair:02x} {start} {i & 0xFFF:03x} {q & 0xFFF:03x}" for pair, start, i, q in bank.residuals]


def check_case(stim_path, exp_path, pair_class=Pair):
    """Replay a stimulus file; returns a list of differences from its expected file."""
    bank = Bank(pair_class)
    problems = []
    with open(stim_path) as stim:
        for number, line in enumerate(stim, 1):
            message = apply_line(bank, line)
            if message:
                problems.append(f"{stim_path}:{number}: {message}")
    bank.barrier()
    with open(exp_path) as exp:
        written = [line.strip() for line in exp if line.strip() and not line.startswith('#')]
    produced = expected_lines(bank)
    if written != produced:
        first = next((k for k, (a, b) in enumerate(zip(written, produced)) if a != b), min(len(written), len(produced)))
        problems.append(f"{exp_path}: {len(written)} residual lines, model gives {len(produced)}, first difference at "
                        f"residual {first}")
    return problems


if __name__ == '__main__':
    import sys
    failures = 0
    for stim_path in sys.argv[1:]:
        exp_path = stim_path[:-len('.stim')] + '.exp'
        problems = check_case(stim_path, exp_path)
        for problem in problems:
            print(problem)
        print(f"{stim_path}: {'matches the model' if not problems else 'differs from the model'}")
        failures += bool(problems)
    sys.exit(1 if failures else 0)
