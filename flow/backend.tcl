# ----------------------------------------------------------------------
# backend.tcl : helpers shared by the tree, route and finish stages
# ----------------------------------------------------------------------

set backend_reports $reports/backend
file mkdir $backend_reports

# ----------------------------------------------------------------------
# Cell padding
# ----------------------------------------------------------------------

# One site each side of every master with five or more signal pins, of
# every scan flop and of every clock gate. The rule goes by master, so
# it also covers cells that repair adds or resizes, and instance names
# with escaped brackets, which get_cells does not find.
proc pad_cells {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals >= 5 || [regexp {^(SDF|ICG)} [$master getName]]} {
                lappend padded [$master getName]
            }
        }
    }
    set_placement_padding -masters $padded -left 1 -right 1
    return [llength $padded]
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

proc is_sequential {master} {
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

proc driven_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Every net of the tree below a net, as {net leaf gated}. A leaf net
# clocks a register, a gate or a memory; a gated one lies behind a gate.
proc clock_tree_nets {root_net} {
    set found {}
    set queue [list [list $root_net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gated
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_sequential $master]} {
                set leaf 1
                if {[regexp {^ICG} [$master getName]]} {
                    foreach next [driven_nets $inst] {
                        lappend queue [list $next 1]
                    }
                }
            } else {
                foreach next [driven_nets $inst] {
                    lappend queue [list $next $gated]
                }
            }
        }
        lappend found [list $net $leaf $gated]
    }
    return $found
}

proc clock_root_net {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    if {$net eq "NULL"} {
        error "backend: the clk port has no net"
    }
    return $net
}

# ----------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------

proc memory_clock_pins {} {
    set pins {}
    foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each memory clock pin gets a clock buffer of its own beside the memory,
# a copy of the nearest ungated leaf buffer fed from that buffer's input,
# so that the memory keeps the leaf latency without a long leaf wire.
# Memories hung on a leaf net directly (within 10 um up to run 15) had
# their pins moved to such a buffer by the change order, which routed four
# trunk nets again. One buffer for both pins of a register file (flow
# f1fdae3) drove 50 fF and launched level file 0 10 ps later at SS than a
# buffer for each pin (run 15), on the block's worst setup path.
proc hang_memory_clocks {pins} {
    set block [ord::get_db_block]
    set leaves {}
    foreach entry [clock_tree_nets [clock_root_net]] {
        lassign $entry net leaf gated
        if {!$leaf || $gated} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lappend leaves [list $net {*}[iterm_center $driver]]
    }
    if {![llength $leaves]} {
        error "backend: the tree has no ungated leaf net"
    }
    set buffered [dict create]
    set hung {}
    foreach iterm $pins {
        lassign [iterm_center $iterm] x y
        set memory [$iterm getInst]
        if {![dict exists $buffered $iterm]} {
            set best ""
            set best_distance 0
            foreach leaf $leaves {
                lassign $leaf net leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            set leaf_buffer [[$best getFirstOutput] getInst]
            set parent [[$leaf_buffer findITerm A] getNet]
            set index [dict size $buffered]
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_memory_$index"]
            set box [$memory getBBox]
            set offset [dbu 2.5]
            set buffer_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ?
                                [$box xMin] - $offset : [$box xMax] + $offset}]
            $buffer setLocation $buffer_x [expr {$y - [dbu 0.135]}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "clknet_memory_$index"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $net
            dict set buffered $iterm [list $net $buffer_x]
        }
        lassign [dict get $buffered $iterm] net buffer_x
        $iterm connect $net
        lappend hung [list [$iterm getName] [$net getName] [microns [expr {abs($buffer_x - $x)}]]]
    }
    return $hung
}

# ----------------------------------------------------------------------
# Divider gate
# ----------------------------------------------------------------------

proc divider_gate {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {u_clock_reset[./]u_divider_gate[./]u_cell$} [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "backend: found [llength $found] divider gates, expected one"
    }
    return [lindex $found 0]
}

# The builder's latency balancing puts a chain of delay buffers ahead of
# the divider gate, sized without the clk_ctrl tree behind it, so clk_ctrl
# ends up well behind clk_core. Buffers are taken off the end of the chain
# until the two mean arrivals at the slow corner are within half a stage.
proc trim_divider_delay {} {
    set gate [divider_gate]
    set clock_pin [$gate findITerm CLK]
    set removed 0
    while {1} {
        estimate_parasitics -placement
        set offset [expr {[mean_clock_arrival clk_ctrl slow] - [mean_clock_arrival clk_core slow]}]
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match delaybuf_* [lindex [split [$buffer getName] /] end]]} break
        set input_net [[$buffer findITerm A] getNet]
        set stage_delay 20.0
        if {$offset < $stage_delay / 2.0} break
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    list $removed $offset
}

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

# Trunk nets keep to M5..M7 in global routing and take a wider spacing.
# Width stays at the minimum because the kit's width tables allow no
# double width on M5 to M7. M6 keeps the layer's own 32 nm: with 64 nm
# there the router left the trunk for M4 beside the rail stacks' pads
# (run 13's route: 169 pieces; 56 with 32 nm on its global route, no
# router marker). A trunk net is one that drives a clock buffer or
# inverter, as the rule report has it, also where it clocks a register
# or a clock gate as well (six such nets had no rule on run 14).
proc apply_trunk_rule {} {
    set block [ord::get_db_block]
    set ndr [$block findNonDefaultRule CLOCK_TRUNK]
    if {$ndr eq "NULL"} {
        create_ndr -name CLOCK_TRUNK -spacing {M5 0.048 M6 0.032 M7 0.064}
        set ndr [$block findNonDefaultRule CLOCK_TRUNK]
    }
    set trunks 0
    foreach entry [clock_tree_nets [clock_root_net]] {
        lassign $entry net leaf gated
        $net setSigType CLOCK
        if {$leaf && ![drives_clock_buffer $net]} {
            $net setNonDefaultRule NULL
        } else {
            $net setNonDefaultRule $ndr
            incr trunks
        }
    }
    return $trunks
}

# A net drives a clock buffer or inverter that drives a load
proc drives_clock_buffer {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set driven [$output getNet]
            if {[llength [$driven getBTerms]] > 0} {
                return 1
            }
            foreach load [$driven getITerms] {
                if {[$load isInputSignal]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

proc cell_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set macro_area 0.0
    foreach inst [block_instances] {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    list $cells $area [expr {100.0 * ($area + $macro_area) / $core_area}]
}

# Worst and total slack, setup and hold, at one loaded corner
proc corner_figures {stage corner handle} {
    set scene [sta::find_scene $corner]
    set line [format "%-10s %-6s" $stage $corner]
    foreach side {max min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene $scene $side]]
        append line [format " %10.1f %12.1f" $wns $tns]
    }
    puts $handle $line
    puts $line
}

proc slack_figures {stage handle} {
    foreach corner {slow fast} {
        corner_figures $stage $corner $handle
    }
}

# ----------------------------------------------------------------------
# Single-corner sessions
# ----------------------------------------------------------------------

# With both corners in one session, OpenSTA gives a generated clock the
# slow latency up to its gate at the fast corner too, which shows hold
# misses on clk_ctrl that do not exist. Sign-off and the repairs that
# matter read one corner at a time.
# views "timing" reads the clock gates' timing copies (setup.tcl)
proc load_corner_stage {name corner {views kit}} {
    global build platform
    read_db $build/$name.odb
    source $platform/liberty_suppressions.tcl
    suppress_message STA 1140
    suppress_message STA 1111
    define_corners $corner
    foreach file [corner_libraries [dict get {slow SS fast FF} $corner] $views] {
        read_liberty -corner $corner $file
    }
    read_parasitic_estimates
}

proc read_mode_constraints {mode} {
    global root
    set ::clock_tree_built 1
    if {$mode eq "flow"} {
        read_flow_constraints
    } else {
        read_sdc $root/constraints/$mode.sdc
    }
    set_propagated_clock [all_clocks]
}
