# ----------------------------------------------------------------------
# stack_picture.py : trunk pin wiring of two databases, side by side
# ----------------------------------------------------------------------
#
#   openroad -python -exit scripts/stack_picture.py LEFT.odb RIGHT.odb \
#       INSTANCE HALF_UM OUT.png
#
# Draws the clock trunk nets' wiring on M1 to M6 in a square window round
# INSTANCE, HALF_UM microns each way, from LEFT.odb and RIGHT.odb beside
# each other, with the trunk pins' boxes in grey. Layers are painted from
# M1 up, so an upper layer covers a lower one; cuts are white squares.

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import write_png  # noqa: E402

PANEL = 420
GAP = 12
COLOURS = {
    "pin": (110, 110, 110),
    "M1": (60, 90, 200),
    "M2": (40, 170, 70),
    "M3": (210, 60, 60),
    "M4": (220, 180, 40),
    "M5": (170, 80, 200),
    "M6": (60, 190, 200),
}
ORDER = ["pin", "M1", "M2", "M3", "M4", "M5", "M6"]


def fail(message):
    print(f"stack_picture: FAIL: {message}")
    sys.exit(1)


def trunk_nets(block):
    """Clock nets that drive a clock buffer or inverter, from the clk port."""
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        fail("no clk port")
    queue = [port.getNet()]
    seen = set()
    trunks = []
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        drives_buffer = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            buffer = master.startswith(("BUF", "HB", "INV"))
            gate = master.startswith("ICG") and iterm.getMTerm().getName() == "CLK"
            if buffer:
                loads = False
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        out_net = output.getNet()
                        if out_net.getBTerms() or any(load.isInputSignal() for load in out_net.getITerms()):
                            loads = True
                buffer = loads
                drives_buffer = drives_buffer or buffer
            if buffer or gate:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
        if drives_buffer:
            trunks.append(net)
    return trunks


def shapes(path, window):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    x0, y0, x1, y1 = window
    found = []

    def keep(layer, bx0, by0, bx1, by1):
        if (layer in COLOURS or layer == "cut") and bx1 > x0 and bx0 < x1 and by1 > y0 and by0 < y1:
            found.append((layer, bx0, by0, bx1, by1))

    for net in trunk_nets(block):
        for iterm in net.getITerms():
            pin = iterm.getBBox()
            keep("pin", pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax())
        wire = net.getWire()
        if wire is None:
            continue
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
                        layer = box.getTechLayer()
                        name = layer.getName()
                        kind = "cut" if layer.getType() == "CUT" else name
                        keep(kind, vx + box.xMin(), vy + box.yMin(), vx + box.xMax(), vy + box.yMax())
                else:
                    keep(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    return block, found


def draw(found, window, origin, rows):
    x0, y0, x1, y1 = window
    scale = PANEL / (x1 - x0)

    def fill(kind, bx0, by0, bx1, by1, colour):
        left = max(0, int((bx0 - x0) * scale))
        right = min(PANEL - 1, int((bx1 - x0) * scale))
        top = max(0, int((y1 - by1) * scale))
        bottom = min(PANEL - 1, int((y1 - by0) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                rows[row][origin + column] = colour

    for layer in ORDER:
        for kind, bx0, by0, bx1, by1 in found:
            if kind == layer:
                fill(kind, bx0, by0, bx1, by1, COLOURS[layer])
    for kind, bx0, by0, bx1, by1 in found:
        if kind == "cut":
            fill(kind, bx0, by0, bx1, by1, (245, 245, 245))


def main():
    if len(sys.argv) != 6:
        fail("usage: stack_picture.py LEFT.odb RIGHT.odb INSTANCE HALF_UM OUT.png")
    left_path, right_path, instance, half, output = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, left_path)
    block = db.getChip().getBlock()
    inst = block.findInst(instance)
    if inst is None:
        fail(f"no instance {instance} in {left_path}")
    box = inst.getBBox()
    units = block.getDbUnitsPerMicron()
    reach = int(float(half) * units)
    cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    window = (cx - reach, cy - reach, cx + reach, cy + reach)
    rows = [[(16, 16, 20)] * (2 * PANEL + GAP) for _ in range(PANEL)]
    for row in rows:
        for column in range(PANEL, PANEL + GAP):
            row[column] = (255, 255, 255)
    counts = []
    for origin, path in ((0, left_path), (PANEL + GAP, right_path)):
        _, found = shapes(path, window)
        if not found:
            fail(f"no trunk shape round {instance} in {path}")
        draw(found, window, origin, rows)
        counts.append(len(found))
    write_png(Path(output), rows)
    print(f"stack_picture: {instance}, window {2 * float(half):.2f} um, shapes {counts[0]} and {counts[1]}, written to {output}")


main()
