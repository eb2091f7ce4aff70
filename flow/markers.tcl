# ----------------------------------------------------------------------
# markers.tcl : router markers and memory stack removal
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
    # Only stacks over a memory, since the rail stacks over the logic use
    # the same tech vias and carry fill patches centred on their cuts
    set memories {}
    foreach inst [block_instances] {
        set box [$inst getBBox]
        lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set centres [dict create]
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$via getName] ni $stack_names} continue
                lassign [$shape getViaXY] x y
                set over 0
                foreach memory $memories {
                    lassign $memory mx0 my0 mx1 my1
                    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} { set over 1 }
                }
                if {!$over} continue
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
