"""Cells of each level from two synthesis reports: cell_estimate.py RELEASE_DIR PATCHED_DIR.

Each directory holds LEVEL/reports/ihp-sg13g2/LEVEL/base/synth_stat.txt for pcc_engine and pcc_bank."""

import os
import re
import sys

LEVELS = ("pcc_engine", "pcc_bank")
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")


def totals(path):
    """Counts and area of the top module with its submodules, by cell type."""
    with open(path) as report:
        text = report.read()
    hierarchy = text.split("=== design hierarchy ===")
    if len(hierarchy) != 2:
        raise SystemExit(f"{path}: no design hierarchy section")
    cells = {}
    for line in hierarchy[1].splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[2].startswith(("sg13g2_", "RM_IHPSG13_", "pcc_")):
            cells[fields[2]] = (int(fields[0]), 0.0 if fields[1] == "-" else float(fields[1]))
    area = re.search(r"Chip area for top module '[^']*': ([0-9.]+)", hierarchy[1])
    if not cells or not area:
        raise SystemExit(f"{path}: no cell counts or area in the design hierarchy section")
    return cells, float(area.group(1))


def groups(cells):
    flops = sum(count for name, (count, _) in cells.items() if FLOP.match(name))
    gates = sum(count for name, (count, _) in cells.items() if name.startswith("sg13g2_slgcp"))
    macros = sum(count for name, (count, _) in cells.items() if name.startswith("RM_IHPSG13_"))
    logic = sum(count for name, (count, _) in cells.items() if name.startswith("sg13g2_")) - flops - gates
    return {"flops": flops, "clock gates": gates, "other cells": logic, "macros": macros}


def main():
    release, patched = sys.argv[1], sys.argv[2]
    print(f"{'level':12s} {'group':12s} {'release':>9s} {'patched':>9s} {'change':>7s}")
    for level in LEVELS:
        report = os.path.join(level, "reports", "ihp-sg13g2", level, "base", "synth_stat.txt")
        (old, old_area), (new, new_area) = totals(os.path.join(release, report)), totals(os.path.join(patched, report))
        before, after = groups(old), groups(new)
        for group in before:
            print(f"{level:12s} {group:12s} {before[group]:9d} {after[group]:9d} {after[group] - before[group]:+7d}")
        print(f"{level:12s} {'area um2':12s} {old_area:9.0f} {new_area:9.0f} {new_area - old_area:+7.0f}")
        changed = sorted(name for name in set(old) | set(new) if old.get(name, (0, 0))[0] != new.get(name, (0, 0))[0])
        for name in changed:
            print(f"{level:12s}   {name:28s} {old.get(name, (0, 0))[0]:6d} {new.get(name, (0, 0))[0]:6d}")


if __name__ == '__main__':
    main()
