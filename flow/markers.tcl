# ----------------------------------------------------------------------
# markers.tcl : router markers
# ----------------------------------------------------------------------

# Runs 09 and earlier routed clean within eight iterations, and run 10
# then spent 50 more on markers that only removing a stack cleared
set route_iterations 20

# Markers of a router report, as {layer x0 y0 x1 y1 nets} in database units
proc router_markers {report} {
    set markers {}
    if {![file exists $report]} {
        error "router_markers: no router report $report"
    }
    set handle [open $report]
    set nets {}
    while {[gets $handle line] >= 0} {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            set nets [regexp -all -inline {\S+} [regsub -all {net:} $sources {}]]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $nets]
        } elseif {[regexp {bbox} $line]} {
            error "router_markers: unparsed line in $report: $line"
        }
    }
    close $handle
    return $markers
}
