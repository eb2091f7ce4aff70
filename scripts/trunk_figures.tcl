# ----------------------------------------------------------------------
# trunk_figures.tcl : trunk wire by layer and clock arrival at SS
# ----------------------------------------------------------------------

# IRT_ROOT=... IRT_BUILD=FOLDER TRUNK_STAGE=NAME openroad -exit scripts/trunk_figures.tcl
# reads FOLDER/NAME.odb. Only routed nets are extracted, so on a trunk
# stage database the arrivals compare the trunk's wiring alone.
source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl
source $::env(IRT_ROOT)/flow/trunk.tcl
source $::env(IRT_ROOT)/scripts/rules.tcl

set stage $::env(TRUNK_STAGE)
load_corner_stage $stage slow
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Trunk wire by layer
set lengths [dict create]
set vias [dict create]
set trunks [trunk_nets]
foreach net $trunks {
    foreach {kind shape} [rule_wire_shapes $net] {
        if {$kind eq "via"} {
            dict incr vias [[lindex $shape 0] getName]
        } else {
            lassign $shape layer x0 y0 x1 y1
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            dict set lengths [$layer getName] [expr {[dict exists $lengths [$layer getName]] ? [dict get $lengths [$layer getName]] + $length : $length}]
        }
    }
}
puts "trunk_figures: $stage, [llength $trunks] trunk nets"
foreach layer [lsort [dict keys $lengths]] {
    puts [format "trunk_figures: wire %-3s %10.3f um" $layer [expr {double([dict get $lengths $layer]) / $units}]]
}
foreach via [lsort [dict keys $vias]] {
    puts [format "trunk_figures: via  %-6s %7d" $via [dict get $vias $via]]
}

# Clock arrival at SS on the extracted wiring
set spef [exec mktemp --suffix .spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
read_mode_constraints flow
foreach clock {clk_core clk_ctrl} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
        lappend times [sta::time_sta_ui [dict get $corners slow]]
    }
    if {![llength $times]} {
        error "trunk_figures: no register arrival for $clock"
    }
    set times [lsort -real $times]
    puts [format "trunk_figures: %-8s SS arrival mean %.1f ps, earliest %.1f ps, latest %.1f ps, spread %.1f ps over %d registers" \
        $clock [sta::time_sta_ui [dict get $means slow]] [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
}
