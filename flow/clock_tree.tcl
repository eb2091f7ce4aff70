# ----------------------------------------------------------------------
# clock_tree.tcl : gated leaf split and late port registers
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Gated leaves
# ----------------------------------------------------------------------

proc sink_box {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
         [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Sinks as {iterm x y}, halved across their longer side until each group
# spans no more than reach (half perimeter, database units)
proc sink_groups {sinks reach} {
    lassign [sink_box $sinks] x0 y0 x1 y1
    if {[llength $sinks] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $reach} {
        return [list $sinks]
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
           [sink_groups [lrange $sorted $half end] $reach]
}

proc place_at_centre {inst sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The builder gives each gate a small tree of its own, whose leaves took
# 13 registers spread over 40 um. The estimate gave them 31 ps of slew at
# SS, because it prices every clock wire at M5, but leaf wires route on
# M2 to M4 and read 72 ps at TT once routed. Each gated leaf whose sinks
# span more than max_span um is therefore split into groups within that
# span, each on a copy of the leaf buffer fed from the same input net, so
# that every register keeps the number of stages of its branch.
proc split_gated_leaves {max_span} {
    set block [ord::get_db_block]
    set reach [dbu $max_span]
    set nets 0
    set added 0
    foreach entry [clock_tree_nets [clock_root_net]] {
        lassign $entry net leaf gated
        if {!$leaf || !$gated} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
        set parent [[$buffer findITerm A] getNet]

        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list $iterm {*}[iterm_center $iterm]]
            }
        }
        set groups [sink_groups $sinks $reach]
        if {[llength $groups] < 2} continue
        incr nets

        place_at_centre $buffer [lindex $groups 0]
        foreach group [lrange $groups 1 end] {
            set name "clkbuf_gated_$added"
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set leaf_net [odb::dbNet_create $block "clknet_gated_$added"]
            $leaf_net setSigType CLOCK
            [$copy findITerm A] connect $parent
            [$copy findITerm Y] connect $leaf_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            place_at_centre $copy $group
            incr added
        }
    }
    list $nets $added
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers on paths from the inputs (clock and test pins aside) or to
# the outputs, as instance names, scan chain ends included
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set inst [$pin instance]
        if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
            dict set found [get_full_name $inst] 1
        }
    }
    dict keys $found
}

# The gate that clocks an iterm, through buffers, or an empty string
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return $inst
        }
        if {![regexp {^BUF} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Ungated leaf nets as {net x y}, by their driver's pin
proc ungated_leaves {} {
    set leaves {}
    foreach entry [clock_tree_nets [clock_root_net]] {
        lassign $entry net leaf gated
        if {!$leaf || $gated || [$net getFirstOutput] eq "NULL"} continue
        lappend leaves [list $net {*}[iterm_center [$net getFirstOutput]]]
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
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
    return $best
}

# A port register behind a gate that arrives more than limit ps after
# the mean of its clock at the given corner gets an SLVT copy of its gate
# beside it, clocked from the nearest ungated leaf and with the gate's
# enables. Scan chain heads in the rank stand 40 um west of their gate,
# at the end of its small tree, and an RVT copy still took 30 ps at SS.
# The mean and the arrivals are those of the port budgets (common.sdc).
# A late register that no gate clocks is only listed.
proc copy_gates_for_port_registers {corner limit} {
    set block [ord::get_db_block]
    set ports {}
    foreach name [port_registers] {
        dict set ports $name 1
    }
    set leaves [ungated_leaves]
    set late_registers {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $means $corner]} continue
        set mean [dict get $means $corner]
        dict for {pin corners} $pins {
            if {![dict exists $ports [get_full_name [$pin instance]]]} continue
            set late [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
            if {$late > $limit} {
                lappend late_registers [list $pin $name $late]
            }
        }
    }

    set result {}
    foreach entry $late_registers {
        lassign $entry pin clock late
        set iterm [sta::sta_to_db_pin $pin]
        set gate [clock_gate_of $iterm]
        if {$gate eq ""} {
            lappend result [list [get_full_name [$pin instance]] $clock $late "no gate, left"]
            continue
        }
        set index 0
        while {[$block findInst "clkgate_port_$index"] ne "NULL"} {
            incr index
        }
        set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _SL]]
        set copy [odb::dbInst_create $block $master "clkgate_port_$index"]
        lassign [iterm_center $iterm] x y
        foreach gate_pin [$gate getITerms] {
            if {![$gate_pin isInputSignal] || [$gate_pin getNet] eq "NULL"} continue
            set name [[$gate_pin getMTerm] getName]
            if {$name eq "CLK"} {
                [$copy findITerm CLK] connect [nearest_leaf $leaves $x $y]
            } else {
                [$copy findITerm $name] connect [$gate_pin getNet]
            }
        }
        set net [odb::dbNet_create $block "clknet_port_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        $iterm disconnect
        $iterm connect $net
        place_at_centre $copy [list [list $iterm $x $y]]
        lappend result [list [get_full_name [$pin instance]] $clock $late "copy of [$gate getName]"]
    }
    return $result
}

# ----------------------------------------------------------------------
# Free branch against the gated branches
# ----------------------------------------------------------------------

# The mean arrival of clk_core over its registers, and over those that no
# gate clocks and those behind a gate, in ps at the given corner
proc branch_means {corner} {
    lassign [::clock_arrival::measure clk_core] name pins means
    if {![dict exists $means $corner]} {
        error "clock_tree: no arrival of clk_core at $corner"
    }
    set free {}
    set gated {}
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        if {[clock_gate_of [sta::sta_to_db_pin $pin]] eq ""} {
            lappend free $time
        } else {
            lappend gated $time
        }
    }
    if {![llength $free] || ![llength $gated]} {
        error "clock_tree: [llength $free] free and [llength $gated] gated registers of clk_core"
    }
    list [sta::time_sta_ui [dict get $means $corner]] \
        [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] \
        [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] \
        [llength $free] [llength $gated]
}

# Run 13 clocked the registers that no gate clocks (1,773, all 671 port
# registers among them) 45 ps before the 5,008 behind the rank's gates
# at SS on the routed extraction (284.7 against 329.9 ps on average).
# The builder's five delay buffers ahead of clk_regs balance the free
# branch against the gated ones on the placement estimate, which prices
# every clock wire at M5 and read them 5.6 ps apart; the gated leaves,
# split after the builder (split_gated_leaves) and routed on M2 to M4,
# come out later, and the trunk on M5 to M7 earlier. The mean over all
# registers then lies 34 ps after the free registers, and the earliest
# port registers 50 ps before it. On the global route's parasitics the
# gap shows (run 13's tree: 337.5 ps over all registers, 303.2 ps free,
# 349.7 ps gated), so the tree stage routes the design globally and adds
# stages to the builder's delay chain ahead of clk_regs, one at a time,
# until the free registers' mean at SS is within the target of the mean
# over all registers (balance.tcl).
# The stage is drawn by odb calls in a session that repairs nothing
# afterwards (balance.tcl): a repair after such an edit on global route
# parasitics stopped with EST-0104 (inconsistent parasitics state), and
# the resizer's insert_buffer stopped in the legalizer (signal 8)
proc add_free_branch_stage {index} {
    set block [ord::get_db_block]
    set net [$block findNet clk_regs]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "clock_tree: no driven clk_regs net"
    }
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    }
    set buffer [odb::dbInst_create $block $master "clkbalance_$index"]
    set between [odb::dbNet_create $block "clknet_balance_$index"]
    $between setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $between setNonDefaultRule [$net getNonDefaultRule]
    }
    $driver disconnect
    $driver connect $between
    [$buffer findITerm A] connect $between
    [$buffer findITerm Y] connect $net
    lassign [$driver_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$master getName]
}

# ----------------------------------------------------------------------
# Trunk nets with other sinks
# ----------------------------------------------------------------------

proc clock_buffer_drives_load {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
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

# Sinks other than clock buffers or inverters on nets that drive a clock
# buffer, as {net iterm}. The global router takes a net that clocks a
# register for a leaf net and keeps it off M5 to M7 (run 15: net6843 with
# one scan flop left 49 pieces of trunk below M5).
proc trunk_stray_sinks {} {
    set found {}
    foreach entry [clock_tree_nets [clock_root_net]] {
        set net [lindex $entry 0]
        if {![drives_clock_buffer $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [clock_buffer_drives_load $inst]} continue
            lappend found [list $net $iterm]
        }
    }
    return $found
}

# Each net's stray sinks move to a twin of the net's driving buffer, fed
# from the driver's input, one for every group within max_span um (half
# perimeter), so that they keep their number of stages. A net driven by
# a gate or a port has its stray sinks moved to a BUFx4 fed from the net,
# a stage later. Run 15's tree stage left seven such nets: six leaf nets
# that clock rank gates and drive one of the builder's delay buffers, and
# net6843 with one scan flop.
proc buffer_stray_sinks {max_span} {
    set block [ord::get_db_block]
    set by_net [dict create]
    foreach entry [trunk_stray_sinks] {
        lassign $entry net iterm
        dict lappend by_net $net [list $iterm {*}[iterm_center $iterm]]
    }
    set moved {}
    set index 0
    dict for {net sinks} $by_net {
        set driver [$net getFirstOutput]
        set source $net
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
        set kind "stage"
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set master [[$driver getInst] getMaster]
            set source [[[$driver getInst] findITerm A] getNet]
            set kind "twin"
        }
        foreach group [sink_groups $sinks [dbu $max_span]] {
            while {[$block findInst "clkbuf_stray_$index"] ne "NULL"} {
                incr index
            }
            set buffer [odb::dbInst_create $block $master "clkbuf_stray_$index"]
            set leaf_net [odb::dbNet_create $block "clknet_stray_$index"]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $leaf_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf_net
                lappend moved [list [$iterm getName] [$net getName] "clkbuf_stray_$index" $kind]
            }
            place_at_centre $buffer $group
        }
    }
    return $moved
}

# Buffers that the clock net repair put between a memory's clock buffer
# and the tree (wire*, max_length*) take at least BUFx6f in SLVT, as the
# tree's own buffers are SLVT. A BUFx4f in LVT there launched level file 0
# and order files 0 and 1 about 10 ps later at SS than run 15's BUFx6f in
# SLVT, on the block's worst setup paths (memory read into the update
# unit). The walk goes up from each memory's own buffer and stops at the
# first buffer of BUFx8 or more, so the tree's shared buffers are left.
proc size_memory_clock_paths {pins} {
    set db [ord::get_db]
    set target [$db findMaster BUFx6f_ASAP7_75t_SL]
    if {$target eq "NULL"} {
        error "clock_tree: no BUFx6f_ASAP7_75t_SL master"
    }
    set swapped [dict create]
    foreach iterm $pins {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> size vt]} break
            if {$depth > 0 && $size >= 8} break
            if {$size < 6 || $vt ne "SL"} {
                if {![dict exists $swapped [$inst getName]]} {
                    dict set swapped [$inst getName] $master
                    $inst swapMaster $target
                }
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return [dict get $swapped]
}

# Clock buffers (BUFx4, BUFx8) whose sinks span more than max_span um
# (half perimeter) take the next size. A leaf over 37 um gave 62 ps of
# clock slew at TT against the 60 ps limit. The change order did this on
# the routed database up to run 15 and so routed 17 trunk nets again
# without the trunk's obstructions.
proc upsize_wide_clock_buffers {max_span} {
    set block [ord::get_db_block]
    set upsized {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^BUFx(4|8)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set larger [[ord::get_db] findMaster BUFx[dict get {4 8 8 12} $size]_ASAP7_75t_$vt]
        if {$span > [dbu $max_span] && $larger ne "NULL"} {
            $inst swapMaster $larger
            lappend upsized [$inst getName]
        }
    }
    return $upsized
}
