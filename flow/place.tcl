# ----------------------------------------------------------------------
# place.tcl : repair and detailed placement at both corners
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/padding.tcl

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
# Electrical repair
# ----------------------------------------------------------------------

foreach {tie port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
    repair_tie_fanout -separation 2 $library/$tie/$port
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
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

save_stage 6_place
