# ----------------------------------------------------------------------
# check_abstract.tcl : abstract LEF against the routed database
# ----------------------------------------------------------------------

set database $::env(ABSTRACT_DB)
set lef      $::env(ABSTRACT_LEF)
set output   $::env(ABSTRACT_REPORT)

# Rules
set design          huanuco_irt
set reserved_layer  M7
set reserved_period 4
set south_layer     M5
set west_layer      M4
set supply_layer    M9
set clock_tolerance 0.1

source [file join [file dirname [info script]] rules.tcl]
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# The shell wrapper fails on any warning between these two lines
puts "check_abstract: reading $lef"
read_lef $lef
puts "check_abstract: $lef read"

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "check_abstract: FAIL: no macro $design in $lef"
  exit 1
}

proc result {passed summary {offenders {}}} {
  dict create passed $passed summary $summary offenders $offenders
}

proc bits {name width {order up}} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  expr {$order eq "up" ? $names : [lreverse $names]}
}

proc box_text {box} {
  join [lmap value $box {rule_microns $value}] " "
}

# Abstract pins as {name {layer x0 y0 x1 y1} ...}, one entry per shape
proc abstract_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc database_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------
# Expected pin order
# ----------------------------------------------------------------------

# South edge, west to east: event lane 0, alert lane 0, event lane 1,
# then event lane 2, alert lane 1, event lane 3 and so on, with the
# handshakes between event lanes 7 and 8
proc south_order {} {
  set names {}
  for {set group 0} {$group < 8} {incr group} {
    if {$group == 4} {
      lappend names event_valid event_ready alert_valid alert_ready
    }
    foreach {bus lane} [list event_data [expr {2 * $group}] alert_data $group \
                             event_data [expr {2 * $group + 1}]] {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "$bus\[[expr {8 * $lane + $bit}]\]"
      }
    }
  }
  return $names
}

# West edge, north to south: control port, ctrl_phase, clock, resets,
# test pins and scan chains
proc west_order {} {
  concat \
    s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
    s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
    s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2] \
    ctrl_phase clk rst_n ctrl_rst_n scan_en test_mode \
    [bits scan_in 16 down] [bits scan_out 16 down]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

proc check_outline {} {
  global master die
  set offenders {}
  if {[$master getType] ne "BLOCK"} {
    lappend offenders "class [$master getType], expected BLOCK"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend offenders "size [rule_microns [$master getWidth]] x [rule_microns [$master getHeight]], die [rule_microns [$die dx]] x [rule_microns [$die dy]]"
  }
  if {[$master getOrigin] ne {0 0}} {
    lappend offenders "origin [$master getOrigin], expected 0 0"
  }
  # Only MX keeps the reserved tracks and the south pins on the chip's
  # grids, so the symmetry allows X alone
  if {![$master getSymmetryX] || [$master getSymmetryY] || [$master getSymmetryR90]} {
    lappend offenders "symmetry X [$master getSymmetryX] Y [$master getSymmetryY] R90 [$master getSymmetryR90], expected X only"
  }
  if {[llength $offenders]} {
    return [result 0 [lindex $offenders 0] $offenders]
  }
  result 1 "class BLOCK, [rule_microns [$master getWidth]] x [rule_microns [$master getHeight]] um, symmetry X"
}

# ----------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------

proc signal_mterms {} {
  global master
  set found [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set found [$mterm getName] $mterm
    }
  }
  return $found
}

proc signal_bterms {} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set found [$bterm getName] $bterm
    }
  }
  return $found
}

proc check_pins {} {
  set mterms [signal_mterms]
  set bterms [signal_bterms]
  set offenders {}
  dict for {name bterm} $bterms {
    if {![dict exists $mterms $name]} {
      lappend offenders "$name missing"
      continue
    }
    set mterm [dict get $mterms $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      lappend offenders "$name is [$mterm getIoType], the database has [$bterm getIoType]"
    }
    set expected [database_shapes $bterm]
    set found [abstract_shapes $mterm]
    if {$found ne $expected} {
      lappend offenders "$name at {$found}, the database has {$expected}"
    }
  }
  dict for {name mterm} $mterms {
    if {![dict exists $bterms $name]} {
      lappend offenders "$name is not a port of the database"
    }
  }
  if {[llength $offenders]} {
    return [result 0 "[llength $offenders] pin mismatches of [dict size $bterms] ports, first [lindex $offenders 0]" $offenders]
  }
  result 1 "[dict size $mterms] signal pins, each on the layer and at the place of its port"
}

proc check_order {} {
  global die south_layer west_layer clock_tolerance
  set south {}
  set west {}
  set offenders {}
  dict for {name mterm} [signal_mterms] {
    foreach shape [abstract_shapes $mterm] {
      lassign $shape layer x0 y0 x1 y1
      if {$y0 == [$die yMin] && $layer eq $south_layer} {
        lappend south [list $x0 $name]
      } elseif {$x0 == [$die xMin] && $layer eq $west_layer} {
        lappend west [list $y1 $name]
      } else {
        lappend offenders "$name on $layer at [box_text [list $x0 $y0 $x1 $y1]] is on neither edge's layer and edge"
      }
    }
  }
  set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
  set west [lmap entry [lsort -integer -decreasing -index 0 $west] {lindex $entry 1}]

  foreach edge {south west} found [list $south $west] expected [list [south_order] [west_order]] {
    if {$found eq $expected} continue
    set length [expr {max([llength $found], [llength $expected])}]
    for {set i 0} {$i < $length} {incr i} {
      if {[lindex $found $i] ne [lindex $expected $i]} {
        lappend offenders "$edge edge position [expr {$i + 1}] holds '[lindex $found $i]', expected '[lindex $expected $i]' ([llength $found] pins, expected [llength $expected])"
        break
      }
    }
  }

  set clock_y 0
  if {![dict exists [signal_mterms] clk]} {
    lappend offenders "no clk pin"
  } else {
    set clock_shape [lindex [abstract_shapes [dict get [signal_mterms] clk]] 0]
    set clock_y [expr {([lindex $clock_shape 2] + [lindex $clock_shape 4]) / 2}]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {[rule_microns [expr {abs($clock_y - $middle)}]] > $clock_tolerance} {
      lappend offenders "clk at [rule_microns $clock_y] um, more than $clock_tolerance um from mid-height"
    }
  }

  if {[llength $offenders]} {
    return [result 0 [lindex $offenders 0] $offenders]
  }
  result 1 "[llength $south] pins on the south edge in the decoder's order, [llength $west] on the west edge north to south, clk at [rule_microns $clock_y] um"
}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

proc check_supplies {} {
  global master block supply_layer
  set offenders {}
  set counts {}
  foreach net {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $net]
    set bterm [$block findBTerm $net]
    if {$mterm eq "NULL" || $bterm eq "NULL"} {
      lappend offenders "$net missing from the [expr {$mterm eq "NULL" ? "abstract" : "database"}]"
      continue
    }
    if {[$mterm getSigType] ne $use} {
      lappend offenders "$net has use [$mterm getSigType], expected $use"
    }
    set found [lsort [abstract_shapes $mterm]]
    set expected [lsort [database_shapes $bterm]]
    foreach shape $found {
      if {[lindex $shape 0] ne $supply_layer} {
        lappend offenders "$net has a shape on [lindex $shape 0]"
      }
    }
    if {$found ne $expected} {
      lappend offenders "$net has [llength $found] shapes, the database's straps [llength $expected], or they differ in place"
    }
    lappend counts "[llength $found] $net straps"
  }
  if {[llength $offenders]} {
    return [result 0 [lindex $offenders 0] $offenders]
  }
  result 1 "[join $counts {, }] on $supply_layer, equal to the database's"
}

# ----------------------------------------------------------------------
# Open tracks
# ----------------------------------------------------------------------

# Blocking shapes of the abstract on a layer as {low high} along the
# layer's track axis, each widened by the spacing that a minimum wire
# along the whole track needs from it
proc blocked_spans {layer} {
  global master
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDesignRuleWidth]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
      }
    }
  }
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 rule_width
    set width [expr {$rule_width > 0 ? $rule_width : min($x1 - $x0, $y1 - $y0)}]
    set run [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
    set spacing [$layer getSpacing [expr {max($width, [$layer getWidth])}] $run]
    if {$vertical} {
      lappend spans [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
    } else {
      lappend spans [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
    }
  }
  return $spans
}

# Indices of the tracks on which a minimum wire can run from one die
# edge to the other
proc open_tracks {layer} {
  global block
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set half [expr {[$layer getWidth] / 2}]

  set merged {}
  foreach span [lsort -integer -index 0 [blocked_spans $layer]] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }

  set open {}
  set next 0
  set index 0
  foreach track $tracks {
    while {$next < [llength $merged] && [lindex $merged $next 1] <= $track - $half} {
      incr next
    }
    if {$next >= [llength $merged] || [lindex $merged $next 0] >= $track + $half} {
      lappend open $index
    }
    incr index
  }
  list $open [llength $tracks] $tracks
}

proc check_tracks {} {
  global block tech reserved_layer reserved_period
  set reserved_tech [$tech findLayer $reserved_layer]
  set offenders {}
  set summary ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$block findTrackGrid $layer] eq "NULL"} continue
    if {[$layer getName] ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} continue
    lassign [open_tracks $layer] open count tracks
    if {$layer ne $reserved_tech} {
      if {[llength $open]} {
        lappend offenders "[llength $open] open [$layer getName] tracks, first at [rule_microns [lindex $tracks [lindex $open 0]]] um"
      }
      continue
    }

    # Reserved tracks as the floorplan's obstructions mark them, and as
    # the rule counts them from the west die edge
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set marked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer} {
        lappend marked [expr {(([$box xMin] + [$box xMax]) / 2 - $first) / $pitch}]
      }
    }
    set marked [lsort -integer -unique $marked]
    set ruled {}
    for {set index 0} {$index < $count} {incr index $reserved_period} {
      lappend ruled $index
    }
    if {$marked ne $ruled} {
      lappend offenders "the database reserves [llength $marked] tracks, the rule one in $reserved_period from the west edge, [llength $ruled]"
    }
    set open_set [dict create]
    foreach index $open {
      dict set open_set $index 1
    }
    set blocked {}
    foreach index $ruled {
      if {![dict exists $open_set $index]} {
        lappend blocked $index
      }
    }
    set extra {}
    set ruled_set [dict create]
    foreach index $ruled {
      dict set ruled_set $index 1
    }
    foreach index $open {
      if {![dict exists $ruled_set $index]} {
        lappend extra $index
      }
    }
    foreach index $blocked {
      lappend offenders "reserved [$layer getName] track at [rule_microns [lindex $tracks $index]] um is blocked"
    }
    foreach index $extra {
      lappend offenders "[$layer getName] track at [rule_microns [lindex $tracks $index]] um is open but not reserved"
    }
    set summary "[llength $open] open $reserved_layer tracks of $count, equal to the [llength $ruled] reserved ones, no open track on other layers"
  }
  if {$summary eq ""} {
    lappend offenders "no $reserved_layer track grid"
  }
  if {[llength $offenders]} {
    return [result 0 "[llength $offenders] track mismatches, first [lindex $offenders 0]" $offenders]
  }
  result 1 $summary
}

# ----------------------------------------------------------------------
# Block metal under the openings
# ----------------------------------------------------------------------

# Openings of the abstract on a layer: the die outside its obstructions,
# as rectangles, each with the nets of the pins inside it
proc openings {layer} {
  global master die block
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x_edges [list [$die xMin] [$die xMax]]
  foreach box $covered {
    lappend x_edges [lindex $box 0] [lindex $box 2]
  }
  set x_edges [lsort -integer -unique $x_edges]
  set found {}
  foreach left [lrange $x_edges 0 end-1] right [lrange $x_edges 1 end] {
    set spans {}
    foreach box $covered {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set reach [$die yMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$die yMax] [$die yMax]]]] {
      lassign $span y0 y1
      if {$y0 > $reach} {
        lappend found [list $left $reach $right $y0]
      }
      set reach [expr {max($reach, $y1)}]
    }
  }

  set result {}
  foreach opening $found {
    lassign $opening x0 y0 x1 y1
    set nets {}
    foreach mterm [$master getMTerms] {
      foreach shape [abstract_shapes $mterm] {
        lassign $shape shape_layer px0 py0 px1 py1
        if {$shape_layer eq [$layer getName] && $px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0} {
          set bterm [$block findBTerm [$mterm getName]]
          if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [[$bterm getNet] getName]
          }
        }
      }
    }
    lappend result [list $x0 $y0 $x1 $y1 $nets]
  }
  return $result
}

# Block shapes by layer name as {owner x0 y0 x1 y1 master}, the master
# given for instances, whose outline stands in for their shapes
proc block_shapes {wanted} {
  global block
  set shapes [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer in $wanted} {
            dict lappend shapes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
          }
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in $wanted} {
            dict lappend shapes $layer [list $name [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] ""]
          }
        }
      }
    }
    foreach {kind shape} [rule_wire_shapes $net] {
      if {$kind eq "via"} {
        lassign $shape via x y
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in $wanted} {
            dict lappend shapes $layer [list $name [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] ""]
          }
        }
      } else {
        lassign $shape layer x0 y0 x1 y1
        if {[$layer getName] in $wanted} {
          dict lappend shapes [$layer getName] [list $name $x0 $y0 $x1 $y1 ""]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach shape [database_shapes $bterm] {
        if {[lindex $shape 0] in $wanted} {
          dict lappend shapes [lindex $shape 0] [list $name {*}[lrange $shape 1 4] ""]
        }
      }
    }
  }
  set instances {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend instances [list "instance [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getMaster]]
  }
  dict set shapes instances $instances
  return $shapes
}

proc master_draws_on {master layer} {
  global drawing
  set key "[$master getName] [$layer getName]"
  if {![info exists drawing($key)]} {
    set drawing($key) 0
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $layer} {
        set drawing($key) 1
        break
      }
    }
  }
  return $drawing($key)
}

# No block metal of another net may lie in an opening. Metal wider than
# the design rule width given in the abstract must also keep its own
# wider spacing from the opening, which the abstract does not show.
proc check_covered {} {
  global tech master
  set offenders {}
  set checked 0

  set layers {}
  set listed [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} continue
    set found [openings $layer]
    if {[llength $found]} {
      lappend layers $layer
      dict set listed [$layer getName] $found
    }
  }
  set all_shapes [block_shapes [dict keys $listed]]

  foreach layer $layers {
    set rule_width 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer} {
        set rule_width [expr {max($rule_width, [$box getDesignRuleWidth])}]
      }
    }
    set reach [expr {[$layer getSpacing 100000 100000] + [$layer getWidth]}]
    set bins [dict create]
    foreach opening [dict get $listed [$layer getName]] {
      lassign $opening x0 y0 x1 y1
      for {set bin [expr {($x0 - $reach) / 1000}]} {$bin <= ($x1 + $reach) / 1000} {incr bin} {
        dict lappend bins $bin $opening
      }
    }
    set shapes [dict get $all_shapes instances]
    if {[dict exists $all_shapes [$layer getName]]} {
      lappend shapes {*}[dict get $all_shapes [$layer getName]]
    }
    foreach shape $shapes {
      lassign $shape owner x0 y0 x1 y1 shape_master
      if {$shape_master ne "" && ![master_draws_on $shape_master $layer]} continue
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set margin 0
      if {$shape_master eq "" && $rule_width > 0 && $width > $rule_width} {
        set margin [expr {[$layer getSpacing $width 0] - [$layer getSpacing $rule_width 0]}]
      }
      incr checked
      set seen {}
      for {set bin [expr {($x0 - $margin) / 1000}]} {$bin <= ($x1 + $margin) / 1000} {incr bin} {
        if {![dict exists $bins $bin]} continue
        foreach opening [dict get $bins $bin] {
          if {$opening in $seen} continue
          lappend seen $opening
          lassign $opening ox0 oy0 ox1 oy1 nets
          if {$x0 - $margin >= $ox1 || $x1 + $margin <= $ox0 || $y0 - $margin >= $oy1 || $y1 + $margin <= $oy0} continue
          if {$owner in $nets} continue
          lappend offenders "$owner [$layer getName] [box_text [list $x0 $y0 $x1 $y1]] in the opening [box_text [list $ox0 $oy0 $ox1 $oy1]]"
        }
      }
    }
  }
  if {[llength $offenders]} {
    return [result 0 "[llength $offenders] block shapes in openings of the abstract, first [lindex $offenders 0]" $offenders]
  }
  result 1 "$checked block shapes on [join [dict keys $listed] {, }] clear of the openings"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set results [list \
  outline  "size, class and symmetry of the macro" [check_outline] \
  pins     "every port of the database as a pin on its layer and at its place" [check_pins] \
  order    "south edge in the decoder's order, west edge control, clock, resets and scan" [check_order] \
  supplies "VDD and VSS as supply pins on the database's $supply_layer straps" [check_supplies] \
  tracks   "open full-length tracks exactly the reserved $reserved_layer tracks" [check_tracks] \
  covered  "no block metal in the openings of the abstract" [check_covered]]

set handle [open $output w]
puts $handle "Abstract check of $lef against $database"
set failures 0
foreach {name rule result} $results {
  set verdict [expr {[dict get $result passed] ? "pass" : "FAIL"}]
  incr failures [expr {![dict get $result passed]}]
  puts [format "  %-4s  %-9s %s" $verdict $name [dict get $result summary]]
  puts $handle ""
  puts $handle "$name: $rule"
  puts $handle "  $verdict: [dict get $result summary]"
  set offenders [dict get $result offenders]
  foreach offender [lrange $offenders 0 49] {
    puts $handle "    $offender"
  }
  if {[llength $offenders] > 50} {
    puts $handle "    and [expr {[llength $offenders] - 50}] more"
  }
}
close $handle

if {$failures > 0} {
  puts "check_abstract: FAIL ($failures checks)"
  exit 1
}
puts "check_abstract: PASS"
exit 0
