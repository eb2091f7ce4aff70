# ----------------------------------------------------------------------
# grid_check.tcl : pad and patch shapes of the supply grid
# ----------------------------------------------------------------------

# The grid's stacks leave small pads and patches on M4 to M8. Each group
# of touching pads of one net that no strap, tie or pin of that net
# contains must be one rectangle, at least the layer's width and area,
# stand off from every other shape by the layer's spacing, and overlap
# no shape of the other net. The counts are returned by kind.
proc grid_box_union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc grid_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}] [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
}

proc grid_contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# Supply shapes of one layer: {net wire|pad box}
proc grid_layer_shapes {layer} {
    set block [ord::get_db_block]
    set shapes {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne $layer} continue
                        lappend shapes [list $net pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    set kind [expr {[$shape getWireShapeType] eq "DRCFILL" ? "pad" : "wire"}]
                    lappend shapes [list $net $kind [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
            }
        }
    }

    # Memory supply pins count as wires of their net
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        set mirrored [expr {[$inst getOrient] eq "MY"}]
        if {[$inst getOrient] ni {R0 MY}} {
            error "grid check: memory [$inst getName] is placed [$inst getOrient]"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne $layer} continue
                    if {$mirrored} {
                        set x0 [expr {[$bbox xMax] - [$geometry xMax]}]
                        set x1 [expr {[$bbox xMax] - [$geometry xMin]}]
                    } else {
                        set x0 [expr {[$bbox xMin] + [$geometry xMin]}]
                        set x1 [expr {[$bbox xMin] + [$geometry xMax]}]
                    }
                    lappend shapes [list [$net getName] wire [list $x0 [expr {[$bbox yMin] + [$geometry yMin]}] \
                        $x1 [expr {[$bbox yMin] + [$geometry yMax]}]]]
                }
            }
        }
    }
    return $shapes
}

# Groups of touching pads of one net that no wire of the net contains,
# as {net bbox boxes neighbour_ids}, with the layer's shapes in shapes_var
proc grid_pad_groups {layer shapes_var} {
    upvar $shapes_var shapes
    set spacing [$layer getSpacing]
    set shapes  [grid_layer_shapes $layer]
    set bin 500

    # Index every shape by the bins it covers
    set index [dict create]
    set count [llength $shapes]
    for {set id 0} {$id < $count} {incr id} {
        lassign [lindex $shapes $id 2] x0 y0 x1 y1
        set long [expr {$x1 - $x0 > 20 * $bin || $y1 - $y0 > 20 * $bin}]
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {$long} {
                dict lappend index [list * $by] $id
                continue
            }
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                dict lappend index [list $bx $by] $id
            }
        }
    }

    # Union of touching pads of one net
    set parent {}
    for {set id 0} {$id < $count} {incr id} {
        lappend parent $id
    }
    set neighbours [dict create]
    for {set id 0} {$id < $count} {incr id} {
        lassign [lindex $shapes $id] net kind box
        lassign $box x0 y0 x1 y1
        set found {}
        for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
            if {[dict exists $index [list * $by]]} {
                lappend found {*}[dict get $index [list * $by]]
            }
            for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
                if {[dict exists $index [list $bx $by]]} {
                    lappend found {*}[dict get $index [list $bx $by]]
                }
            }
        }
        dict set neighbours $id [lsort -integer -unique $found]
        if {$kind ne "pad"} continue
        foreach other [dict get $neighbours $id] {
            if {$other == $id} continue
            lassign [lindex $shapes $other] other_net other_kind other_box
            if {$other_kind ne "pad" || $other_net ne $net} continue
            lassign [grid_gap $box $other_box] dx dy
            if {$dx == 0 && $dy == 0} {
                set a $id
                while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
                set b $other
                while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
                if {$a != $b} { lset parent $a $b }
            }
        }
    }
    set groups [dict create]
    for {set id 0} {$id < $count} {incr id} {
        if {[lindex $shapes $id 1] ne "pad"} continue
        set root $id
        while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
        dict lappend groups $root $id
    }

    set uncovered {}
    dict for {root members} $groups {
        set net [lindex $shapes $root 0]
        set boxes [lmap id $members { lindex $shapes $id 2 }]
        set candidates {}
        foreach id $members {
            lappend candidates {*}[dict get $neighbours $id]
        }
        set candidates [lsort -integer -unique $candidates]
        set covered 1
        foreach box $boxes {
            set inside 0
            foreach other $candidates {
                lassign [lindex $shapes $other] other_net other_kind other_box
                if {$other_kind eq "wire" && $other_net eq $net && [grid_contains $other_box $box]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                set covered 0
                break
            }
        }
        if {$covered} continue
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        set others [lmap id $candidates { if {$id in $members} continue; set id }]
        lappend uncovered [list $net [list $x0 $y0 $x1 $y1] $boxes $others]
    }
    return $uncovered
}

# Fault kinds of one group of pads
proc grid_group_faults {layer group shapes} {
    set width   [$layer getWidth]
    set spacing [$layer getSpacing]
    set area    [expr {[$layer getArea] * 1e6}]
    lassign $group net bbox boxes others
    lassign $bbox x0 y0 x1 y1

    set kinds {}
    if {[llength $boxes] > 1 && [grid_box_union_area $boxes] != ($x1 - $x0) * ($y1 - $y0)} {
        lappend kinds bend
    }
    set touching {}
    foreach other $others {
        lassign [lindex $shapes $other] other_net other_kind other_box
        lassign [grid_gap $bbox $other_box] dx dy
        if {$dx == 0 && $dy == 0} {
            if {$other_net ne $net} {
                lappend kinds short
            } elseif {$other_kind eq "wire"} {
                lappend touching $other_box
            }
        } elseif {($dx == 0 && $dy < $spacing) || ($dy == 0 && $dx < $spacing)} {
            lappend kinds close
        }
    }
    if {![llength $touching]} {
        if {min($x1 - $x0, $y1 - $y0) < $width || ($x1 - $x0) * ($y1 - $y0) < $area} {
            lappend kinds small
        }
    } else {
        foreach wire $touching {
            lassign $wire wx0 wy0 wx1 wy1
            foreach overhang [list [expr {$wx0 - $x0}] [expr {$x1 - $wx1}] [expr {$wy0 - $y0}] [expr {$y1 - $wy1}]] {
                if {$overhang > 0 && $overhang < $width} {
                    lappend kinds jog
                }
            }
        }
    }
    lsort -unique $kinds
}

proc grid_shape_faults {layer_names {examples_var ""}} {
    if {$examples_var ne ""} {
        upvar $examples_var examples
    }
    set examples {}
    set tech [ord::get_db_tech]
    set faults [dict create bend 0 small 0 jog 0 close 0 short 0]
    foreach layer_name $layer_names {
        set layer [$tech findLayer $layer_name]
        foreach group [grid_pad_groups $layer shapes] {
            lassign [lindex $group 1] x0 y0
            foreach kind [grid_group_faults $layer $group $shapes] {
                dict incr faults $kind
                if {[llength $examples] < 20} {
                    lappend examples [format "%s %s %s at %.3f %.3f" $kind $layer_name [lindex $group 0] \
                        [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
                }
            }
        }
    }
    return $faults
}

# ----------------------------------------------------------------------
# M8 tie ends
# ----------------------------------------------------------------------

# An M8 tie that ends inside a pad or fill patch of its own net merges
# with it into one polygon with short steps at its end, and the deck's
# spacing for edges of 80 to 120 nm (M8.S.5, 80 nm) then applies to the
# whole tie against its neighbours 46 nm away (run 13). Each tie end, as
# drawn, is checked against the pads; the faults come back as
# {net x0 y0 x1 y1} in um.
proc tie_ends_in_pads {} {
    set m8 [[ord::get_db_tech] findLayer M8]
    set faults {}
    foreach net {VDD VSS} {
        set ties {}
        set pads {}
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne $m8} continue
                        lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } elseif {[$shape getTechLayer] eq $m8} {
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    if {[$shape getWireShapeType] eq "DRCFILL"} {
                        lappend pads $box
                    } elseif {[$shape xMax] - [$shape xMin] > [$shape yMax] - [$shape yMin]} {
                        lappend ties $box
                    }
                }
            }
        }
        set bins [dict create]
        foreach pad $pads {
            dict lappend bins [expr {([lindex $pad 1] + [lindex $pad 3]) / 2000}] $pad
        }
        foreach tie $ties {
            lassign $tie x0 y0 x1 y1
            for {set bin [expr {$y0 / 1000 - 1}]} {$bin <= $y1 / 1000 + 1} {incr bin} {
                if {![dict exists $bins $bin]} continue
                foreach pad [dict get $bins $bin] {
                    lassign $pad px0 py0 px1 py1
                    if {$py1 <= $y0 || $py0 >= $y1} continue
                    if {($px0 < $x0 && $px1 > $x0) || ($px0 < $x1 && $px1 > $x1)} {
                        lappend faults [list $net [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
                    }
                }
            }
        }
    }
    return $faults
}

# ----------------------------------------------------------------------
# Via pads at strap ends
# ----------------------------------------------------------------------

# A via's M9 pad that crosses an end of its net's M9 strap leaves a stub
# past the strap's end, which the deck holds to a length of 40 nm
# (M9.L.1; run 14, three stubs of 31 nm on the topmost VSS rail). Each
# M9 pad of a via is checked against the straps of its net that it
# overlaps; the faults come back as {net x0 y0 x1 y1} in um.
proc pads_past_strap_ends {} {
    set m9 [[ord::get_db_tech] findLayer M9]
    set faults {}
    foreach net {VDD VSS} {
        set straps {}
        set pads {}
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne $m9} continue
                        lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } elseif {[$shape getTechLayer] eq $m9} {
                    lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach pad $pads {
            lassign $pad px0 py0 px1 py1
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$px1 <= $sx0 || $px0 >= $sx1} continue
                if {($py0 < $sy1 && $py1 > $sy1) || ($py0 < $sy0 && $py1 > $sy0)} {
                    lappend faults [list $net [microns $px0] [microns $py0] [microns $px1] [microns $py1]]
                }
            }
        }
    }
    return $faults
}
