# ----------------------------------------------------------------------
# pdn.tcl : supply grid and floorplan IR estimate
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl

load_stage 2_floorplan
source $::env(IRT_ROOT)/flow/grid.tcl

set report [open $reports/pdn.txt w]
puts $report [format "%-28s %10.3f um at %.3f um pitch" "M9 straps" $m9_width $m9_pitch]
puts $report [format "%-28s %10.3f um, %d segments" "M8 ties" $m8_width $ties]
puts $report [format "%-28s %10d" "M8 tie ends over pads" $tie_ends_moved]
puts $report [format "%-28s %10.3f um, %d segments" "M8 ties over memories" $macro_tie_width $macro_ties]
puts $report [format "%-28s %10d" "M8 to M9 cuts" $tie_vias]
puts $report [format "%-28s %10d" "memory stacks to M8" $macro_stacks]
puts $report [format "%-28s %10d" "reserved M7 tracks" [llength $reserved_boxes]]
puts $report [format "%-28s %10d" "rail stacks added" $added_stacks]
puts $report [format "%-28s %10d" "stacks removed at rail ends" $removed_stacks]
puts $report [format "%-28s %10d" "stacks short of strap ends" $stacks_short_of_strap_end]
puts $report [format "%-28s %10d" "rail stack M8 bars" $m8_bars]
puts $report [format "%-28s %10d" "rail stacks without a bar" $m8_dropped]
puts $report [format "%-28s %10s" "pad and patch faults" [join [dict values $grid_faults] /]]
close $report

save_stage 3_pdn
