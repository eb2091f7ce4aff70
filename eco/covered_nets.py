# ----------------------------------------------------------------------
# covered_nets.py : held nets with lower metal over the placed cells
# ----------------------------------------------------------------------
#
#   openroad -python -exit eco/covered_nets.py IN.odb CELLS_FILE OUT_FILE \
#       [CLEARED_FILE]
#
# Writes, one name a line, every routed signal net that has a wire, a via
# landing or a router's patch on M1 or M2 within the layer's spacing of a
# pin or obstruction shape of a cell named in CELLS_FILE. The nets of
# those cells and the nets named in CLEARED_FILE are routed again anyway
# and are not read. Every other net is held as FIXED through the route,
# where it would stay on the cell's own metal, and the detailed router
# does not mark a clash between two fixed shapes (run 19's first change
# order: seven shorts on M2 that sign-off's routing and lvs checks found
# and the router had not). The script exits with status 1 when it names
# a net.

import sys

import odb

LAYERS = ("M1", "M2")


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


# ----------------------------------------------------------------------
# Cell shapes
# ----------------------------------------------------------------------

def master_boxes(master):
    """Pin and obstruction boxes of a master on M1 and M2, unplaced."""
    boxes = []
    geometry = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            geometry.extend(mpin.getGeometry())
    for box in geometry:
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in LAYERS:
            boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def placed_boxes(master, boxes, x, y, orient):
    """Master boxes at a location (lower left corner) and orientation."""
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"covered_nets: {master.getName()} cannot take orientation {orient}")
    width, height = master.getWidth(), master.getHeight()
    placed = []
    for layer, x0, y0, x1, y1 in boxes:
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        placed.append((layer, x + x0, y + y0, x + x1, y + y1))
    return placed


def cell_shapes(inst):
    master = inst.getMaster()
    x, y = inst.getLocation()
    return placed_boxes(master, master_boxes(master), x, y, inst.getOrient())


# ----------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------

def patches(net):
    """The router's patches as (layer, x0, y0, x1, y1). The path iterator
    skips them, so each patch's layer and point come from the decoder
    and its four offsets from the wire's own operands (opcode 14)."""
    wire = net.getWire()
    offsets = []
    index = 0
    while index < wire.length():
        if (wire.getOpcode(index) & 31) == 14:
            offsets.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    if not offsets:
        return []

    code = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    point = None
    op = decoder.next()
    while op != code.END_DECODE:
        if op == code.POINT:
            point = tuple(decoder.getPoint())[:2]
        elif op == code.POINT_EXT:
            point = tuple(decoder.getPoint_ext())[:2]
        elif op in (code.PATH, code.JUNCTION, code.SHORT, code.VWIRE):
            point = None
        elif op == code.RECT:
            if point is None or len(found) >= len(offsets):
                raise SystemExit(f"covered_nets: {net.getName()} has a patch that cannot be placed")
            dx0, dy0, dx1, dy1 = offsets[len(found)]
            x, y = point
            found.append((decoder.getLayer().getName(), x + min(dx0, dx1), y + min(dy0, dy1),
                          x + max(dx0, dx1), y + max(dy0, dy1)))
        op = decoder.next()
    if len(found) != len(offsets):
        raise SystemExit(f"covered_nets: {net.getName()} has {len(offsets)} patch operands and {len(found)} patches")
    return found


def wire_shapes(net, with_patches=True):
    """Wires, via landings and patches of a net on M1 and M2, as
    (layer, x0, y0, x1, y1, kind) with kind "wire" or "patch"."""
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vx, vy = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in LAYERS:
                        shapes.append((layer.getName(), vx + box.xMin(), vy + box.yMin(),
                                       vx + box.xMax(), vy + box.yMax(), "wire"))
            else:
                layer = shape.getTechLayer().getName()
                if layer in LAYERS:
                    shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "wire"))
    if with_patches:
        for layer, x0, y0, x1, y1 in patches(net):
            if layer in LAYERS:
                shapes.append((layer, x0, y0, x1, y1, "patch"))
    return shapes


def held_nets(block, cells, cleared):
    """Routed signal nets that the route keeps: not special, not on the
    placed cells and not cleared."""
    skipped = set(cleared)
    for inst in cells:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                skipped.add(iterm.getNet().getName())
    return [net for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None and net.getName() not in skipped]


# Two shapes side by side must keep the layer's spacing, and two that
# face each other only across a corner its corner spacing, measured as
# the larger of the two gaps (0.020 um on M2). A held via landing 0.018
# um above and 0.011 um beside a new register's M2 obstruction broke it
# on the change order's trial on run 19, which the spacing alone passed.
CORNER = {"M1": 0.018, "M2": 0.020}


def layer_spacing(tech):
    units = tech.getDbUnitsPerMicron()
    return {name: (tech.findLayer(name).getSpacing(), round(CORNER[name] * units)) for name in LAYERS}


def reach_of(spacing):
    return max(max(rule) for rule in spacing.values())


def close(spacing, cell_box, wire_box):
    """A wire box on the cell box's layer within spacing, or within
    corner spacing where the two face each other across a corner."""
    layer, x0, y0, x1, y1 = cell_box
    if wire_box[0] != layer:
        return False
    side, corner = spacing[layer]
    gap_x = max(wire_box[1] - x1, x0 - wire_box[3])
    gap_y = max(wire_box[2] - y1, y0 - wire_box[4])
    if gap_x < 0 or gap_y < 0:
        return max(gap_x, gap_y) < side
    return max(gap_x, gap_y) < corner


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: covered_nets.py IN.odb CELLS_FILE OUT_FILE [CLEARED_FILE]")
    source, cells_file, output = sys.argv[1:4]
    cleared = read_names(sys.argv[4]) if len(sys.argv) == 5 else []
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    if db.getChip() is None:
        raise SystemExit(f"covered_nets: no design in {source}")
    block = db.getChip().getBlock()
    spacing = layer_spacing(db.getTech())

    names = read_names(cells_file)
    cells = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"covered_nets: no cell {name}")
        cells.append(inst)
    boxes = [box for inst in cells for box in cell_shapes(inst)]
    x_low = min(box[1] for box in boxes) - reach_of(spacing)
    x_high = max(box[3] for box in boxes) + reach_of(spacing)

    nets = held_nets(block, cells, cleared)
    covered = {}
    patch_count = 0
    for net in nets:
        shapes = wire_shapes(net)
        patch_count += sum(1 for shape in shapes if shape[5] == "patch")
        for shape in shapes:
            if shape[3] <= x_low or shape[1] >= x_high:
                continue
            for box in boxes:
                if close(spacing, box, shape):
                    covered.setdefault(net.getName(), shape)
                    break
            if net.getName() in covered:
                break

    with open(output, "w") as handle:
        for name in sorted(covered):
            handle.write(name + "\n")
    print(f"covered_nets: {len(covered)} nets over {len(cells)} placed cells ({len(boxes)} shapes), "
          f"{len(nets)} held nets read with {patch_count} patches on M1 and M2")
    for name in sorted(covered):
        layer, x0, y0, x1, y1, kind = covered[name]
        print(f"  {name}: {kind} on {layer} at {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f}")
    if covered:
        print(f"covered_nets: FAIL ({len(covered)} held nets within spacing of the placed cells)")
        sys.exit(1)
    print("covered_nets: PASS (no held net within spacing of the placed cells)")


if __name__ == "__main__":
    main()
