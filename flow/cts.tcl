# ----------------------------------------------------------------------
# cts.tcl : clock tree, memory clocks and trunk rule
# ----------------------------------------------------------------------

# setup.tcl asks for eight threads, and the count on the command line
# is kept instead
set threads [ord::thread_count]
source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl
source $::env(IRT_ROOT)/flow/clock_tree.tcl
set_thread_count $threads

load_stage 6_place
read_flow_constraints
set_flow_dont_use
pad_cells

set log [open $backend_reports/7_cts.txt w]
set placed [file mtime $build/6_place.odb]
puts $log "placement of [clock format $placed -format {%Y-%m-%d %H:%M:%S}]"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The memories come off the clock before the tree is built, because the
# builder would give them a macro tree of their own, clocked well ahead
# of the registers. They are hung on leaf nets afterwards.
set memory_pins [memory_clock_pins]
foreach iterm $memory_pins {
    $iterm disconnect
}

# Dummy loads are off because the kit's CKINVDC cells have no layout
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Leaf clusters of the default size spanned 30 um behind the rank's
# clock gates, which gave 100 ps of clock slew at the typical corner
# against its 60 ps limit. Smaller clusters left 72 ps on leaves that
# also carried a memory's clock pin, so memories more than 10 um from a
# leaf buffer get a buffer of their own. Clock wires are held to 40 um,
# because a 20 um limit put seven small buffers on the trunk and 130 ps
# on the insertion delay.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Sinks behind a gate within 16 um (half perimeter) of their leaf, to
# hold the routed clock slew at TT under 60 ps
set gated_leaf_span 16.0
lassign [split_gated_leaves $gated_leaf_span] split_nets split_buffers
puts $log [format "gated leaves split %d, buffers added %d, span %.0f um" $split_nets $split_buffers $gated_leaf_span]

foreach hung [hang_memory_clocks $memory_pins] {
    puts $log [format "memory clock %-44s on %-40s %6.1f um" {*}$hung]
}

# ----------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------

# Trunk nets drive clock buffers only
set stray [trunk_stray_sinks]
set stray_nets [lsort -unique [lmap entry $stray {[lindex $entry 0] getName}]]
puts $log "trunk nets with other sinks [llength $stray_nets], sinks [llength $stray]"
foreach moved [buffer_stray_sinks 20.0] {
    puts $log [format "stray sink %-48s of %-28s on %s (%s)" {*}$moved]
}
# ----------------------------------------------------------------------
# Divider and trunk
# ----------------------------------------------------------------------

# The constraints are not read again here, because the port delays that
# hang on a reference pin cannot be replaced in one session. The mean
# arrivals need only the clocks, propagated once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# The placement estimate prices every clock wire at M5 and shows the
# free branch balanced against the gated ones; balance.tcl, the next
# session of this stage, balances them on a global route
estimate_parasitics -placement
lassign [branch_means slow] mean free gated free_count gated_count
puts $log [format "branch means at SS: all %.1f ps, free %.1f ps (%d), gated %.1f ps (%d)" \
    $mean $free $free_count $gated $gated_count]
lassign [trim_divider_delay] removed offset
puts $log [format "divider delay buffers removed %d, clk_ctrl %.1f ps after clk_core" $removed $offset]

# Port registers more than half the 50 ps limit behind their mean get
# their own gate, with room for the later arrival of routed branches
set port_register_limit 25.0
estimate_parasitics -placement
foreach copied [copy_gates_for_port_registers slow $port_register_limit] {
    puts $log [format "port register %-44s %-8s %5.1f ps late, %s" {*}$copied]
}

puts $log "trunk nets [apply_trunk_rule]"

pad_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_clock_nets -max_wire_length 40
repair_design

# Sinks that the gate copies and the clock net repair left on trunk nets
foreach moved [buffer_stray_sinks 20.0] {
    puts $log [format "stray sink %-48s of %-28s on %s (%s)" {*}$moved]
}

# The clock net repair can put a buffer ahead of the divider's chain
# (max_length6849 on the tree with the stray sinks moved, 21 ps on clk_ctrl
# at SS), so the chain is trimmed again
lassign [trim_divider_delay] removed offset
puts $log [format "divider delay buffers removed after the clock net repair %d, clk_ctrl %.1f ps after clk_core" $removed $offset]

# Wide clock buffers are upsized last, as the change order did up to run
# 15. Upsized ahead of the divider trim, they left clk_ctrl 18 ps after
# clk_core at SS once the clock nets were repaired, against 0.4 ps before.
set upsized [upsize_wide_clock_buffers 20.0]
puts $log "clock buffers with sinks over 20 um upsized [llength $upsized]"
foreach {name master} [size_memory_clock_paths $memory_pins] {
    puts $log [format "memory clock path buffer %-28s %s -> BUFx6f_ASAP7_75t_SL" $name $master]
}
pad_cells
detailed_placement
check_placement -verbose

foreach clock {clk_core clk_ctrl} {
    foreach corner {slow fast} {
        puts $log [format "mean arrival %-8s %-4s %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
lassign [cell_figures] cells area utilization
puts $log [format "cells %d, area %.1f um2, utilization %.1f %%" $cells $area $utilization]
set stray [trunk_stray_sinks]
puts $log "trunk nets with other sinks left [llength $stray]"
close $log
if {[llength $stray]} {
    error "cts: [llength $stray] sinks other than clock buffers on trunk nets, first [[lindex $stray 0 1] getName]"
}

save_stage 7_cts
