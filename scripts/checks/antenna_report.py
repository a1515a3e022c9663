"""Verdict of the antenna deck's report on one layout.

Reads the report database that scripts/checks/antenna_deck.sh's deck writes and lists every gate over a limit:
the cell it was found in, the gate's centre, the first layer whose rule it breaks and the cumulative ratio
there, and its largest ratio. Fails on any such gate, and on a report that lacks one of the deck's rules, so
that a run which stopped early cannot pass.
The gates' centres, first rules and ratios also go to REPORT.gates, one line each, for antenna_where.tcl.
usage: python3 antenna_report.py REPORT.lyrdb LEVEL
"""
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.b_" + m for m in METALS] + ["Ant.e_" + m for m in METALS]
         + ["Ant.d_" + v for v in VIAS] + ["Ant.f_" + v for v in VIAS])
# the order in which a gate's faults are reported: metal and via layers from the bottom up
ORDER = {}
for index, (metal, total) in enumerate(zip(METALS, METAL_SUMS)):
    ORDER["Ant.b_" + metal] = (2 * index, total)
    ORDER["Ant.e_" + metal] = (2 * index, total)
for index, (via, total) in enumerate(zip(VIAS, VIA_SUMS)):
    ORDER["Ant.d_" + via] = (2 * index + 1, total)
    ORDER["Ant.f_" + via] = (2 * index + 1, total)


def fail(message):
    print("antenna: cannot judge: " + message)
    sys.exit(2)


def centre(polygon):
    text = polygon.split(":", 1)[1].strip().strip("()")
    points = [tuple(float(v) for v in p.split(",")) for p in text.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    path, level = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"{path}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{path} has no categories or no items section")
    categories = {c.findtext("name").strip("'") for c in root.find("categories").iter("category")
                  if c.findtext("name") is not None}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{path} has no rule {', '.join(missing)}: the deck did not run to its end")

    gates = {}
    for item in root.find("items").iter("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = [v.text or "" for v in item.find("values").iter("value")]
        polygons = [v for v in values if v.startswith("polygon:")]
        if not polygons:
            fail(f"{path}: an item of {rule} in {cell} has no polygon")
        ratios = {}
        for value in values:
            if value.startswith("[#"):
                name, number = value[2:].split("]", 1)
                ratios[name] = float(number.split(":", 1)[1])
        key = (cell, centre(polygons[0]))
        gate = gates.setdefault(key, {"rules": [], "ratios": {}})
        gate["rules"].append(rule)
        gate["ratios"].update(ratios)

    print(f"antenna {level}: {len(gates)} gates over a limit ({path})")
    rows = []
    for (cell, (x, y)), gate in gates.items():
        ordered = sorted(gate["rules"], key=lambda r: ORDER.get(r, (-1, None))[0])
        first = ordered[0]
        total = ORDER.get(first, (0, None))[1]
        at_first = gate["ratios"].get(total) if total else None
        largest = max([gate["ratios"].get(t, 0.0) for t in METAL_SUMS + VIA_SUMS] or [0.0])
        rows.append((-(at_first or 0.0), cell, x, y, first, at_first, largest))
    rows.sort()
    with open(path.rsplit(".", 1)[0] + ".gates", "w") as gates_file:
        for _, cell, x, y, first, at_first, largest in rows:
            gates_file.write(f"{x:.3f} {y:.3f} {first} {at_first or 0.0:.1f}\n")
    for _, cell, x, y, first, at_first, largest in rows:
        ratio = f"{at_first:8.1f}" if at_first is not None else "       -"
        print(f"  {cell:20s} gate at ({x:10.3f}, {y:10.3f})  first {first:16s} ratio {ratio}  largest {largest:8.1f}")
    if gates:
        print(f"antenna {level}: FAIL")
        sys.exit(1)
    print(f"antenna {level}: pass")


if __name__ == "__main__":
    main()
