#!/usr/bin/env bash
# ----------------------------------------------------------------------
# pin_joints_split_on_pin.sh : joint check on a wire split on a pin
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/final.odb}

[ -f "$database" ] || { echo "case pin_joints_split_on_pin: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run_joints() {
  timeout 900 openroad -python -no_splash -exit "$root/flow/pin_joints.py" "$@" 2>&1
}

# The database joined, then checked
output=$(run_joints join "$database" "$work/joined.odb")
status=$?
grep '^pin_joints: ' <<< "$output"
if [ $status -ne 0 ] || [ ! -f "$work/joined.odb" ]; then
  echo "case pin_joints_split_on_pin: FAIL: join did not pass the database"
  exit 1
fi
output=$(run_joints check "$work/joined.odb")
status=$?
grep '^pin_joints: ' <<< "$output"
if [ $status -ne 0 ] || ! grep -q '^pin_joints: .*, 0 away from every access point of the pin$' <<< "$output"; then
  echo "case pin_joints_split_on_pin: FAIL: the check did not pass the joined database"
  exit 1
fi

# Copy with one planar M2 wire split on its pin
# The first M2 wire by net name that ends on an access point of an M2
# pin shape and runs along the shape is cut in two 9 nm short of that
# point, still on the shape but off the access points, which stand on
# the tracks. That is the joint that a worker's edge left on the SE pin
# of u_rank/g_snapshot[19].entry[44] on the twelfth trunk trial.
cat > "$work/split.py" <<'PY'
import os
import sys

import odb

sys.path.insert(0, os.environ["CASE_ROOT"] + "/flow")
from pin_joints import encode_paths, find_joints, inside, single_piece, upper_pins
from stacks import pin_boxes

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_SOURCE"])
block = db.getChip().getBlock()
joints, paths_of = find_joints(block, db.getTech(), upper_pins(db))
chosen = None
for net, iterm, layer, point, objects in sorted(joints, key=lambda joint: (joint[0].getName(), joint[3])):
    if layer != "M2" or len(objects) != 1 or objects[0][0] != "wire":
        continue
    kind, index, (start, end) = objects[0]
    path = paths_of[net.getName()][index]
    if single_piece(path) is None or start[1] != end[1]:
        continue
    other = start if end == point else end
    step = 9 if other[0] > point[0] else -9
    cut = (point[0] + step, point[1])
    rects = [rect for shape_layer, rect in pin_boxes(iterm) if shape_layer == "M2"]
    if abs(other[0] - point[0]) > 18 and any(inside(cut, rect) for rect in rects):
        chosen = (net, index, cut)
        break
if chosen is None:
    raise SystemExit("no M2 wire along an M2 pin shape found")
net, index, cut = chosen
paths = paths_of[net.getName()]
head = paths[index][0]
rule = [step for step in paths[index][1:] if step[0] == "rule"]
first, second = [value for kind, value in paths[index][1:] if kind == "point"]
paths[index] = [head] + rule + [("point", first), ("point", cut)]
paths.append([head] + rule + [("point", cut), ("point", second)])
encode_paths(net, paths)
odb.write_db(db, os.environ["CASE_WORK"] + "/split.odb")
print(f"case pin_joints_split_on_pin: {net.getName()} split at {cut[0] / 1000:.3f} {cut[1] / 1000:.3f}")
PY
CASE_ROOT=$root CASE_SOURCE=$work/joined.odb CASE_WORK=$work \
  timeout 600 openroad -python -no_splash -exit "$work/split.py" > "$work/split.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case pin_joints_split_on_pin: .* split at ' "$work/split.log"; then
  tail -5 "$work/split.log"
  echo "case pin_joints_split_on_pin: could not write the copy with a split wire"
  exit 1
fi
read -r net where < <(sed -n 's/^case pin_joints_split_on_pin: \(.*\) split at \(.*\)$/\1 \2/p' "$work/split.log")
grep '^case pin_joints_split_on_pin: ' "$work/split.log"

# The check must fail the copy at the cut
output=$(run_joints check "$work/split.odb")
status=$?
grep '^pin_joints: ' <<< "$output"
if [ $status -ne 1 ] || ! grep -qF "pin_joints:   left $net at " <<< "$output" || ! grep -qF "M2 $where: wire+wire" <<< "$output"; then
  echo "case pin_joints_split_on_pin: FAIL: the check did not find the joint at $where on $net"
  exit 1
fi

# Joining must take the cut out again
output=$(run_joints join "$work/split.odb" "$work/rejoined.odb")
status=$?
grep '^pin_joints: ' <<< "$output" | grep -v '^pin_joints:   '
if [ $status -ne 0 ] || ! grep -q '^pin_joints: after joining, 0 joints away' <<< "$output"; then
  echo "case pin_joints_split_on_pin: FAIL: join did not take out the joint at $where on $net"
  exit 1
fi
echo "case pin_joints_split_on_pin: the check failed the copy at the cut and join took the cut out"
