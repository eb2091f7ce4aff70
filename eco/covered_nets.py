# ----------------------------------------------------------------------
# covered_nets.py : routed nets with lower metal over the placed cells
# ----------------------------------------------------------------------
#
#   openroad -python -exit eco/covered_nets.py IN.odb CELLS_FILE OUT_FILE
#
# Writes, one name a line, every routed signal net that has a wire or a
# via landing on M1 or M2 within the layer's spacing of a pin or
# obstruction shape of a cell named in CELLS_FILE. The change order places its cells on sites that the
# start's wires may cross; such a net must be routed again, since held
# as FIXED it stays where it shorts the cell's own metal, and the
# detailed router does not mark a clash between two fixed shapes
# (run 19's first change order: seven shorts on M2 that sign-off's
# routing and lvs checks found and the router had not).

import sys

import odb

LAYERS = ("M1", "M2")


def cell_shapes(inst):
    """The cell's pin and obstruction shapes on M1 and M2, placed."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x, y = inst.getLocation()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"covered_nets: {inst.getName()} has orientation {orient}")

    def place(box):
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        return (box.getTechLayer().getName(), x + x0, y + y0, x + x1, y + y1)

    shapes = []
    geometry = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            geometry.extend(mpin.getGeometry())
    for box in geometry:
        if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS:
            shapes.append(place(box))
    return shapes


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: covered_nets.py IN.odb CELLS_FILE OUT_FILE")
    source, cells_file, output = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    spacing = {name: tech.findLayer(name).getSpacing() for name in LAYERS}

    with open(cells_file) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    boxes = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"covered_nets: no cell {name}")
        boxes.extend(cell_shapes(inst))

    def covers(layer, x0, y0, x1, y1):
        reach = spacing[layer]
        for shape_layer, bx0, by0, bx1, by1 in boxes:
            if shape_layer == layer and x0 < bx1 + reach and x1 > bx0 - reach and y0 < by1 + reach and y1 > by0 - reach:
                return True
        return False

    own = set()
    for name in names:
        for iterm in block.findInst(name).getITerms():
            if iterm.getNet() is not None:
                own.add(iterm.getNet().getName())

    covered = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in own:
            continue
        found = False
        paths.begin(net.getWire())
        while not found and paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    vx, vy = shape.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in LAYERS and covers(
                                layer.getName(), vx + box.xMin(), vy + box.yMin(), vx + box.xMax(), vy + box.yMax()):
                            found = True
                            break
                else:
                    layer = shape.getTechLayer().getName()
                    if layer in LAYERS and covers(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                        found = True
                if found:
                    break
        if found:
            covered.append(net.getName())

    with open(output, "w") as handle:
        for name in sorted(covered):
            handle.write(name + "\n")
    print(f"covered_nets: {len(covered)} nets over {len(names)} placed cells ({len(boxes)} shapes): {' '.join(sorted(covered))}")


main()
