# ----------------------------------------------------------------------
# pdn.tcl : M8 and M9 mesh, rail stacks and IR estimate
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl

load_stage 2_floorplan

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
set core_y0  [microns [$core yMin]]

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

# A pitch under the level files' width gives every memory both nets.
# Straps stay under the 1.805 um at which M9 asks for two cuts a via,
# which a single-column stack cannot give, and keep the 1.0 um spacing
# of wide M9.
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
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 1 -ongrid {M5 M7}

pdngen

# ----------------------------------------------------------------------
# M8 ties
# ----------------------------------------------------------------------

# pdngen cannot add straps parallel to the rails without treating the
# whole core as unconnected channels, so the M8 ties are drawn here. Each
# sits on a rail of its own net and is narrow enough to clear the stacks
# of the neighbouring rails, which pass beside it to M9. Ties stop at the
# memories, whose pin stacks lie under them.
set m8         [$tech findLayer M8]
set m9         [$tech findLayer M9]
set via89      [$tech findVia VIA89]
set row_height 0.270
set m8_width   0.320
set m8_rows    6
set m8_cut     0.114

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
    return $straps
}

# A tie cut beside the V8 cut of a stack on the same row breaks the V8
# spacing, so the stacks' cuts are collected by row first
set stack_cuts [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {![string match -nocase "via8_9*" [$via getName]] && [$via getName] ne "VIA89"} continue
            lassign [$shape getViaXY] x y
            dict lappend stack_cuts $y $x
        }
    }
}

proc clear_of_stacks {x y} {
    global stack_cuts
    if {![dict exists $stack_cuts $y]} {
        return 1
    }
    foreach stack_x [dict get $stack_cuts $y] {
        if {abs($x - $stack_x) < [dbu 0.120]} {
            return 0
        }
    }
    return 1
}

set memory_spans {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend memory_spans [list [expr {[$box xMin] - [dbu 1.08]}] [expr {[$box yMin] - [dbu 1.08]}] \
                               [expr {[$box xMax] + [dbu 1.08]}] [expr {[$box yMax] + [dbu 1.08]}]]
}

set ties 0
set tie_vias 0
foreach net {VSS VDD} first_rail {4 1} {
    set swire  [odb::dbSWire_create [$block findNet $net] ROUTED]
    set straps [m9_straps $net]
    for {set rail $first_rail} {$rail * $row_height < [microns [$core dy]]} {incr rail $m8_rows} {
        set y0 [expr {[$core yMin] + [dbu [expr {$rail * $row_height - $m8_width / 2.0}]]}]
        set y1 [expr {$y0 + [dbu $m8_width]}]

        # Split the tie where it would cross a memory
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach memory $memory_spans {
            lassign $memory mx0 my0 mx1 my1
            if {$my1 <= $y0 || $my0 >= $y1} continue
            set cut {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$mx1 <= $sx0 || $mx0 >= $sx1} {
                    lappend cut $span
                    continue
                }
                if {$mx0 > $sx0} { lappend cut [list $sx0 $mx0] }
                if {$mx1 < $sx1} { lappend cut [list $mx1 $sx1] }
            }
            set spans $cut
        }

        foreach span $spans {
            lassign $span sx0 sx1
            set tied {}
            foreach strap $straps {
                lassign $strap x0 x1
                if {$x0 >= $sx0 && $x1 <= $sx1} { lappend tied $strap }
            }
            if {[llength $tied] < 2} continue
            odb::dbSBox_create $swire $m8 $sx0 $y0 $sx1 $y1 STRIPE
            incr ties
            set y [expr {($y0 + $y1) / 2}]
            foreach strap $tied {
                lassign $strap x0 x1
                for {set x [expr {$x0 + [dbu [expr {$m8_cut / 2.0}]]}]} {$x + [dbu 0.02] <= $x1} {incr x [dbu $m8_cut]} {
                    if {![clear_of_stacks $x $y]} continue
                    odb::dbSBox_create $swire $via89 $x $y STRIPE
                    incr tie_vias
                }
            }
        }
    }
}

# ----------------------------------------------------------------------
# M8 ties over the memories
# ----------------------------------------------------------------------

# Without ties over them, the straps above a memory are joined to the
# rest of the grid only beyond its ends, and a bank's current ran 80 um
# along one strap (189 mV at sign-off). Over a memory each tie follows
# one of its M4 supply stripes, one tie on every stripe of either net, so
# the stripe's own stacks land on a tie of their net. Stripes of the two
# nets alternate 0.384 um apart. The cuts from each tie to the straps
# above also tie the memory's stacks, which pdngen centres on the strap,
# to the rails' stacks beside them. The drop analysis joins the two
# columns of one strap only at their ends otherwise, and the memory's
# current then ran to the strap's far end and back.
set macro_tie_width 0.300
set macro_ties 0
set macro_straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
foreach inst [block_instances] {
    if {[$inst getOrient] ni {R0 MY}} {
        error "pdn: memory [$inst getName] is placed [$inst getOrient], which moves its stripes"
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} continue
                set y [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
                set half [expr {[dbu $macro_tie_width] / 2}]
                odb::dbSBox_create $swire $m8 [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}] STRIPE
                incr macro_ties
                foreach strap [dict get $macro_straps [$net getName]] {
                    lassign $strap x0 x1
                    for {set x [expr {$x0 + [dbu [expr {$m8_cut / 2.0}]]}]} {$x + [dbu 0.02] <= $x1} {incr x [dbu $m8_cut]} {
                        if {![clear_of_stacks $x $y]} continue
                        if {$x - [dbu 0.02] < [$box xMin] || $x + [dbu 0.02] > [$box xMax]} continue
                        odb::dbSBox_create $swire $via89 $x $y STRIPE
                        incr tie_vias
                    }
                }
            }
        }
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
    error "pdn: supply vias still touch a reserved M7 track"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

set report [open $reports/pdn.txt w]
puts $report [format "%-28s %10.3f um at %.3f um pitch" "M9 straps" $m9_width $m9_pitch]
puts $report [format "%-28s %10.3f um, %d segments" "M8 ties" $m8_width $ties]
puts $report [format "%-28s %10d" "M8 to M9 cuts" $tie_vias]
puts $report [format "%-28s %10.3f um, %d segments" "M8 ties over memories" $macro_tie_width $macro_ties]
puts $report [format "%-28s %10d" "reserved M7 tracks" [llength $reserved_boxes]]
puts $report [format "%-28s %10d" "stacks removed at rail ends" $removed_stacks]
close $report

save_stage 3_pdn

# ----------------------------------------------------------------------
# IR estimate
# ----------------------------------------------------------------------

# The drop is estimated on a quick placement of the synthesized netlist,
# which is thrown away. Bumps stand 50 um apart for each rail, the two
# arrays offset by half a pitch, and each feeds the M9 straps under its
# 16 um pad.
read_flow_constraints
global_placement -density 0.6 -skip_io

# Unbuffered synthesis nets put a tenth of a milliwatt on single cells,
# which the placed design never has
estimate_parasitics -placement
repair_design
detailed_placement

set_power_activity -input -activity 0.1

# Tie cells driving ports read as infinite switching power in OpenSTA
foreach tie [get_cells -hierarchical -filter "ref_name =~ TIE*"] {
    set_power_activity -pins [get_full_name [get_pins -of_objects $tie -filter "direction == output"]] -density 0
}

# The memories draw their budgeted power, in place of their views' own
foreach inst [block_instances] {
    foreach pin {clk rclk wclk} {
        if {[llength [get_pins -quiet [$inst getName]/$pin]]} {
            set_power_activity -pins [$inst getName]/$pin -density 0
        }
    }
}
set memory_power 0.0
foreach inst [block_instances] {
    set power [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? 0.003 : 0.002}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set memory_power [expr {$memory_power + $power}]
}
set total_power [expr {[lindex [sta::design_power [sta::find_scene slow]] 3] + $memory_power}]

set die [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set bump_pitch 50.0
set bump_size  16.0
set supply     0.63

set ir_report [open $reports/ir.txt w]
puts $ir_report [format "%-10s %10s %10s %10s %8s" net bumps "power mW" "drop mV" "drop %"]
foreach net {VDD VSS} first {25.0 50.0} voltage [list $supply 0.0] {
    set bumps 0
    set source_file $build/ir_$net.loc
    set handle [open $source_file w]
    for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            puts $handle "$x,$y,$bump_size,$voltage"
            incr bumps
        }
    }
    close $handle

    set voltage_file $build/ir_$net.csv
    analyze_power_grid -net $net -corner slow -vsrc $source_file -voltage_file $voltage_file

    set worst 0.0
    set handle [open $voltage_file r]
    gets $handle header
    while {[gets $handle line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} {
            error "pdn: unparsed line in $voltage_file: $line"
        }
        set worst [expr {max($worst, abs($value - $voltage))}]
    }
    close $handle
    puts $ir_report [format "%-10s %10d %10.2f %10.2f %8.2f" $net $bumps \
        [expr {1e3 * $total_power}] [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}]]
}
close $ir_report
