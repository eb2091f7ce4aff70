# ----------------------------------------------------------------------
# grid_pads.tcl : pad and patch faults of a supply grid
# ----------------------------------------------------------------------

read_db $::env(GRID_DB)
source $::env(GRID_ROOT)/flow/grid_check.tcl

set total 0
foreach layer {M4 M5 M6 M7 M8} {
    set faults [grid_shape_faults $layer examples]
    set line [format "  %-3s" $layer]
    dict for {kind count} $faults {
        append line [format "  %-5s %5d" $kind $count]
        incr total $count
    }
    puts $line
    foreach example [lrange $examples 0 1] {
        puts "      $example"
    }
}
puts "grid_pads: $total faults"
if {$total} {
    puts "grid_pads: FAIL"
} else {
    puts "grid_pads: PASS"
}
