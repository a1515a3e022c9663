import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOP_CHAINS = 18


class ChainFault(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_expression(tokens, position):
    """A net, a bit, a constant or a concatenation; returns its bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(tokens, position)
            bits.extend(more)
        return bits, position + 1
    if token == ")":
        return [], position
    name = token[1:] if token.startswith("\\") else token
    return [name], position + 1


def parse(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            msb = lsb = None
            if statement and statement[0] == "[":
                msb, lsb = int(statement[1]), int(statement[3])
                statement = statement[5:]
            if token != "wire":
                for name in statement:
                    if name != ",":
                        module.ports[name] = (token, port_bits(name, msb, lsb))
            position = end + 1
        elif token == "assign":
            left, after = parse_expression(tokens, position + 1)
            right, after = parse_expression(tokens, after + 1)
            for a, b in zip(left, right):
                module.alias[a] = b
            position = tokens.index(";", after) + 1
        else:
            cell, instance = token, tokens[position + 1]
            instance = instance[1:] if instance.startswith("\\") else instance
            pins = {}
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                bits, position = parse_expression(tokens, position + 3)
                pins[pin] = bits
                position += 1
            module.instances.append((cell, instance, pins))
            position = tokens.index(";", position) + 1
    return modules


class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads = {}
            drivers = {}
            for cell, instance, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        net = module.net(bit)
                        if cell in modules:
                            direction, port = modules[cell].ports[pin]
                            entry = (cell, instance, port[index])
                            is_output = direction == "output"
                        else:
                            entry = (cell, instance, pin)
                            is_output = pin in OUTPUT_PINS
                        if is_output:
                            drivers[net] = entry
                        else:
                            loads.setdefault(net, []).append(entry)
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers

    def output_of(self, module, instance_pins, cell):
        name = "Y" if cell.startswith("sg13g2_inv") else "Q" if "Q" in instance_pins else "X"
        return module.net(instance_pins[name][0])

    def trace(self, module_name, start_port):
        """Follows one chain from an input port to an output port of a module."""
        module = self.modules[module_name]
        pins_of = {instance: (cell, pins) for cell, instance, pins in module.instances}
        outputs = {}
        for port, (direction, bits) in module.ports.items():
            if direction == "output":
                for bit in bits:
                    outputs.setdefault(module.net(bit), []).append(bit)
        flops = []
        parities = []
        latches = []
        blocks = []
        inversions = 0
        net = module.net(start_port)
        while True:
            # the next chain element, found through buffers and inverters
            found = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for bit in outputs.get(current, []):
                    if bit.startswith("scan_out"):
                        found.append(("port", bit, parity))
                for cell, instance, pin in self.loads[module_name].get(current, []):
                    if cell.startswith("sg13g2_sdf") and pin == "SCD":
                        found.append(("flop", instance, parity))
                    elif cell.startswith("sg13g2_dllrq") and pin == "D":
                        found.append(("latch", instance, parity))
                    elif cell in self.modules and pin.startswith("scan_in"):
                        found.append(("block", (instance, pin), parity))
                    elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                        frontier.append((self.output_of(module, pins_of[instance][1], cell), parity))
                    elif cell.startswith("sg13g2_inv") and pin == "A":
                        frontier.append((self.output_of(module, pins_of[instance][1], cell), parity ^ 1))
            if len(found) != 1:
                where = flops[-1] if flops else start_port
                raise ChainFault(f"{module_name} {start_port}: after {len(flops)} flops ({where}) the chain "
                                 f"leads to {len(found)} places: {found[:4]}")
            kind, item, parity = found[0]
            inversions += parity
            if kind == "port":
                return flops, parities, latches, blocks, inversions, item
            if kind == "flop":
                flops.append(item)
                parities.append(inversions % 2)
                cell, pins = pins_of[item]
                net = self.output_of(module, pins, cell)
            elif kind == "latch":
                latches.append(item)
                cell, pins = pins_of[item]
                net = self.output_of(module, pins, cell)
            else:
                instance, pin = item
                blocks.append(item)
                cell, pins = pins_of[instance]
                inner_flops, inner_parities, inner_latches, _, inner_inversions, end = self.trace(cell, pin)
                if end.split("[")[1] != pin.split("[")[1]:
                    raise ChainFault(f"{instance}: {pin} leads to {end}")
                flops.extend(f"{instance}/{name}" for name in inner_flops)
                parities.extend((inversions + parity) % 2 for parity in inner_parities)
                latches.extend(f"{instance}/{name}" for name in inner_latches)
                inversions += inner_inversions
                direction, port = self.modules[cell].ports["scan_out"]
                net = module.net(pins["scan_out"][port.index(end)])


RESETS = ("rst_n", "ring_rst_n")
CASES = {"rst_n": ("rst_n",), "ring_rst_n": ("ring_rst_n",), "both": RESETS}
BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")
GATES = {"and": (0, False), "nand": (0, True), "or": (1, False), "nor": (1, True)}
SYNTHESIS_NAME = re.compile(r"\$_(DFFE?|DFFSRE?|SDFF|SDFFE|SDFFCE)_([PN]+)([01]?)")


class ResetState:
    """States of the flops just after the given resets fall in functional mode, with the clocks stopped and every flop
    holding the 1 shifted into it."""

    def __init__(self, netlist, asserted):
        self.netlist = netlist
        self.inputs = {"test_mode": 0, "scan_en": 0}
        for port in RESETS:
            self.inputs[port] = 0 if port in asserted else 1
        self.pins_of = {name: {instance: (cell, pins) for cell, instance, pins in module.instances}
                        for name, module in netlist.modules.items()}
        self.port_of = {name: {bit: (port, index) for port, (_, bits) in module.ports.items()
                               for index, bit in enumerate(bits)}
                        for name, module in netlist.modules.items()}
        self.blocks = {"": ("pcc_bank", None, None)}
        self.values = {}

    def block(self, path, instance):
        inner = f"{path}{instance}/"
        if inner not in self.blocks:
            module_name = self.blocks[path][0]
            cell, pins = self.pins_of[module_name][instance]
            self.blocks[inner] = (cell, path, pins)
        return inner

    def value(self, path, net):
        """0, 1, or None where unknown; a loop reads as unknown."""
        key = (path, net)
        if key not in self.values:
            self.values[key] = None
            self.values[key] = self.evaluate(path, net)
        return self.values[key]

    def evaluate(self, path, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        module_name, parent, parent_pins = self.blocks[path]
        module = self.netlist.modules[module_name]
        driver = self.netlist.drivers[module_name].get(net)
        if driver is None:
            if net not in self.port_of[module_name]:
                return None
            if parent is None:
                return self.inputs.get(net)
            port, index = self.port_of[module_name][net]
            return self.value(parent, self.netlist.modules[self.blocks[parent][0]].net(parent_pins[port][index]))
        cell, instance, pin = driver
        if cell in self.netlist.modules:
            inner = self.block(path, instance)
            return self.value(inner, self.netlist.modules[cell].net(pin))
        _, pins = self.pins_of[module_name][instance]

        def signal(name):
            return self.value(path, module.net(pins[name][0]))

        if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
            state = self.flop(path, instance)
            level = {"reset": 0, "set": 1, "kept": 1}.get(state)
            return None if level is None else level ^ (pin == "Q_N")
        if cell.startswith("sg13g2_dl"):
            return 0 if "RESET_B" in pins and signal("RESET_B") == 0 else None
        if cell == "sg13g2_tiehi":
            return 1
        if cell == "sg13g2_tielo":
            return 0
        if cell.startswith(BUFFERS):
            return signal("A")
        if cell.startswith("sg13g2_inv"):
            level = signal("A")
            return None if level is None else 1 - level
        if cell.startswith("sg13g2_mux2"):
            select, low, high = signal("S"), signal("A0"), signal("A1")
            if select is None:
                return low if low == high else None
            return high if select else low
        kind = re.sub(r"\d+b?_\d+$", "", cell[len("sg13g2_"):])
        if kind in GATES:
            control, inverted = GATES[kind]
            levels = []
            for name in pins:
                if name in OUTPUT_PINS:
                    continue
                level = signal(name)
                if level is not None and name.endswith("_N"):
                    level = 1 - level
                levels.append(level)
            if control in levels:
                result = control
            elif None in levels:
                return None
            else:
                result = 1 - control
            return result ^ inverted
        raise ValueError(f"{path}{instance}: reset logic through {cell}, which is not modelled")

    def flop(self, path, instance):
        """reset, set or kept, or None where unknown."""
        key = (path, "flop", instance)
        if key not in self.values:
            self.values[key] = None
            module_name = self.blocks[path][0]
            module = self.netlist.modules[module_name]
            _, pins = self.pins_of[module_name][instance]
            reset = self.value(path, module.net(pins["RESET_B"][0])) if "RESET_B" in pins else 1
            preset = self.value(path, module.net(pins["SET_B"][0])) if "SET_B" in pins else 1
            if reset is None or preset is None or reset == preset == 0:
                state = None
            else:
                state = "reset" if reset == 0 else "set" if preset == 0 else "kept"
            self.values[key] = state
        return self.values[key]

    def state_of(self, name):
        path = ""
        blocks, _, instance = locate(self.netlist, self.pins_of, name)
        for inner in blocks:
            path = self.block(path, inner)
        return self.flop(path, instance)


def locate(netlist, cells, name):
    """The blocks on the way to a flop of the chains, its module and its instance name there."""
    blocks = []
    module_name = "pcc_bank"
    instance = name
    while True:
        inner, _, rest = instance.partition("/")
        cell = cells[module_name].get(inner, (None,))[0]
        if not rest or cell not in netlist.modules:
            return blocks, module_name, instance
        blocks.append(inner)
        module_name = cell
        instance = rest


def check_resets(netlist, chains):
    """States of every flop on the chains for each reset, checked against the register types in their names."""
    states = {}
    for case, asserted in [("none", ())] + list(CASES.items()):
        evaluation = ResetState(netlist, asserted)
        states[case] = {name: evaluation.state_of(name) for _, flops, _, _ in chains for name in flops}

    every = [name for _, flops, _, _ in chains for name in flops]
    unknown = {case: [name for name in every if states[case][name] is None] for case in states}
    for case, names in unknown.items():
        if names:
            raise ChainFault(f"with {case} asserted {len(names)} flops have no known state "
                             f"(such as {names[:3]})")
    acting = [name for name in every if states["none"][name] != "kept"]
    if acting:
        raise ChainFault(f"{len(acting)} flops are reset or set with both resets high (such as {acting[:3]})")

    cells = {name: {instance: (cell, pins) for cell, instance, pins in module.instances}
             for name, module in netlist.modules.items()}
    named = {"reset": 0, "none": 0}
    disagree = []
    inverted = 0
    for name in every:
        _, _, instance = locate(netlist, cells, name)
        acted = any(states[case][name] != "kept" for case in CASES)
        match = SYNTHESIS_NAME.search(instance)
        if match:
            asynchronous = match.group(1).startswith("DFF") and (match.group(3) != "" or "SR" in match.group(1))
            named["reset" if asynchronous else "none"] += 1
            if asynchronous != acted:
                disagree.append(name)
            if asynchronous and match.group(3) == "1" and any(states[case][name] == "reset" for case in CASES):
                inverted += 1
    if disagree:
        raise ChainFault(f"{len(disagree)} flops whose reset pin disagrees with the register type in their name "
                         f"(such as {disagree[:3]})")

    for case in CASES:
        counts = {state: 0 for state in ("reset", "set", "kept")}
        for name in every:
            counts[states[case][name]] += 1
        print(f"{case} asserted: {counts['reset']} flops reset, {counts['set']} set, {counts['kept']} kept")
        if case != "both" and counts["reset"] + counts["set"] == 0:
            raise ChainFault(f"{case} acts on no flop")
    unnamed = len(every) - named["reset"] - named["none"]
    print(f"register types in the flop names: {named['reset']} with an asynchronous reset or set "
          f"({inverted} of them set, held inverted in reset flops), {named['none']} without, "
          f"all matching their reset pins; {unnamed} flops without a type")
    return states


def scan_flops(netlist, module_name, prefix=""):
    found = []
    for cell, instance, pins in netlist.modules[module_name].instances:
        if cell.startswith("sg13g2_sdf"):
            found.append(prefix + instance)
        elif cell in netlist.modules:
            found.extend(scan_flops(netlist, cell, f"{prefix}{instance}/"))
    return found


def main():
    if len(sys.argv) != 5:
        print("usage: chains.py TOP.v ENGINE.v LENGTHS.txt RESETS.txt")
        sys.exit(2)
    top_path, engine_path, lengths_path, resets_path = sys.argv[1:5]
    modules = parse(top_path)
    engine = parse(engine_path)
    if "pcc_engine" not in engine:
        raise ValueError(f"{engine_path} has no module pcc_engine")
    modules["pcc_engine"] = engine["pcc_engine"]
    if "pcc_bank" not in modules:
        raise ValueError(f"{top_path} has no module pcc_bank")
    netlist = Netlist(modules)

    lines = []
    chains = []
    on_chains = []
    for number in range(TOP_CHAINS):
        flops, parities, latches, blocks, inversions, end = netlist.trace("pcc_bank", f"scan_in[{number}]")
        if end != f"scan_out[{number}]":
            raise ChainFault(f"scan_in[{number}] leads to {end}")
        # chain 4e+c is chain c of engine e
        expected = [(f"u_engine{number // 4}", f"scan_in[{number % 4}]")] if number < 16 else []
        if blocks != expected:
            raise ChainFault(f"chain {number} passes through {blocks}, not {expected}")
        on_chains.extend(flops)
        chains.append((number, flops, parities, inversions % 2))
        lockup = f", lockup latch {', '.join(latches)}" if latches else ""
        print(f"chain {number:2d}: {len(flops)} flops, {inversions} inversions{lockup}")
        lines.append(f"{number} {len(flops)} {inversions % 2}\n")

    every = scan_flops(netlist, "pcc_bank")
    twice = len(on_chains) - len(set(on_chains))
    missing = set(every) - set(on_chains)
    print(f"scan flops: {len(every)} in the netlists, {len(on_chains)} on the chains")
    if twice or missing:
        raise ChainFault(f"{len(missing)} scan flops on no chain (such as {sorted(missing)[:3]}), {twice} on two")
    with open(lengths_path, "w") as handle:
        handle.writelines(lines)

    # Per chain, the bits that load a 1 into every flop, in the order shifted in, then for each reset the bits
    # expected at scan_out after it, in the order shifted out. The flops that a reset clears are found with test_mode
    # at 0, through the synchronizers, because the bypass that test_mode selects is what the simulation checks.
    states = check_resets(netlist, chains)
    with open(resets_path, "w") as handle:
        for number, flops, parities, inversions in chains:
            load = "".join(str(1 ^ parity) for parity in reversed(parities))
            expected = []
            for case in CASES:
                levels = [{"reset": 0, "set": 1, "kept": 1}[states[case][name]] for name in flops]
                expected.append("".join(str(level ^ parity ^ inversions)
                                        for level, parity in zip(reversed(levels), reversed(parities))))
            handle.write(f"{number} {load} {' '.join(expected)}\n")


# exit status 1 for a fault in the chains, 2 for netlists that cannot be read
if __name__ == "__main__":
    try:
        main()
    except ChainFault as fault:
        print(f"scan chain fault: {fault}")
        sys.exit(1)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"cannot trace the chains: {error!r}")
        sys.exit(2)
