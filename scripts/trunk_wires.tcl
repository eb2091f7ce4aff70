# ----------------------------------------------------------------------
# trunk_wires.tcl : trunk net shapes compared between two databases
# ----------------------------------------------------------------------

set start_file $::env(TRUNK_START)
set eco_file   $::env(TRUNK_ECO)
set output     $::env(TRUNK_REPORT)

set scripts [file dirname [file normalize [info script]]]
source [file join $scripts rules.tcl]
source [file join [file dirname $scripts] flow trunk.tcl]

# Shapes of a net as sorted text, "wire LAYER x0 y0 x1 y1" or
# "via NAME x y" in microns, so that two databases compare by value and
# a wire written in another order is no change
proc shape_texts {net} {
  set texts {}
  foreach {kind shape} [rule_wire_shapes $net] {
    if {$kind eq "via"} {
      lassign $shape via x y
      lappend texts "via [$via getName] [rule_microns $x] [rule_microns $y]"
    } else {
      lassign $shape layer x0 y0 x1 y1
      lappend texts "wire [$layer getName] [rule_microns $x0] [rule_microns $y0] [rule_microns $x1] [rule_microns $y1]"
    }
  }
  lsort $texts
}

proc compare_net_names {a b} {
  string compare [$a getName] [$b getName]
}

# First shape, in sorted order, that only one side has
proc first_difference {start eco} {
  set i 0
  set j 0
  while {$i < [llength $start] || $j < [llength $eco]} {
    set a [lindex $start $i]
    set b [lindex $eco $j]
    if {$i < [llength $start] && $j < [llength $eco] && $a eq $b} {
      incr i
      incr j
    } elseif {$j >= [llength $eco] || ($i < [llength $start] && [string compare $a $b] < 0)} {
      return "start only: $a"
    } else {
      return "ECO only: $b"
    }
  }
  return ""
}

if {[catch {
  read_db $start_file
  set eco_db [odb::dbDatabase_create]
  odb::read_db $eco_db $eco_file
  if {[$eco_db getChip] eq "NULL" || [[$eco_db getChip] getBlock] eq "NULL"} {
    error "no design in $eco_file"
  }
  set eco_block [[$eco_db getChip] getBlock]

  set trunks [lsort -command compare_net_names [trunk_nets]]
  if {![llength $trunks]} {
    error "no trunk net below clk in $start_file"
  }
  set changed {}
  set compared 0
  foreach net $trunks {
    set name [$net getName]
    set eco_net [$eco_block findNet $name]
    if {$eco_net eq "NULL"} {
      lappend changed [list $name "missing in the ECO database"]
      continue
    }
    set start_shapes [shape_texts $net]
    set eco_shapes [shape_texts $eco_net]
    incr compared [llength $start_shapes]
    if {$start_shapes ne $eco_shapes} {
      lappend changed [list $name "[llength $start_shapes] shapes against [llength $eco_shapes], [first_difference $start_shapes $eco_shapes]"]
    }
  }
} message]} {
  puts "trunk_wires: ERROR: $message"
  exit 2
}

puts "trunk_wires: $compared shapes of [llength $trunks] trunk nets compared"
foreach entry [lrange $changed 0 19] {
  puts "  [lindex $entry 0]: [lindex $entry 1]"
}
if {[llength $changed] > 20} {
  puts "  and [expr {[llength $changed] - 20}] more"
}
if {$output ne ""} {
  if {[catch {
    set handle [open $output w]
    puts $handle "Trunk wires of $eco_file against $start_file"
    puts $handle "trunk nets [llength $trunks], shapes $compared, changed [llength $changed]"
    foreach entry $changed {
      puts $handle "  [lindex $entry 0]: [lindex $entry 1]"
    }
    close $handle
  } message]} {
    puts "trunk_wires: ERROR: $message"
    exit 2
  }
  puts "trunk_wires: written to $output"
}

if {[llength $changed]} {
  puts "trunk_wires: FAIL ([llength $changed] of [llength $trunks] trunk nets changed)"
  exit 1
}
puts "trunk_wires: PASS ([llength $trunks] trunk nets, none changed)"
exit 0
