# ----------------------------------------------------------------------
# finish.tcl : filler, checks, final database and parasitics
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl

load_stage 10_eco
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set log [open $backend_reports/final.txt w]

# Router markers left after the change order's detailed route
set drc_report $backend_reports/10_eco_drc.rpt
if {![file exists $drc_report]} {
    error "finish: no router report $drc_report"
}
set handle [open $drc_report r]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts $log "router markers $markers"

# ----------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------

# Plain filler only, because decaps put M1 beside the finished wires.
# The placer wants filler of each threshold flavour next to its cells.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Every row must be covered end to end by cells, taps, filler or a
# macro with its halo. Spans are collected per row in one pass. Slivers
# narrower than a site, left where a halo edge misses the site grid,
# cannot take filler and are not gaps.
set rows [$block getRows]
set row_y0 [[[lindex $rows 0] getBBox] yMin]
set row_height [[[lindex $rows 0] getBBox] dy]
foreach row $rows {
    set row_index [expr {([[$row getBBox] yMin] - $row_y0) / $row_height}]
    set spans($row_index) {}
}
proc add_span {box} {
    global row_y0 row_height spans
    set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
    set last [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        if {[info exists spans($index)]} {
            lappend spans($index) [list [$box xMin] [$box xMax]]
        }
    }
}
foreach inst [$block getInsts] {
    add_span [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        add_span [$blockage getBBox]
    }
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set gaps 0
foreach row $rows {
    set box [$row getBBox]
    set row_index [expr {([$box yMin] - $row_y0) / $row_height}]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans($row_index)] {
        lassign $span x0 x1
        if {$x0 - $reach >= $site_width} {
            incr gaps
        }
        set reach [expr {max($reach, $x1)}]
    }
    if {[$box xMax] - $reach >= $site_width} {
        incr gaps
    }
}
puts $log "row gaps after filler $gaps"
if {$gaps} {
    close $log
    error "finish: $gaps gaps left in the rows"
}

# ----------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------

# No wire, via or pin of the block may touch a reserved track
set m7 [$tech findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
set reserved [lsort -integer -index 0 $reserved]
if {![llength $reserved]} {
    close $log
    error "finish: the floorplan's M7 obstructions are missing"
}

proc touches_reserved {x0 x1} {
    global reserved
    foreach span $reserved {
        lassign $span r0 r1
        if {$r0 >= $x1} {
            return 0
        }
        if {$r1 > $x0} {
            return 1
        }
    }
    return 0
}

# Walk every signal wire, checking each M7 segment, patch and via pad
proc wire_intrusions {wire} {
    global m7
    set half [expr {[$m7 getWidth] / 2}]
    set found 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[$decoder getLayer] eq $m7} {
                set x0 [lindex $point 0]
                set x1 $x0
                if {[llength $previous]} {
                    set x0 [expr {min($x0, [lindex $previous 0])}]
                    set x1 [expr {max($x1, [lindex $previous 0])}]
                }
                incr found [touches_reserved [expr {$x0 - $half}] [expr {$x1 + $half}]]
            }
            set previous $point
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $m7} {
                    set x [lindex $previous 0]
                    incr found [touches_reserved [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
                }
            }
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            # The Tcl binding gives no patch offsets, so a patch is taken
            # as a wire's width around its anchor point.
            if {[$decoder getLayer] eq $m7} {
                set x [lindex $previous 0]
                incr found [touches_reserved [expr {$x - $half}] [expr {$x + $half}]]
            }
        }
    }
    $decoder -delete
    return $found
}

set intrusions 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr intrusions [wire_intrusions $wire]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7 && [touches_reserved [$box xMin] [$box xMax]]} {
                incr intrusions
            }
        }
    }
}
puts $log "shapes on reserved M7 tracks $intrusions of [llength $reserved] tracks"
if {$intrusions} {
    close $log
    error "finish: $intrusions block shapes on reserved M7 tracks"
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $backend_reports/final_antenna.txt]
puts $log "antenna violations $antenna_nets"
if {$antenna_nets > 0} {
    close $log
    error "finish: $antenna_nets nets break the antenna rules"
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

lassign [cell_figures] cells area utilization
puts $log [format "cells %d, area %.1f um2, utilization %.1f %%" $cells $area $utilization]

# Written ahead of extraction, which drops the router's patches
save_stage final
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def

# ----------------------------------------------------------------------
# Parasitics and slack
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
if {![file exists $build/final.spef]} {
    error "finish: extraction wrote no parasitics"
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
puts $log "extracted"
slack_figures final $log
close $log
