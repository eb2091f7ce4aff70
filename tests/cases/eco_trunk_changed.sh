#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_trunk_changed.sh : change order's held trunk check on changed wires
# ----------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
database=${1:-$root/build/flow/9_route.odb}

[ -f "$database" ] || { echo "case eco_trunk_changed: $database not found"; exit 1; }
database=$(realpath "$database")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Checks on the routed database, in memory
# The procs come from flow/eco.tcl as written. One session shifts the
# first trunk net by name one M5 track, adds a 1 um M4 wire to the
# second and last clears every trunk wire, checking the trunk against its
# start after each.
cat > "$work/trunk_changed.tcl" <<'TCL'
source $::env(CASE_ROOT)/flow/trunk.tcl
source $::env(CASE_ROOT)/scripts/rules.tcl

set handle [open $::env(CASE_ROOT)/flow/eco.tcl]
set text [read $handle]
close $handle
set body ""
foreach line [split $text \n] {
  if {$body eq "" && ![string match "proc *" $line]} continue
  append body $line \n
  if {[info complete $body]} {
    eval $body
    set body ""
  }
}
foreach name {trunk_pieces trunk_shapes trunk_hold_check} {
  if {[info procs $name] eq ""} {
    error "no proc $name in flow/eco.tcl"
  }
}

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc report {label check} {
  set failures [dict get $check failures]
  puts "case eco_trunk_changed: $label: [llength $failures] failures, pieces [dict get $check pieces_before] before, [dict get $check pieces_after] after"
  foreach line [lrange $failures 0 2] {
    puts "  $line"
  }
  llength $failures
}

# Wire of a net written again with every point moved along x
proc shift_wire {net shift} {
  set wire [$net getWire]
  set opcodes [dict create]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set name [expr {[dict exists $opcodes $op] ? [dict get $opcodes $op] : $op}]
    switch -- $name {
      PATH      { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      RULE      { lappend steps [list rule [$decoder getRule]] }
      POINT     { lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]] }
      POINT_EXT { lappend steps [list point {*}[lrange [$decoder getPoint_ext] 0 2]] }
      VIA       { lappend steps [list via [$decoder getVia]] }
      TECH_VIA  { lappend steps [list tech_via [$decoder getTechVia]] }
      RECT      { lappend steps [list rect] }
      ITERM     { lappend steps [list iterm [$decoder getITerm]] }
      BTERM     { lappend steps [list bterm [$decoder getBTerm]] }
      default   { error "wire opcode $name of [$net getName] is not handled" }
    }
  }

  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set patch 0
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    set next [lindex $steps [expr {$index + 1}]]
    switch -- [lindex $step 0] {
      path {
        lassign $step kind layer type
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath $layer $type [lindex $next 1]
        } else {
          $encoder newPath $layer $type
        }
      }
      point {
        set coordinates [lrange $step 1 end]
        lset coordinates 0 [expr {[lindex $coordinates 0] + $shift}]
        $encoder addPoint {*}$coordinates
      }
      via      { $encoder addVia [lindex $step 1] }
      tech_via { $encoder addTechVia [lindex $step 1] }
      rect {
        $encoder addRect {*}[lindex $offsets $patch]
        incr patch
      }
      iterm { $encoder addITerm [lindex $step 1] }
      bterm { $encoder addBTerm [lindex $step 1] }
    }
  }
  $encoder end
}

set start [trunk_shapes]
set pieces [trunk_pieces]
set trunks [dict size $start]
puts "case eco_trunk_changed: trunk nets $trunks, pieces $pieces"
if {!$trunks} {
  error "no trunk net in $::env(CASE_SOURCE)"
}
set chosen {}
foreach net [lsort -command compare_names [trunk_nets]] {
  if {[$net getWire] ne "NULL"} {
    lappend chosen $net
  }
}
if {[llength $chosen] < 2} {
  error "fewer than two routed trunk nets"
}
lassign $chosen shifted extended

# 1. Unchanged trunk
set unchanged [report unchanged [trunk_hold_check $start {} $pieces]]

# 2. One trunk net shifted one M5 track, then left out as touched
set grid [$block findTrackGrid [$tech findLayer M5]]
set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
shift_wire $shifted $pitch
puts "case eco_trunk_changed: [$shifted getName] shifted by [rule_microns $pitch] um"
set check [trunk_hold_check $start {} $pieces]
set moved [report shifted $check]
set named [expr {[string match "trunk net [$shifted getName] changed: *" [lindex [dict get $check failures] 0]]}]
set skipped [dict create [$shifted getName] 1]
set touched [report "shifted, left out as touched" [trunk_hold_check $start $skipped $pieces]]

# 3. A 1 um M4 wire added to a second trunk net
# The wire ends 1 um west of the net's other shapes, so that it merges
# with none of them and makes a piece of its own.
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach {kind shape} [rule_wire_shapes $extended] {
  lappend xs [lindex $shape 1]
  lappend ys [lindex $shape 2]
}
set x [expr {[tcl::mathfunc::min {*}$xs] - 2 * $units}]
set y [tcl::mathfunc::min {*}$ys]
set encoder [odb::dbWireEncoder]
$encoder append [$extended getWire]
$encoder newPath [$tech findLayer M4] FIXED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $units}] $y
$encoder end
puts "case eco_trunk_changed: [$extended getName] given a 1 um M4 wire"
set check [trunk_hold_check $start $skipped $pieces]
set added [report "M4 wire added" $check]
set rose [expr {[dict get $check pieces_after] > $pieces}]

# 4. Every trunk wire cleared, FIXED ones included
foreach net [trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set check [trunk_hold_check $start {} $pieces]
report "every wire cleared" $check
set all [llength [lsearch -all [dict get $check failures] "trunk net * changed: *"]]
puts "results $unchanged $moved $named $touched $added $rose [expr {$all == $trunks}]"
TCL

CASE_ROOT=$root CASE_SOURCE=$database \
  timeout 900 openroad -no_init -no_splash -threads 2 -exit "$work/trunk_changed.tcl" > "$work/trunk_changed.log" 2>&1
status=$?
grep -e '^case' -e '^  ' -e '^results' -e 'Error' -e 'ERROR' "$work/trunk_changed.log"
if [ $status -ne 0 ]; then
  echo "case eco_trunk_changed: FAIL: the session stopped (status $status)"
  exit 1
fi
line=$(grep '^results' "$work/trunk_changed.log")
if [ "$line" != "results 0 1 1 0 2 1 1" ]; then
  echo "case eco_trunk_changed: FAIL: expected 'results 0 1 1 0 2 1 1', got '$line'"
  exit 1
fi
echo "case eco_trunk_changed: the check passed the unchanged trunk and failed on a shifted wire, an added M4 wire with its piece and a cleared trunk"
