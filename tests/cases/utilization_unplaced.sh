#!/usr/bin/env bash
# ----------------------------------------------------------------------
# utilization_unplaced.sh : utilization check on unplaced cells
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
source_db=${1:-$root/build/flow/6_place.odb}
work=$root/build/own_scripts/cases
faulty=$work/utilization_unplaced.odb
mkdir -p "$work"

[ -f "$source_db" ] || { echo "case utilization_unplaced: $source_db not found"; exit 1; }

# Copy with the first hundred standard cells taken off the rows
cat > "$work/utilization_unplaced.tcl" <<TCL
read_db $source_db
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock] || [\$inst getPlacementStatus] ne "PLACED"} continue
  \$inst setPlacementStatus UNPLACED
  if {[incr count] == 100} break
}
puts "case utilization_unplaced: \$count cells unplaced"
write_db $faulty
TCL
openroad -no_init -no_splash -exit "$work/utilization_unplaced.tcl" > "$work/utilization_unplaced.log" 2>&1 \
  || { tail -5 "$work/utilization_unplaced.log"; echo "case utilization_unplaced: could not write the copy"; exit 1; }
grep '^case utilization_unplaced' "$work/utilization_unplaced.log"

output=$("$root/scripts/utilization" "$faulty")
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "case utilization_unplaced: FAIL: utilization passed a database with unplaced cells"
  exit 1
fi
if ! grep -q '^utilization: FAIL: 100 cells unplaced' <<< "$output"; then
  echo "case utilization_unplaced: FAIL: utilization failed for another reason"
  exit 1
fi
echo "case utilization_unplaced: utilization failed as expected"
