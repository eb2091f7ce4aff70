# ----------------------------------------------------------------------
# grid.tcl : supply mesh, rail and memory stacks
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strap geometry
# ----------------------------------------------------------------------

set core     [$block getCoreArea]
set core_x0  [microns [$core xMin]]

# One M7 track in four, counted from the west die edge, is reserved for
# the chip's routes over the block. The straps are laid out from the
# middle free track between two reserved ones, so that the stacks' M7
# pads fall on free tracks. Any stack that still meets a reserved track
# is removed after the grid is drawn.
set m7        [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch  [microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
set m7_first  [microns [lindex $m7_tracks 0]]
set free_step [expr {4 * $m7_pitch}]
set free_x0   [expr {$m7_first + 2 * $m7_pitch}]

# Straps of 1.0 um and wider need 1.0 um to a long neighbour, so the
# pitch is the smallest that keeps that spacing
set m9_width   1.800
set m9_pitch   [expr {22 * $free_step}]
set m9_spacing [expr {11 * $free_step - $m9_width}]
set m9_center  [expr {$free_x0 + ceil(($core_x0 + 1.0 - $free_x0) / $free_step) * $free_step}]
set m9_offset  [expr {$m9_center - $core_x0}]

# ----------------------------------------------------------------------
# Rails, M9 straps and stacks
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing $m9_spacing -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -ongrid {M3 M5 M7}

# Stacks from the memories' M4 supply pins straight up to the M9 straps
set memory_halo 1.08
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo [lrepeat 4 $memory_halo]
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 1 -ongrid {M5 M7}

pdngen

# ----------------------------------------------------------------------
# Missing rail stacks
# ----------------------------------------------------------------------

# pdngen leaves out the stack where a rail ends inside a strap beside a
# memory halo, and those rails were then fed from the next strap alone,
# 6 um away. Each such crossing gets a copy of a regular rail stack.
set m2 [$tech findLayer M2]
set m9 [$tech findLayer M9]

proc supply_shapes {net layer} {
    set shapes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc via_layers {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL"} {
        set via [$shape getTechVia]
    }
    lmap box [$via getBoxes] { [$box getTechLayer] getName }
}

# Stacks by strap: {net x_center} -> list of rail y that have a V8 cut
set stacked [dict create]
set template {}
foreach net {VDD VSS} {
    set net_straps [supply_shapes $net $m9]
    set rails_y [dict create]
    foreach rail [supply_shapes $net $m2] {
        dict set rails_y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}] 1
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || "V8" ni [via_layers $shape]} continue
            lassign [$shape getViaXY] x y
            if {![dict exists $rails_y $y]} continue
            foreach strap $net_straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1} {
                    set center [expr {($x0 + $x1) / 2}]
                    dict set stacked [list $net $center $y] 1
                    if {$template eq {}} {
                        set template [list $swire $center $y]
                    }
                }
            }
        }
    }
}

# The template is every via within 0.1 um of one rail crossing
lassign $template template_swire template_x template_y
set template_vias {}
foreach shape [$template_swire getWires] {
    if {![$shape isVia]} continue
    lassign [$shape getViaXY] x y
    if {$y != $template_y || abs($x - $template_x) > [dbu 0.1]} continue
    set via [$shape getBlockVia]
    set kind block
    if {$via eq "NULL"} {
        set via [$shape getTechVia]
        set kind tech
    }
    lappend template_vias [list $kind $via [expr {$x - $template_x}]]
}
if {![llength $template_vias]} {
    error "grid: no rail stack found to copy"
}

# pdngen also draws fill patches that square off and enlarge the
# stack's pads on M4 and M6 to M8, and a copy without them leaves bent
# and undersized pads (run 11: 648 on each of M4, M6 and M7)
set template_fills {}
foreach swire [[$template_swire getNet] getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] ne "DRCFILL"} continue
        set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {abs($center_y - $template_y) > [dbu 0.02] || abs($center_x - $template_x) > [dbu 0.15]} continue
        lappend template_fills [list [$shape getTechLayer] [expr {[$shape xMin] - $template_x}] \
            [expr {[$shape yMin] - $template_y}] [expr {[$shape xMax] - $template_x}] [expr {[$shape yMax] - $template_y}]]
    }
}
if {![llength $template_fills]} {
    error "grid: the rail stack to copy has no fill patches"
}

set template_dx [lmap entry $template_vias { lindex $entry 2 }]
set template_west [expr {[tcl::mathfunc::min {*}$template_dx] - [dbu 0.05]}]
set template_east [expr {[tcl::mathfunc::max {*}$template_dx] + [dbu 0.05]}]
set free_dbu [dbu $free_step]

# How far the stack's pads reach along the strap from the rail, on M8
# and M9. Run 14's grid put three stacks on the topmost VSS rail
# (y 109.08 um), whose M9 pads (to 109.12 um) passed the top end of their
# strap (109.089 um) by 31 nm, a feature under M9.L.1's 40 nm. A stack
# whose pads would pass an end of its strap is not drawn; the rail is fed
# by its other stacks through the M1 and M2 rails.
set template_reach 0
foreach entry $template_vias {
    lassign $entry kind via dx
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} continue
        set template_reach [expr {max($template_reach, abs([$box yMin]), abs([$box yMax]))}]
    }
}
if {$template_reach == 0} {
    error "grid: the rail stack to copy has no M8 or M9 pad"
}
set stacks_short_of_strap_end 0

set added_stacks 0
foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set net_straps [supply_shapes $net $m9]
    foreach rail [supply_shapes $net $m2] {
        lassign $rail rx0 ry0 rx1 ry1
        set y [expr {($ry0 + $ry1) / 2}]
        foreach strap $net_straps {
            lassign $strap x0 y0 x1 y1
            set center [expr {($x0 + $x1) / 2}]
            if {$y < $y0 || $y > $y1 || $x1 <= $rx0 || $x0 >= $rx1} continue
            if {[dict exists $stacked [list $net $center $y]]} continue
            if {$y - $template_reach < $y0 || $y + $template_reach > $y1} {
                incr stacks_short_of_strap_end
                continue
            }

            # Where the rail ends short of the strap's center, the stack
            # moves along the strap by whole free M7 steps
            set x $center
            while {$x + $template_east > $rx1} { incr x -$free_dbu }
            while {$x + $template_west < $rx0} { incr x $free_dbu }
            if {$x + $template_east > $rx1 || $x - [dbu 0.1] < $x0 || $x + [dbu 0.1] > $x1} continue
            foreach entry $template_vias {
                lassign $entry kind via dx
                odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
            }
            foreach fill $template_fills {
                lassign $fill layer fx0 fy0 fx1 fy1
                odb::dbSBox_create $swire $layer [expr {$x + $fx0}] [expr {$y + $fy0}] \
                    [expr {$x + $fx1}] [expr {$y + $fy1}] DRCFILL
            }
            dict set stacked [list $net $center $y] 1
            incr added_stacks
        }
    }
}

# ----------------------------------------------------------------------
# V8 cut map
# ----------------------------------------------------------------------

# Every M8 to M9 cut is kept in a map of 0.25 um bins, so that a new cut
# can be held to the V8 spacing against the stacks' cuts and each other
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set cut_pitch [dbu 0.114]
set cut_clearance [dbu 0.100]
set cut_bins [dict create]

proc cut_bin {x y} {
    list [expr {$x / 250}] [expr {$y / 250}]
}

proc record_cut {x y} {
    global cut_bins
    dict lappend cut_bins [cut_bin $x $y] [list $x $y]
}

proc cut_is_clear {x y} {
    global cut_bins cut_clearance
    lassign [cut_bin $x $y] bin_x bin_y
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {![dict exists $cut_bins $key]} continue
            foreach cut [dict get $cut_bins $key] {
                lassign $cut cut_x cut_y
                if {abs($x - $cut_x) < $cut_clearance && abs($y - $cut_y) < $cut_clearance} {
                    return 0
                }
            }
        }
    }
    return 1
}

foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "V8"} {
                    lassign [$shape getViaXY] x y
                    record_cut [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
}

# Cuts from an M8 tie at y to every strap of its net within x0..x1
proc tie_cuts {swire straps y x0 x1} {
    global via89 cut_pitch
    set cuts 0
    foreach strap $straps {
        lassign $strap strap_x0 strap_x1
        set from [expr {max($strap_x0, $x0) + $cut_pitch / 2}]
        set to   [expr {min($strap_x1, $x1) - [dbu 0.02]}]
        for {set x $from} {$x <= $to} {incr x $cut_pitch} {
            if {![cut_is_clear $x $y]} continue
            odb::dbSBox_create $swire $via89 $x $y STRIPE
            record_cut $x $y
            incr cuts
        }
    }
    return $cuts
}

proc m9_straps {net} {
    global m9
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
                lappend straps [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    lsort -integer -index 0 $straps
}

set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set all_straps {}
foreach net {VDD VSS} {
    foreach strap [dict get $straps $net] {
        lappend all_straps [list {*}$strap $net]
    }
}
set all_straps [lsort -integer -index 0 $all_straps]

# ----------------------------------------------------------------------
# Memory tie reach
# ----------------------------------------------------------------------

# A memory's ties run on across its halo to the nearest straps of their
# own net on each side, so that the memory's current reaches several
# straps of each net at once. A tie may pass over a strap of the other
# net only where that strap carries no stack pad within spacing of the
# tie, which holds inside the rail-free halo. The logic ties keep clear
# of the whole reach.
set memory_boxes {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend memory_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc crosses_memory {self x0 x1 y0 y1} {
    global memory_boxes
    foreach memory $memory_boxes {
        lassign $memory inst mx0 my0 mx1 my1
        if {$inst eq $self} continue
        if {$mx1 > $x0 && $mx0 < $x1 && $my1 > $y0 && $my0 < $y1} {
            return 1
        }
    }
    return 0
}

# M8 pads of the stacks, by net, in 1 um bins of y
set pad_bins [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $m8} continue
                set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                dict lappend pad_bins [list $net [expr {$y / 1000}]] $pad
            }
        }
    }
}

proc pads_clear {net x0 x1 y0 y1} {
    global pad_bins
    for {set bin [expr {$y0 / 1000 - 1}]} {$bin <= $y1 / 1000 + 1} {incr bin} {
        if {![dict exists $pad_bins [list $net $bin]]} continue
        foreach pad [dict get $pad_bins [list $net $bin]] {
            lassign $pad px0 py0 px1 py1
            if {$px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1} {
                return 0
            }
        }
    }
    return 1
}

# Reach of one tie: out to the nearest own strap on each side whose path
# is clear of the other net's pads and of other memories
set macro_tie_width 0.340
set reach_straps 1
proc bands_clear {net x0 x1 y0 y1} {
    global tie_bands
    foreach band $tie_bands {
        lassign $band band_net bx0 by0 bx1 by1
        if {$band_net eq $net && $bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

proc tie_reach {inst net y mx0 mx1 my0 my1} {
    global all_straps macro_tie_width reach_straps
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set band [expr {[dbu $macro_tie_width] / 2 + [dbu 0.04]}]
    set reach [list $mx0 $mx1]
    foreach side {west east} {
        set found 0
        set ordered [expr {$side eq "west" ? [lreverse $all_straps] : $all_straps}]
        foreach strap $ordered {
            lassign $strap x0 x1 strap_net
            set center [expr {($x0 + $x1) / 2}]
            if {$side eq "west" && $center >= $mx0} continue
            if {$side eq "east" && $center <= $mx1} continue
            if {$strap_net ne $net} continue
            set from [expr {$side eq "west" ? $x0 : $mx1}]
            set to   [expr {$side eq "west" ? $mx0 : $x1}]
            if {[crosses_memory $inst $from $to $my0 $my1]} break
            if {![pads_clear $other $from $to [expr {$y - $band}] [expr {$y + $band}]]} break
            if {![bands_clear $other $from $to [expr {$y - $band}] [expr {$y + $band}]]} break
            lset reach [expr {$side eq "west" ? 0 : 1}] [expr {$side eq "west" ? $x0 : $x1}]
            if {[incr found] >= $reach_straps} break
        }
    }
    return $reach
}

set keepouts {}
foreach memory $memory_boxes {
    lassign $memory inst mx0 my0 mx1 my1
    set halo [dbu $memory_halo]
    lappend keepouts [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]
}
set memory_ties {}
set tie_bands {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] mx0 my0 mx1 my1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} continue
                set y [expr {$my0 + ([$geometry yMin] + [$geometry yMax]) / 2}]
                lassign [tie_reach $inst [$net getName] $y $mx0 $mx1 $my0 $my1] reach_x0 reach_x1
                lappend memory_ties [list $inst $net $y $reach_x0 $reach_x1]
                set half [expr {[dbu $macro_tie_width] / 2}]
                lappend tie_bands [list [$net getName] $reach_x0 [expr {$y - $half}] $reach_x1 [expr {$y + $half}]]
                set half [expr {[dbu $macro_tie_width] / 2 + [dbu 0.08]}]
                lappend keepouts [list [expr {$reach_x0 - [dbu 0.08]}] [expr {$y - $half}] \
                                       [expr {$reach_x1 + [dbu 0.08]}] [expr {$y + $half}]]
            }
        }
    }
}

# ----------------------------------------------------------------------
# M8 ties over the logic
# ----------------------------------------------------------------------

# pdngen cannot add straps parallel to the rails without treating the
# whole core as unconnected channels, so the M8 ties are drawn here. One
# tie lies on every rail, so the ties of the two nets alternate 0.27 um
# apart. Each rail's stacks land on the tie of their own net, and the
# other net's stacks pass 0.27 um away.
set row_height 0.270
set m8_width   0.224

# The rail stacks' M8 pads and fill patches, by net, in 1 um bins of y
set m8_pad_bins [dict create]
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
                    if {[$box getTechLayer] ne $m8} continue
                    set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    dict lappend m8_pad_bins [list $net [expr {$y / 1000}]] $pad
                }
            } elseif {[$shape getTechLayer] eq $m8 && [$shape getWireShapeType] eq "DRCFILL"} {
                set pad [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                dict lappend m8_pad_bins [list $net [expr {([$shape yMin] + [$shape yMax]) / 2000}]] $pad
            }
        }
    }
}

# Run 13 cut the VDD tie at y 74.25 um at the halo of level file 3, at
# x 155.25 um, half-way across the 0.188 um fill patch of a rail stack
# (155.186 to 155.374 um). The tie and the patch merged into one
# polygon with 92 nm steps at its end, and the deck's spacing for edges
# of 80 to 120 nm (80 nm, M8.S.5) then applied to the whole tie against
# its neighbours 46 nm away. A tie end that falls inside a pad or patch
# of its own net is therefore carried to that pad's far edge, so that
# the tie ends in one straight edge of its full width.
proc m8_other_clear {net x0 x1 y0 y1} {
    global m8_pad_bins tie_bands
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set margin [dbu 0.12]
    set x0 [expr {$x0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y0 [expr {$y0 - $margin}]
    set y1 [expr {$y1 + $margin}]
    foreach band $tie_bands {
        lassign $band band_net bx0 by0 bx1 by1
        if {$band_net eq $other && $bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            return 0
        }
    }
    for {set bin [expr {$y0 / 1000 - 1}]} {$bin <= $y1 / 1000 + 1} {incr bin} {
        if {![dict exists $m8_pad_bins [list $other $bin]]} continue
        foreach pad [dict get $m8_pad_bins [list $other $bin]] {
            lassign $pad px0 py0 px1 py1
            if {$px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1} {
                return 0
            }
        }
    }
    return 1
}

proc tie_ends_over_pads {net x0 x1 y0 y1} {
    global m8_pad_bins
    set moved 1
    while {$moved} {
        set moved 0
        for {set bin [expr {$y0 / 1000 - 1}]} {$bin <= $y1 / 1000 + 1} {incr bin} {
            if {![dict exists $m8_pad_bins [list $net $bin]]} continue
            foreach pad [dict get $m8_pad_bins [list $net $bin]] {
                lassign $pad px0 py0 px1 py1
                if {$py1 <= $y0 || $py0 >= $y1} continue
                foreach end {west east} {
                    set at [expr {$end eq "west" ? $x0 : $x1}]
                    if {$px0 >= $at || $px1 <= $at} continue
                    set to [expr {$end eq "west" ? $px0 : $px1}]
                    set from_x [expr {min($at, $to)}]
                    set to_x   [expr {max($at, $to)}]
                    if {![m8_other_clear $net $from_x $to_x $y0 $y1]} {
                        error "grid: the $net tie end at [microns $at] [microns $y0] lies in a pad and cannot reach its edge clear of the other net"
                    }
                    if {$end eq "west"} { set x0 $to } else { set x1 $to }
                    set moved 1
                    incr ::tie_ends_moved
                }
            }
        }
    }
    list $x0 $x1
}
set tie_ends_moved 0
set ties 0
set tie_vias 0
foreach net {VSS VDD} first_rail {2 1} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set net_straps [dict get $straps $net]
    for {set rail $first_rail} {($rail + 1) * $row_height < [microns [$core dy]]} {incr rail 2} {
        set y0 [expr {[$core yMin] + [dbu [expr {$rail * $row_height - $m8_width / 2.0}]]}]
        set y1 [expr {$y0 + [dbu $m8_width]}]

        # Split the tie at memory reaches
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky1 <= $y0 || $ky0 >= $y1} continue
            set cut {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$kx1 <= $sx0 || $kx0 >= $sx1} {
                    lappend cut $span
                    continue
                }
                if {$kx0 > $sx0} { lappend cut [list $sx0 $kx0] }
                if {$kx1 < $sx1} { lappend cut [list $kx1 $sx1] }
            }
            set spans $cut
        }

        foreach span $spans {
            lassign $span sx0 sx1
            lassign [tie_ends_over_pads $net $sx0 $sx1 $y0 $y1] sx0 sx1
            set tied {}
            foreach strap $net_straps {
                lassign $strap x0 x1
                if {$x0 >= $sx0 && $x1 <= $sx1} { lappend tied $strap }
            }
            if {[llength $tied] < 2} continue
            odb::dbSBox_create $swire $m8 $sx0 $y0 $sx1 $y1 STRIPE
            incr ties
            incr tie_vias [tie_cuts $swire $tied [expr {($y0 + $y1) / 2}] $sx0 $sx1]
        }
    }
}

# ----------------------------------------------------------------------
# M8 ties and stacks over the memories
# ----------------------------------------------------------------------

# Over a memory each tie follows one of its M4 supply stripes, one tie
# on every stripe of either net, so that the stripe's stacks land on a
# tie of their own net. Stripes of the two nets alternate 0.384 um
# apart, which leaves 0.044 um between ties of 0.34 um. Between the
# straps, short stacks join each stripe to its tie every 0.512 um,
# because a single stack under a strap has 46 ohms from M4 to M9.
set macro_ties 0
set macro_stacks 0
set stack_vias [lmap name {VIA45 VIA56 VIA67 VIA78} { $tech findVia $name }]

# The tech vias leave pads on M5 to M7 below those layers' minimum area
# (0.002 and 0.0022 um2), so each pad is drawn out along its layer's
# direction
set stack_patches [list \
    [list [$tech findLayer M5] [dbu 0.012] [dbu 0.046]] \
    [list [$tech findLayer M6] [dbu 0.038] [dbu 0.016]] \
    [list [$tech findLayer M7] [dbu 0.016] [dbu 0.038]]]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_origin}]
set stack_step [dbu 0.512]

proc near_strap {x margin net} {
    global straps
    foreach strap [dict get $straps $net] {
        lassign $strap x0 x1
        if {$x > $x0 - $margin && $x < $x1 + $margin} {
            return 1
        }
    }
    return 0
}

# Stack columns on M5 tracks beside the middle free M7 tracks, clear of
# the straps of their own net, whose stacks pdngen draws
set columns [dict create]
foreach inst [block_instances] {
    if {[$inst getOrient] ni {R0 MY}} {
        error "grid: memory [$inst getName] is placed [$inst getOrient], which moves its stripes"
    }
    set box [$inst getBBox]
    set first [dbu [expr {$free_x0 + ceil(([microns [$box xMin]] + 0.3 - $free_x0) / $free_step) * $free_step}]]
    foreach net {VDD VSS} {
        dict set columns [list $inst $net] {}
        for {set x $first} {$x < [$box xMax] - [dbu 0.3]} {incr x $stack_step} {
            set column [expr {$m5_origin + round(double($x - $m5_origin) / $m5_pitch) * $m5_pitch}]
            if {[near_strap $column [dbu 0.3] $net]} continue
            dict lappend columns [list $inst $net] $column
        }
    }
}

foreach tie $memory_ties {
    lassign $tie inst net y reach_x0 reach_x1
    set swire [odb::dbSWire_create $net ROUTED]
    set half [expr {[dbu $macro_tie_width] / 2}]
    odb::dbSBox_create $swire $m8 $reach_x0 [expr {$y - $half}] $reach_x1 [expr {$y + $half}] STRIPE
    incr macro_ties
    incr tie_vias [tie_cuts $swire [dict get $straps [$net getName]] $y $reach_x0 $reach_x1]
    foreach x [dict get $columns [list $inst [$net getName]]] {
        foreach via $stack_vias {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
        foreach patch $stack_patches {
            lassign $patch layer half_x half_y
            odb::dbSBox_create $swire $layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
                [expr {$x + $half_x}] [expr {$y + $half_y}] DRCFILL
        }
        incr macro_stacks
    }
}

# ----------------------------------------------------------------------
# M7 track reservation
# ----------------------------------------------------------------------

# Drawn after the grid, because pdngen drops every stack that meets a
# routing obstruction even where the stack would fit beside it
set m7_half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved_boxes {}
set index 0
foreach x $m7_tracks {
    if {$index % 4 == 0} {
        odb::dbObstruction_create $block $m7 \
            [expr {$x - $m7_half_width}] [$die yMin] [expr {$x + $m7_half_width}] [$die yMax]
        lappend reserved_boxes [list [expr {$x - $m7_half_width}] [expr {$x + $m7_half_width}]]
    }
    incr index
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

proc shape_center {shape} {
    if {[$shape isVia]} {
        return [$shape getViaXY]
    }
    list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
}

# Supply shapes within spacing of a reserved M7 track, as
# {swire x y} of each offending via or patch
proc reserved_track_intrusions {} {
    global m7 reserved_boxes
    set block [ord::get_db_block]
    set spacing [$m7 getSpacing]
    set found {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                lassign [shape_center $shape] center_x center_y
                set boxes {}
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    foreach via_box [$via getBoxes] {
                        if {[$via_box getTechLayer] eq $m7} {
                            lappend boxes [list [expr {$center_x + [$via_box xMin]}] [expr {$center_x + [$via_box xMax]}]]
                        }
                    }
                } elseif {[$shape getTechLayer] eq $m7} {
                    lappend boxes [list [$shape xMin] [$shape xMax]]
                }
                foreach box $boxes {
                    lassign $box x0 x1
                    foreach reserved $reserved_boxes {
                        lassign $reserved r0 r1
                        if {$r0 >= $x1 + $spacing} break
                        if {$r1 + $spacing > $x0} {
                            lappend found [list $swire $center_x $center_y]
                            break
                        }
                    }
                }
            }
        }
    }
    return $found
}

# A rail that starts inside a strap gets its stack at the rail's end,
# which can fall on a reserved track. Such a stack is removed whole, and
# the rail keeps the stacks of its other straps.
set removed_stacks 0
foreach intrusion [lsort -unique [reserved_track_intrusions]] {
    lassign $intrusion swire stack_x stack_y
    foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8}} continue
        lassign [shape_center $shape] x y
        if {abs($y - $stack_y) <= [dbu 0.1] && abs($x - $stack_x) <= [dbu 0.1]} {
            odb::dbSBox_destroy $shape
        }
    }
    incr removed_stacks
}
if {[llength [reserved_track_intrusions]]} {
    error "grid: supply vias still touch a reserved M7 track"
}

# ----------------------------------------------------------------------
# M8 pads beside the memory ties
# ----------------------------------------------------------------------

# Where a memory's ties cross a strap, the logic ties stop at the reach
# keepout, and the rail stacks there keep only their own M8 pad, below
# the layer's area and within spacing of a tie (run 11: M8.A.1, M8.L.1,
# M8.S.1 and M8.W.1 beside level file 0). Each such pad is joined to the
# nearest tie of its net above or below by a bar as wide as the pad.
# A pad that no bar can reach clear of the other net loses its stack,
# and its rail is fed by the strap's other rails through the M1 and M2
# rails.
source $::env(IRT_ROOT)/flow/grid_check.tcl

proc m8_bar_is_clear {bar net shapes spacing} {
    lassign $bar bx0 by0 bx1 by1
    foreach shape $shapes {
        lassign $shape other_net kind box
        lassign $box x0 y0 x1 y1
        if {$x0 > $bx1 + $spacing || $x1 < $bx0 - $spacing || $y0 > $by1 + $spacing || $y1 < $by0 - $spacing} continue
        lassign [grid_gap $bar $box] dx dy
        if {$other_net ne $net} {
            if {($dx == 0 || $dy == 0) && max($dx, $dy) < $spacing} {
                return 0
            }
        } elseif {($dx == 0 && $dy > 0 && $dy < $spacing) || ($dy == 0 && $dx > 0 && $dx < $spacing)} {
            return 0
        }
    }
    return 1
}

proc m8_nearby {y0 y1} {
    global m8_bins
    set nearby {}
    for {set bin [expr {$y0 / 1000 - 1}]} {$bin <= $y1 / 1000 + 1} {incr bin} {
        if {[dict exists $m8_bins $bin]} {
            lappend nearby {*}[dict get $m8_bins $bin]
        }
    }
    return $nearby
}

set m8_spacing [expr {[$m8 getSpacing] + [dbu 0.02]}]
set m8_min_width [$m8 getWidth]
set m8_bars 0
set m8_dropped {}
set m8_groups [grid_pad_groups $m8 m8_shapes]
set m8_bins [dict create]
foreach shape $m8_shapes {
    lassign [lindex $shape 2] x0 y0 x1 y1
    for {set bin [expr {$y0 / 1000}]} {$bin <= $y1 / 1000} {incr bin} {
        dict lappend m8_bins $bin $shape
    }
}
foreach group $m8_groups {
    if {![llength [grid_group_faults $m8 $group $m8_shapes]]} continue
    lassign $group net bbox boxes others
    lassign $bbox x0 y0 x1 y1
    set nearby [m8_nearby $y0 $y1]
    set options {}
    foreach shape $nearby {
        lassign $shape wire_net kind wire
        if {$kind ne "wire" || $wire_net ne $net} continue
        lassign $wire wx0 wy0 wx1 wy1
        if {$wx0 > $x0 || $wx1 < $x1 || $wy0 > $y1 + [dbu 0.5] || $wy1 < $y0 - [dbu 0.5]} continue
        if {$wy1 <= $y1} {
            set bar [list $x0 [expr {min($y0, $wy1)}] $x1 [expr {max($y1, $wy1 + $m8_min_width)}]]
            set distance [expr {$y0 - $wy1}]
        } else {
            set bar [list $x0 [expr {min($y0, $wy0 - $m8_min_width)}] $x1 [expr {max($y1, $wy0)}]]
            set distance [expr {$wy0 - $y1}]
        }
        lappend options [list $distance $bar]
    }
    set placed 0
    foreach option [lsort -integer -index 0 $options] {
        set bar [lindex $option 1]
        lassign $bar bx0 by0 bx1 by1
        if {![m8_bar_is_clear $bar $net [m8_nearby $by0 $by1] $m8_spacing]} continue
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $swire $m8 {*}$bar DRCFILL
        for {set bin [expr {$by0 / 1000}]} {$bin <= $by1 / 1000} {incr bin} {
            dict lappend m8_bins $bin [list $net pad $bar]
        }
        incr m8_bars
        set placed 1
        break
    }
    if {!$placed} {
        lappend m8_dropped [list $net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}

# A dropped pad takes its whole stack, cuts and patches, down to M2
set dropped_sites [dict create]
foreach site $m8_dropped {
    lassign $site net site_x site_y
    dict lappend dropped_sites [list $net $site_y] $site_x
    puts "grid: rail stack of $net at [microns $site_x] [microns $site_y] has no clear M8 bar and is removed"
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} continue
            lassign [shape_center $shape] x y
            if {![dict exists $dropped_sites [list $net $y]]} continue
            foreach site_x [dict get $dropped_sites [list $net $y]] {
                if {abs($x - $site_x) <= [dbu 0.15]} {
                    odb::dbSBox_destroy $shape
                    break
                }
            }
        }
    }
}
set m8_dropped [llength $m8_dropped]

# No M8 tie may end inside a pad or patch of its own net (M8.S.5 on run
# 13, tie_ends_over_pads above; grid_check.tcl)
set strap_end_faults [pads_past_strap_ends]
if {[llength $strap_end_faults]} {
    error "grid: [llength $strap_end_faults] M8 or M9 via pads pass an end of their M9 strap, first [lindex $strap_end_faults 0]"
}
set tie_end_faults [tie_ends_in_pads]
if {[llength $tie_end_faults]} {
    error "grid: [llength $tie_end_faults] M8 ties end inside a pad of their net, first [lindex $tie_end_faults 0]"
}

set grid_faults [grid_shape_faults {M4 M5 M6 M7 M8} grid_fault_examples]
dict for {kind count} $grid_faults {
    if {$count} {
        error "grid: $count $kind pads or patches, first [lindex $grid_fault_examples 0]"
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
