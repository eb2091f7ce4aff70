# ----------------------------------------------------------------------
# rules.tcl : manufacturability rules measured on a database
# ----------------------------------------------------------------------

# Each rule returns a dict with passed, summary and offenders.

proc rule_signal_pins {master} {
  global rule_signal_pin_cache
  set name [$master getName]
  if {![info exists rule_signal_pin_cache($name)]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr count
      }
    }
    set rule_signal_pin_cache($name) $count
  }
  return $rule_signal_pin_cache($name)
}

proc rule_microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------

# Every cell with five or more signal pins, every scan flop and every
# clock gate needs the given number of free sites on each side. Taps,
# fillers and decaps have no signal pin and are not counted as
# neighbours, because they take no pin access.
proc rule_padding {sites} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set by_row [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [rule_signal_pins $master] == 0} {
      continue
    }
    if {![$inst isPlaced]} {
      return [dict create passed 0 summary "[$inst getName] is not placed" offenders {}]
    }
    set box [$inst getBBox]
    set listed [expr {[rule_signal_pins $master] >= 5 || [regexp {^(SDF|ICG)} [$master getName]]}]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $listed [$inst getName]]
  }

  set listed_count 0
  set offenders {}
  dict for {row cells} $by_row {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      incr listed_count [lindex $cell 2]
      if {$previous ne ""} {
        set gap [expr {[lindex $cell 0] - [lindex $previous 1]}]
        if {$gap < $sites * $site_width && ([lindex $cell 2] || [lindex $previous 2])} {
          lappend offenders "[lindex $previous 3] and [lindex $cell 3] [rule_microns $gap] um apart"
        }
      }
      set previous $cell
    }
  }

  if {[llength $offenders] > 0} {
    set summary "[llength $offenders] gaps under $sites site, first [lindex $offenders 0]"
  } else {
    set summary "$listed_count listed cells with $sites free site each side"
  }
  dict create passed [expr {[llength $offenders] == 0}] summary $summary offenders $offenders
}

# ----------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------

# Shapes on a layer as {low high owner}, along the layer's track axis
proc rule_layer_shapes {layer} {
  set block [ord::get_db_block]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set shapes {}

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [rule_span $box $vertical 0 "pin [$bterm getName]"]
        }
      }
    }
  }

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [rule_span $box $vertical 0 "[$net getName] special wire"]
          }
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend shapes [rule_span $via_box $vertical [expr {$vertical ? $via_x : $via_y}] "[$net getName] special via"]
          }
        }
      }
    }

    foreach {kind shape} [rule_wire_shapes $net] {
      if {$kind eq "via"} {
        lassign $shape via via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend shapes [rule_span $via_box $vertical [expr {$vertical ? $via_x : $via_y}] "[$net getName] via"]
          }
        }
      } elseif {[lindex $shape 0] eq $layer} {
        lassign $shape shape_layer x0 y0 x1 y1
        lappend shapes [expr {$vertical ? [list $x0 $x1 "[$net getName] wire"] : [list $y0 $y1 "[$net getName] wire"]}]
      }
    }
  }
  return $shapes
}

proc rule_span {box vertical offset owner} {
  if {$vertical} {
    list [expr {$offset + [$box xMin]}] [expr {$offset + [$box xMax]}] $owner
  } else {
    list [expr {$offset + [$box yMin]}] [expr {$offset + [$box yMax]}] $owner
  }
}

# Routed wire of a net as a flat list of kind and shape: "via {via x y}"
# or "wire {layer x0 y0 x1 y1}"
proc rule_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set result {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend result via [list $via {*}[$shape getViaXY]]
      } else {
        lappend result wire [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [rule_wire_patches $net] {
    lappend result wire $patch
  }
  return $result
}

# The router's patches, as {layer x0 y0 x1 y1}. The path iterator skips
# them, and the decoder gives no rectangle to Tcl, so each patch's layer
# and point come from the decoder and its offsets from the wire's own
# operands (an opcode of 14 and the three operands after it).
proc rule_wire_patches {net} {
  set wire [$net getWire]
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                            [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} break
    if {$opcode == 4 || $opcode == 5} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == 8} {
      if {[llength $patches] >= [llength $offsets]} {
        error "rules: [$net getName] has more patches than patch operands"
      }
      lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
      lassign $point x y
      lappend patches [list [$decoder getLayer] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                                                [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "rules: [$net getName] has [llength $offsets] patch operands and [llength $patches] patches"
  }
  return $patches
}

# One track in every period must be free of block shapes. A shape blocks
# a track when a minimum wire on the track would overlap it or stand
# closer than the minimum spacing. Obstructions drawn by the flow fix the
# reserved phase, and without them any free phase passes.
proc rule_reserved_tracks {layer_name period} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    return [dict create passed 0 summary "no $layer_name track grid" offenders {}]
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  # Cells that draw on the layer would need their shapes transformed
  set drawing_masters {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $seen [$master getName]]} {
      continue
    }
    dict set seen [$master getName] 1
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $layer} {
        lappend drawing_masters [$master getName]
        break
      }
    }
  }
  if {[llength $drawing_masters] > 0} {
    return [dict create passed 0 summary "cells with $layer_name shapes are not handled: $drawing_masters" offenders {}]
  }

  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set count [llength $tracks]
  set shapes [rule_layer_shapes $layer]
  set blocked [dict create]
  set offenders [dict create]
  foreach shape $shapes {
    lassign $shape low high owner
    set from [expr {max(0, int(ceil(double($low - $reach - $first + 1) / $pitch)))}]
    set to   [expr {min($count - 1, int(floor(double($high + $reach - $first - 1) / $pitch)))}]
    for {set index $from} {$index <= $to} {incr index} {
      set phase [expr {$index % $period}]
      dict incr blocked $phase
      dict lappend offenders $phase "$owner on the track at [rule_microns [expr {$first + $index * $pitch}]] um"
    }
  }

  set marked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend marked [expr {(($centre - $first) / $pitch) % $period}]
    }
  }
  set marked [lsort -unique $marked]

  set free {}
  for {set phase 0} {$phase < $period} {incr phase} {
    if {![dict exists $blocked $phase]} {
      lappend free $phase
    }
  }
  set context "[llength $shapes] $layer_name shapes over $count tracks"
  if {[llength $marked] > 1} {
    return [dict create passed 0 summary "$layer_name obstructions sit on track phases $marked" offenders {}]
  }
  if {[llength $marked] == 1} {
    set phase [lindex $marked 0]
    if {$phase in $free} {
      return [dict create passed 1 summary "tracks $phase + ${period}n, marked by obstructions, are free ($context)" offenders {}]
    }
    set list [dict get $offenders $phase]
    return [dict create passed 0 offenders $list \
      summary "[llength $list] blockings of the reserved tracks $phase + ${period}n, first [lindex $list 0]"]
  }
  if {[llength $free] > 0} {
    return [dict create passed 1 summary "tracks [lindex $free 0] + ${period}n are free, no obstruction marks them ($context)" offenders {}]
  }
  return [dict create passed 0 offenders [dict get $offenders 0] \
    summary "every track phase is blocked, phase 0 first by [lindex [dict get $offenders 0] 0]"]
}

# ----------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------

# Dummy loads that the tree builder adds drive nothing
proc rule_drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Landing shapes of a placed via on the metal layers below a routing
# level, as {layer x0 y0 x1 y1 enclosure}. The enclosure is half of what
# the landing shape's longer side adds to the cut along the same axis.
proc rule_via_landings {via x y below} {
  set cut {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      if {$cut eq ""} {
        set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $cut cx0 cy0 cx1 cy1
        set cut [list [expr {min($cx0, [$box xMin])}] [expr {min($cy0, [$box yMin])}] \
                      [expr {max($cx1, [$box xMax])}] [expr {max($cy1, [$box yMax])}]]
      }
    }
  }
  set landings {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $below} {
      continue
    }
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set enclosure 0
    if {$cut ne ""} {
      lassign $cut cx0 cy0 cx1 cy1
      if {$width >= $height} {
        set enclosure [expr {($width - ($cx1 - $cx0)) / 2.0}]
      } else {
        set enclosure [expr {($height - ($cy1 - $cy0)) / 2.0}]
      }
    }
    lappend landings [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $enclosure]
  }
  return $landings
}

# Touching boxes of one layer merged into groups. Boxes come as
# {x0 y0 x1 y1 kind}, with kind landing or wire, and groups go back as
# {x0 y0 x1 y1 landings}, ordered by x0 then y0. Boxes that meet only at
# a corner are merged too, the stricter reading.
proc rule_merge_boxes {boxes} {
  set boxes [lsort -integer -index 0 $boxes]
  set count [llength $boxes]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }

  # Union of touching pairs, swept along x
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $boxes $index] x0 y0 x1 y1
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $boxes $other] ox0 oy0 ox1 oy1
      if {$ox0 > $x1} {
        break
      }
      if {$oy0 > $y1 || $oy1 < $y0} {
        continue
      }
      set root $index
      while {$parent($root) != $root} {
        set root $parent($root)
      }
      set other_root $other
      while {$parent($other_root) != $other_root} {
        set other_root $parent($other_root)
      }
      if {$root != $other_root} {
        set parent([expr {max($root, $other_root)}]) [expr {min($root, $other_root)}]
      }
    }
  }

  # Bounding box and content of each group
  set groups [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set root $index
    while {$parent($root) != $root} {
      set root $parent($root)
    }
    lassign [lindex $boxes $index] x0 y0 x1 y1 kind
    set landing [expr {$kind eq "landing"}]
    if {[dict exists $groups $root]} {
      lassign [dict get $groups $root] gx0 gy0 gx1 gy1 landings
      dict set groups $root [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] \
                                  [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}] [expr {$landings + $landing}]]
    } else {
      dict set groups $root [list $x0 $y0 $x1 $y1 $landing]
    }
  }
  lsort -integer -index 0 [lsort -integer -index 1 [dict values $groups]]
}

# A clock net that drives a clock buffer or inverter lies above the leaf
# buffers, and its wire must stay within the given layers. Below them
# only a pin's via stack is allowed: the vias, and lower metal that
# overlaps a via of the net and is no longer than the layer's landing
# pad. The pad is the minimum area over the width plus twice the largest
# enclosure of the net's vias on that layer. Lower metal is measured
# after merging, on each layer, the net's touching wires, patches and
# via landings, so one merged piece is admitted or reported as a whole.
proc rule_clock_trunk {clock_port low_name high_name} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set low   [[$tech findLayer $low_name] getRoutingLevel]
  set high  [[$tech findLayer $high_name] getRoutingLevel]
  set units [$block getDbUnitsPerMicron]

  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [dict create passed 0 summary "clock port $clock_port is not connected" offenders {} admitted 0 longest 0]
  }

  # Walk the tree through buffers, inverters and clock gates
  set trunk {}
  set queue [list [$port getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set drives_buffer 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set buffer [expr {[regexp {^(BUF|HB|INV)} $master] && [rule_drives_load [$iterm getInst]]}]
      set gate [expr {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {$buffer} {
        set drives_buffer 1
      }
      if {$buffer || $gate} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$drives_buffer} {
      lappend trunk $net
    }
  }
  if {[llength $trunk] == 0} {
    return [dict create passed 0 summary "no clock buffer found below $clock_port" offenders {} admitted 0 longest 0]
  }

  set offenders {}
  set routed 0
  set admitted 0
  set longest 0
  set pad_limits [dict create]
  foreach net $trunk {
    set shapes [rule_wire_shapes $net]
    if {[llength $shapes] == 0} {
      lappend offenders "[$net getName] has no routed wire"
      continue
    }
    incr routed

    # Via landings and the largest enclosure on each lower layer
    set landings [dict create]
    set enclosures [dict create]
    foreach {kind shape} $shapes {
      if {$kind ne "via"} {
        continue
      }
      foreach landing [rule_via_landings {*}$shape $low] {
        set layer [lindex $landing 0]
        dict lappend landings $layer [lrange $landing 1 4]
        if {![dict exists $enclosures $layer] || [lindex $landing 5] > [dict get $enclosures $layer]} {
          dict set enclosures $layer [lindex $landing 5]
        }
      }
    }
    set limits [dict create]
    dict for {layer enclosure} $enclosures {
      set pad [expr {[$layer getArea] * $units * $units / [$layer getWidth] + 2 * $enclosure}]
      dict set limits $layer $pad
      dict lappend pad_limits [$layer getName] [format %.3f [expr {$pad / $units}]]
    }

    # Wires above the layers, and lower metal by layer
    set lower [dict create]
    foreach {kind shape} $shapes {
      if {$kind ne "wire"} {
        continue
      }
      lassign $shape layer x0 y0 x1 y1
      set level [$layer getRoutingLevel]
      if {$level < $low} {
        dict lappend lower $layer [list $x0 $y0 $x1 $y1 wire]
      } elseif {$level > $high} {
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        lappend offenders "[$net getName] [$layer getName] [rule_microns $length] um at [rule_microns $x0] [rule_microns $y0]"
      }
    }
    dict for {layer boxes} $landings {
      foreach box $boxes {
        dict lappend lower $layer [list {*}$box landing]
      }
    }

    # Merged pieces below the layers
    set layers [lsort -integer -index 0 [lmap layer [dict keys $lower] {list [$layer getRoutingLevel] $layer}]]
    foreach entry $layers {
      set layer [lindex $entry 1]
      foreach group [rule_merge_boxes [dict get $lower $layer]] {
        lassign $group x0 y0 x1 y1 landing_count
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$landing_count > 0 && [dict exists $limits $layer] && $length <= [dict get $limits $layer]} {
          incr admitted
          set longest [expr {max($longest, $length)}]
          continue
        }
        lappend offenders "[$net getName] [$layer getName] [rule_microns $length] um at [rule_microns $x0] [rule_microns $y0]"
      }
    }
  }

  set pads {}
  foreach layer [lsort [dict keys $pad_limits]] {
    set values [lsort -real -unique [dict get $pad_limits $layer]]
    if {[llength $values] == 1} {
      lappend pads "$layer [lindex $values 0]"
    } else {
      lappend pads "$layer [lindex $values 0] to [lindex $values end]"
    }
  }
  if {[llength $pads] > 0} {
    set pads "landing pad limits [join $pads {, }] um"
  } else {
    set pads "no vias below $low_name"
  }

  set longest [rule_microns $longest]
  if {[llength $offenders] > 0} {
    set summary "[llength $offenders] pieces of trunk off $low_name to $high_name, first [lindex $offenders 0], $admitted pin via pieces admitted, longest $longest um"
  } else {
    set summary "$routed trunk nets on $low_name to $high_name, $admitted pin via pieces admitted below, longest $longest um"
  }
  dict create passed [expr {[llength $offenders] == 0}] summary $summary offenders $offenders \
    admitted $admitted longest $longest limits $pads
}
