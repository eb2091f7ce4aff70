#!/usr/bin/env bash
# ----------------------------------------------------------------------
# trunk_wires_moved.sh : trunk wire comparison on a shifted trunk net
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/final.odb}

[ -f "$database" ] || { echo "case trunk_wires_moved: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy with one trunk net's wire shifted
# The first trunk net by name that has a wire is decoded and written
# again one M5 track to the right, vias, patches and pin connections
# included, so that only its place differs.
cat > "$work/trunk_moved.tcl" <<'TCL'
source $::env(CASE_ROOT)/flow/trunk.tcl
source $::env(CASE_ROOT)/scripts/rules.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

set chosen ""
foreach net [lsort -command compare_names [trunk_nets]] {
  if {[$net getWire] ne "NULL"} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  error "no routed trunk net"
}
set m5 [$tech findLayer M5]
set grid [$block findTrackGrid $m5]
set shift [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

# Decoder steps, each with the junction id of its shape
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set steps {}
set patches [rule_wire_patches $chosen]
set decoder [odb::dbWireDecoder]
$decoder begin [$chosen getWire]
while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
  set name [expr {[dict exists $opcodes $op] ? [dict get $opcodes $op] : $op}]
  switch -- $name {
    PATH      { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
    JUNCTION  { lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
    SHORT     { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
    RULE      { lappend steps [list rule [$decoder getRule]] }
    POINT     { lappend steps [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] }
    POINT_EXT { lappend steps [list point_ext [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]] }
    TECH_VIA  { lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
    VIA       { lappend steps [list via [$decoder getJunctionId] [$decoder getVia]] }
    RECT      { lappend steps [list rect] }
    ITERM     { lappend steps [list iterm [$decoder getITerm]] }
    BTERM     { lappend steps [list bterm [$decoder getBTerm]] }
    default   { error "wire opcode $name of [$chosen getName] is not handled" }
  }
}

# A rule step follows the path that it belongs to
odb::dbWire_destroy [$chosen getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $chosen]
set junctions [dict create]
set point {0 0}
set patch 0
for {set index 0} {$index < [llength $steps]} {incr index} {
  set step [lindex $steps $index]
  set next [lindex $steps [expr {$index + 1}]]
  set rule [expr {[lindex $next 0] eq "rule" ? [lindex $next 1] : ""}]
  switch -- [lindex $step 0] {
    path {
      lassign $step kind layer type
      if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
    }
    junction {
      lassign $step kind junction layer type
      set id [dict get $junctions $junction]
      if {$rule ne ""} { $encoder newPath $id $type $rule } else { $encoder newPath $id $type }
    }
    short {
      lassign $step kind junction layer type
      set id [dict get $junctions $junction]
      if {$rule ne ""} { $encoder newPathShort $id $layer $type $rule } else { $encoder newPathShort $id $layer $type }
    }
    point {
      lassign $step kind junction x y
      set point [list $x $y]
      dict set junctions $junction [$encoder addPoint [expr {$x + $shift}] $y]
    }
    point_ext {
      lassign $step kind junction x y extension
      set point [list $x $y]
      dict set junctions $junction [$encoder addPoint [expr {$x + $shift}] $y $extension]
    }
    tech_via {
      dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]]
    }
    via {
      dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]]
    }
    rect {
      lassign [lindex $patches $patch] layer x0 y0 x1 y1
      lassign $point x y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
      incr patch
    }
    iterm { $encoder addITerm [lindex $step 1] }
    bterm { $encoder addBTerm [lindex $step 1] }
  }
}
$encoder end
write_db $::env(CASE_WORK)/trunk_moved.odb
puts "case trunk_wires_moved: [$chosen getName] shifted by [format %.3f [expr {$shift / 1000.0}]] um"
TCL
CASE_ROOT=$root CASE_SOURCE=$database CASE_WORK=$work \
  timeout 600 openroad -no_init -no_splash -threads 2 -exit "$work/trunk_moved.tcl" > "$work/trunk_moved.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^case trunk_wires_moved: .* shifted by' "$work/trunk_moved.log"; then
  tail -5 "$work/trunk_moved.log"
  echo "case trunk_wires_moved: could not write the shifted copy"
  exit 1
fi
shifted=$(sed -n 's/^case trunk_wires_moved: \(.*\) shifted by .*/\1/p' "$work/trunk_moved.log")
echo "case trunk_wires_moved: $(sed -n 's/^case trunk_wires_moved: //p' "$work/trunk_moved.log")"

# The database against itself must pass
output=$(timeout 900 "$root/scripts/trunk_wires" "$database" "$database")
status=$?
echo "$output"
if [ $status -ne 0 ] || ! grep -q '^trunk_wires: PASS ([0-9]* trunk nets, none changed)$' <<< "$output"; then
  echo "case trunk_wires_moved: FAIL: trunk_wires did not pass the database against itself"
  exit 1
fi

# The shifted copy must fail on that net alone
output=$(timeout 900 "$root/scripts/trunk_wires" "$database" "$work/trunk_moved.odb")
status=$?
echo "$output"
if [ $status -ne 1 ] || ! grep -q '^trunk_wires: FAIL (1 of [0-9]* trunk nets changed)$' <<< "$output"; then
  echo "case trunk_wires_moved: FAIL: trunk_wires did not fail the shifted copy on one net"
  exit 1
fi
if ! grep -qF "  $shifted: " <<< "$output"; then
  echo "case trunk_wires_moved: FAIL: trunk_wires did not name $shifted"
  exit 1
fi
echo "case trunk_wires_moved: trunk_wires failed the shifted copy as expected"
