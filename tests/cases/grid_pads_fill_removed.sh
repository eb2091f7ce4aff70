#!/usr/bin/env bash
# ----------------------------------------------------------------------
# grid_pads_fill_removed.sh : grid with one rail stack's patches removed
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/3_pdn.odb}
work=${CASE_WORK:-$root/build/own_scripts/cases}
faulty=$work/grid_fill_removed.odb
mkdir -p "$work"

[ -f "$database" ] || { echo "case fill_removed: $database not found"; exit 1; }

# The first M6 fill patch of VDD goes, which leaves its stack's M6 pads
# bent or below the layer's area
script=$work/grid_fill_removed.tcl
cat > "$script" <<TCL
read_db $database
set removed 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach shape [\$swire getWires] {
        if {[\$shape isVia] || [\$shape getWireShapeType] ne "DRCFILL"} continue
        if {[[\$shape getTechLayer] getName] ne "M6"} continue
        odb::dbSBox_destroy \$shape
        set removed 1
        break
    }
    if {\$removed} break
}
if {!\$removed} { error "no M6 fill patch found" }
write_db $faulty
TCL
openroad -no_init -no_splash -exit "$script" > "$work/grid_fill_removed.log" 2>&1 \
  || { echo "case fill_removed: could not write the faulty database"; exit 1; }
echo "case fill_removed: one M6 fill patch removed from VDD"

output=$("$root/scripts/grid_pads" "$faulty")
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "case fill_removed: FAIL: grid_pads passed a grid with a stack's M6 patch removed"
  exit 1
fi
if ! grep -q "^grid_pads: 1 faults$" <<< "$output" || ! grep -qE "^  M6 .*(bend|small) +1 " <<< "$output"; then
  echo "case fill_removed: FAIL: grid_pads failed for another reason"
  exit 1
fi
echo "case fill_removed: PASS (grid_pads failed as it should)"
