# ----------------------------------------------------------------------
# bump_sources.tcl : supply feed points under the bump pads
# ----------------------------------------------------------------------

set database $::env(BUMP_DB)
set output   $::env(BUMP_OUT)

# Bump array
set bump_pitch 50.0
set pad_size   16.0
set point_step 2.0
set first      {VDD 25.0 VSS 50.0}

read_db $database
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set handle [open $output w]
puts $handle "# ----------------------------------------------------------------------"
puts $handle "# bumps.toml : bump feed points, written by scripts/bump_sources"
puts $handle "# ----------------------------------------------------------------------"
puts $handle ""
puts $handle "\[power\]"

foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
                lappend straps [list [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}] \
                                     [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
            }
        }
    }
    if {![llength $straps]} {
        error "bump_sources: no M9 straps on $net"
    }

    set points {}
    set bumps 0
    set start [dict get $first $net]
    for {set bump_x $start} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $start} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            incr bumps
            set fed 0
            foreach strap [lsort -real -index 0 $straps] {
                lassign $strap x0 x1 y0 y1
                set center [expr {($x0 + $x1) / 2.0}]
                if {abs($center - $bump_x) > $pad_size / 2.0} continue
                for {set y [expr {$bump_y - $pad_size / 2.0 + $point_step / 2.0}]} {$y < $bump_y + $pad_size / 2.0} {set y [expr {$y + $point_step}]} {
                    if {$y <= $y0 || $y >= $y1} continue
                    lappend points [format {["M9", %.3f, %.3f]} $center $y]
                    incr fed
                }
            }
            if {!$fed} {
                error "bump_sources: the $net bump at ($bump_x, $bump_y) lies over no $net strap"
            }
        }
    }
    puts "bump_sources: $net $bumps bumps, [llength $points] feed points"
    puts $handle "sources.$net = \["
    puts $handle "    [join $points ",\n    "],"
    puts $handle "\]"
}
close $handle
puts "bump_sources: PASS"
