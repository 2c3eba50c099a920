import struct
import sys
import zlib

import numpy
import odb

COLOURS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "logic": (120, 160, 220),
    "flop": (40, 150, 90),
    "buffer": (230, 170, 40),
    "clock": (200, 40, 40),
    "block": (150, 150, 150),
    "macro": (110, 70, 150),
    "pin": (0, 0, 0),
    "outline": (0, 0, 0),
}


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro" if name.startswith("fake") else "block"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if name.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if "clock" in inst.getName() or name.startswith("CKINV"):
        return "clock"
    return "logic"


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def congestion(block, pixels, scale):
    """Colours each global routing cell by its usage over its capacity,
    summed over the routing layers: white up to 40%, yellow at 70%, red at
    full and black above."""
    grid = block.getGCellGrid()
    die = block.getDieArea()
    height = pixels.shape[0]
    layers = [layer for layer in block.getTech().getLayers() if layer.getRoutingLevel() >= 2]
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            usage = sum(grid.getUsage(layer, i, j) for layer in layers)
            capacity = sum(grid.getCapacity(layer, i, j) for layer in layers)
            load = usage / capacity if capacity else 0.0
            if load > 1.0:
                colour = (0, 0, 0)
            elif load > 0.7:
                colour = (255, int(255 * (1.0 - load) / 0.3), 0)
            elif load > 0.4:
                colour = (255, 255, int(255 * (0.7 - load) / 0.3))
            else:
                colour = (255, 255, 255)
            x0 = int((xs[i] - die.xMin()) * scale)
            x1 = max(x0 + 1, int((xs[i + 1] - die.xMin()) * scale))
            y0 = int((die.yMax() - ys[j + 1]) * scale)
            y1 = max(y0 + 1, int((die.yMax() - ys[j]) * scale))
            pixels[max(0, y0):min(height, y1), max(0, x0):x1] = colour


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    mode = sys.argv[4] if len(sys.argv) > 4 else "cells"
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = COLOURS["background"]

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        pixels[max(0, y0):min(height, y1), max(0, x0):min(width, x1)] = colour

    if mode == "congestion":
        congestion(block, pixels, scale)
        write_png(picture, pixels)
        print(f"{picture}: {width} x {height} pixels")
        return

    fill(block.getCoreArea(), COLOURS["core"])
    order = ["block", "macro", "logic", "buffer", "flop", "clock"]
    insts = sorted(block.getInsts(), key=lambda i: order.index(kind(i)) if kind(i) else -1)
    for inst in insts:
        what = kind(inst)
        if what:
            fill(inst.getBBox(), COLOURS[what])
    for inst in insts:
        if kind(inst) in ("block", "macro"):
            box = inst.getBBox()
            for edge in (
                odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + 1),
                odb.Rect(box.xMin(), box.yMax() - 1, box.xMax(), box.yMax()),
                odb.Rect(box.xMin(), box.yMin(), box.xMin() + 1, box.yMax()),
                odb.Rect(box.xMax() - 1, box.yMin(), box.xMax(), box.yMax()),
            ):
                fill(edge, COLOURS["outline"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            fill(bpin.getBBox(), COLOURS["pin"])
    write_png(picture, pixels)
    print(f"{picture}: {width} x {height} pixels")


main()
