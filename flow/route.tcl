# ----------------------------------------------------------------------
# route.tcl : global route, repair and detailed route
# ----------------------------------------------------------------------

# setup.tcl asks for eight threads, and the count on the command line
# is kept instead
set threads [ord::thread_count]
source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl
source $::env(IRT_ROOT)/flow/markers.tcl
source $::env(IRT_ROOT)/flow/clock_tree.tcl
source $::env(IRT_ROOT)/flow/trunk.tcl
source $::env(IRT_ROOT)/scripts/rules.tcl
set_thread_count $threads

# The global step ends in single-corner timing sessions, which the
# detailed step reads before it starts.
set step $::env(IRT_ROUTE_STEP)

if {$step eq "global"} {

load_stage 7_cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
pad_cells

set log [open $backend_reports/8_grt.txt w]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals on M2..M7. Trunk nets of the tree keep to M5..M7, which the
# router applies to clock nets that clock no register.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
puts $log "trunk nets [apply_trunk_rule]"

pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $backend_reports/8_congestion.rpt

estimate_parasitics -global_routing
puts $log "after global route"
slack_figures 8_grt $log

# The tree stage balanced the free branch against the gated ones on a
# global route of its own (balance.tcl); the figures on this route
lassign [branch_means slow] mean free gated free_count gated_count
puts $log [format "branch means at SS: all %.1f ps, free %.1f ps (%d), gated %.1f ps (%d)" \
    $mean $free $free_count $gated $gated_count]

# ----------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------

# Hold is left to the single-corner passes after the tree, because in
# this two-corner session clk_ctrl shows false misses at the fast corner.
# The margins cover the longer wires of detailed routing, after which
# one pin stood 1.4% over its slew limit at the slow corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

global_route -start_incremental
pad_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $backend_reports/8_congestion_repair.rpt

estimate_parasitics -global_routing
puts $log "after repair"
slack_figures 8_grt $log
lassign [cell_figures] cells area utilization
puts $log [format "cells %d, area %.1f um2, utilization %.1f %%" $cells $area $utilization]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $backend_reports/8_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $backend_reports/8_grt_hold.txt
estimate_parasitics -global_routing -spef_file $build/8_grt.spef
close $log
save_stage 8_grt

} elseif {$step eq "trunk"} {

# ----------------------------------------------------------------------
# Clock trunk first (trunk.tcl)
# ----------------------------------------------------------------------

# The trunk nets are routed alone with M2 to M4 closed but for windows at
# their pins, and keep those wires as their own when the other nets are
# routed around them in the next session. The router keeps the design
# that it read in a session, so the other nets' route runs in a session
# of its own: in this one it ran over ten times slower (run 14's global
# route: the first iteration not at 10% after 9 minutes, against 31 s).
load_stage 8_grt
set_routing_layers -signal M2-M7 -clock M5-M7
set log [open $backend_reports/8_trunk.txt w]

# Detailed routing takes an hour here, so the trunk route and it start
# only on a design that is close to closing, as judged one corner at a time
foreach mode {func shift} {
    foreach corner {slow fast} {
        set handle [open $backend_reports/8_grt_${mode}_$corner.txt r]
        gets $handle header
        gets $handle line
        close $handle
        if {[llength $line] != 7 || ![string is double -strict [lindex $line 3]]} {
            error "route: unparsed timing line for $mode at $corner: $line"
        }
        lassign $line stage_name mode_name corner_name setup setup_total hold hold_total
        puts $log [format "global route %-5s %-4s setup %7.1f ps, hold %7.1f ps" $mode $corner $setup $hold]
        if {$setup < -40.0 || $hold < -30.0} {
            close $log
            error [format "route: %.1f ps setup and %.1f ps hold in %s at %s; not routing in detail" \
                $setup $hold $mode $corner]
        }
    }
}

set stray [trunk_stray_sinks]
if {[llength $stray]} {
    close $log
    error "route: [llength $stray] sinks other than clock buffers on trunk nets, first [[lindex $stray 0 1] getName]"
}
set trunks [trunk_nets]
set ruled 0
foreach net $trunks {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled
    }
}
puts $log "trunk nets [llength $trunks], with the trunk rule $ruled"
file delete -force {*}[glob -nocomplain $backend_reports/8_trunk_drc.rpt*]
lassign [trunk_route $trunks $backend_reports/8_trunk_drc.rpt] count obstructions seconds
puts $log "trunk route: $count nets, $obstructions obstructions, $seconds s, router markers [llength [router_markers $backend_reports/8_trunk_drc.rpt]]"
set result [rule_clock_trunk clk M5 M7]
puts $log "trunk pieces off M5 to M7 after the trunk route [llength [dict get $result offenders]]"
close $log
save_stage 8_trunk

} elseif {$step eq "move"} {

# ----------------------------------------------------------------------
# Cells moved for their stacks, and their trunk nets routed again
# ----------------------------------------------------------------------

# A pass of the trunk stage's stacks (backend.mk). flow/stacks.py free
# names each cell whose trunk pin has no clear stack on the last pass's
# route and a free site where it has one. The moved cells' nets get an
# incremental global route, and their trunk nets are
# routed again among the others, which come FIXED from the hold step.
set pass $::env(IRT_TRUNK_PASS)
load_stage 8_trunk_h$pass
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
pad_cells
set block [ord::get_db_block]
set log [open $backend_reports/8_trunk_move$pass.txt w]
set trunks [trunk_nets]
set is_trunk [dict create]
foreach net $trunks {
    dict set is_trunk $net 1
}

set handle [open $build/8_trunk_moves$pass.txt r]
set moves [split [string trim [read $handle]] "\n"]
close $handle
global_route -start_incremental
set rerouted [dict create]
# Names keep their escapes, so the lines are split on spaces only
foreach line $moves {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} {
        error "route: unparsed move line: $line"
    }
    lassign $fields name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "route: no cell $name to move"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $is_trunk $net]} {
            dict set rerouted $net 1
        }
    }
}
foreach net [dict keys $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $backend_reports/8_trunk_congestion_p$pass.rpt
check_placement -verbose
puts $log "pass $pass: [llength $moves] cells moved, [dict size $rerouted] trunk nets routed again, held FIXED [trunk_fixed_count $trunks]"

file delete -force {*}[glob -nocomplain $backend_reports/8_trunk_drc_p$pass.rpt*]
lassign [trunk_route $trunks $backend_reports/8_trunk_drc_p$pass.rpt] count obstructions seconds
puts $log "trunk route: $seconds s, router markers [llength [router_markers $backend_reports/8_trunk_drc_p$pass.rpt]]"
set result [rule_clock_trunk clk M5 M7]
puts $log "trunk pieces off M5 to M7 after pass $pass [llength [dict get $result offenders]]"
close $log
save_stage 8_trunk_r$pass

} elseif {$step eq "check"} {

# ----------------------------------------------------------------------
# Stacks checked
# ----------------------------------------------------------------------

# The last step of the trunk stage's stacks. The router's own check on the
# trunk with its stacks (the other nets have guides only), and the rule
# report. A marker stops the flow; the
# pieces left are counted here and named by flow/stacks.py.
load_stage 8_trunk_stacks
set log [open $backend_reports/8_trunk_check.txt w]
file delete -force $backend_reports/8_trunk_check_drc.rpt
drt::check_drc -output_file $backend_reports/8_trunk_check_drc.rpt
set markers [llength [router_markers $backend_reports/8_trunk_check_drc.rpt]]
set result [rule_clock_trunk clk M5 M7]
puts $log "router markers on the stacks $markers"
puts $log "trunk pieces off M5 to M7 with the stacks [llength [dict get $result offenders]]"
puts $log [dict get $result summary]
close $log
if {$markers > 0} {
    error "route: $markers router markers on the trunk with its stacks"
}

} else {

# The trunk nets come FIXED from the hold step, so the router keeps them
# as the trunk route left them. Held as ROUTED, run 18's full route ripped
# up seven of them and routed them again below M5.
load_stage 8_trunk_held
set_routing_layers -signal M2-M7 -clock M5-M7
set log [open $backend_reports/9_route.txt w]
set trunks [trunk_nets]
set held [trunk_fixed_count $trunks]
puts $log "trunk nets [llength $trunks], held FIXED $held"
if {$held != [llength $trunks]} {
    close $log
    error "route: [expr {[llength $trunks] - $held}] trunk nets are not held FIXED"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

file delete -force {*}[glob -nocomplain $backend_reports/9_route_drc.rpt*]
detailed_route \
    -output_drc $backend_reports/9_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $route_iterations \
    -verbose 1

# Runs 10 to 12 left router markers on M6 over level file 2, where the
# memory stacks' pads stood half-way between two tracks (the floorplan now
# puts them on a track). No database with a marker goes on to the change
# order: it is kept as 9_route_markers.odb and the stage fails.
set markers [llength [router_markers $backend_reports/9_route_drc.rpt]]
puts $log "router markers left $markers"

set result [rule_clock_trunk clk M5 M7]
puts $log "trunk pieces off M5 to M7 after the route [llength [dict get $result offenders]]"
puts $log "trunk nets held FIXED after the route [trunk_fixed_count $trunks]"
if {$markers > 0} {
    close $log
    save_stage 9_route_markers
    error "route: $markers router markers left (database kept as 9_route_markers.odb)"
}

set antenna_nets [check_antennas -report_file $backend_reports/9_antenna.txt]
puts $log "antenna violations $antenna_nets"
if {$antenna_nets > 0} {
    close $log
    error "route: $antenna_nets nets break the antenna rules, and the kit has no diode cell"
}
close $log

save_stage 9_route
}
