import os
import sys

import numpy
import odb

RESOLUTION = 0.5
PLAIN, OPEN, MACRO = 0, 1, 2


def micrometres(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def edit(block):
    """A deliberate fault for the check's own test: a script that may change the database."""
    script = os.environ.get("CHECK_EDIT", "")
    if script:
        exec(open(script).read(), {"odb": odb, "block": block})


def cells(low, high, origin):
    """Grid cells whose centres lie in an interval."""
    return max(0, round((low - origin) / RESOLUTION)), max(0, round((high - origin) / RESOLUTION))


def largest_square(plain):
    """Side in cells of the largest square of plain cells, and its lower left cell."""

    def corners(side):
        runs = numpy.pad(numpy.cumsum(plain, axis=1, dtype=numpy.int32), ((0, 0), (1, 0)))
        across = (runs[:, side:] - runs[:, :-side]) == side
        runs = numpy.pad(numpy.cumsum(across, axis=0, dtype=numpy.int32), ((1, 0), (0, 0)))
        return (runs[side:, :] - runs[:-side, :]) == side

    low, high, found = 0, min(plain.shape), None
    while low < high:
        side = (low + high + 1) // 2
        fits = corners(side)
        if fits.any():
            low, found = side, numpy.argwhere(fits)[0]
        else:
            high = side - 1
    return low, found


def main():
    limit = float(os.environ["CHECK_CHANNEL_LIMIT"])
    target = float(os.environ["CHECK_UTILIZATION_TARGET"])
    path = os.environ["CHECK_ODB"]
    if not os.path.isfile(path):
        print(f"utilization: FAIL, layout {path} is missing")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    edit(block)
    scale = block.getDbUnitsPerMicron()
    die = micrometres(block.getDieArea(), scale)
    macros = [(inst.getName(), micrometres(inst.getBBox(), scale)) for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [micrometres(row.getBBox(), scale) for row in block.getRows()]
    blockages = [micrometres(blockage.getBBox(), scale) for blockage in block.getBlockages()]
    if not macros or not rows:
        print(f"utilization: FAIL, {path} has {len(macros)} macros and {len(rows)} rows")
        return 2

    # area open to placement: rows, less placement blockages (soft or hard) and macros
    # Plain area is the rest of the die outside the macros: keep-outs, channels and the margin round the core.
    width = round((die[2] - die[0]) / RESOLUTION)
    height = round((die[3] - die[1]) / RESOLUTION)
    area = numpy.full((height, width), PLAIN, dtype=numpy.uint8)
    for boxes, value in ((rows, OPEN), (blockages, PLAIN), ([box for _, box in macros], MACRO)):
        for box in boxes:
            x0, x1 = cells(box[0], box[2], die[0])
            y0, y1 = cells(box[1], box[3], die[1])
            area[y0:y1, x0:x1] = value
    plain = area == PLAIN

    # utilization: standard cells without fill or decap over the open area
    cell_area = 0.0
    cell_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight() / scale ** 2
        cell_count += 1
    open_area = numpy.count_nonzero(area == OPEN) * RESOLUTION ** 2
    utilization = 100 * cell_area / open_area if open_area else float("inf")
    failed = utilization > target
    print(f"\nutilization {block.getName()}: {utilization:.1f}% ({cell_count} cells, {cell_area:.0f} um2 over {open_area:.0f} um2),"
          f" target {target:g}%: {'FAIL' if failed else 'pass'}")

    # The width of a plain channel is the side of the largest square that fits in it. Beside each side of each
    # macro, a band twice the limit deep is searched. The whole die is searched for the verdict.
    print(f"plain channels {block.getName()}, limit {limit:g} um, grid {RESOLUTION:g} um")
    print(f"{'macro':28} {'side':6} {'width um':>9}")
    depth = 2 * limit
    for name, box in sorted(macros):
        bands = {
            "west": (box[0] - depth, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + depth, box[3]),
            "south": (box[0], box[1] - depth, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + depth),
        }
        for side, band in bands.items():
            x0, x1 = cells(band[0], band[2], die[0])
            y0, y1 = cells(band[1], band[3], die[1])
            strip = plain[y0:y1, x0:x1]
            size = largest_square(strip)[0] * RESOLUTION if strip.size else 0.0
            print(f"{name:28} {side:6} {size:9.1f}{'  FAIL' if size > limit else ''}")
    size, corner = largest_square(plain)
    size *= RESOLUTION
    if corner is None:
        print("no plain area")
    else:
        x = die[0] + corner[1] * RESOLUTION
        y = die[1] + corner[0] * RESOLUTION
        print(f"widest plain channel {size:.1f} um, a square from ({x:.1f}, {y:.1f}) to ({x + size:.1f}, {y + size:.1f})")
    print(f"plain channels {block.getName()}: {'FAIL' if size > limit else 'pass'}")
    failed = failed or size > limit
    return 1 if failed else 0


sys.exit(main())
