#!/usr/bin/env bash
# ----------------------------------------------------------------------
# rule_report_trunk_jog.sh : clock trunk with an M3 jog at a pin
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
placed_db=${1:-$root/build/flow/6_place.odb}
work=${CASE_WORK:-$root/build/own_scripts/cases}
mkdir -p "$work"

[ -f "$placed_db" ] || { echo "case trunk_jog: $placed_db not found"; exit 1; }

# Copies with a two-buffer trunk
# The clk port is moved to a net of its own, so the placed tree is not
# walked and needs no wire. Both trunk nets run on M5 and drop to the
# buffers' M1 pins through V4 to V1, with a 0.040 um M3 pad on the
# second stack. One copy adds a 0.4 um M3 jog from that stack.
cat > "$work/trunk_jog.tcl" <<'TCL'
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
set first  [place_buffer trunk_jog_first  [expr {$row_x + 20 * $site}] $row_y]
set second [place_buffer trunk_jog_second [expr {$row_x + 30 * $site}] [expr {$row_y + 2 * $height}]]

# Port net, middle net and one flop on the leaf net
foreach name {trunk_jog_root trunk_jog_middle trunk_jog_leaf} {
  set net($name) [odb::dbNet_create $block $name]
  $net($name) setSigType CLOCK
}
$port disconnect
$port connect $net(trunk_jog_root)
[$first findITerm A] connect $net(trunk_jog_root)
[$first findITerm Y] connect $net(trunk_jog_middle)
[$second findITerm A] connect $net(trunk_jog_middle)
[$second findITerm Y] connect $net(trunk_jog_leaf)
foreach iterm [$clock getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $net(trunk_jog_leaf)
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

proc trunk_wires {jog} {
  global net tech root_x root_y from_x from_y to_x to_y
  foreach name {trunk_jog_root trunk_jog_middle} {
    set wire [$net($name) getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set encoder [odb::dbWireEncoder]

  $encoder begin [odb::dbWire_create $net(trunk_jog_root)]
  $encoder newPath [$tech findLayer M5] ROUTED
  $encoder addPoint $root_x [expr {$root_y - 2000}]
  $encoder addPoint $root_x $root_y
  add_vias $encoder {VIA45 VIA34 VIA23 VIA12}
  $encoder end

  # The middle net climbs from the first buffer and drops to the second
  $encoder begin [odb::dbWire_create $net(trunk_jog_middle)]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $from_x $from_y
  add_vias $encoder {VIA12 VIA23 VIA34 VIA45}
  $encoder addPoint $from_x $to_y
  $encoder addPoint $to_x $to_y
  add_vias $encoder {VIA45 VIA34 VIA23 VIA12}

  # Patches drawn with addRect are not read by the wire path iterator,
  # so the pad on the stack is drawn as a short wire
  $encoder newPath [$tech findLayer M3] ROUTED
  $encoder addPoint $to_x [expr {$to_y - 11}]
  $encoder addPoint $to_x [expr {$to_y + 11}]
  if {$jog} {
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint $to_x $to_y
    $encoder addPoint $to_x [expr {$to_y + 400}]
  }
  $encoder end
}

trunk_wires 0
write_db $::env(CASE_WORK_DIR)/trunk_clean.odb
trunk_wires 1
write_db $::env(CASE_WORK_DIR)/trunk_jog.odb
# The piece is read merged with the via landings below it
puts "case trunk_jog: jog at [format %.3f [expr {double($to_x - 9) / $units}]] [format %.3f [expr {double($to_y - 20) / $units}]]"
TCL
CASE_SOURCE=$placed_db CASE_WORK_DIR=$work \
  timeout 300 openroad -no_init -no_splash -threads 4 -exit "$work/trunk_jog.tcl" > "$work/trunk_jog.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case trunk_jog: jog at' "$work/trunk_jog.log"; then
  tail -5 "$work/trunk_jog.log"
  echo "case trunk_jog: could not write the copies"
  exit 1
fi
jog=$(sed -n 's/^case trunk_jog: jog at //p' "$work/trunk_jog.log")
echo "case trunk_jog: trunk built, M3 jog at $jog"

# Without the jog the trunk rule must pass
output=$(timeout 600 "$root/scripts/rule_report" "$work/trunk_clean.odb" "$work/trunk_clean.txt")
status=$?
echo "$output"
if [ $status -eq 124 ] || ! grep -q -e '^rule_report: PASS$' -e '^rule_report: FAIL ([0-9]* rules)$' <<< "$output"; then
  echo "case trunk_jog: FAIL: no verdict from the rule report on the copy without the jog"
  exit 1
fi
if ! grep -q '^  pass  clock_trunk    2 trunk nets on M5 to M7, 12 pin via pieces admitted below, longest 0.046 um$' <<< "$output"; then
  echo "case trunk_jog: FAIL: the trunk rule did not pass the copy without the jog"
  exit 1
fi

# With the jog it must fail on that piece
output=$(timeout 600 "$root/scripts/rule_report" "$work/trunk_jog.odb" "$work/trunk_jog.txt")
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "case trunk_jog: FAIL: the rule report passed a trunk with an M3 jog"
  exit 1
fi
if ! grep -q '^rule_report: FAIL ([0-9]* rules)$' <<< "$output"; then
  echo "case trunk_jog: FAIL: no verdict from the rule report on the copy with the jog"
  exit 1
fi
if ! grep -q "^  FAIL  clock_trunk    1 pieces of trunk off M5 to M7, first trunk_jog_middle M3 0.429 um at $jog, 11 pin via pieces admitted, longest 0.046 um$" <<< "$output"; then
  echo "case trunk_jog: FAIL: the trunk rule failed without naming the M3 jog at $jog"
  exit 1
fi
echo "case trunk_jog: rule report failed as expected"
