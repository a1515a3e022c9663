# rows taken out across the middle of the core leave a plain band 40 um high
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()
bottom = (core.yMin() + core.yMax()) // 2
top = bottom + 40 * scale
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() > bottom and box.yMin() < top:
        odb.dbRow_destroy(row)
