# ----------------------------------------------------------------------
# timing.tcl : one mode at one corner, for any back-end stage
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl

set stage  $::env(IRT_STAGE)
set mode   $::env(IRT_MODE)
set corner $::env(IRT_CORNER)

# The clock gates' timing views (setup.tcl, timing_seq_view), so that
# shift mode clocks every register. The constraints time the scan inputs
# from a register's clock arrival, so they are read after the parasitics.
load_corner_stage $stage $corner timing
# Estimates written with both corners loaded carry the corner's name
set spef $build/${stage}_$corner.spef
if {![file exists $spef]} {
    set spef $build/$stage.spef
}
if {![file exists $spef]} {
    error "timing: no parasitics for $stage"
}
read_spef $spef
read_mode_constraints $mode

set tag ${stage}_${mode}_${corner}
set scene [sta::find_scene $corner]
set figures {}
foreach side {max min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene $scene $side]]
    lappend figures [format "%.1f" $wns] [format "%.1f" $tns]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $backend_reports/${tag}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $backend_reports/${tag}_hold.txt
report_clock_skew -setup > $backend_reports/${tag}_skew.txt
report_clock_skew -hold >> $backend_reports/${tag}_skew.txt
report_clock_latency > $backend_reports/${tag}_latency.txt
report_check_types -max_slew -max_capacitance -violators > $backend_reports/${tag}_electrical.txt

set handle [open $backend_reports/${tag}.txt w]
puts $handle [format "%-10s %-6s %-5s %10s %12s %10s %12s" stage mode corner \
    setup_wns setup_tns hold_wns hold_tns]
puts $handle [format "%-10s %-6s %-5s %10s %12s %10s %12s" $stage $mode $corner {*}$figures]
close $handle
puts "timing: [join $figures { }]"
