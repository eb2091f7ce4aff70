#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stacks_open_pin.sh : trunk connectivity walk on a stack without V1
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/8_trunk.odb}

[ -f "$database" ] || { echo "case stacks_open_pin: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy with one V1 removed
# The first trunk net by name loses the first VIA12 path of its wiring,
# so that one pin is left off the stack above it.
cat > "$work/open_pin.py" <<'PY'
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

dropped = None
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for path in paths:
    vias = [step[1].getName() for step in path[1:] if step[0] == "via"]
    if dropped is None and vias == ["VIA12"]:
        dropped = path
        continue
    steps = path[1:]
    if steps and steps[0][0] == "rule":
        encoder.newPath(path[0][1], path[0][2], steps[0][1])
        steps = steps[1:]
    else:
        encoder.newPath(path[0][1], path[0][2])
    for kind, value in steps:
        if kind == "point":
            encoder.addPoint(*value)
        elif kind == "via":
            encoder.addTechVia(value)
        elif kind == "rect":
            encoder.addRect(*value)
encoder.end()
if dropped is None:
    raise SystemExit(f"{chosen.getName()} has no VIA12 path")
odb.write_db(db, os.environ["CASE_WORK"] + "/open_pin.odb")
print(f"case stacks_open_pin: {chosen.getName()} lost its V1 at {dropped[1][1]}")
PY
CASE_SOURCE=$database CASE_WORK=$work \
  timeout 600 openroad -no_init -no_splash -exit -python "$work/open_pin.py" > "$work/open_pin.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case stacks_open_pin: .* lost its V1' "$work/open_pin.log"; then
  tail -5 "$work/open_pin.log"
  echo "case stacks_open_pin: could not write the copy without a V1"
  exit 1
fi
net=$(sed -n 's/^case stacks_open_pin: \(.*\) lost its V1 .*/\1/p' "$work/open_pin.log")
grep '^case stacks_open_pin: ' "$work/open_pin.log"

# The database itself must pass
output=$(timeout 600 openroad -no_init -no_splash -exit -python "$root/flow/stacks.py" check "$database" 2>&1)
status=$?
grep '^stacks:' <<< "$output"
if [ $status -ne 0 ] || ! grep -q '^stacks: connectivity walk, [0-9]* trunk nets, 0 open pins$' <<< "$output"; then
  echo "case stacks_open_pin: FAIL: the walk did not pass the database"
  exit 1
fi

# The copy must fail on the chosen net
output=$(timeout 600 openroad -no_init -no_splash -exit -python "$root/flow/stacks.py" check "$work/open_pin.odb" 2>&1)
status=$?
grep '^stacks:' <<< "$output"
if [ $status -ne 1 ] || ! grep -qF "stacks:   open $net " <<< "$output"; then
  echo "case stacks_open_pin: FAIL: the walk did not find the open pin of $net"
  exit 1
fi
echo "case stacks_open_pin: the walk failed the copy as expected"
