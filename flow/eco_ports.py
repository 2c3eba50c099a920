# The ECO's detailed routing can rip up a port's net and route it again
# without the piece that reaches the port, and report no violation. Such a
# net loses its wires and is routed again in a resumed session.
import os
import sys

import odb

build = os.environ["BUILD_DIR"]
stage = os.environ["TO"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/{stage}.odb")
block = db.getChip().getBlock()


def overlaps(box, layer, rects):
    return any(name == layer and box.xMin() <= x1 and x0 <= box.xMax() and box.yMin() <= y1 and y0 <= box.yMax()
               for name, x0, y0, x1, y1 in rects)


def wire_rects(wire):
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    rects.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                rects.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return rects


detached = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.isSpecial() or net.getWire() is None or len(net.getITerms()) == 0:
        continue
    pins = [(box, box.getTechLayer().getName()) for pin in bterm.getBPins() for box in pin.getBoxes()]
    # A port that abuts a partition's pin is joined without wire.
    cells = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    if any(cell.xMin() <= box.xMax() and box.xMin() <= cell.xMax() and cell.yMin() <= box.yMax() and
           box.yMin() <= cell.yMax() for cell in cells for box, _ in pins):
        continue
    rects = wire_rects(net.getWire())
    if not any(overlaps(box, layer, rects) for box, layer in pins):
        detached.append(net)

for net in detached:
    print(f"eco: {net.getName()} no longer reaches its port; its wires are taken off for a new route")
    odb.dbWire_destroy(net.getWire())
if detached:
    odb.write_db(db, f"{build}/{stage}_resume.odb")
    sys.stdout.flush()
    os._exit(1)
print("eco: every routed port net reaches its port")
