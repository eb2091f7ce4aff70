# ----------------------------------------------------------------------
# trunk.tcl : the clock trunk routed first, alone, on M5 to M7
# ----------------------------------------------------------------------

# The rule report wants every clock net that drives a clock buffer or
# inverter on M5 to M7, apart from the via stacks at its pins. The router
# has no layer range of its own for a net: a bottom routing layer of M5
# leaves the cells' M1 pins without a path (DRT-0255 on the trunk pins of
# run 14, since access below the bottom layer reaches one layer only),
# and in the full route the trunk takes M2 to M4 jogs in its pins'
# gcells, beside rail stacks and between M5 tracks. So the trunk nets are
# routed first and alone, with M2 to M4 obstructed apart from small
# windows at their pins, and keep those wires as their
# own when the other nets are routed around them. Held as special wiring
# through that route, they stopped the router on DRT-0218 (guide not
# connected) for the nets that the held nets' cells drive: 43 with the
# 248 clean trunk nets held on the trunk route of flow 8722333, 261 with
# all 280; given the FIXED wire type instead (flow/hold_wires.py), which
# keeps the nets' pins, they hold through the full route with no such
# stop. The router keeps the design that it read for the rest of a
# session, so the next route must run in a new session:
# in the same one, the route of the other nets around run 14's trunk had
# its first iteration short of 10% after 9 minutes, against 2 min 15 s
# to 30% in a new session. That, not the special wiring, was also what
# slowed run 13's trial with the trunk held as special wiring.

# Lower layers, closed apart from windows 0.2 um round each trunk pin's
# shape. Windows round the pin's access point only (0.10, 0.10 and 0.16
# um on M2, M3 and M4) cut the pieces after the trunk route from 1,399
# to 469 under the rule report's reading, but left 73 router markers
# (48 after ten iterations), and the full route then stopped on DRT-0206
# with the connectivity of net clk broken at its first buffer (run 16 and
# a trial on flow 8722333). Smaller windows did not converge (over 2,000
# markers after two iterations). Markers left after six iterations are
# the full route's to mend.
set trunk_low_layers {M2 M3 M4}
set trunk_windows    {M2 0.2 M3 0.2 M4 0.2}
set trunk_iterations 5

# ----------------------------------------------------------------------
# Trunk nets, as the rule report walks them
# ----------------------------------------------------------------------

proc trunk_drives_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

# Clock nets that drive a clock buffer or inverter, walked from the clk
# port through buffers, inverters and clock gates
proc trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    set queue [list [[$block findBTerm clk] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set drives_buffer 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set buffer [expr {[regexp {^(BUF|HB|INV)} $master] && [trunk_drives_load $inst]}]
            set gate [expr {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {$buffer} {
                set drives_buffer 1
            }
            if {$buffer || $gate} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$drives_buffer} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Trunk nets whose every wire path is FIXED. The type sits in the top
# three bits of a path's opcode (0x40 FIXED, 0x60 ROUTED): path, short,
# junction (0 to 2) and virtual wire (13).
proc trunk_fixed_count {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set fixed 1
        for {set index 0} {$index < [$wire length]} {incr index} {
            set opcode [$wire getOpcode $index]
            if {(($opcode & 31) <= 2 || ($opcode & 31) == 13) && ($opcode & 224) != 64} {
                set fixed 0
                break
            }
        }
        incr count $fixed
    }
    return $count
}

# ----------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------

proc trunk_save_guides {nets} {
    set saved {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $guides]} {
            lappend saved $net $guides
        }
    }
    return $saved
}

proc trunk_restore_guides {saved} {
    foreach {net guides} $saved {
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via_layer x0 y0 x1 y1 congested term jumper
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
    }
}

# ----------------------------------------------------------------------
# Lower metal obstructions
# ----------------------------------------------------------------------

# Windows of one layer, as {x0 y0 x1 y1}
proc trunk_pin_windows {nets reach} {
    set windows {}
    foreach net $nets {
        foreach term [$net getITerms] {
            set box [$term getBBox]
            lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                  [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    return $windows
}

# The die less the windows, as rectangles: slabs between window edges are
# cut into free spans, and equal spans of neighbouring slabs are merged
proc trunk_free_rects {die windows} {
    lassign $die dx0 dy0 dx1 dy1
    set edges [list $dy0 $dy1]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        lappend edges [expr {max($dy0, min($dy1, $y0))}] [expr {max($dy0, min($dy1, $y1))}]
    }
    set edges [lsort -integer -unique $edges]
    set open [dict create]
    set rects {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set ya [lindex $edges $i]
        set yb [lindex $edges [expr {$i + 1}]]
        set spans {}
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {$y0 < $yb && $y1 > $ya} {
                lappend spans [list [expr {max($dx0, $x0)}] [expr {min($dx1, $x1)}]]
            }
        }
        set free {}
        set x $dx0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span s0 s1
            if {$s0 > $x} {
                lappend free [list $x $s0]
            }
            set x [expr {max($x, $s1)}]
        }
        if {$x < $dx1} {
            lappend free [list $x $dx1]
        }
        set next [dict create]
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
                dict unset open $span
            } else {
                dict set next $span $ya
            }
        }
        dict for {span y_start} $open {
            lappend rects [list [lindex $span 0] $y_start [lindex $span 1] $ya]
        }
        set open $next
    }
    dict for {span y_start} $open {
        lappend rects [list [lindex $span 0] $y_start [lindex $span 1] $dy1]
    }
    return $rects
}

proc trunk_obstruct {nets} {
    global trunk_low_layers trunk_windows
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set obstructions {}
    foreach name $trunk_low_layers {
        set layer [$tech findLayer $name]
        set reach [expr {round([dict get $trunk_windows $name] * [$block getDbUnitsPerMicron])}]
        set rects [trunk_free_rects [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                       [trunk_pin_windows $nets $reach]]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
    }
    return $obstructions
}

# ----------------------------------------------------------------------
# Trunk route
# ----------------------------------------------------------------------

# Every other signal net is cut from its cell pins and loses its guides
# for the run, so the router skips it; ports stay connected, because a
# port without a net crashed the router. Afterwards the pins, guides and
# the lower layers are given back, and the trunk keeps its wires. The
# design must hold no routed wire of another net (a global route).
proc trunk_route {trunks drc_report} {
    global trunk_iterations
    set block [ord::get_db_block]
    set is_trunk [dict create]
    foreach net $trunks {
        dict set is_trunk $net 1
    }
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $is_trunk $net]} continue
        if {[$net getWire] ne "NULL"} {
            error "trunk: [$net getName] is routed already; the trunk goes first"
        }
        lappend others $net
    }
    set guides [trunk_save_guides $others]
    set connections {}
    foreach net $others {
        $net clearGuides
        foreach term [$net getITerms] {
            lappend connections $term $net
            $term disconnect
        }
    }
    set obstructions [trunk_obstruct $trunks]

    set start [clock seconds]
    set failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -drc_report_iter_step 5 \
            -droute_end_iter $trunk_iterations \
            -verbose 1
    } message]
    set elapsed [expr {[clock seconds] - $start}]

    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach {term net} $connections {
        $term connect $net
    }
    trunk_restore_guides $guides
    if {$failed} {
        error "trunk: trunk route failed: $message"
    }
    set unrouted 0
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    if {$unrouted} {
        error "trunk: $unrouted trunk nets without a wire after the trunk route"
    }
    return [list [llength $trunks] [llength $obstructions] $elapsed]
}
