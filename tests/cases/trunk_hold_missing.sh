#!/usr/bin/env bash
# ----------------------------------------------------------------------
# trunk_hold_missing.sh : full route guard on trunk nets left unheld
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/8_trunk.odb}

[ -f "$database" ] || { echo "case trunk_hold_missing: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Held trunk nets, as the route stage counts them
cat > "$work/count.tcl" <<'TCL'
source $::env(CASE_ROOT)/flow/trunk.tcl
read_db $::env(CASE_DB)
set trunks [trunk_nets]
puts "case trunk_hold_missing: trunk [llength $trunks] held [trunk_fixed_count $trunks]"
TCL
count() {
  CASE_ROOT=$root CASE_DB=$1 timeout 600 openroad -no_init -no_splash -threads 2 -exit "$work/count.tcl" 2>&1 |
    sed -n 's/^case trunk_hold_missing: trunk \([0-9]*\) held \([0-9]*\)$/\1 \2/p'
}

# The trunk stage's database as routed must read as not held
read -r trunks held <<< "$(count "$database")"
if [ -z "${trunks:-}" ] || [ "$trunks" -eq 0 ]; then
  echo "case trunk_hold_missing: FAIL: no trunk net counted in $database"
  exit 1
fi
echo "case trunk_hold_missing: as routed, $held of $trunks trunk nets held"
if [ "$held" -eq "$trunks" ]; then
  echo "case trunk_hold_missing: FAIL: the guard reads an unheld trunk as held"
  exit 1
fi

# After the hold step every trunk net must read as held
if ! timeout 600 openroad -python -no_splash -exit "$root/flow/hold_wires.py" "$database" "$work/held.odb" FIXED \
    > "$work/hold.log" 2>&1; then
  tail -5 "$work/hold.log"
  echo "case trunk_hold_missing: FAIL: the hold step failed"
  exit 1
fi
read -r trunks_after held_after <<< "$(count "$work/held.odb")"
echo "case trunk_hold_missing: held, $held_after of $trunks_after trunk nets held"
if [ "${held_after:-0}" -ne "$trunks" ] || [ "${trunks_after:-0}" -ne "$trunks" ]; then
  echo "case trunk_hold_missing: FAIL: the hold step left trunk nets unheld"
  exit 1
fi

# A names file naming a net that does not exist must stop the hold step
echo "no_such_net" > "$work/names.txt"
if timeout 600 openroad -python -no_splash -exit "$root/flow/hold_wires.py" "$database" "$work/bad.odb" FIXED \
    "$work/names.txt" > "$work/bad.log" 2>&1 && [ -f "$work/bad.odb" ]; then
  echo "case trunk_hold_missing: FAIL: the hold step accepted a missing net"
  exit 1
fi
echo "case trunk_hold_missing: the guard failed the unheld trunk and the hold step a missing net, as expected"
