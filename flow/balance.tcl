# ----------------------------------------------------------------------
# balance.tcl : free clock branch against the gated ones, on a global
# route
# ----------------------------------------------------------------------

# setup.tcl asks for eight threads, and the count on the command line
# is kept instead
set threads [ord::thread_count]
source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl
source $::env(IRT_ROOT)/flow/clock_tree.tcl
set_thread_count $threads

load_stage 7_cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
pad_cells

set log [open $backend_reports/7_cts_balance.txt w]

# The placement estimate prices every clock wire at M5 and shows the
# branches balanced (run 13: 5.6 ps apart); routed, the free registers
# came 45 ps before the gated ones. The design is routed globally as
# the route stage does it, and on those parasitics a stage goes into the
# delay chain ahead of clk_regs while the free registers' mean at SS
# lies more than the target before the mean over all registers. One
# BUFx12 stage moved the free mean by 19.5 ps on run 13's tree, and the
# port registers spread about 16 ps either side of the free mean, so a
# target of 12 ps leaves them well inside sign-off's 50 ps. The global
# route serves only this measure: the route stage routes again.
set balance_target 12.0
set balance_limit  4
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
apply_trunk_rule
pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing

set stages 0
while {1} {
    lassign [branch_means slow] mean free gated free_count gated_count
    puts $log [format "stages %d: mean %.1f ps, free %.1f ps (%d), gated %.1f ps (%d), free before mean %.1f ps" \
        $stages $mean $free $free_count $gated $gated_count [expr {$mean - $free}]]
    flush $log
    if {$mean - $free < $balance_target} break
    if {$stages >= $balance_limit} {
        puts $log [format "free branch still %.1f ps before the mean after %d stages, the limit; the change order's ports step follows" \
            [expr {$mean - $free}] $stages]
        break
    }
    set master [add_free_branch_stage $stages]
    puts $log "stage $stages: clkbalance_$stages ($master) ahead of clk_regs"
    incr stages
    pad_cells
    detailed_placement
    check_placement -verbose
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
}
lassign [cell_figures] cells area utilization
puts $log [format "cells %d, area %.1f um2, utilization %.1f %%" $cells $area $utilization]
close $log

save_stage 7_cts
