#!/usr/bin/env python3
# ============================================================================
# plot_layout.py : placement picture of a database as PNG
# ============================================================================
"""Usage: openroad -python -exit flow/scripts/plot_layout.py DB PNG [PIXELS]

Macros are drawn by kind, standard cells as a density map (darker is
denser), pins as red dots. PIXELS is the width of the picture (800).
"""

import struct
import sys
import zlib

import odb

KIND_COLOURS = {
    "cqf_port": (150, 190, 230),
    "fakeram7_256x256": (240, 200, 120),
    "fakeregfile_128x64": (200, 140, 220),
    "fakeregfile_64x64": (140, 210, 160),
}
OTHER_MACRO = (190, 190, 190)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = [(255, 255, 255)] * (width * height)

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height, max(y0 + 1, int((box.yMax() - die.yMin()) * scale)))
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            for x in range(x0, x1):
                pixels[row + x] = colour

    fill(block.getCoreArea(), (245, 245, 245))
    # Cell density in bins of about 2 um
    dbu = block.getDbUnitsPerMicron()
    bin_size = 2 * dbu
    columns = max(1, die.dx() // bin_size + 1)
    rows = max(1, die.dy() // bin_size + 1)
    density = [0.0] * (columns * rows)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        column = (box.xMin() - die.xMin()) // bin_size
        row = (box.yMin() - die.yMin()) // bin_size
        density[row * columns + column] += box.getDX() * box.getDY()
    for row in range(rows):
        for column in range(columns):
            area = density[row * columns + column]
            if area:
                level = int(235 * (1 - min(1.0, area / bin_size ** 2)))
                x = die.xMin() + column * bin_size
                y = die.yMin() + row * bin_size
                fill(odb.Rect(x, y, x + bin_size, y + bin_size), (level, level, min(255, level + 40)))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            fill(box, KIND_COLOURS.get(master.getName(), OTHER_MACRO))
            edge = (60, 60, 60)
            for line in ((box.xMin(), box.yMin(), box.xMax(), box.yMin()), (box.xMin(), box.yMax(), box.xMax(), box.yMax()),
                         (box.xMin(), box.yMin(), box.xMin(), box.yMax()), (box.xMax(), box.yMin(), box.xMax(), box.yMax())):
                fill(odb.Rect(*line), edge)
    mark = int(2 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            fill(odb.Rect(x - mark, y - mark, x + mark, y + mark), (220, 30, 30))
    write_png(sys.argv[2], width, height, pixels)
    print(f"plot_layout: {sys.argv[2]}, {width} x {height}")


if __name__ == "__main__":
    main()
