# ----------------------------------------------------------------------
# wire_changes.py : nets whose wiring differs between two databases
# ----------------------------------------------------------------------

import sys

import odb


def patches(wire):
    rects = []
    index = 0
    while index < wire.length():
        if (wire.getOpcode(index) & 31) == 14:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return sorted(rects)


# Shapes are sorted, so that a wire written in another order or with
# another wire type is no change
def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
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
                shapes.append(("via", via.getName(), *shape.getViaXY()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return sorted(shapes), patches(wire)


def wire_types(net):
    code = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    types = set()
    op = decoder.next()
    while op != code.END_DECODE:
        if op in (code.PATH, code.JUNCTION, code.SHORT, code.VWIRE):
            types.add(decoder.getWireType())
        op = decoder.next()
    return types


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"wire_changes: no design in {path}")
    return {net.getName(): net for net in chip.getBlock().getNets() if not net.isSpecial()}


def main():
    if len(sys.argv) not in (4, 5, 6):
        raise SystemExit("usage: wire_changes.py START.odb ECO.odb REPORT [ALLOWED_FILE [TYPES_FILE]]")
    start_file, eco_file, report = sys.argv[1:4]
    allowed = set(read_lines(sys.argv[4])) if len(sys.argv) > 4 else None
    recorded = []
    if len(sys.argv) > 5:
        for line in read_lines(sys.argv[5]):
            fields = line.split(" ", 1)
            if len(fields) != 2 or fields[0] not in ("ROUTED", "FIXED"):
                raise SystemExit(f"wire_changes: unreadable line in {sys.argv[5]}: {line}")
            recorded.append(fields)
    start = load(start_file)
    eco = load(eco_file)

    rows = []
    for name in sorted(set(start) | set(eco)):
        before = signature(start[name]) if name in start else None
        after = signature(eco[name]) if name in eco else None
        if before is None and after is None:
            continue
        if name not in eco:
            rows.append(("start_only", name))
        elif name not in start:
            rows.append(("eco_only", name))
        elif before != after:
            rows.append(("changed", name))

    with open(report, "w") as handle:
        for kind, name in rows:
            handle.write(f"{kind} {name}\n")
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("changed", "start_only", "eco_only")}
    print(f"wire_changes: {len(start)} nets in the start, {len(eco)} in the change order, "
          f"{len(rows)} with other wiring ({counts['changed']} changed, {counts['start_only']} only in the start, "
          f"{counts['eco_only']} only in the change order)")
    if allowed is None:
        return
    outside = [(kind, name) for kind, name in rows if name not in allowed]
    for kind, name in outside:
        print(f"  {name}: {kind.replace('_', ' ')}, not in the allowed list")

    # Wire types recorded before the route, one "TYPE name" a line
    retyped = []
    for wire_type, name in recorded:
        net = eco.get(name)
        found = sorted(wire_types(net)) if net is not None and net.getWire() is not None else ["no wire"]
        if found != [wire_type]:
            retyped.append(name)
            print(f"  {name}: wire type {'/'.join(found)}, recorded {wire_type}")
    if recorded:
        print(f"wire_changes: {len(recorded) - len(retyped)} of {len(recorded)} nets have their recorded wire type")

    if outside or retyped:
        print(f"wire_changes: FAIL ({len(outside)} nets outside the allowed list of {len(allowed)} have other wiring, "
              f"{len(retyped)} nets lost their recorded wire type)")
        sys.exit(1)
    print(f"wire_changes: PASS ({len(rows)} nets with other wiring, all in the allowed list of {len(allowed)})")


main()
