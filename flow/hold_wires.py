# ----------------------------------------------------------------------
# hold_wires.py : give the routed nets' wiring the FIXED or ROUTED type
# ----------------------------------------------------------------------
#
#   openroad -python -exit flow/hold_wires.py IN.odb OUT.odb FIXED|ROUTED \
#       [NAMES_FILE]
#
# The detailed router reads a net whose wiring starts with a FIXED path as
# fixed, and neither rips it up nor routes it again, while it keeps the
# net's pins; a special net, the other form of holding a net, lost its
# pins to the router and left the nets of the held nets' cells without
# access (DRT-0218). The router writes each segment as a path of its own,
# so each path is written again with the new type, shape for shape. With
# no names file, every net with wiring is given the type (after the trunk
# stage these are the trunk nets only); with one, the nets it names, one
# name a line. The script fails on a path form it does not copy (a
# junction), on a net it cannot find, and on any net whose shapes,
# patches or terminals differ after the copy.

import sys

import odb


def patches(wire):
    """The router's patches in order, as four offsets each (opcode 14)."""
    rects = []
    index = 0
    while index < wire.length():
        if (wire.getOpcode(index) & 31) == 14:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return rects


def decode(net):
    """The wiring's operations, in order."""
    wire = net.getWire()
    rects = patches(wire)
    code = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    op = decoder.next()
    while op != code.END_DECODE:
        if op == code.PATH:
            ops.append(("path", decoder.getLayer()))
        elif op in (code.JUNCTION, code.SHORT, code.VWIRE):
            raise SystemExit(f"hold_wires: {net.getName()} has a path form that is not copied ({op})")
        elif op == code.POINT:
            ops.append(("point", tuple(decoder.getPoint())))
        elif op == code.POINT_EXT:
            ops.append(("point", tuple(decoder.getPoint_ext())))
        elif op == code.VIA:
            ops.append(("via", decoder.getVia()))
        elif op == code.TECH_VIA:
            ops.append(("techvia", decoder.getTechVia()))
        elif op == code.RECT:
            if not rects:
                raise SystemExit(f"hold_wires: {net.getName()}: more patches decoded than stored")
            ops.append(("rect", rects.pop(0)))
        elif op == code.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif op == code.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        elif op == code.RULE:
            ops.append(("rule", decoder.getRule()))
        else:
            raise SystemExit(f"hold_wires: {net.getName()}: unknown operation {op}")
        op = decoder.next()
    if rects:
        raise SystemExit(f"hold_wires: {net.getName()}: {len(rects)} patches not decoded")
    return ops


def encode(net, ops, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    index = 0
    while index < len(ops):
        kind, value = ops[index]
        if kind == "path":
            if index + 1 < len(ops) and ops[index + 1][0] == "rule":
                encoder.newPath(value, wire_type, ops[index + 1][1])
                index += 1
            else:
                encoder.newPath(value, wire_type)
        elif kind == "point":
            encoder.addPoint(*value)
        elif kind == "via":
            encoder.addVia(value)
        elif kind == "techvia":
            encoder.addTechVia(value)
        elif kind == "rect":
            encoder.addRect(*value)
        elif kind == "iterm":
            encoder.addITerm(value)
        elif kind == "bterm":
            encoder.addBTerm(value)
        else:
            raise SystemExit(f"hold_wires: {net.getName()}: a rule with no path before it")
        index += 1
    encoder.end()


def signature(net):
    """Shapes, patches and terminals of the wiring, for the comparison."""
    wire = net.getWire()
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), tuple(shape.getViaXY())))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    terms = [(kind, value.getId()) for kind, value in decode(net) if kind in ("iterm", "bterm")]
    return sorted(shapes), patches(wire), sorted(terms)


def wire_types(net):
    code = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    types = set()
    op = decoder.next()
    while op != code.END_DECODE:
        if op == code.PATH:
            types.add(decoder.getWireType())
        op = decoder.next()
    return types


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[3] not in ("FIXED", "ROUTED"):
        raise SystemExit("usage: hold_wires.py IN.odb OUT.odb FIXED|ROUTED [NAMES_FILE]")
    source, target, wire_type = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            names = [line.strip() for line in handle if line.strip()]
        nets = []
        for name in names:
            net = block.findNet(name)
            if net is None:
                raise SystemExit(f"hold_wires: no net {name}")
            if net.getWire() is None:
                raise SystemExit(f"hold_wires: {name} has no wiring")
            nets.append(net)
    else:
        nets = [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]
    if not nets:
        raise SystemExit("hold_wires: no net with wiring")
    changed = 0
    for net in nets:
        if net.isSpecial():
            raise SystemExit(f"hold_wires: {net.getName()} is a special net")
        before = signature(net)
        if wire_types(net) != {wire_type}:
            changed += 1
        encode(net, decode(net), wire_type)
        if signature(net) != before:
            raise SystemExit(f"hold_wires: {net.getName()} changed its shapes in the copy")
        if wire_types(net) != {wire_type}:
            raise SystemExit(f"hold_wires: {net.getName()} is not {wire_type} after the copy")
    odb.write_db(db, target)
    print(f"hold_wires: {len(nets)} nets {wire_type}, {changed} of them changed type")


main()
