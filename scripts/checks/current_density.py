import csv
import math
import os
import re
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
VIA_REACH = 5.0


class Unreadable(Exception):
    pass


def technology_limits(path):
    """Layer order, routing width and DC current limit (mA per um of width, or per cut) of each layer."""
    if not os.path.isfile(path):
        raise Unreadable(f"technology LEF {path} is missing")
    text = re.sub(r"#.*", "", open(path).read())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        # A layer without a limit (Cont) fails only where the grid uses it.
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        if limit and not re.fullmatch(r"\s*[\d.eE+-]+\s*", limit[1]):
            raise Unreadable(f"{name}: a DCCURRENTDENSITY table is not read ({limit[1].strip()})")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers.append({"name": name, "kind": kind[1], "limit_ma": float(limit[1]) if limit else None,
                       "width": float(width[1]) if width else None})
    if not layers:
        raise Unreadable(f"no routing or cut layer in {path}")
    return layers


class Shapes:
    """Rectangles in um on a grid of buckets, for the shapes that hold a point."""

    def __init__(self):
        self.buckets = {}

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets.setdefault((i, j), []).append((box, item))

    def holding(self, x, y, slack=0.002):
        found = []
        for box, item in self.buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), []):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                found.append((box, item))
        return found

    def nearest(self, x, y, reach):
        """The shape nearest to a point within reach, with its distance, or None."""
        best = None
        for i in range(math.floor((x - reach) / BUCKET), math.floor((x + reach) / BUCKET) + 1):
            for j in range(math.floor((y - reach) / BUCKET), math.floor((y + reach) / BUCKET) + 1):
                for box, item in self.buckets.get((i, j), []):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, box, item)
        return best


def across(box, dx, dy):
    """Width of a box across a step: its height for a horizontal step, its width for a vertical one, else the smaller."""
    if abs(dy) < 1e-6:
        return box[3] - box[1]
    if abs(dx) < 1e-6:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def via_cuts(box):
    via = box.getTechVia() or box.getBlockVia()
    if not via:
        raise Unreadable(f"a via at {box.xMin()}, {box.yMin()} has no definition")
    shapes = via.getBoxes()
    cuts = [shape for shape in shapes if shape.getTechLayer() and shape.getTechLayer().getType() == "CUT"]
    if not cuts:
        raise Unreadable(f"via {via.getName()} has no cut")
    return cuts[0].getTechLayer().getName(), len(cuts)


def net_shapes(block, name):
    """Wires and ports of a supply net by layer, the pins of its cells and macros, and its vias by cut layer, in um."""
    net = block.findNet(name)
    if not net or net.getSigType() not in ("POWER", "GROUND"):
        raise Unreadable(f"the layout has no supply net {name}")
    scale = block.getDbUnitsPerMicron()
    wires = {}
    vias = {}
    count = 0
    for wire in net.getSWires():
        for box in wire.getWires():
            rect = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
            if box.isVia():
                layer, cuts = via_cuts(box)
                vias.setdefault(layer, Shapes()).add(rect, cuts)
            else:
                wires.setdefault(box.getTechLayer().getName(), Shapes()).add(rect, None)
            count += 1
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
                wires.setdefault(box.getTechLayer().getName(), Shapes()).add(rect, None)
                count += 1
    if not count:
        raise Unreadable(f"supply net {name} has no wire")
    pins = {}
    for terminal in net.getITerms():
        for layer, rect in terminal.getGeometries():
            box = (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)
            pins.setdefault(layer.getName(), Shapes()).add(box, None)
    return wires, pins, vias


def read_currents(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"current file {path} is missing or empty")
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if [field.strip() for field in header or []] != HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                raise Unreadable(f"{path} line {number} is not read: {','.join(row)}")
    if not rows:
        raise Unreadable(f"{path} holds no segment")
    return rows


def judge(path, block, layers, factor):
    """Each segment's current against its wire's width, and each via's against its cuts. One entry a segment or via."""
    # NET.current.csv, or a name that ends so
    net = os.path.basename(path).removesuffix(".current.csv").split(".")[-1]
    wires, pins, vias = net_shapes(block, net)
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    results = []
    through_via = {}
    for layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path):
        for layer in (layer0, layer1):
            if layer not in by_name or by_name[layer]["kind"] != "ROUTING":
                raise Unreadable(f"{path}: unknown routing layer {layer}")
            if by_name[layer]["limit_ma"] is None:
                raise Unreadable(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
        milliamperes = abs(amperes) * 1e3
        if layer0 == layer1:
            # A segment that lies inside shapes has at least the widest of them across its direction. One that leaves
            # every shape gets the narrowest of those that hold an end, and one outside every shape the layer's width.
            layer = by_name[layer0]
            held = []
            for kind, shapes in (("wire", wires), ("pin", pins)):
                for x, y in ((x0, y0), (x1, y1)):
                    held += [(box, kind) for box, _ in shapes.get(layer0, Shapes()).holding(x, y)]
            inside = [entry for entry in held if held.count(entry) >= 2]
            widths = [(across(box, x1 - x0, y1 - y0), kind) for box, kind in inside or held]
            if inside:
                width, kind = max(widths)
            elif widths:
                width, kind = min(widths)
            else:
                width, kind = layer["width"], "other"
            if not width:
                raise Unreadable(f"{path}: no width for {layer0} at {x0}, {y0}")
            limit = factor * layer["limit_ma"] * width
            results.append((milliamperes / limit, layer0, kind, milliamperes, limit, f"{x0:g}, {y0:g} to {x1:g}, {y1:g}", f"{width:g} um"))
            continue
        low, high = sorted((layer0, layer1), key=order.index)
        if order.index(high) - order.index(low) != 2:
            raise Unreadable(f"{path}: a step from {layer0} to {layer1} skips a layer")
        cut = order[order.index(low) + 1]
        if by_name[cut]["limit_ma"] is None:
            raise Unreadable(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        # The solver joins a via to nodes near it, which can lie just outside its cuts, so each step is given to the
        # nearest via of its cut layer.
        near = [entry for entry in (vias.get(cut, Shapes()).nearest(x, y, VIA_REACH) for x, y in ((x0, y0), (x1, y1))) if entry]
        if not near:
            raise Unreadable(f"{path}: no {cut} via within {VIA_REACH:g} um of {x0:g}, {y0:g} or {x1:g}, {y1:g}")
        _, box, cuts = min(near)
        # The solver may split one via array between several nodes, so the via carries the sum of its steps.
        key = (cut, box)
        through_via[key] = (through_via.get(key, (0.0, cuts))[0] + milliamperes, cuts)
    for (cut, box), (milliamperes, cuts) in through_via.items():
        limit = factor * by_name[cut]["limit_ma"]
        per_cut = milliamperes / cuts
        place = f"{(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g}"
        results.append((per_cut / limit, cut, "via", per_cut, limit, place, f"{cuts} cuts"))
    return net, results


def main():
    factor = float(os.environ["CHECK_CURRENT_FACTOR"])
    layers = technology_limits(os.environ["CHECK_TECH_LEF"])
    database = os.environ["CHECK_ODB"]
    if not os.path.isfile(database):
        raise Unreadable(f"layout {database} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    files = os.environ["CHECK_CURRENT_FILES"].split()
    if not files:
        raise Unreadable("no current file named")

    print(f"\nsupply current density {block.getName()}, limit {factor:g} of the technology's DC limits")
    print(f"{'net':6} {'layer':10} {'kind':5} {'items':>7} {'of limit':>8} {'mA':>9} {'limit mA':>9}  {'size':10} place")
    order = [layer["name"] for layer in layers]
    over = []
    outside = 0
    for path in files:
        net, results = judge(path, block, layers, factor)
        groups = {}
        for entry in results:
            groups.setdefault((entry[1], entry[2]), []).append(entry)
        for (layer, kind), entries in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            worst = max(entries)
            print(f"{net:6} {layer:10} {kind:5} {len(entries):7d} {worst[0]:8.3f} {worst[3]:9.4f} {worst[4]:9.4f}  {worst[6]:10} {worst[5]}")
            over += [(net,) + entry for entry in entries if entry[0] > 1.0]
            outside += len(entries) if kind == "other" else 0
    for net, ratio, layer, kind, milliamperes, limit, place, size in sorted(over, key=lambda entry: -entry[1])[:20]:
        print(f"over   {net} {layer} {kind} {milliamperes:.4f} mA against {limit:.4f} mA ({size}) at {place}")
    print(f"{len(over)} segments and vias over {factor:g} of the limit: {'FAIL' if over else 'pass'}")
    if outside:
        print(f"{outside} segments lie outside every shape of their net, so the current file does not match the layout: FAIL")
    return 1 if over or outside else 0


try:
    sys.exit(main())
except (Unreadable, KeyError) as error:
    print(f"current density: FAIL, {error}")
    sys.exit(2)
