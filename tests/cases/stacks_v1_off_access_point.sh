#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stacks_v1_off_access_point.sh : stack check on a V1 off its access points
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/8_trunk.odb}

[ -f "$database" ] || { echo "case stacks_v1_off_access_point: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy with one V1 moved off its access point
# The first VIA12 path of the first trunk net by name is moved 5 nm along
# x, still on the pin's M1 but on none of its access points, which stand
# on the tracks. That is the form of the stack that stopped a full route
# on DRT-1231, where the V1 stood 9 nm from the nearest access point.
cat > "$work/off_point.py" <<'PY'
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_SOURCE"])
block = db.getChip().getBlock()
code = odb.dbWireDecoder
chosen = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    rule = net.getNonDefaultRule()
    if rule is not None and rule.getName() == "CLOCK_TRUNK" and net.getWire() is not None:
        chosen = net
        break
if chosen is None:
    raise SystemExit("no routed clock net")

wire = chosen.getWire()
rects = []
index = 0
while index < wire.length():
    if (wire.getOpcode(index) & 31) == 14:
        rects.append(tuple(wire.getData(index + k) for k in range(4)))
        index += 4
    else:
        index += 1
paths = []
decoder = odb.dbWireDecoder()
decoder.begin(wire)
op = decoder.next()
while op != code.END_DECODE:
    if op == code.PATH:
        paths.append([("path", decoder.getLayer(), str(decoder.getWireType()))])
    elif op == code.RULE:
        paths[-1].append(("rule", decoder.getRule()))
    elif op == code.POINT:
        paths[-1].append(("point", tuple(decoder.getPoint())))
    elif op == code.POINT_EXT:
        paths[-1].append(("point", tuple(decoder.getPoint_ext())))
    elif op == code.TECH_VIA:
        paths[-1].append(("via", decoder.getTechVia()))
    elif op == code.RECT:
        paths[-1].append(("rect", rects.pop(0)))
    else:
        raise SystemExit(f"opcode {op} is not copied")
    op = decoder.next()

moved = None
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for path in paths:
    steps = path[1:]
    vias = [step[1].getName() for step in steps if step[0] == "via"]
    shift = 0
    if moved is None and vias == ["VIA12"]:
        moved = [step[1] for step in steps if step[0] == "point"][0]
        shift = 5
    if steps and steps[0][0] == "rule":
        encoder.newPath(path[0][1], path[0][2], steps[0][1])
        steps = steps[1:]
    else:
        encoder.newPath(path[0][1], path[0][2])
    for kind, value in steps:
        if kind == "point":
            encoder.addPoint(value[0] + shift, *value[1:])
        elif kind == "via":
            encoder.addTechVia(value)
        elif kind == "rect":
            encoder.addRect(*value)
encoder.end()
if moved is None:
    raise SystemExit(f"{chosen.getName()} has no VIA12 path")
odb.write_db(db, os.environ["CASE_WORK"] + "/off_point.odb")
print(f"case stacks_v1_off_access_point: {chosen.getName()} V1 moved from {moved[0]} {moved[1]}")
PY
CASE_SOURCE=$database CASE_WORK=$work \
  timeout 600 openroad -no_init -no_splash -exit -python "$work/off_point.py" > "$work/off_point.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case stacks_v1_off_access_point: .* V1 moved from' "$work/off_point.log"; then
  tail -5 "$work/off_point.log"
  echo "case stacks_v1_off_access_point: could not write the copy with a moved V1"
  exit 1
fi
read -r net x y < <(sed -n 's/^case stacks_v1_off_access_point: \(.*\) V1 moved from \([0-9]*\) \([0-9]*\)$/\1 \2 \3/p' "$work/off_point.log")
grep '^case stacks_v1_off_access_point: ' "$work/off_point.log"

# The database itself must pass
output=$(timeout 900 openroad -no_init -no_splash -exit -python "$root/flow/stacks.py" check "$database" 2>&1)
status=$?
grep '^stacks:' <<< "$output" | grep -v '^stacks:   '
if [ $status -ne 0 ] || ! grep -q '^stacks: V1 on trunk pins away from every access point of the pin 0$' <<< "$output"; then
  echo "case stacks_v1_off_access_point: FAIL: the check did not pass the database"
  exit 1
fi

# The copy must fail on the moved V1
output=$(timeout 900 openroad -no_init -no_splash -exit -python "$root/flow/stacks.py" check "$work/off_point.odb" 2>&1)
status=$?
grep '^stacks:' <<< "$output" | grep -v '^stacks:   open'
where=$(awk -v x="$x" -v y="$y" 'BEGIN { printf "%.3f %.3f", (x + 5) / 1000, y / 1000 }')
if [ $status -ne 1 ] || ! grep -q "^stacks:   off .* V1 at $where\$" <<< "$output"; then
  echo "case stacks_v1_off_access_point: FAIL: the check did not find the V1 moved to $where on $net"
  exit 1
fi
echo "case stacks_v1_off_access_point: the check failed the copy as expected"
