# ----------------------------------------------------------------------
# ir_estimate.tcl : static drop of the grid before placement
# ----------------------------------------------------------------------

# The drop is estimated as sign-off measures it, at the typical supply,
# with the grid of the pdn stage and no placement. No Liberty is read,
# because with the corners loaded the solver took each cell's power from
# its view, unplaced cells at the origin included.
set build   $::env(IRT_BUILD)
set reports $build/reports
read_db $build/3_pdn.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m9    [$tech findLayer M9]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------

# The standard cells' share of the workload's power (9.5 mW on run 09) is
# spread evenly over the tap and end cells, which stand at regular steps
# in every row. Each memory draws its view's workload power plus the
# specification's allowance.
set cell_budget  9.5e-3
set memory_power {fakeram_256x128 5.85e-3 fakeregfile_128x64 7.55e-3}
set supply       0.70

set carriers [dict create]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst isPlaced] && ([string match CORE_WELLTAP* $type] || [string match ENDCAP* $type])} {
        dict set carriers $inst 1
    }
}
if {![dict size $carriers]} {
    error "ir_estimate: no placed tap or end cell to carry the current"
}

set scene [sta::cmd_scene]
set total_power $cell_budget
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_power $master]} {
        set power [dict get $memory_power $master]
        set total_power [expr {$total_power + $power}]
    } elseif {[dict exists $carriers $inst]} {
        set power [expr {$cell_budget / [dict size $carriers]}]
    } else {
        set power 0.0
    }
    psm::set_inst_power $inst $scene $power
}

# ----------------------------------------------------------------------
# Feed points and analysis
# ----------------------------------------------------------------------

# Feed points as in signoff/bumps.toml: each bump feeds the straps of its
# net under its 16 um pad, as 1.8 um squares at 2 um steps
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_pitch 50.0
set pad_size   16.0

set ir_report [open $reports/ir.txt w]
puts $ir_report [format "%-6s %6s %10s %10s %8s" net points "power mW" "drop mV" "drop %"]
foreach net {VDD VSS} first {25.0 50.0} voltage [list $supply 0.0] {
    set supply_net [$block findNet $net]
    set straps {}
    foreach swire [$supply_net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
                lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # The solver feeds a net over its pins, so the strap pins become
    # plain wires and the feed points become the one pin
    set wire [odb::dbSWire_create $supply_net ROUTED]
    foreach port [$supply_net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$supply_net getBTerms] 0]]
    set points 0
    for {set bump_x $first} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $first} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set center [expr {($x0 + $x1) / 2}]
                if {abs(double($center) / $dbu - $bump_x) > $pad_size / 2} continue
                for {set y [expr {$bump_y - $pad_size / 2 + 1.0}]} {$y < $bump_y + $pad_size / 2} {set y [expr {$y + 2.0}]} {
                    set y_dbu [expr {round($y * $dbu)}]
                    if {$y_dbu <= $y0 || $y_dbu >= $y1} continue
                    set half [expr {round(0.9 * $dbu)}]
                    odb::dbBox_create $pin $m9 [expr {$center - $half}] [expr {$y_dbu - $half}] \
                        [expr {$center + $half}] [expr {$y_dbu + $half}]
                    incr points
                }
            }
        }
    }
    if {!$points} {
        error "ir_estimate: no feed point lies on a $net strap"
    }
    $pin setPlacementStatus FIRM

    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltage_file $build/ir_$net.csv
    analyze_power_grid -net $net -voltage_file $voltage_file

    set worst 0.0
    set handle [open $voltage_file r]
    gets $handle header
    while {[gets $handle line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} {
            error "ir_estimate: unparsed line in $voltage_file: $line"
        }
        set worst [expr {max($worst, abs($value - $voltage))}]
    }
    close $handle
    puts $ir_report [format "%-6s %6d %10.2f %10.2f %8.2f" $net $points \
        [expr {1e3 * $total_power}] [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}]]
}
close $ir_report
