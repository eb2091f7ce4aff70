# ----------------------------------------------------------------------
# eco.tcl : hold change order on the routed database
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl
source $::env(IRT_ROOT)/flow/scan_enable.tcl
source $::env(IRT_ROOT)/flow/markers.tcl

# Extraction drops the router's patches from the database, so it runs in
# a session of its own that saves nothing.
set step $::env(IRT_ECO_STEP)

set upsized_list $build/10_eco_slow_drivers.txt

# Run 11's route left its markers on M6 against the stacks that pdngen
# draws from a memory's stripes to the straps above it, which the memory
# stacks' rounds do not remove. Those stacks, over a memory and within
# 0.2 um of a marker on a supply net, are removed whole in the same way.
proc remove_strap_stacks_at {markers margin} {
    set block [ord::get_db_block]
    set memories {}
    foreach inst [block_instances] {
        set box [$inst getBBox]
        lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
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
    set removed 0
    set slack [dbu 0.03]
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            set centres {}
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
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
                        lappend centres [list $x $y]
                    }
                }
            }
            foreach centre [lsort -unique $centres] {
                lassign $centre cx cy
                foreach shape [$swire getWires] {
                    if {[$shape isVia]} {
                        lassign [$shape getViaXY] x y
                    } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
                        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    } else {
                        continue
                    }
                    if {$y == $cy && abs($x - $cx) <= $slack} {
                        odb::dbSBox_destroy $shape
                    }
                }
                incr removed
            }
        }
    }
    return [list $removed [dict values $signal_nets]]
}

# Both kinds of stack at the markers go in one round, which routes the
# markers' nets again for at most 10 iterations. Run 11's second round
# found its markers away from any stack and removed nothing.
proc clear_stack_markers {report log} {
    for {set round 1} {$round <= 1} {incr round} {
        set markers [router_markers $report]
        if {![llength $markers]} break
        lassign [remove_memory_stacks_at $markers [dbu 0.2]] memory_stacks nets
        lassign [remove_strap_stacks_at $markers [dbu 0.2]] strap_stacks
        puts $log "stack round $round: [llength $markers] markers, memory stacks removed $memory_stacks, strap stacks removed $strap_stacks, nets routed again [llength $nets]"
        if {!$memory_stacks && !$strap_stacks} break
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route \
            -output_drc $report \
            -drc_report_iter_step 5 \
            -droute_end_iter 10 \
            -verbose 1
    }
    puts $log "router markers left [llength [router_markers $report]]"
}

if {$step eq "extract"} {

load_corner_stage 9_route slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.spef.tmp
file rename -force $build/9_route.spef.tmp $build/9_route.spef

# ----------------------------------------------------------------------
# Scan enable drivers at the slow corner
# ----------------------------------------------------------------------

# The hold session below loads the fast corner only, so the slow corner's
# scan enable drivers are sized here on the fresh extraction and the hold
# session applies the list. Two corners in one session read 96 SE pins
# over the limit at FF where the fast corner alone reads 150.
read_mode_constraints flow
read_spef $build/9_route.spef
set log [open $backend_reports/10_eco_scan_enable.txt w]
scan_enable_figures before slow $log
set slow_upsized [upsize_scan_enable_drivers $scan_enable_target]
scan_enable_figures after slow $log
puts $log "slow drivers upsized [llength $slow_upsized]"
close $log
set handle [open $upsized_list.tmp w]
foreach entry $slow_upsized {
    puts $handle $entry
}
close $handle
file rename -force $upsized_list.tmp $upsized_list

} else {

# ----------------------------------------------------------------------
# Hold repair at the fast corner
# ----------------------------------------------------------------------

# One corner only, because with both loaded the divided clock takes the
# slow latency up to its gate and shows hold misses that do not exist.
# The flow constraints leave the test pins free, so shift paths are
# repaired along with the functional ones.
load_corner_stage 9_route fast
read_mode_constraints flow
read_spef $build/9_route.spef
set_flow_dont_use
pad_cells

set log [open $backend_reports/10_eco.txt w]
puts $log "before"
corner_figures 10_eco fast $log

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Scan enable drivers at both corners
# ----------------------------------------------------------------------

# The slow list comes from the extraction session. Both corners are sized
# on the extraction before repair_design, which sees estimated wires only.
set handle [open $upsized_list]
set slow_upsized [split [string trim [read $handle]] \n]
close $handle
apply_upsized_drivers $slow_upsized
set scan_enable_log [open $backend_reports/10_eco_scan_enable.txt a]
scan_enable_figures before fast $scan_enable_log
set fast_upsized [upsize_scan_enable_drivers $scan_enable_target]
scan_enable_figures after fast $scan_enable_log
puts $scan_enable_log "fast drivers upsized [llength $fast_upsized]"
close $scan_enable_log
puts $log "scan enable drivers upsized [llength $slow_upsized] slow, [llength $fast_upsized] fast"

# A leaf buffer whose sinks spread over 37 um gave 62 ps of clock slew at
# the typical corner, against 60 ps, and upsizing only leaves over 30 um
# left 61.6 ps. Every BUFx4 or BUFx8 leaf whose sinks span more than
# 20 um (half perimeter) takes the next larger buffer.
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUFx(4|8)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set larger [[ord::get_db] findMaster BUFx[dict get {4 8 8 12} $size]_ASAP7_75t_$vt]
    if {$span > [dbu 20.0] && $larger ne "NULL"} {
        $inst swapMaster $larger
        incr upsized
    }
}
puts $log "clock leaf buffers upsized $upsized"

# Other nets at the fast corner. Without estimated parasitics the repair
# falls back to wire load models (EST-0027) and sees pin loads only.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 -max_buffer_percent 5

# Unchanged cells are locked while the new and resized ones are legalized,
# so that their pins keep the access that their wires were routed to
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
pad_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $log "cells added, resized or moved $changed_cells, nets rerouted [dict size $touched]"
global_route -end_incremental -congestion_report_file $backend_reports/10_eco_congestion.rpt

# Only the touched nets are routed again, so the clock trunks and every
# other wire keep their routes. An incremental route stopped twice on
# run 08 on a pin left without an access point (DRT-1231), each time on
# an unchanged flop beside the new cells, so that error falls back to
# routing the whole block again from its guides.
set_routing_layers -signal M2-M7 -clock M5-M7
if {[catch {
    detailed_route \
        -output_drc $backend_reports/10_eco_drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter $route_iterations \
        -verbose 1
} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts $log "incremental route stopped ($message), whole block routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route \
        -output_drc $backend_reports/10_eco_drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter $route_iterations \
        -verbose 1
} else {
    puts $log "incremental route of the touched nets"
}

clear_stack_markers $backend_reports/10_eco_drc.rpt $log
global_connect

estimate_parasitics -global_routing
puts $log "after, with the new nets estimated"
corner_figures 10_eco fast $log
lassign [cell_figures] cells area utilization
puts $log [format "cells %d, area %.1f um2, utilization %.1f %%" $cells $area $utilization]
close $log

save_stage 10_eco
}
