# ----------------------------------------------------------------------
# netlist_patch.tcl : changed register cones copied into the database
# ----------------------------------------------------------------------

foreach name {ECO_START ECO_BASE_NETLIST ECO_NEW_NETLIST ECO_OUT ECO_LOG ECO_CHAINS ECO_CHAINS_OUT} {
    if {![info exists ::env($name)]} {
        error "netlist_patch: $name is not set"
    }
}
set start_db    $::env(ECO_START)
set base_file   $::env(ECO_BASE_NETLIST)
set new_file    $::env(ECO_NEW_NETLIST)
set out_db      $::env(ECO_OUT)
set log_file    $::env(ECO_LOG)
set chains_in   $::env(ECO_CHAINS)
set chains_out  $::env(ECO_CHAINS_OUT)
set tag         [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco1"}]
set eco_root    [file normalize [file join [file dirname [info script]] ..]]
set work        [file rootname $out_db].patch
set nets_file   [file rootname $out_db].nets.txt
set estimate_file [file rootname $out_db].estimate.txt

set chain_limit      500
set placement_rounds 40

set_thread_count 2
file mkdir $work [file dirname $log_file]
set log_handle [open $log_file w]

proc report {text} {
    global log_handle
    puts $text
    puts $log_handle $text
    flush $log_handle
}

set step_start [clock milliseconds]
proc step_done {label} {
    global step_start
    set now [clock milliseconds]
    report [format "time %-28s %8.1f s" $label [expr {($now - $step_start) / 1000.0}]]
    set step_start $now
}

# backend.tcl writes its reports beside the patch's own files
set reports $work
source $eco_root/flow/backend.tcl

# ----------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------

read_db $start_db
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
report "start $start_db"
report "base netlist $base_file"
report "patched netlist $new_file"

# Masters and cells for the comparison
set handle [open $work/masters.txt w]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            puts $handle "[$master getName] [$mterm getName] [$mterm getIoType]"
        }
    }
}
close $handle

set handle [open $work/start_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([string match CORE* [$master getType]] && ![regexp {^(FILLER|DECAP|TAP)} [$master getName]])} {
        puts $handle "[$inst getName] [$master getName]"
    }
}
close $handle
step_done "start database"

# ----------------------------------------------------------------------
# Cone comparison
# ----------------------------------------------------------------------

set command [list python3 $eco_root/eco/netlist_patch.py --base $base_file --new $new_file \
    --masters $work/masters.txt --start-cells $work/start_cells.txt \
    --plan $work/plan.txt --work $work]
if {[catch {exec {*}$command 2>@1} output]} {
    report $output
    error "netlist_patch: cone comparison failed"
}
report $output
step_done "cone comparison"

set endpoints {}
set plan_cells {}
set plan_flops {}
set handle [open $work/plan.txt]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        endpoint { lappend endpoints [lrange $line 1 end] }
        cell     { lappend plan_cells [lrange $line 1 end] }
        flop     { lappend plan_flops [lrange $line 1 end] }
        default  { error "netlist_patch: unknown plan line: $line" }
    }
}
close $handle

# ----------------------------------------------------------------------
# Bookkeeping
# ----------------------------------------------------------------------

set touched     [dict create]
set created     [dict create]
set new_cells   [dict create]
set removed     {}
set destroyed   {}
set new_nets    [dict create]
set tie_count   0

# Each net is counted under the step that first changed its pins
set kinds       [dict create]
set touch_kind  cone

proc touch {net} {
    global touched kinds touch_kind
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
        if {![dict exists $kinds [$net getName]]} {
            dict set kinds [$net getName] $touch_kind
        }
    }
}

proc attach {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc module_of {prefix} {
    set block [ord::get_db_block]
    if {$prefix ne "-"} {
        set mod_inst [$block findModInst $prefix]
        if {$mod_inst ne "NULL"} {
            return [$mod_inst getMaster]
        }
    }
    return [$block getTopModule]
}

proc add_inst {master_name name prefix} {
    global db block new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "netlist_patch: master $master_name is not loaded"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "netlist_patch: instance $name exists already, so the patch was applied before (set ECO_TAG)"
    }
    set inst [odb::dbInst_create $block $master $name 0 [module_of $prefix]]
    dict set new_cells $name $inst
    return $inst
}

proc add_net {name} {
    global block created
    if {[$block findNet $name] ne "NULL"} {
        error "netlist_patch: net $name exists already, so the patch was applied before (set ECO_TAG)"
    }
    set net [odb::dbNet_create $block $name]
    dict set created $name 1
    return $net
}

# A port's net, or the net behind the port's input buffer
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "netlist_patch: port $name not found or unconnected"
    }
    set net [$port getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc load_count {net} {
    expr {[llength [net_loads $net]] + [llength [$net getBTerms]]}
}

# Database net for a plan token
proc token_net {token} {
    global block tag new_nets tie_count plan_cells
    lassign $token kind first second
    switch $kind {
        new {
            if {![dict exists $new_nets $first]} {
                dict set new_nets $first [add_net ${tag}_net$first]
            }
            return [dict get $new_nets $first]
        }
        reg {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                error "netlist_patch: register $first not in the start database"
            }
            # The synthesized DFFHQN and the scan flop both give QN, so the
            # polarity holds only while the pin names agree
            set iterm [$inst findITerm $second]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "netlist_patch: register $first has no net on $second, the synthesized output ([[$inst getMaster] getName])"
            }
            return [$iterm getNet]
        }
        port {
            return [port_net $first]
        }
        pin {
            set inst [$block findInst $first]
            if {$inst eq "NULL" || [$inst findITerm $second] eq "NULL" || [[$inst findITerm $second] getNet] eq "NULL"} {
                error "netlist_patch: no net on $first/$second in the start database"
            }
            return [[$inst findITerm $second] getNet]
        }
        const {
            incr tie_count
            set number [expr {[llength $plan_cells] + $tie_count}]
            set master [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set inst [add_inst $master ${tag}_$number -]
            set net [add_net ${tag}_net_tie$tie_count]
            set kind $touch_kind
            set touch_kind tie
            attach [$inst findITerm [expr {$first ? "H" : "L"}]] $net
            set touch_kind $kind
            return $net
        }
    }
    error "netlist_patch: unknown token $token"
}

# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

foreach entry $plan_cells {
    lassign $entry number master_name prefix pins source
    set inst [add_inst $master_name ${tag}_$number $prefix]
    foreach {pin token} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "netlist_patch: $master_name has no pin $pin"
        }
        attach $iterm [token_net $token]
    }
}

# Registers of a unit share one scan flop master
proc unit_master {prefix} {
    set block [ord::get_db_block]
    set unit [lindex [split $prefix /] 0]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [string first "$unit/" [$inst getName]] == 0} {
            dict incr counts $master_name
        }
    }
    if {![dict size $counts]} {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict incr counts [[$inst getMaster] getName]
            }
        }
    }
    set best ""
    dict for {master_name count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $master_name
        }
    }
    return $best
}

set flop_insts {}
foreach entry $plan_flops {
    lassign $entry name synth_master prefix data_token output_number clock siblings
    set master_name [unit_master $prefix]
    set inst [add_inst $master_name $name $prefix]
    attach [$inst findITerm D] [token_net $data_token]
    attach [$inst findITerm QN] [token_net [list new $output_number]]
    lappend flop_insts [list $inst $clock $siblings]
    report "new register $name: $master_name for $synth_master"
}
step_done "cones"

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

# Buffers between the old cone and the endpoint (port buffers, hold
# buffers) stay: the new cone drives the first of them, as long as each
# drives only the next.
proc feed_point {pin} {
    set net [$pin getNet]
    while {$net ne "NULL" && [load_count $net] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set pin $input
        set net [$input getNet]
    }
    return $pin
}

set touch_kind endpoint
set seeds {}
foreach entry $endpoints {
    lassign $entry kind target pin token
    switch $kind {
        reg {
            set inst [$block findInst $target]
            set endpoint [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
            set label "$target/$pin"
        }
        pin {
            set inst [$block findInst $target]
            set endpoint [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
            set label "$target/$pin"
        }
        port {
            set endpoint [$block findBTerm $target]
            set label "port $target"
        }
    }
    if {$endpoint eq "NULL"} {
        error "netlist_patch: endpoint $label not found in the start database"
    }
    set new_net [token_net $token]
    set point [feed_point $endpoint]
    set old_net [$point getNet]
    if {$old_net eq $new_net} {
        report "endpoint $label already on [$new_net getName]"
        continue
    }
    if {[string match *dbBTerm* $point]} {
        touch $old_net
        $point disconnect
        $point connect $new_net
        touch $new_net
        set where "port"
    } else {
        attach $point $new_net
        set where "[[$point getInst] getName]/[[$point getMTerm] getName]"
    }
    report "endpoint $label: $where from [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}] to [$new_net getName]"
    if {$old_net ne "NULL"} {
        lappend seeds [list [$old_net getName] $label]
    }
}

# ----------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------

proc removable {inst} {
    global new_cells
    set master [$inst getMaster]
    if {[dict exists $new_cells [$inst getName]] || [$master isBlock] || ![string match CORE* [$master getType]]
        || [is_sequential $master]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] > 0} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set touch_kind removed
set queue {}
foreach seed $seeds {
    lassign $seed net_name label
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        lappend queue [list [[[$net getFirstOutput] getInst] getName] $label]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry name label
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} continue
    set master_name [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    set outputs [driven_nets $inst]
    set reason [expr {[string match TIE* $master_name] ? "tie cell without load once $label was reconnected" \
                                                       : "no load once $label was reconnected"}]
    lappend removed [list $name $master_name $reason]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        lappend destroyed [$net getName]
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        touch $net
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            lappend destroyed [$net getName]
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        } elseif {[$net getFirstOutput] ne "NULL"} {
            lappend queue [list [[[$net getFirstOutput] getInst] getName] $label]
        }
    }
}
step_done "endpoints and dead logic"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell goes to the centroid of the cells that drive its inputs
# and of those its outputs drive. Clock, scan and scan enable pins are
# left out, since they are joined after placement.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc neighbour_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
            set ports [$net getBTerms]
        } else {
            set others [net_loads $net]
            set ports [$net getBTerms]
        }
        foreach other $others {
            if {[[$other getMTerm] getName] in {SI SE}} continue
            lappend points [list iterm $other]
        }
        foreach port $ports {
            lappend points [list port $port]
        }
    }
    return $points
}

set position [dict create]
set anchors  [dict create]
set die [$block getDieArea]
set die_center [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
dict for {name inst} $new_cells {
    dict set anchors $name [neighbour_points $inst]
}

proc point_xy {point} {
    global new_cells position
    lassign $point kind object
    if {$kind eq "port"} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set inst [$object getInst]
    set name [$inst getName]
    if {[dict exists $new_cells $name]} {
        return [expr {[dict exists $position $name] ? [dict get $position $name] : ""}]
    }
    if {[[$inst getMaster] isBlock]} {
        return [iterm_center $object]
    }
    return [inst_center $inst]
}

for {set round 0} {$round < $placement_rounds} {incr round} {
    dict for {name points} $anchors {
        set x 0.0
        set y 0.0
        set count 0
        foreach point $points {
            set xy [point_xy $point]
            if {$xy eq ""} continue
            set x [expr {$x + [lindex $xy 0]}]
            set y [expr {$y + [lindex $xy 1]}]
            incr count
        }
        if {$count} {
            dict set position $name [list [expr {$x / $count}] [expr {$y / $count}]]
        } elseif {$round == $placement_rounds - 1} {
            dict set position $name $die_center
        }
    }
}

dict for {name inst} $new_cells {
    lassign [dict get $position $name] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
step_done "placement"

# ----------------------------------------------------------------------
# Clocks of new registers
# ----------------------------------------------------------------------

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Ungated leaf nets of the clock tree that clock registers
set ungated_leaves {}
foreach entry [clock_tree_nets [clock_root_net]] {
    lassign $entry net leaf gated
    if {!$leaf || $gated} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend ungated_leaves $net
            break
        }
    }
}

set touch_kind clock
foreach entry $flop_insts {
    lassign $entry inst clock siblings
    set candidates {}
    if {[lindex $clock 0] eq "port" && [lindex $clock 1] eq [[lindex [[clock_root_net] getBTerms] 0] getName]} {
        set candidates $ungated_leaves
        set how "nearest ungated leaf of [[clock_root_net] getName]"
    } else {
        foreach sibling $siblings {
            set other [$block findInst $sibling]
            if {$other ne "NULL" && [[$other findITerm CLK] getNet] ne "NULL"} {
                dict set candidates [[$other findITerm CLK] getNet] 1
            }
        }
        set candidates [dict keys $candidates]
        set how "nearest leaf under [lindex $clock 1], as its neighbours"
    }
    set here [inst_center $inst]
    set best ""
    foreach net $candidates {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gap [distance $here [inst_center [$driver getInst]]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap [$driver getInst]]
        }
    }
    if {$best eq ""} {
        error "netlist_patch: no clock leaf found for [$inst getName] ($clock)"
    }
    lassign $best net gap buffer
    attach [$inst findITerm CLK] $net
    report [format "clock %s: net %s, leaf buffer %s (%s), %.1f um away, %s" [$inst getName] [$net getName] \
        [$buffer getName] [[$buffer getMaster] getName] [expr {$gap / double($dbu)}] $how]
}
step_done "clocks"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Chain file as scan_stitch.tcl writes it: a header, then each chain
# from scan_in to scan_out with {position name master x y} per flop
set chain_header {}
set chain_order {}
set chains [dict create]
set handle [open $chains_in]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) inversion (odd|even)$} $line -> index port_in port_out]} {
        set current $index
        lappend chain_order $index
        dict set chains $index ports [list $port_in $port_out]
        dict set chains $index flops {}
    } elseif {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> number name master x y]} {
        dict with chains $current {
            lappend flops [list $name $master $x $y]
        }
    } elseif {[regexp {^#} $line]} {
        lappend chain_header $line
    }
}
close $handle

proc flop_xy {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "netlist_patch: chain flop $name not in the database"
    }
    inst_center $inst
}

proc port_xy {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set touch_kind scan
foreach entry $flop_insts {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set here [inst_center $inst]

    # Nearest chain with room
    set best ""
    foreach index $chain_order {
        set flops [dict get $chains $index flops]
        if {[llength $flops] >= $chain_limit} continue
        foreach flop $flops {
            set gap [distance $here [flop_xy [lindex $flop 0]]]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $index $gap]
            }
        }
    }
    if {$best eq ""} {
        error "netlist_patch: every chain holds $chain_limit flops"
    }
    set index [lindex $best 0]
    set flops [dict get $chains $index flops]

    # Cheapest place in it, ahead of one of its flops
    set previous [port_xy [lindex [dict get $chains $index ports] 0]]
    set slot ""
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set next [flop_xy [lindex $flops $position 0]]
        set added [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
        if {$slot eq "" || $added < [lindex $slot 1]} {
            set slot [list $position $added]
        }
        set previous $next
    }
    lassign $slot position added
    set follower [$block findInst [lindex $flops $position 0]]

    # Stitch ahead of the follower, enable from the follower's net
    set scan_input [$follower findITerm SI]
    set feed [$scan_input getNet]
    attach [$inst findITerm SI] $feed
    attach $scan_input [[$inst findITerm QN] getNet]
    attach [$inst findITerm SE] [[$follower findITerm SE] getNet]

    lassign $here x y
    set flops [linsert $flops $position [list $name [[$inst getMaster] getName] \
        [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]]
    dict set chains $index flops $flops
    report [format "scan %s: chain %d position %d of %d, ahead of %s, SI from %s, SE from %s, %.1f um added" \
        $name $index [expr {$position + 1}] [llength $flops] [$follower getName] [$feed getName] \
        [[[$inst findITerm SE] getNet] getName] [expr {$added / double($dbu)}]]
}

set total 0
foreach index $chain_order {
    incr total [llength [dict get $chains $index flops]]
}
set handle [open $chains_out w]
foreach line $chain_header {
    puts $handle $line
}
puts $handle "chains [llength $chain_order]"
puts $handle "flops $total"
foreach index $chain_order {
    set flops [dict get $chains $index flops]
    lassign [dict get $chains $index ports] port_in port_out
    set length [llength $flops]
    puts $handle ""
    puts $handle "chain $index $port_in $port_out length $length inversion [expr {$length % 2 ? "odd" : "even"}]"
    set position 0
    foreach flop $flops {
        lassign $flop name master x y
        puts $handle [format "  %4d  %-60s %-22s %9.3f %9.3f" [incr position] $name $master $x $y]
    }
}
close $handle
report "chains $chains_out: $total flops"
step_done "scan"

# ----------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------

global_connect

dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "netlist_patch: $name/[[$iterm getMTerm] getName] left unconnected"
        }
    }
}
dict for {name value} $created {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [load_count $net] == 0} {
        error "netlist_patch: new net $name has $drivers drivers and [load_count $net] loads"
    }
}

# Reroute list
set changed {}
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        lappend changed $name
    }
}
set handle [open $nets_file w]
foreach name $changed {
    puts $handle $name
}
close $handle

# Estimate of the nets to route again, by kind. A net of a removed cell
# leaves the design with its wire, which the comparison of wires counts
# as a change.
set kind_labels {
    cone     "nets of the copied cones"
    tie      "tie nets of constant inputs"
    endpoint "endpoint nets left by the old cones"
    removed  "input nets of removed cells"
    clock    "clock leaf nets of new registers"
    scan     "scan stitching and enable nets"
    gone     "nets removed with their cells"
}
set estimate [dict create]
foreach kind [dict keys $kind_labels] {
    dict set estimate $kind {}
}
foreach name $changed {
    dict lappend estimate [dict get $kinds $name] $name
}
foreach name $destroyed {
    dict lappend estimate gone $name
}
set handle [open $estimate_file w]
dict for {kind names} $estimate {
    foreach name [lsort $names] {
        puts $handle "$kind $name"
    }
}
close $handle

write_db $out_db

# Summary
set by_master [dict create]
dict for {name inst} $new_cells {
    dict lappend by_master [[$inst getMaster] getName] $name
}
report ""
report "cells added: [dict size $new_cells]"
foreach master_name [lsort [dict keys $by_master]] {
    set names [lsort [dict get $by_master $master_name]]
    report [format "  %-24s %3d  %s" $master_name [llength $names] [join $names " "]]
}
report "cells removed: [llength $removed]"
foreach entry $removed {
    lassign $entry name master_name reason
    report [format "  %-32s %-24s %s" $name $master_name $reason]
}
report "nets created: [dict size $created]"
foreach name [lsort -dictionary [dict keys $created]] {
    report "  $name"
}
report "nets removed: [llength $destroyed]"
foreach name $destroyed {
    report "  $name"
}
report "nets whose pins changed: [llength $changed] (in $nets_file)"
foreach name $changed {
    report "  $name"
}
report ""
report "nets to route again, by kind (in $estimate_file)"
set total 0
dict for {kind names} $estimate {
    report [format "  %-8s %-40s %3d" $kind [dict get $kind_labels $kind] [llength $names]]
    incr total [llength $names]
}
report [format "ESTIMATE cells added %d, removed %d, nets %d (%s)" [dict size $new_cells] [llength $removed] $total \
    [join [lmap {kind names} $estimate {format "%s %d" $kind [llength $names]}] ", "]]
report "database $out_db"
step_done "output"
close $log_handle
