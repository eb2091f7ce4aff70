#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stacks_patch_joint.sh : extractor-order check on a patch-only joint
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/8_trunk.odb}

[ -f "$database" ] || { echo "case stacks_patch_joint: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy with one M5 wire cut and the cut covered by a patch
# The longest single vertical M5 wire of the first trunk net by name
# that has one of 0.4 um or more loses 48 nm at its middle, and an M5
# patch 24 nm wide and 96 nm long covers the gap. The metal still joins,
# but the extractor joins wires through wires and vias only, as on 5 of
# the 11 trunk nets of the twelfth trunk trial that its extraction left
# in pieces, where a stack met the router's M5 through a patch.
cat > "$work/patch_joint.py" <<'PY'
import os
import sys

import odb

sys.path.insert(0, os.environ["CASE_ROOT"] + "/flow")
from stacks import decode_paths, trunk_nets

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_SOURCE"])
block = db.getChip().getBlock()
trunks = sorted(trunk_nets(block), key=lambda net: net.getName())
if not trunks:
    raise SystemExit("no trunk net")
chosen = None
for net in trunks:
    paths = decode_paths(net)
    for index, path in enumerate(paths):
        steps = [step for step in path[1:] if step[0] != "rule"]
        if path[0][1][0].getName() != "M5" or len(steps) != 2 or any(kind != "point" for kind, value in steps):
            continue
        (x0, y0), (x1, y1) = steps[0][1][:2], steps[1][1][:2]
        if x0 == x1 and abs(y1 - y0) >= 400 and (chosen is None or abs(y1 - y0) > chosen[1]):
            chosen = (index, abs(y1 - y0), x0, min(y0, y1), max(y0, y1))
    if chosen is not None:
        break
if chosen is None:
    raise SystemExit("no trunk net has a single vertical M5 wire of 0.4 um or more")
index, length, x, low, high = chosen
middle = (low + high) // 2
head, rule = paths[index][0], [step for step in paths[index][1:] if step[0] == "rule"]
layer, wire_type = head[1]
encoder = odb.dbWireEncoder()
encoder.begin(net.getWire())
for number, path in enumerate(paths):
    if number == index:
        continue
    steps = path[1:]
    if steps and steps[0][0] == "rule":
        encoder.newPath(path[0][1][0], str(path[0][1][1]), steps[0][1])
        steps = steps[1:]
    else:
        encoder.newPath(path[0][1][0], str(path[0][1][1]))
    for kind, value in steps:
        if kind == "point":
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
for start, end in ((low, middle - 24), (middle + 24, high)):
    if rule:
        encoder.newPath(layer, str(wire_type), rule[0][1])
    else:
        encoder.newPath(layer, str(wire_type))
    encoder.addPoint(x, start)
    encoder.addPoint(x, end)
encoder.newPath(layer, str(wire_type))
encoder.addPoint(x, middle)
encoder.addRect(-12, -48, 12, 48)
encoder.end()
odb.write_db(db, os.environ["CASE_WORK"] + "/patch_joint.odb")
print(f"case stacks_patch_joint: {net.getName()} M5 cut at {x / 1000:.3f} {middle / 1000:.3f}")
PY
CASE_ROOT=$root CASE_SOURCE=$database CASE_WORK=$work \
  timeout 600 openroad -no_init -no_splash -exit -python "$work/patch_joint.py" > "$work/patch_joint.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case stacks_patch_joint: .* M5 cut at ' "$work/patch_joint.log"; then
  tail -5 "$work/patch_joint.log"
  echo "case stacks_patch_joint: could not write the copy with a patch-only joint"
  exit 1
fi
net=$(sed -n 's/^case stacks_patch_joint: \(.*\) M5 cut at .*/\1/p' "$work/patch_joint.log")
grep '^case stacks_patch_joint: ' "$work/patch_joint.log"

# The database itself must pass
output=$(timeout 600 openroad -no_init -no_splash -exit -python "$root/flow/stacks.py" check "$database" 2>&1)
status=$?
grep '^stacks: \(connectivity\|wiring\)' <<< "$output"
if [ $status -ne 0 ] || ! grep -q '^stacks: wiring in the extractor.s order, [0-9]* trunk nets, 0 in more than one piece$' <<< "$output"; then
  echo "case stacks_patch_joint: FAIL: the check did not pass the database"
  exit 1
fi

# The copy must fail the extractor's order on the net
output=$(timeout 600 openroad -no_init -no_splash -exit -python "$root/flow/stacks.py" check "$work/patch_joint.odb" 2>&1)
status=$?
grep '^stacks: \(connectivity\|wiring\)\|^stacks:   pieces' <<< "$output"
if [ $status -ne 1 ] || ! grep -qF "stacks:   pieces $net starts at " <<< "$output"; then
  echo "case stacks_patch_joint: FAIL: the check did not find $net in two pieces"
  exit 1
fi
echo "case stacks_patch_joint: the check failed the copy as expected"
