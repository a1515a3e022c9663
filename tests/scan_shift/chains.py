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
    if "'" in token:
        name = "constant"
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
                return flops, latches, blocks, inversions, item
            if kind == "flop":
                flops.append(item)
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
                inner_flops, inner_latches, _, inner_inversions, end = self.trace(cell, pin)
                if end.split("[")[1] != pin.split("[")[1]:
                    raise ChainFault(f"{instance}: {pin} leads to {end}")
                flops.extend(f"{instance}/{name}" for name in inner_flops)
                latches.extend(f"{instance}/{name}" for name in inner_latches)
                inversions += inner_inversions
                direction, port = self.modules[cell].ports["scan_out"]
                net = module.net(pins["scan_out"][port.index(end)])


def scan_flops(netlist, module_name, prefix=""):
    found = []
    for cell, instance, pins in netlist.modules[module_name].instances:
        if cell.startswith("sg13g2_sdf"):
            found.append(prefix + instance)
        elif cell in netlist.modules:
            found.extend(scan_flops(netlist, cell, f"{prefix}{instance}/"))
    return found


def main():
    if len(sys.argv) != 4:
        print("usage: chains.py TOP.v ENGINE.v LENGTHS.txt")
        sys.exit(2)
    top_path, engine_path, lengths_path = sys.argv[1:4]
    modules = parse(top_path)
    engine = parse(engine_path)
    if "pcc_engine" not in engine:
        raise ValueError(f"{engine_path} has no module pcc_engine")
    modules["pcc_engine"] = engine["pcc_engine"]
    if "pcc_bank" not in modules:
        raise ValueError(f"{top_path} has no module pcc_bank")
    netlist = Netlist(modules)

    lines = []
    on_chains = []
    for number in range(TOP_CHAINS):
        flops, latches, blocks, inversions, end = netlist.trace("pcc_bank", f"scan_in[{number}]")
        if end != f"scan_out[{number}]":
            raise ChainFault(f"scan_in[{number}] leads to {end}")
        # chain 4e+c is chain c of engine e
        expected = [(f"u_engine{number // 4}", f"scan_in[{number % 4}]")] if number < 16 else []
        if blocks != expected:
            raise ChainFault(f"chain {number} passes through {blocks}, not {expected}")
        on_chains.extend(flops)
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
