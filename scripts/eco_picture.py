# ----------------------------------------------------------------------
# eco_picture.py : the change order's region before and after, side by side
# ----------------------------------------------------------------------
#
#   openroad -python -exit scripts/eco_picture.py START.odb ECO.odb \
#       CELLS NETS MARGIN_UM OUT.png
#
# The window is the box of the change order's placed cells (CELLS, one
# name a line, as the physical stage writes them) grown by MARGIN_UM.
# Each panel draws the cells in grey, the named cells in orange and the
# wiring of the nets that the change order routed again (NETS, lines of
# "kind name" as its wire comparison writes them) on M1 to M4, from
# START.odb on the left and ECO.odb on the right. A named cell or net
# that is in neither database fails the script.

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import write_png  # noqa: E402

PANEL = 480
GAP = 12
CELL = (70, 70, 76)
NEW = (240, 150, 40)
COLOURS = {"M1": (60, 90, 200), "M2": (40, 170, 70), "M3": (210, 60, 60), "M4": (220, 200, 60)}


def fail(message):
    print(f"eco_picture: FAIL: {message}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_boxes(net):
    """Metal boxes of the net's wiring on M1 to M4, vias' landings
    included, as (layer, rect)."""
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    path_item = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path_item):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vx, vy = shape.getViaXY()
                for box in via.getBoxes():
                    name = box.getTechLayer().getName()
                    if name in COLOURS:
                        boxes.append((name, (vx + box.xMin(), vy + box.yMin(), vx + box.xMax(), vy + box.yMax())))
            elif shape.getTechLayer().getName() in COLOURS:
                boxes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return boxes


def paint(rows, origin, window, rect, colour, outline=False):
    x0, y0, x1, y1 = window
    scale = PANEL / (x1 - x0)
    left = max(0, int((rect[0] - x0) * scale))
    right = min(PANEL - 1, int((rect[2] - x0) * scale))
    top = max(0, int((y1 - rect[3]) * scale))
    bottom = min(PANEL - 1, int((y1 - rect[1]) * scale))
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            if not outline or y in (top, bottom) or x in (left, right):
                rows[y][origin + x] = colour


def main():
    if len(sys.argv) != 7:
        fail("usage: eco_picture.py START.odb ECO.odb CELLS NETS MARGIN_UM OUT.png")
    start_path, eco_path, cells_path, nets_path, margin, output = sys.argv[1:]
    cells = [line.strip() for line in open(cells_path) if line.strip()]
    nets = [line.split()[-1] for line in open(nets_path) if line.strip()]
    if not cells or not nets:
        fail("no cell or no net named")
    eco = load(eco_path)
    units = eco.getDbUnitsPerMicron()
    boxes = []
    for name in cells:
        inst = eco.findInst(name)
        if inst is None:
            fail(f"no cell {name} in {eco_path}")
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    reach = int(float(margin) * units)
    x0 = min(b[0] for b in boxes) - reach
    y0 = min(b[1] for b in boxes) - reach
    side = max(max(b[2] for b in boxes) + reach - x0, max(b[3] for b in boxes) + reach - y0)
    window = (x0, y0, x0 + side, y0 + side)
    rows = [[(16, 16, 20)] * (2 * PANEL + GAP) for _ in range(PANEL)]
    for row in rows:
        for column in range(PANEL, PANEL + GAP):
            row[column] = (255, 255, 255)
    counts = []
    for origin, block in ((0, load(start_path)), (PANEL + GAP, eco)):
        drawn = 0
        for inst in block.getInsts():
            box = inst.getBBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if rect[2] < window[0] or rect[0] > window[2] or rect[3] < window[1] or rect[1] > window[3]:
                continue
            if inst.getMaster().isFiller():
                continue
            paint(rows, origin, window, rect, NEW if inst.getName() in cells else CELL)
            if inst.getName() not in cells:
                paint(rows, origin, window, rect, (16, 16, 20), outline=True)
        found = 0
        for name in nets:
            net = block.findNet(name)
            if net is None:
                continue
            found += 1
            for layer in ("M1", "M2", "M3", "M4"):
                for box_layer, rect in wire_boxes(net):
                    if box_layer == layer:
                        paint(rows, origin, window, rect, COLOURS[layer])
                        drawn += 1
        counts.append((found, drawn))
    if counts[0][0] + counts[1][0] == 0:
        fail("none of the named nets is in either database")
    write_png(Path(output), rows)
    print(f"eco_picture: window {side / units:.2f} um from {x0 / units:.3f} {y0 / units:.3f}, nets found "
          f"{counts[0][0]} and {counts[1][0]}, wire shapes {counts[0][1]} and {counts[1][1]}, written to {output}")


main()
