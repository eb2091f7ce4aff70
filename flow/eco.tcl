# ----------------------------------------------------------------------
# eco.tcl : hold change order on the routed database
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl
source $::env(IRT_ROOT)/flow/scan_enable.tcl
source $::env(IRT_ROOT)/flow/markers.tcl
source $::env(IRT_ROOT)/flow/trunk.tcl
source $::env(IRT_ROOT)/scripts/rules.tcl

# The change order works in rounds. A round starts from a routed
# database (round 1: 9_route, round 2: the first round's result) and runs
# one session a step, since each scenario needs its own corner and
# constraints in a session of its own:
#   extract   extraction of the round's source; scan enable drivers at
#             the slow corner on the first round
#   flow      scan enable and clock leaf sizing at the fast corner on the
#             flow constraints (first round only); writes the state of
#             every cell before the round
#   clock     clock leaves over the slew target at the typical corner
#   ports     port registers clocked far before the mean at SS
#   scenario  slew and hold repair in one of sign-off's four scenarios,
#             on the source's SPEF, with sign-off's constraint files and
#             the timing views of the clock gates
#   route     legalizes the new and resized cells, routes their nets
#             again and fails on any router marker
#   skew      port register skew at SS on the round's routed extraction
set step   $::env(IRT_ECO_STEP)
set source [expr {[info exists ::env(IRT_ECO_SOURCE)] ? $::env(IRT_ECO_SOURCE) : "9_route"}]
set round  [expr {[info exists ::env(IRT_ECO_ROUND)] ? $::env(IRT_ECO_ROUND) : 1}]

set upsized_list $build/10_eco_slow_drivers.txt
set before_file  $build/10_eco_before.txt

# Hold is repaired to 8 ps in every scenario. The scenario sessions time
# unchanged nets on the source's extraction, which sign-off's extraction
# of run 12 matched to 0.01 ps on the worst hold paths, and new nets on
# placement estimates; the margin covers the routed wire of the new
# buffers. Run 13 repaired to 6 ps and its routing of the new buffers
# took 5.3 ps of it (+0.69 ps at FF in both modes on the routed
# extraction), so the target is that cost and 2.7 ps more. Setup at the
# slow corner is kept at 5 ps or more, in the hold repair as well.
set hold_target  8
set setup_target 5

proc filter_objs_direction {ports direction} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

# A cell's state is its master, its location and the net on each of its
# pins, so that a pin swap of the repair (run 13's first change order:
# two inputs of u_counters/_1536_ swapped, left open) counts as a change
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return $nets
}

proc write_cell_state {file} {
    set handle [open $file.tmp w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [cell_nets $inst]]
    }
    close $handle
    file rename -force $file.tmp $file
}

proc read_cell_state {file} {
    set state [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line name master x y nets
        dict set state $name [list $master [list $x $y] $nets]
    }
    close $handle
    if {![dict size $state]} {
        error "eco: no cell state in $file"
    }
    return $state
}

# Cells within 2 um of the cell of a pin that stopped the route, each with
# its master, place and what the round did to it (added, resized, moved,
# nets changed or unchanged), nearest first
proc stop_neighbours {block pin before} {
    set split [string last / $pin]
    set inst [expr {$split < 0 ? "NULL" : [$block findInst [string range $pin 0 [expr {$split - 1}]]]}]
    if {$inst eq "NULL"} {
        return [list "cell of $pin not found"]
    }
    set reach 2000
    set box [$inst getBBox]
    set rows {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        set dx [expr {max(0, max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax]))}]
        if {$dx > $reach || $dy > $reach} continue
        set name [$other getName]
        set master [[$other getMaster] getName]
        if {[[$other getMaster] getType] ne "CORE"} continue
        if {![dict exists $before $name]} {
            set what added
        } else {
            lassign [dict get $before $name] old_master old_place old_nets
            if {$old_master ne $master} {
                set what "resized from $old_master"
            } elseif {$old_place ne [$other getLocation]} {
                set what "moved from [lmap v $old_place {format %.3f [microns $v]}]"
            } elseif {$old_nets ne [cell_nets $other]} {
                set what "nets changed"
            } else {
                set what unchanged
            }
        }
        lappend rows [list [expr {hypot($dx, $dy)}] [format "%s %s at %.3f %.3f %s, %.3f um away: %s" \
            $name $master {*}[lmap v [$other getLocation] {microns $v}] [$other getOrient] \
            [microns [expr {hypot($dx, $dy)}]] $what]]
    }
    lmap row [lsort -real -index 0 $rows] {lindex $row 1}
}

# Each port register as {name before leaf}: how far its clock arrival at
# SS lies before the mean over all registers of its clock (negative when
# after), in ps, and the leaf net that clocks it. This is the quantity
# that sign-off bounds at 50 ps: the mean is the constraints' own helper
# (::clock_arrival::measure) over every register of the clock, and a
# register's arrival lies midway between its early and late arrival, as
# with derates. Port registers are taken as the own port skew check
# takes them: flops whose D pin an input reaches, and flops from which an
# output is reached, over the data ports (not clocks, resets or test
# pins). The session holds the slow corner, its parasitics and the func
# constraints.
set port_registers_skipped {}
proc port_register_offsets {} {
    set means {}
    foreach clock {clk_core clk_ctrl} {
        lassign [::clock_arrival::measure $clock] name pins corner_means
        if {![dict exists $corner_means slow]} {
            error "eco: no mean arrival of $clock at SS"
        }
        dict set means $clock [sta::time_sta_ui [dict get $corner_means slow]]
    }
    # The functional constraints budget the scan ports, so sign-off counts
    # each chain's first flop (at SI) and last flop as port registers
    set port_registers {}
    set data_ports {}
    foreach port [get_ports *] {
        if {[regexp {^(clk|rst_n|ctrl_rst_n|scan_en|test_mode)} [get_full_name $port]]} continue
        lappend data_ports $port
    }
    set inputs  [filter_objs_direction $data_ports input]
    set outputs [filter_objs_direction $data_ports output]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {D SI}} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set port_registers [$inst getName] $inst
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst findITerm CLK] eq "NULL"} continue
        dict set port_registers [$inst getName] $inst
    }
    foreach name [dict keys $port_registers] {
        if {![regexp {^(DFF|SDF)} [[[dict get $port_registers $name] getMaster] getName]]} {
            dict unset port_registers $name
        }
    }
    if {[dict size $port_registers] < 100} {
        error "eco: only [dict size $port_registers] port registers found"
    }
    set offsets {}
    foreach name [dict keys $port_registers] {
        set inst [dict get $port_registers $name]
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            error "eco: port register $name has no clock net"
        }
        set pin [get_pins [$inst getName]/CLK]
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {[llength $clocks] != 1 || ![dict exists $means [lindex $clocks 0]]} {
            lappend ::port_registers_skipped [list $name $clocks]
            continue
        }
        set mean [dict get $means [lindex $clocks 0]]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "eco: no clock arrival at $name/CLK"
        }
        set arrival [expr {($early + $late) / 2.0}]
        lappend offsets [list $name [expr {$mean - $arrival}] [[$clock_iterm getNet] getName]]
    }
    return $offsets
}

proc scene_slacks {corner} {
    set scene [sta::find_scene $corner]
    list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
         [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}

# ----------------------------------------------------------------------
# Held clock trunk through the route
# ----------------------------------------------------------------------

proc trunk_pieces {} {
    llength [dict get [rule_clock_trunk clk M5 M7] offenders]
}

# Shapes of each trunk net as sorted text in microns, so that a wire
# written again in another order is no change
proc trunk_shapes {} {
    set shapes [dict create]
    foreach net [trunk_nets] {
        set texts {}
        foreach {kind shape} [rule_wire_shapes $net] {
            if {$kind eq "via"} {
                lassign $shape via x y
                lappend texts "via [$via getName] [rule_microns $x] [rule_microns $y]"
            } else {
                lassign $shape layer x0 y0 x1 y1
                lappend texts "wire [$layer getName] [rule_microns $x0] [rule_microns $y0] [rule_microns $x1] [rule_microns $y1]"
            }
        }
        dict set shapes [$net getName] [lsort $texts]
    }
    return $shapes
}

# First shape, in sorted order, that only one side has
proc first_shape_difference {start now} {
    set i 0
    set j 0
    while {$i < [llength $start] || $j < [llength $now]} {
        set a [lindex $start $i]
        set b [lindex $now $j]
        if {$i < [llength $start] && $j < [llength $now] && $a eq $b} {
            incr i
            incr j
        } elseif {$j >= [llength $now] || ($i < [llength $start] && [string compare $a $b] < 0)} {
            return "start only: $a"
        } else {
            return "now only: $b"
        }
    }
    return ""
}

# A net that joined or left the trunk counts as changed
proc trunk_wire_changes {start skipped} {
    set now [trunk_shapes]
    set compared 0
    set left_out 0
    set shapes 0
    set changed {}
    foreach name [lsort -unique [concat [dict keys $start] [dict keys $now]]] {
        if {[dict exists $skipped $name]} {
            incr left_out
            continue
        }
        if {![dict exists $now $name]} {
            lappend changed [list $name "no longer a trunk net"]
            continue
        }
        if {![dict exists $start $name]} {
            lappend changed [list $name "not a trunk net at the start"]
            continue
        }
        set before [dict get $start $name]
        set after  [dict get $now $name]
        incr compared
        incr shapes [llength $before]
        if {$before ne $after} {
            lappend changed [list $name "[llength $before] shapes against [llength $after], [first_shape_difference $before $after]"]
        }
    }
    list $compared $left_out $shapes $changed
}

# Figures and failures of the held trunk against its start
proc trunk_hold_check {start skipped pieces_before} {
    lassign [trunk_wire_changes $start $skipped] compared left_out shapes changed
    set pieces_after [trunk_pieces]
    set failures {}
    foreach entry $changed {
        lappend failures "trunk net [lindex $entry 0] changed: [lindex $entry 1]"
    }
    if {$pieces_after > $pieces_before} {
        lappend failures "trunk pieces off M5 to M7 rose from $pieces_before to $pieces_after"
    }
    dict create compared $compared left_out $left_out shapes $shapes changed [llength $changed] \
        pieces_before $pieces_before pieces_after $pieces_after failures $failures
}

if {$step eq "extract"} {

load_corner_stage $source slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$source.spef.tmp
file rename -force $build/$source.spef.tmp $build/$source.spef

if {$round == 1} {
# ----------------------------------------------------------------------
# Scan enable drivers at the slow corner
# ----------------------------------------------------------------------

# The flow session below loads the fast corner only, so the slow corner's
# scan enable drivers are sized here on the fresh extraction and the flow
# session applies the list. Two corners in one session read 96 SE pins
# over the limit at FF where the fast corner alone reads 150.
read_mode_constraints flow
read_spef $build/$source.spef
set log [open $backend_reports/10_eco_scan_enable.txt w]
scan_enable_figures before slow $log
set slow_upsized [upsize_scan_enable_drivers $scan_enable_target]
scan_enable_figures after slow $log
puts $log "slow drivers upsized [llength $slow_upsized]"
close $log
set handle [open $upsized_list.tmp w]
foreach entry $slow_upsized {
    puts $handle $entry
}
close $handle
file rename -force $upsized_list.tmp $upsized_list
}

} elseif {$step eq "flow"} {

# ----------------------------------------------------------------------
# Scan enable and clock leaves at the fast corner
# ----------------------------------------------------------------------

# The flow constraints leave scan_en and test_mode free with a mid-cycle
# input delay. They stand for the scan enable's own switching between
# shift and capture, which neither of sign-off's modes times (both hold
# scan_en constant), so the scan enable tree is sized on them here. No
# hold is repaired on them: that is left to sign-off's scenarios below.
load_corner_stage $source fast
read_mode_constraints flow
read_spef $build/$source.spef
set_flow_dont_use
write_cell_state $before_file

set log [open $backend_reports/10_eco_round$round.txt w]
if {$round == 1} {
    set block [ord::get_db_block]
    set handle [open $upsized_list]
    set slow_upsized [split [string trim [read $handle]] \n]
    close $handle
    apply_upsized_drivers $slow_upsized
    set scan_enable_log [open $backend_reports/10_eco_scan_enable.txt a]
    scan_enable_figures before fast $scan_enable_log
    set fast_upsized [upsize_scan_enable_drivers $scan_enable_target]
    scan_enable_figures after fast $scan_enable_log
    puts $scan_enable_log "fast drivers upsized [llength $fast_upsized]"
    close $scan_enable_log
    puts $log "scan enable drivers upsized [llength $slow_upsized] slow, [llength $fast_upsized] fast"

    # Clock buffers over 20 um of sinks are upsized at the tree stage
    # (clock_tree.tcl), ahead of the trunk route
}
close $log
save_stage 10_eco_edit

} elseif {$step eq "clock"} {

# ----------------------------------------------------------------------
# Clock leaves at the typical corner
# ----------------------------------------------------------------------

# Sign-off bounds the slew at clock pins at 60 ps at the typical corner.
# A leaf that clocks a memory and flops gives the memory's clock pins to
# a twin beside the memory in any case: run 13's first change order
# upsized leaf 62 (level file 3 and 13 flops, 33 um apart) and routed it
# again, and it read 82.4 ps at TT after routing, where the clock step had
# read it under 54 ps on the route stage's wiring.
# Run 12 read 75.5 ps there at seven flops of leaf 38, a BUFx12 that also
# drives level file 2's two clock pins (25 fF each), with its wire on M3
# and M4 where run 11's ran on M5 and M6. Each leaf whose worst clock pin
# reads over 54 ps (10 % inside the limit) on the routed extraction is
# mended here: a BUFx4 or BUFx8 takes the next size, and a BUFx12 gets a
# twin fed from the same net, which takes the leaf's memory clock pins
# or, without them, the half of its pins farthest from the leaf buffer.
set slew_target 54.0
read_db $build/10_eco_edit.odb
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
suppress_message STA 1111
define_corners typical
foreach file [corner_libraries TT timing] {
    read_liberty -corner typical $file
}
read_parasitic_estimates
estimate_parasitics -placement
read_spef $build/$source.spef
read_mode_constraints func
set block [ord::get_db_block]
set log [open $backend_reports/10_eco_round$round.txt a]

# Trunk nets keep their held wiring and via stacks: a twin there makes the
# router lay three trunk nets again without stacks (31 more trunk pieces in
# run 23's first eco stage, for clknet_0_u_rank/cell_clk[5] at 57.4 ps).
# A trunk net over sign-off's 60 ps stops the stage instead.
set slew_limit 60.0
set trunks [dict create]
foreach trunk [trunk_nets] {
    dict set trunks [$trunk getName] 1
}

set mended 0
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![regexp {^BUFx(4|8|12)_ASAP7_75t_(\w+)$} [[$leaf getMaster] getName] -> size vt]} continue
    set worst 0.0
    set worst_pin ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set name [$iterm getName]
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            error "eco: no timing pin for $name"
        }
        lappend sinks $iterm
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    set memory_pins {}
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend memory_pins $iterm
        }
    }
    set mixed [expr {[llength $memory_pins] && [llength $memory_pins] < [llength $sinks]}]
    if {[dict exists $trunks [$net getName]] && ![llength $memory_pins]} {
        if {$worst > $slew_limit} {
            error [format "eco: trunk net %s reads %.1f ps at %s at TT, over %.0f ps" [$net getName] $worst \
                $worst_pin $slew_limit]
        }
        if {$worst > $slew_target} {
            incr held
            puts $log [format "clock trunk %s: %.1f ps at %s, held as routed" [$net getName] $worst $worst_pin]
        }
        continue
    }
    if {$worst <= $slew_target && !$mixed} continue
    incr mended
    if {$size ne "12" && !$mixed} {
        set larger [[ord::get_db] findMaster BUFx[dict get {4 8 8 12} $size]_ASAP7_75t_$vt]
        $leaf swapMaster $larger
        puts $log [format "clock leaf %s: %.1f ps at %s, %s upsized to %s" [$net getName] $worst $worst_pin \
            BUFx$size [$larger getName]]
        continue
    }
    if {$mixed} {
        set moved $memory_pins
    } else {
        lassign [iterm_center $driver] dx dy
        set ranked {}
        foreach iterm $sinks {
            lassign [iterm_center $iterm] x y
            lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
        }
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set moved {}
        foreach entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {
            lappend moved [lindex $entry 1]
        }
    }
    set xs {}
    set ys {}
    foreach iterm $moved {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # Beside a memory pin the twin stands outside the macro and its halo
    foreach iterm $moved {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [[$iterm getInst] getBBox]
            lassign [iterm_center $iterm] px py
            set x [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ?
                         [$box xMin] - [dbu 2.5] : [$box xMax] + [dbu 2.5]}]
            set y $py
            break
        }
    }
    set twin [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_twin"]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
    $twin_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $twin_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts $log [format "clock leaf %s: %.1f ps at %s, twin %s takes %d of its %d pins" [$net getName] \
        $worst $worst_pin [$twin getName] [llength $moved] [llength $sinks]]
}
puts $log "clock leaves with memory pins or over [format %.0f $slew_target] ps at TT mended $mended, trunk nets over it held $held"
close $log
save_stage 10_eco_edit

} elseif {$step eq "ports"} {

# ----------------------------------------------------------------------
# Port registers clocked early at the slow corner
# ----------------------------------------------------------------------

# Sign-off bounds how far a port register's clock arrival lies from the
# mean arrival over the registers at 50 ps. Run 12 read 52.8 ps at SS in
# func on u_alert_queue/alert_data[32] (267.5 ps against a mean of 320.3).
# Each leaf that clocks a port register whose arrival lies more than 45 ps
# before the mean, on the source's extraction, gets a BUFx4 of the leaf's
# own Vt in front of its leaf buffer, which delays the leaf by about 15 ps.
# From run 14 on, the tree stage balances the free branch against the
# gated ones (clock_tree.tcl), and this step is the net below it.
set skew_target 45.0
load_corner_stage 10_eco_edit slow timing
estimate_parasitics -placement
read_spef $build/$source.spef
read_mode_constraints func
set block [ord::get_db_block]
set log [open $backend_reports/10_eco_round$round.txt a]

set offsets [port_register_offsets]
set early_leaves {}
foreach entry $offsets {
    lassign $entry name before leaf_name
    if {![info exists earliest] || $before > [lindex $earliest 0]} {
        set earliest [list $before $name]
    }
    if {$before <= $skew_target} continue
    dict lappend early_leaves $leaf_name [list $name $before]
}
set port_count [llength $offsets]

# A delay buffer goes in front of each leaf buffer that clocks such a
# register, so that the leaf's registers move together
set delayed 0
dict for {leaf_name registers} $early_leaves {
    set leaf_net [$block findNet $leaf_name]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
        puts $log "leaf $leaf_name: driver [$leaf getName] has no input A, not delayed"
        continue
    }
    set parent [$input getNet]
    set vt [lindex [regexp -inline {_ASAP7_75t_(\w+)$} [[$leaf getMaster] getName]] 1]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] "clkdelay_r${round}_$delayed"]
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_delay_r${round}_$delayed"]
    $net setSigType CLOCK
    if {[$parent getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$parent getNonDefaultRule]
    }
    [$buffer findITerm A] connect $parent
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    set worst [lindex [lsort -real -decreasing -index 1 $registers] 0]
    puts $log [format "leaf %s: %d port registers over %.0f ps before the mean, worst %.1f ps at %s; clkdelay_r%d_%d in front of %s" \
        $leaf_name [llength $registers] $skew_target [lindex $worst 1] [lindex $worst 0] $round $delayed [$leaf getName]]
    incr delayed
}
# A port register clocked more than the target after the mean moves to
# the nearest leaf fed from the same gate or port whose flops are clocked
# within 35 ps of the mean, so that its capture comes earlier by the
# difference. It stays when its setup slack at SS would fall under
# 20 ps, or no such leaf lies within 50 um. Run 23's chain 14 began on a
# leaf 72.7 ps after the mean, among leaves of one long branch.
proc clock_source {net} {
    for {set hop 0} {$hop < 16} {incr hop} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set moved_late 0
set late_count 0
foreach entry $offsets {
    lassign $entry name before leaf_name
    if {$before >= -$skew_target} continue
    incr late_count
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set source_name [clock_source [$block findNet $leaf_name]]
    lassign [$inst getLocation] rx ry
    set register_pin [get_pins [$inst getName]/CLK]
    set mean [expr {$before + ([get_property $register_pin arrival_min_rise] +
                               [get_property $register_pin arrival_max_rise]) / 2.0}]
    set best {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getName] eq $leaf_name} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] lx ly
        set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
        if {$distance > [dbu 50.0]} continue
        if {[clock_source $net] ne $source_name} continue
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                set sink [get_pins [[$iterm getInst] getName]/CLK]
                break
            }
        }
        if {$sink eq ""} continue
        set offset [expr {$mean - ([get_property $sink arrival_min_rise] + [get_property $sink arrival_max_rise]) / 2.0}]
        if {abs($offset) > 35.0} continue
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [$net getName] $offset]
        }
    }
    if {![llength $best]} {
        puts $log [format "port register %s: %.1f ps after the mean, no leaf near the mean within 50 um, not moved" $name [expr {-$before}]]
        continue
    }
    lassign $best distance target_name target_before
    set shift [expr {$target_before - $before}]
    set slack 1.0e9
    foreach data_pin {D SI} {
        set pin [get_pins -quiet $name/$data_pin]
        if {$pin eq ""} continue
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    if {$slack - $shift < 20.0} {
        puts $log [format "port register %s: %.1f ps after the mean, setup slack %.1f ps would fall to %.1f ps on %s, not moved" \
            $name [expr {-$before}] $slack [expr {$slack - $shift}] $target_name]
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [$block findNet $target_name]
    puts $log [format "port register %s: %.1f ps after the mean on %s, moved to %s (%.1f um, %.1f ps after), setup slack %.1f ps" \
        $name [expr {-$before}] $leaf_name $target_name [microns $distance] [expr {-$target_before}] $slack]
    incr moved_late
}

puts $log [format "port registers %d, clocked more than %.0f ps before the mean at SS on %d leaves, delayed; earliest before: %.1f ps at %s" \
    $port_count $skew_target $delayed {*}$earliest]
puts $log [format "port registers clocked more than %.0f ps after the mean at SS %d, moved to another leaf %d" \
    $skew_target $late_count $moved_late]
puts $log "port registers left out, not of one clock with a mean: [llength $port_registers_skipped] $port_registers_skipped"
close $log
save_stage 10_eco_edit

} elseif {$step eq "skew"} {

# ----------------------------------------------------------------------
# Port register skew on the round's result
# ----------------------------------------------------------------------

# The ports step aims at 45 ps on the source's extraction, and its own
# routing moves the arrivals again (run 13: 9 of 702 port registers 50.34
# ps before the mean after it). The routed result is therefore measured
# on its own extraction, and backend.mk starts a second round while any
# port register lies more than the limit below before the mean.
set skew_limit 47.0
load_corner_stage $source slow timing
read_spef $build/$source.spef
read_mode_constraints func
set offsets [port_register_offsets]
set sorted [lsort -real -decreasing -index 1 $offsets]
lassign [lindex $sorted 0] early_name early_before
lassign [lindex $sorted end] late_name late_before
set over 0
foreach entry $offsets {
    if {[lindex $entry 1] > $skew_limit} {
        incr over
    }
}
set handle [open $backend_reports/10_eco_port_skew.txt w]
puts $handle "round limit_ps port_registers over_limit earliest_before_ps earliest late_after_ps latest skipped"
puts $handle [format "%d %.1f %d %d %.2f %s %.2f %s %d" $round $skew_limit [llength $offsets] $over \
    $early_before $early_name [expr {-$late_before}] $late_name [llength $port_registers_skipped]]
close $handle
puts [format "eco: port registers %d, %d over %.0f ps before the mean; earliest %.2f ps before at %s, latest %.2f ps after at %s" \
    [llength $offsets] $over $skew_limit $early_before $early_name [expr {-$late_before}] $late_name]

} elseif {$step eq "scenario"} {

# ----------------------------------------------------------------------
# One of sign-off's scenarios
# ----------------------------------------------------------------------

# Constraints are read after the parasitics, as sign-off does, since the
# scan inputs are timed from a register's clock arrival. Nets that the
# round has not touched keep the source's extraction; the placement
# estimate, read first, serves the new and changed ones.
set mode   $::env(IRT_MODE)
set corner $::env(IRT_CORNER)
load_corner_stage 10_eco_edit $corner timing
estimate_parasitics -placement
read_spef $build/$source.spef
read_mode_constraints $mode
set_flow_dont_use

set log [open $backend_reports/10_eco_round$round.txt a]
lassign [scene_slacks $corner] setup hold
puts $log [format "%-5s %-4s before: setup %7.1f ps, hold %7.1f ps" $mode $corner $setup $hold]

# Slew and capacitance at the slow corner on the routed extraction, 10 %
# inside Liberty's limits (run 12: _1504_/Y drove 80 um to _1505_/A at
# 343 ps against 320, repaired only at the fast corner before)
if {$corner eq "slow"} {
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target -max_buffer_percent 5
lassign [scene_slacks $corner] setup hold
if {$corner eq "slow" && $setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_buffer_removal
    lassign [scene_slacks $corner] setup hold
}
puts $log [format "%-5s %-4s after:  setup %7.1f ps, hold %7.1f ps" $mode $corner $setup $hold]
close $log
save_stage 10_eco_edit

} elseif {$step eq "route"} {

# ----------------------------------------------------------------------
# Legalization and routing of the round's changes
# ----------------------------------------------------------------------

load_corner_stage 10_eco_edit fast
read_mode_constraints flow
set_flow_dont_use
pad_cells
set block [ord::get_db_block]
set before [read_cell_state $before_file]
set log [open $backend_reports/10_eco_round$round.txt a]
set trunk_start [trunk_shapes]

global_route -start_incremental

# Unchanged cells are locked while the new and resized ones are legalized,
# so that their pins keep the access that their wires were routed to
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again. The edits
# were made in earlier sessions: a net that had a route is marked for the
# incremental global route by the removal of its wire and by the moves of
# legalization, but one that a repair created there has no guides and the
# incremental global route does not see it, even reconnected (run 12's
# database: two nets of a slew repair left unrouted), nor a net whose pins
# a repair changed there. Each touched net is therefore made again, with
# the same name, type, non-default rule and pins, inside the incremental
# step.
set pieces_before [trunk_pieces]
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets  [cell_nets $inst]
    set state [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed_cells
    # A cell that kept its master and place (a pin swap, a pin moved to a
    # new net) has only the nets of its changed pins routed again, so that
    # a memory whose clock pins moved to a twin keeps its other wires
    set only_changed [expr {[dict exists $before $name] &&
        [lrange [dict get $before $name] 0 1] eq [lrange $state 0 1]}]
    set old_nets [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 2] : {}}]
    foreach iterm [$inst getITerms] new_name $nets old_name $old_nets {
        if {$only_changed && $new_name eq $old_name} continue
        foreach candidate [list [$iterm getNet] [$block findNet $old_name]] {
            if {$candidate ne "NULL" && $candidate ne "" && [$candidate getSigType] ni {POWER GROUND}} {
                dict set touched [$candidate getName] $candidate
            }
        }
    }
}
set made 0
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set type  [$net getSigType]
    set rule  [$net getNonDefaultRule]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms { $iterm disconnect }
    foreach bterm $bterms { $bterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    foreach iterm $iterms { $iterm connect $net }
    foreach bterm $bterms { $bterm connect $net }
    dict set touched $name $net
    incr made
}
puts $log "cells added, resized or moved $changed_cells, nets routed again [dict size $touched], of them made again $made"
global_route -end_incremental -congestion_report_file $backend_reports/10_eco_congestion.rpt

# Every touched net with two or more pins has guides now, or the stage stops
set unguided {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    close $log
    error "eco: [llength $unguided] touched nets without global route guides: [lrange $unguided 0 9]"
}

# Only the touched nets are routed again, so the clock trunks and every
# other wire keep their routes. The incremental route stops on DRT-1231
# where a kept wire ends on a pin's shape inside a worker that holds none
# of the pin's access points; pin_joints.py joins those wires before this
# step. A stop here is not routed round: the whole-block route that
# answered it up to run 21 left 144 markers with the trunk held on the
# twelfth trunk trial, after an hour.
set_routing_layers -signal M2-M7 -clock M5-M7
set touched_trunks 0
foreach net [trunk_nets] {
    if {[dict exists $touched [$net getName]]} {
        incr touched_trunks
    }
}
puts $log "trunk nets routed again $touched_trunks"
file delete -force {*}[glob -nocomplain $backend_reports/10_eco_drc.rpt*]
set route_log $backend_reports/10_eco_route.log
utl::teeFileBegin $route_log
set failed [catch {
    detailed_route \
        -output_drc $backend_reports/10_eco_drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter $route_iterations \
        -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
    if {![string match *DRT-1231* $message]} {
        close $log
        error $message
    }
    # The stop names its pin in the router's log only; the database is
    # kept as it was when the route started, so that the stop repeats
    # with detailed_route alone
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line {DRT-1231\] Pin (.+) does not have access point} $text] {set pin}]]
    save_stage 10_eco_stop
    foreach pin $pins {
        puts $log "incremental route stopped on DRT-1231 at $pin"
        foreach line [stop_neighbours $block $pin $before] {
            puts $log "  $line"
        }
    }
    close $log
    error "eco: incremental route stopped on DRT-1231 at [join $pins {, }] (database at the route's start kept as 10_eco_stop.odb)"
}
puts $log "incremental route of the touched nets"
global_connect

# No database with a router marker goes on: run 12's change order left 16
# markers over level file 2, one of them a short that sign-off's LVS found
set markers [llength [router_markers $backend_reports/10_eco_drc.rpt]]
puts $log "router markers left $markers"

# Touched trunk nets are routed with the others, under the trunk rule but
# without the trunk stage's obstructions: routed alone among the kept
# wires (run 14's change order, wires put back by the wire encoder), the
# route after it read 50,834 markers, 50,069 of them minimum area,
# because the wires put back had lost the router's patches. The tree
# stage now makes the edits that touched them on run 15. They are left
# out of the shape comparison, as the change order's physical stage lets
# its cleared nets change, and only the trunk pieces bound them.
set trunk_check [trunk_hold_check $trunk_start $touched $pieces_before]
set trunk_failures [dict get $trunk_check failures]
set trunk_figures [format "trunk nets compared %d (%d shapes), left out as touched %d, wires changed %d" \
    [dict get $trunk_check compared] [dict get $trunk_check shapes] [dict get $trunk_check left_out] \
    [dict get $trunk_check changed]]
puts $log "trunk pieces off M5 to M7 before the round's routing $pieces_before, after [dict get $trunk_check pieces_after]"
puts $log $trunk_figures
foreach line [lrange $trunk_failures 0 19] {
    puts $log "  $line"
}
if {[llength $trunk_failures] > 20} {
    puts $log "  and [expr {[llength $trunk_failures] - 20}] more"
}
puts "eco: $trunk_figures, trunk pieces $pieces_before before, [dict get $trunk_check pieces_after] after"
lassign [cell_figures] cells area utilization
puts $log [format "cells %d, area %.1f um2, utilization %.1f %%" $cells $area $utilization]
close $log
if {$markers > 0} {
    save_stage 10_eco_markers
    error "eco: $markers router markers left (database kept as 10_eco_markers.odb)"
}
if {[llength $trunk_failures]} {
    save_stage 10_eco_trunk
    error "eco: held trunk not kept, [llength $trunk_failures] failures, first: [lindex $trunk_failures 0] (database kept as 10_eco_trunk.odb)"
}
save_stage 10_eco
} else {
    error "eco: unknown step $step"
}
