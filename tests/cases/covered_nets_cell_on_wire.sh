#!/usr/bin/env bash
# ----------------------------------------------------------------------
# covered_nets_cell_on_wire.sh : new cell moved onto held wires
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/eco1/final.odb}
cells=${2:-$(dirname "$database")/eco_place_cells.txt}

for file in "$database" "$cells"; do
  [ -f "$file" ] || { echo "case covered_nets_cell_on_wire: $file not found"; exit 1; }
done
database=$(realpath "$database")
cells=$(realpath "$cells")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copies of the routed change order: one with a patch of a held net drawn
# on a new cell's pin, one with a new cell moved onto a held wire, and
# the second again without filler for the placement of clear_sites.py
cat > "$work/move.py" <<'PY'
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.environ["CASE_ROOT"], "eco"))
import covered_nets

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_SOURCE"])
block = db.getChip().getBlock()
spacing = covered_nets.layer_spacing(db.getTech())
names = covered_nets.read_names(os.environ["CASE_CELLS"])
cells = [block.findInst(name) for name in names]
if not cells or None in cells:
    raise SystemExit("case covered_nets_cell_on_wire: a listed cell is not in the database")

row = block.getRows()[0]
site, height = row.getSite().getWidth(), row.getBBox().dy()
reach = 40 * site
x_low = min(inst.getBBox().xMin() for inst in cells) - reach - height
x_high = max(inst.getBBox().xMax() for inst in cells) + reach + height
y_low = min(inst.getBBox().yMin() for inst in cells) - 4 * height
y_high = max(inst.getBBox().yMax() for inst in cells) + 4 * height
by_row = {}
for net in covered_nets.held_nets(block, cells, []):
    for shape in covered_nets.wire_shapes(net):
        if shape[1] < x_high and shape[3] > x_low and shape[2] < y_high and shape[4] > y_low:
            for index in range(shape[2] // height, shape[4] // height + 1):
                by_row.setdefault(index, []).append((*shape, net.getName()))


def touched(boxes, kind):
    margin = covered_nets.reach_of(spacing)
    x0 = min(box[1] for box in boxes) - margin
    x1 = max(box[3] for box in boxes) + margin
    y0 = min(box[2] for box in boxes) - margin
    y1 = max(box[4] for box in boxes) + margin
    local = [shape for index in range(y0 // height, y1 // height + 1) for shape in by_row.get(index, [])
             if shape[5] == kind and shape[1] < x1 and shape[3] > x0 and shape[2] < y1 and shape[4] > y0]
    return sorted({shape[6] for shape in local if any(covered_nets.close(spacing, box, shape) for box in boxes)})


# A cell moved to the nearest site of its own row or the three rows each
# side where it lies on a held wire
found = None
for inst in sorted(cells, key=lambda item: item.getName()):
    master = inst.getMaster()
    boxes = covered_nets.master_boxes(master)
    x, y = inst.getLocation()
    orient = inst.getOrient()
    sites = sorted((abs(dx) * site + abs(dy) * height, dx, dy) for dx in range(-40, 41) for dy in range(-3, 4))
    for distance, dx, dy in sites:
        placed_orient = orient if dy % 2 == 0 else {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}[orient]
        placed = covered_nets.placed_boxes(master, boxes, x + dx * site, y + dy * height, placed_orient)
        wires = touched(placed, "wire")
        if wires:
            found = (inst, x + dx * site, y + dy * height, placed_orient, wires[0])
            break
    if found:
        break
if found is None:
    raise SystemExit("case covered_nets_cell_on_wire: no site near the new cells over a held wire")


def plain_ops(net):
    code = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    ops = []
    op = decoder.next()
    while op != code.END_DECODE:
        if op == code.PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif op == code.POINT:
            ops.append(("point", tuple(decoder.getPoint())))
        elif op == code.POINT_EXT:
            ops.append(("point", tuple(decoder.getPoint_ext())))
        elif op == code.VIA:
            ops.append(("via", decoder.getVia()))
        elif op == code.TECH_VIA:
            ops.append(("techvia", decoder.getTechVia()))
        elif op == code.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif op == code.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        else:
            return None
        op = decoder.next()
    return ops


# A patch of the nearest held net with plain paths (no patch, no
# junction), drawn by the router's form (a path of one point and a
# rectangle) on the first M1 box of a signal pin of a new cell that
# stays where it was placed
patched = None
for inst in sorted(cells, key=lambda item: item.getName()):
    pins = [box for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()
            for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()
            if box.getTechLayer().getName() == "M1"]
    if not pins:
        continue
    master = inst.getMaster()
    pin_box = covered_nets.placed_boxes(master, [("M1", pins[0].xMin(), pins[0].yMin(), pins[0].xMax(),
                                                   pins[0].yMax())], *inst.getLocation(), inst.getOrient())[0]
    px, py = (pin_box[1] + pin_box[3]) // 2, (pin_box[2] + pin_box[4]) // 2
    nearby = sorted({(abs(shape[1] - px) + abs(shape[2] - py), shape[6]) for index in by_row for shape in by_row[index]})
    for distance, name in nearby:
        net = block.findNet(name)
        ops = plain_ops(net)
        if ops:
            patched = (inst, net, ops, px, py)
            break
    if patched:
        break
if patched is None:
    raise SystemExit("case covered_nets_cell_on_wire: no held net with plain paths near the new cells")

def write_wire(net, ops, patch=None):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for op in ops:
        if op[0] == "path":
            encoder.newPath(op[1], op[2])
        elif op[0] == "point":
            encoder.addPoint(*op[1])
        elif op[0] == "via":
            encoder.addVia(op[1])
        elif op[0] == "techvia":
            encoder.addTechVia(op[1])
        elif op[0] == "iterm":
            encoder.addITerm(op[1])
        elif op[0] == "bterm":
            encoder.addBTerm(op[1])
    if patch:
        layer, x, y, half = patch
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(-half, -half, half, half)
    encoder.end()


work = os.environ["CASE_WORK"]
inst, net, ops, px, py = patched
m1 = db.getTech().findLayer("M1")
write_wire(net, ops, (m1, px, py, m1.getWidth() // 2))
odb.write_db(db, os.path.join(work, "on_patch.odb"))
print(f"case covered_nets_cell_on_wire: {inst.getName()} on the patch of {net.getName()} at {px / 1000:.3f} {py / 1000:.3f}")
write_wire(net, ops)

inst, x, y, orient, name = found
inst.setOrient(orient)
inst.setLocation(x, y)
odb.write_db(db, os.path.join(work, "on_wire.odb"))
print(f"case covered_nets_cell_on_wire: {inst.getName()} on the wire of {name} at {x / 1000:.3f} {y / 1000:.3f}")
for filler in [item for item in block.getInsts() if item.getMaster().isFiller()]:
    odb.dbInst.destroy(filler)
odb.write_db(db, os.path.join(work, "on_wire_unfilled.odb"))
PY
CASE_ROOT=$root CASE_SOURCE=$database CASE_CELLS=$cells CASE_WORK=$work \
  timeout 900 openroad -python -no_splash -exit "$work/move.py" > "$work/move.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ "$(grep -c '^case covered_nets_cell_on_wire: .* on the .* of ' "$work/move.log")" -ne 2 ]; then
  tail -5 "$work/move.log"
  echo "case covered_nets_cell_on_wire: could not write the copies"
  exit 1
fi
grep '^case covered_nets_cell_on_wire: ' "$work/move.log"
wire_net=$(sed -n 's/^case covered_nets_cell_on_wire: .* on the wire of \(.*\) at .*/\1/p' "$work/move.log")
patch_net=$(sed -n 's/^case covered_nets_cell_on_wire: .* on the patch of \(.*\) at .*/\1/p' "$work/move.log")

run() {
  timeout 900 openroad -python -no_splash -exit "$@" 2>&1 | grep -v '^\[WARNING ORD-0039\]'
  return "${PIPESTATUS[0]}"
}
covered() {
  run "$root/eco/covered_nets.py" "$1" "$cells" "$work/covered.txt"
}

# The routed change order as built passes
output=$(covered "$database")
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q '^covered_nets: PASS' <<< "$output"; then
  echo "case covered_nets_cell_on_wire: FAIL: covered_nets did not pass the change order as built"
  exit 1
fi

# A cell on a held wire must fail, and name the net
output=$(covered "$work/on_wire.odb")
status=$?
echo "$output"
if [ $status -ne 1 ] || ! grep -q '^covered_nets: FAIL' <<< "$output" || ! grep -qxF "$wire_net" "$work/covered.txt"; then
  echo "case covered_nets_cell_on_wire: FAIL: covered_nets did not fail a cell on the wire of $wire_net"
  exit 1
fi

# A cell near a held patch alone must fail too
output=$(covered "$work/on_patch.odb")
status=$?
echo "$output"
if [ $status -ne 1 ] || ! grep -qF "  $patch_net: patch on" <<< "$output"; then
  echo "case covered_nets_cell_on_wire: FAIL: covered_nets did not fail a cell on the patch of $patch_net"
  exit 1
fi

# clear_sites keeps the cell on the wire with no room to move, so that
# covered_nets still names the net for the stage to clear, and with room
# moves the cell to a site that covered_nets passes
: > "$work/cleared.txt"
output=$(run "$root/eco/clear_sites.py" "$work/on_wire_unfilled.odb" "$work/kept.odb" "$cells" "$work/cleared.txt" --reach 0)
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q "^clear_sites: PASS, 1 cells kept at the placer's site" <<< "$output"; then
  echo "case covered_nets_cell_on_wire: FAIL: clear_sites did not keep the cell without room to move"
  exit 1
fi
output=$(covered "$work/kept.odb")
status=$?
echo "$output"
if [ $status -ne 1 ] || ! grep -qxF "$wire_net" "$work/covered.txt"; then
  echo "case covered_nets_cell_on_wire: FAIL: covered_nets did not name $wire_net under the kept cell"
  exit 1
fi
output=$(run "$root/eco/clear_sites.py" "$work/on_wire_unfilled.odb" "$work/cleared.odb" "$cells" "$work/cleared.txt")
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q '^clear_sites: PASS' <<< "$output"; then
  echo "case covered_nets_cell_on_wire: FAIL: clear_sites did not find a clear site"
  exit 1
fi
output=$(covered "$work/cleared.odb")
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q '^covered_nets: PASS' <<< "$output"; then
  echo "case covered_nets_cell_on_wire: FAIL: covered_nets did not pass the cell that clear_sites moved"
  exit 1
fi
echo "case covered_nets_cell_on_wire: covered_nets failed the cell on a held wire and on a held patch as expected"
