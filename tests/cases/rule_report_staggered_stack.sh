#!/usr/bin/env bash
# ----------------------------------------------------------------------
# rule_report_staggered_stack.sh : clock trunk stack with staggered V3 and V4
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
placed_db=${1:-$root/build/flow/6_place.odb}
work=${CASE_WORK:-$root/build/own_scripts/cases}
mkdir -p "$work"

[ -f "$placed_db" ] || { echo "case staggered_stack: $placed_db not found"; exit 1; }

# Copies with a two-buffer trunk
# The clk port is moved to a net of its own, so the placed tree is not
# walked and needs no wire. Both trunk nets run on M5 and drop to the
# buffers' M1 pins through V4 to V1. On the second buffer's stack the V4
# stands to the right of the V3 and an M4 wire joins them. 40 nm apart,
# the merged M4 is 0.083 um and within the 0.105 um pad. 81 nm apart,
# the M4 wire alone is 0.105 um, but with both landings it is 0.124 um.
cat > "$work/staggered_stack.tcl" <<'TCL'
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set port  [$block findBTerm clk]
set clock [$port getNet]

# Buffers on two R0 rows near the port
set port_y [[$port getBBox] yMin]
set rows {}
foreach row [$block getRows] {
  if {[$row getOrient] eq "R0"} {
    lappend rows [list [expr {abs([lindex [$row getOrigin] 1] - $port_y)}] $row]
  }
}
set row [lindex [lsort -integer -index 0 $rows] 0 1]
lassign [$row getOrigin] row_x row_y
set site [[$row getSite] getWidth]
set height [[$row getSite] getHeight]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc place_buffer {name x y} {
  global block master
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set first  [place_buffer trunk_stagger_first  [expr {$row_x + 20 * $site}] $row_y]
set second [place_buffer trunk_stagger_second [expr {$row_x + 30 * $site}] [expr {$row_y + 2 * $height}]]

# Port net, middle net and one flop on the leaf net
foreach name {trunk_stagger_root trunk_stagger_middle trunk_stagger_leaf} {
  set net($name) [odb::dbNet_create $block $name]
  $net($name) setSigType CLOCK
}
$port disconnect
$port connect $net(trunk_stagger_root)
[$first findITerm A] connect $net(trunk_stagger_root)
[$first findITerm Y] connect $net(trunk_stagger_middle)
[$second findITerm A] connect $net(trunk_stagger_middle)
[$second findITerm Y] connect $net(trunk_stagger_leaf)
foreach iterm [$clock getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $net(trunk_stagger_leaf)
    break
  }
}

# Pin centres of BUFx4 (A strip x 18 to 36, Y strip x 339 to 357)
proc pin_point {inst dx} {
  lassign [$inst getLocation] x y
  list [expr {$x + $dx}] [expr {$y + 135}]
}
lassign [pin_point $first 27]   root_x root_y
lassign [pin_point $first 348]  from_x from_y
lassign [pin_point $second 27]  to_x to_y

proc add_vias {encoder names} {
  global tech
  foreach name $names {
    $encoder addTechVia [$tech findVia $name]
  }
}

proc trunk_wires {stagger} {
  global net tech root_x root_y from_x from_y to_x to_y
  foreach name {trunk_stagger_root trunk_stagger_middle} {
    set wire [$net($name) getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set encoder [odb::dbWireEncoder]

  $encoder begin [odb::dbWire_create $net(trunk_stagger_root)]
  $encoder newPath [$tech findLayer M5] ROUTED
  $encoder addPoint $root_x [expr {$root_y - 2000}]
  $encoder addPoint $root_x $root_y
  add_vias $encoder {VIA45 VIA34 VIA23 VIA12}
  $encoder end

  # The middle net climbs from the first buffer and drops to the second
  # through V4 at the given distance right of the V3
  $encoder begin [odb::dbWire_create $net(trunk_stagger_middle)]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $from_x $from_y
  add_vias $encoder {VIA12 VIA23 VIA34 VIA45}
  $encoder addPoint $from_x $to_y
  $encoder addPoint [expr {$to_x + $stagger}] $to_y
  add_vias $encoder {VIA45}
  $encoder addPoint $to_x $to_y
  add_vias $encoder {VIA34 VIA23 VIA12}
  $encoder end
}

trunk_wires 40
write_db $::env(CASE_WORK_DIR)/stagger_clean.odb
trunk_wires 81
write_db $::env(CASE_WORK_DIR)/stagger_wide.odb
puts "case staggered_stack: merged M4 at [format %.3f [expr {double($to_x - 20) / $units}]] [format %.3f [expr {double($to_y - 12) / $units}]]"
TCL
CASE_SOURCE=$placed_db CASE_WORK_DIR=$work \
  timeout 300 openroad -no_init -no_splash -threads 4 -exit "$work/staggered_stack.tcl" > "$work/staggered_stack.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case staggered_stack: merged M4 at' "$work/staggered_stack.log"; then
  tail -5 "$work/staggered_stack.log"
  echo "case staggered_stack: could not write the copies"
  exit 1
fi
at=$(sed -n 's/^case staggered_stack: merged M4 at //p' "$work/staggered_stack.log")
echo "case staggered_stack: trunk built, merged M4 of the staggered stack at $at"

# With V3 and V4 40 nm apart the trunk rule must pass
output=$(timeout 600 "$root/scripts/rule_report" "$work/stagger_clean.odb" "$work/stagger_clean.txt")
status=$?
echo "$output"
if [ $status -eq 124 ] || ! grep -q -e '^rule_report: PASS$' -e '^rule_report: FAIL ([0-9]* rules)$' <<< "$output"; then
  echo "case staggered_stack: FAIL: no verdict from the rule report on the one-pad copy"
  exit 1
fi
if ! grep -q '^  pass  clock_trunk    2 trunk nets on M5 to M7, 12 pin via pieces admitted below, longest 0.083 um$' <<< "$output"; then
  echo "case staggered_stack: FAIL: the trunk rule did not pass the one-pad copy"
  exit 1
fi

# With V3 and V4 81 nm apart it must fail on the merged M4
output=$(timeout 600 "$root/scripts/rule_report" "$work/stagger_wide.odb" "$work/stagger_wide.txt")
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "case staggered_stack: FAIL: the rule report passed a stack whose merged M4 is longer than the pad"
  exit 1
fi
if ! grep -q '^rule_report: FAIL ([0-9]* rules)$' <<< "$output"; then
  echo "case staggered_stack: FAIL: no verdict from the rule report on the staggered copy"
  exit 1
fi
if ! grep -q "^  FAIL  clock_trunk    1 pieces of trunk off M5 to M7, first trunk_stagger_middle M4 0.124 um at $at, 11 pin via pieces admitted, longest 0.046 um$" <<< "$output"; then
  echo "case staggered_stack: FAIL: the trunk rule failed without naming the merged M4 at $at"
  exit 1
fi
echo "case staggered_stack: rule report failed as expected"
