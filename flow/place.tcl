# ----------------------------------------------------------------------
# place.tcl : repair and detailed placement at both corners
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/padding.tcl
source $::env(IRT_ROOT)/flow/scan_enable.tcl

load_stage 5_gplace
read_flow_constraints
set_flow_dont_use
pad_instances

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every signal port gets a buffer of its own next to its pin, so the
# chip sees one small load or driver there. Synthesis buffered only the
# ports of large fanout, and 61 ports met logic directly at sign-off.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# The scan enable is built as a shallow tree before any repair. Left to
# repair_design it became 14 levels of buffers, whose 550 ps of setup miss
# at the freed SE pins drew setup repair into unbuffering and cloning on
# the tree, and that left 86 SE pins over the slew limit.
foreach entry [build_scan_enable_tree] {
    lassign $entry level buffers
    puts [format "scan_enable: level %d, %d buffers" $level $buffers]
}

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

foreach {tie port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
    repair_tie_fanout -separation 2 $library/$tie/$port
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Outputs held constant by a tie cell keep the BUFx2 from synthesis,
# which repair_design leaves alone because the net carries no timing.
# Sign-off still reads its slew into the port load (323 ps on
# s_axi_bresp[1] in run 11, against 320 ps), so each takes a BUFx4.
set constant_outputs 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUFx2_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set input [$iterm getNet]] eq "NULL"} continue
        set source [$input getFirstOutput]
        if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
            incr constant_outputs
        }
    }
}
puts "place: constant output drivers upsized $constant_outputs"
detailed_placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Setup at the slow corner and hold at both, the memories' inputs
# needing the margin most
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 20
detailed_placement
optimize_mirroring

# Supplies of repair buffers and tie cells
global_connect

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Scan enable slew against Liberty's 320 ps at both corners
set log [open $reports/scan_enable.txt w]
set over 0
foreach corner {slow fast} {
    set violators [scan_enable_violators $corner $reports/scan_enable_$corner.txt]
    puts $log [format "%-6s SE pins over the limit %6d" $corner $violators]
    incr over $violators
}
lassign [scan_enable_worst_slew] slew pin
puts $log [format "worst SE slew, both corners %8.1f ps at %s" $slew $pin]
close $log
if {$over} {
    error "place: $over scan enable pins over the slew limit, worst $slew ps"
}

save_stage 6_place
