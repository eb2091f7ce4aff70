#!/usr/bin/env bash
# ----------------------------------------------------------------------
# wire_changes_moved.sh : wire comparison on a shifted signal net
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/final.odb}

[ -f "$database" ] || { echo "case wire_changes_moved: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Two copies of the first routed signal net by name whose wire has plain
# paths only (no patch, no junction): one written again as FIXED in
# place, one shifted by one M2 track
cat > "$work/shift.py" <<'PY'
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_SOURCE"])
block = db.getChip().getBlock()
code = odb.dbWireDecoder


def plain_ops(net):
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


def write(net, ops, shift, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for op in ops:
        if op[0] == "path":
            encoder.newPath(op[1], wire_type)
        elif op[0] == "point":
            encoder.addPoint(op[1][0] + shift, *op[1][1:])
        elif op[0] == "via":
            encoder.addVia(op[1])
        elif op[0] == "techvia":
            encoder.addTechVia(op[1])
        elif op[0] == "iterm":
            encoder.addITerm(op[1])
        elif op[0] == "bterm":
            encoder.addBTerm(op[1])
    encoder.end()


chosen = None
for net in sorted(block.getNets(), key=lambda item: item.getName()):
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    ops = plain_ops(net)
    if ops and len(ops) > 4:
        chosen, chosen_ops = net, ops
        break
if chosen is None:
    raise SystemExit("case wire_changes_moved: no routed signal net with plain paths")

m2 = db.getTech().findLayer("M2")
grid = block.findTrackGrid(m2)
pitch = grid.getGridY()[1] - grid.getGridY()[0]
write(chosen, chosen_ops, 0, "FIXED")
if any(op[0] == "path" and op[2] != "FIXED" for op in plain_ops(chosen)):
    raise SystemExit("case wire_changes_moved: the copy is not FIXED")
odb.write_db(db, os.path.join(os.environ["CASE_WORK"], "fixed.odb"))
write(chosen, chosen_ops, pitch, "ROUTED")
odb.write_db(db, os.path.join(os.environ["CASE_WORK"], "moved.odb"))
print(f"case wire_changes_moved: {chosen.getName()} shifted by {pitch / 1000.0:.3f} um")
PY
CASE_SOURCE=$database CASE_WORK=$work \
  timeout 600 openroad -python -no_splash -exit "$work/shift.py" > "$work/shift.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case wire_changes_moved: .* shifted by' "$work/shift.log"; then
  tail -5 "$work/shift.log"
  echo "case wire_changes_moved: could not write the copies"
  exit 1
fi
shifted=$(sed -n 's/^case wire_changes_moved: \(.*\) shifted by .*/\1/p' "$work/shift.log")
grep '^case wire_changes_moved: ' "$work/shift.log"

compare() {
  timeout 900 openroad -python -no_splash -exit "$root/eco/wire_changes.py" "$database" "$@" 2>&1 | grep -v '^\[WARNING ORD-0039\]'
  return "${PIPESTATUS[0]}"
}
: > "$work/none.txt"
echo "$shifted" > "$work/shifted.txt"

# The same wire as FIXED is no change, and FIXED is its type
echo "FIXED $shifted" > "$work/fixed_type.txt"
echo "ROUTED $shifted" > "$work/routed_type.txt"
output=$(compare "$work/fixed.odb" "$work/fixed.txt" "$work/none.txt" "$work/fixed_type.txt")
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q '^wire_changes: PASS (0 nets with other wiring' <<< "$output"; then
  echo "case wire_changes_moved: FAIL: the wire with another type was taken as a change"
  exit 1
fi

# A type other than the recorded one must fail
output=$(compare "$work/fixed.odb" "$work/fixed.txt" "$work/none.txt" "$work/routed_type.txt")
status=$?
echo "$output"
if [ $status -ne 1 ] || ! grep -q '^wire_changes: FAIL (0 nets outside .*, 1 nets lost their recorded wire type)' <<< "$output"; then
  echo "case wire_changes_moved: FAIL: wire_changes did not fail a wire type other than the recorded one"
  exit 1
fi

# The shifted net outside the allowed list must fail, and name the net
output=$(compare "$work/moved.odb" "$work/moved.txt" "$work/none.txt")
status=$?
echo "$output"
if [ $status -ne 1 ] || ! grep -q '^wire_changes: FAIL (1 nets outside the allowed list' <<< "$output"; then
  echo "case wire_changes_moved: FAIL: wire_changes did not fail the shifted copy on one net"
  exit 1
fi
if ! grep -qF "  $shifted: changed" <<< "$output"; then
  echo "case wire_changes_moved: FAIL: wire_changes did not name $shifted"
  exit 1
fi

# Allowed, the same net passes
output=$(compare "$work/moved.odb" "$work/moved.txt" "$work/shifted.txt")
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q '^wire_changes: PASS (1 nets with other wiring' <<< "$output"; then
  echo "case wire_changes_moved: FAIL: wire_changes did not pass the shifted net once allowed"
  exit 1
fi
echo "case wire_changes_moved: wire_changes failed the shifted copy as expected"
