# ----------------------------------------------------------------------
# markers.tcl : memory stacks cleared at router markers
# ----------------------------------------------------------------------

# Runs 09 and earlier routed clean within eight iterations, and run 10
# then spent 50 more on markers that only removing a stack cleared
set route_iterations 20

# Markers of a router report, as {layer x0 y0 x1 y1 nets} in database units
proc router_markers {report} {
    set markers {}
    if {![file exists $report]} {
        return $markers
    }
    set handle [open $report]
    set nets {}
    while {[gets $handle line] >= 0} {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            set nets [regexp -all -inline {\S+} [regsub -all {net:} $sources {}]]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $nets]
        } elseif {[regexp {bbox} $line]} {
            error "eco: unparsed line in $report: $line"
        }
    }
    close $handle
    return $markers
}

# Removes each memory stack (its four cuts and its fill patches) within
# margin of a marker that names a supply net, and returns the count and
# the markers' signal nets
proc remove_memory_stacks_at {markers margin} {
    set block [ord::get_db_block]
    set stack_names {VIA45 VIA56 VIA67 VIA78}
    set sites {}
    set signal_nets [dict create]
    foreach marker $markers {
        lassign $marker layer x0 y0 x1 y1 nets
        set supply 0
        foreach name $nets {
            if {$name in {VDD VSS}} {
                set supply 1
            } elseif {[set net [$block findNet $name]] ne "NULL"} {
                dict set signal_nets $name $net
            }
        }
        if {$supply} {
            lappend sites [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    set centres [dict create]
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [$via getName] ni $stack_names} continue
                    lassign [$shape getViaXY] x y
                } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                } else {
                    continue
                }
                foreach site $sites {
                    lassign $site sx0 sy0 sx1 sy1
                    if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
                        dict set centres [list $swire $x $y] 1
                    }
                }
            }
        }
    }
    set removed 0
    foreach centre [dict keys $centres] {
        lassign $centre swire cx cy
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$via getName] ni $stack_names} continue
                lassign [$shape getViaXY] x y
            } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            } else {
                continue
            }
            if {$x == $cx && $y == $cy} {
                odb::dbSBox_destroy $shape
            }
        }
        incr removed
    }
    return [list $removed [dict values $signal_nets]]
}

# Signal wires over the busiest level file could not clear the M5 to M7
# pads of the memory stacks (12 markers on M6 over level file 2 in run
# 10). Each memory stack within 0.2 um of a marker on a supply net is
# removed whole, the marker's signal nets are routed again, and the round
# is repeated while markers remain. A stack carries 1/2,400 of a memory's
# current, so the drop does not change.
proc clear_memory_stack_markers {report log} {
    global route_iterations
    for {set round 1} {$round <= 3} {incr round} {
        set markers [router_markers $report]
        if {![llength $markers]} break
        lassign [remove_memory_stacks_at $markers [dbu 0.2]] stacks nets
        puts $log "marker round $round: [llength $markers] markers, memory stacks removed $stacks, nets routed again [llength $nets]"
        if {!$stacks} break
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route \
            -output_drc $report \
            -drc_report_iter_step 5 \
            -droute_end_iter $route_iterations \
            -verbose 1
    }
    puts $log "router markers left [llength [router_markers $report]]"
}
