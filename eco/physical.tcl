# ----------------------------------------------------------------------
# physical.tcl : placement, routing and finish of a netlist patch
# ----------------------------------------------------------------------

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]
if {![info exists ::env(IRT_ROOT)]} {
    set ::env(IRT_ROOT) $root
}
set out [file normalize $::env(ECO_OUT_DIR)]
file mkdir $out
set ::env(IRT_BUILD) $out
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set round   [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# Files handed from one step to the next
set place_cells   $out/eco_place_cells.txt
set cleared_nets  $out/eco_route_cleared.txt
set rerouted_nets $out/eco_route_nets.txt
set repair_cells  $out/eco_repair_cells.txt
set repair_nets   $out/eco_repair_nets.txt
set timing_table  $out/eco_timing.txt
set held_nets     $out/eco_hold_nets.txt
set covered_nets  $out/eco_covered_nets.txt
set listed_nets   $out/eco_listed_nets.txt
set wire_types    $out/eco_wire_types.txt
set wire_report   $out/eco_wire_changes.txt

# Each step runs in an openroad session of its own, started by the
# session without ECO_STEP, so that only one design is in memory at a
# time and timing is read one corner to a session as sign-off reads it.
# With both corners in one session the generated clk_ctrl takes the slow
# latency at the fast corner too (the finish stage's own figures read
# -121.1 ps of hold at FF where one corner at a time reads +8.1 ps).
set stop_code 3

proc read_names {file} {
    set names {}
    if {![file exists $file]} {
        return $names
    }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $handle
    return $names
}

proc write_names {file names {access w}} {
    set handle [open $file $access]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

if {![info exists ::env(ECO_STEP)]} {

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

foreach key {ECO_IN ECO_NETS ECO_ESTIMATE ECO_START} {
    if {![info exists ::env($key)] || ![file exists $::env($key)]} {
        error "eco: $key is not set or names no file"
    }
}
set logs $out/logs
file mkdir $logs

# openroad reads a script as it runs it, so the steps run from a copy to
# keep an edit during the run out of its later sessions
file copy -force $script $out/eco_physical.tcl
set script $out/eco_physical.tcl
file delete -force $out/eco_repair.odb $repair_cells $repair_nets $cleared_nets $timing_table \
    $held_nets $wire_types $wire_report $covered_nets $listed_nets
set main_log [open $out/eco_physical.log w]
set runtimes {}

proc note {line} {
    global main_log
    puts $line
    puts $main_log $line
    flush $main_log
}

# Runs one step and copies its "eco:" lines into the main log. Returns
# the session's exit code.
proc run_step {label step {settings {}}} {
    global logs script threads runtimes
    set ::env(ECO_STEP) $step
    foreach {key value} $settings {
        set ::env($key) $value
    }
    set log $logs/$label.log
    set start [clock seconds]
    set failed [catch {
        exec openroad -no_init -no_splash -threads $threads -exit $script >& $log
    } message options]
    set seconds [expr {[clock seconds] - $start}]
    set code 0
    if {$failed} {
        set code 1
        set reason [dict get $options -errorcode]
        if {[lindex $reason 0] eq "CHILDSTATUS"} {
            set code [lindex $reason 2]
        }
    }
    lappend runtimes [list $label $seconds $code]
    note [format "step %-24s %6d s%s" $label $seconds [expr {$code ? ", exit $code" : ""}]]
    set handle [open $log]
    while {[gets $handle line] >= 0} {
        if {[string match "eco:*" $line] || [string match "*ERROR*" $line] || [string match "Error:*" $line]} {
            note "  $line"
        }
    }
    close $handle
    return $code
}

# Runs a python script of the flow in an openroad session and copies
# its own lines into the main log. The script must print its summary
# line, so that a session that ended early is no pass. Returns 1 where
# the script printed its summary and then failed.
proc run_python {label script arguments} {
    global logs runtimes
    set log $logs/$label.log
    set start [clock seconds]
    set failed [catch {
        exec openroad -python -no_splash -exit $script {*}$arguments >& $log
    }]
    set seconds [expr {[clock seconds] - $start}]
    lappend runtimes [list $label $seconds $failed]
    note [format "step %-24s %6d s%s" $label $seconds [expr {$failed ? ", failed" : ""}]]
    set tag [file rootname [file tail $script]]
    set summary 0
    set handle [open $log]
    while {[gets $handle line] >= 0} {
        if {[string match "$tag:*" $line] || [string match "  *" $line] || [string match "*ERROR*" $line]
            || [string match "*Error*" $line]} {
            note "  $line"
        }
        if {[regexp "^$tag: \\d+ nets" $line]} {
            set summary 1
        }
    }
    close $handle
    if {!$summary} {
        stop "$label failed, log in $log"
    }
    return $failed
}

proc stop {message} {
    global main_log
    note "eco: FAIL: $message"
    runtime_table
    close $main_log
    exit 1
}

proc runtime_table {} {
    global runtimes
    note ""
    note "Runtime by step"
    set total 0
    foreach entry $runtimes {
        lassign $entry label seconds code
        note [format "  %-24s %6d s" $label $seconds]
        incr total $seconds
    }
    note [format "  %-24s %6d s" total $total]
}

# Detailed routing stops on DRT-1231 where a pin has no access point. The
# route step then names the net of that pin and exits with stop_code, and
# the next attempt clears that net's wire too. A held net in a marker left
# by the route is cleared in the same way.
#
# Every routed net that the attempt does not clear is held as FIXED
# wiring during the detailed route, since the router otherwise rips up
# and moves neighbours of the new wires in its repair passes (8 nets on
# release 1.4). The held nets then take back the ROUTED type, while a
# net that was FIXED before the route stays FIXED.
proc route_round {round} {
    global stop_code cleared_nets held_nets out root rerouted_nets routed_total
    file delete -force $cleared_nets

    # Nets named by an earlier run's markers are cleared from the first
    # attempt, to spare an attempt that is known to end on them
    set requested [requested_nets $round]
    if {[llength $requested]} {
        note "eco: cleared on request: [join $requested { }]"
        write_names $cleared_nets $requested
    }
    for {set attempt 1} {1} {incr attempt} {
        set label r${round}_$attempt
        if {[run_step hold_$label hold [list ECO_ROUND $round]]} {
            stop "wire types before the route could not be read (round $round, attempt $attempt)"
        }
        if {[llength [read_names $held_nets]]} {
            if {[run_python fixed_$label $root/flow/hold_wires.py \
                     [list $out/eco_place.odb $out/eco_hold.odb FIXED $held_nets]]} {
                stop "hold_wires failed on $out/eco_place.odb"
            }
        } else {
            file copy -force $out/eco_place.odb $out/eco_hold.odb
        }
        if {[run_python joints_$label $root/flow/pin_joints.py \
                 [list join $out/eco_hold.odb $out/eco_hold.odb]]} {
            stop "a wire joint on a pin shape away from the pin's access points is left (round $round, attempt $attempt)"
        }
        set code [run_step route_$label route [list ECO_ROUND $round]]
        if {$code == 0} {
            if {[llength [read_names $held_nets]]} {
                if {[run_python routed_$label $root/flow/hold_wires.py \
                         [list $out/eco_route.odb $out/eco_route.odb.tmp ROUTED $held_nets]]} {
                    stop "hold_wires failed on $out/eco_route.odb"
                }
                file rename -force $out/eco_route.odb.tmp $out/eco_route.odb
            }
            foreach name [read_names $rerouted_nets] {
                dict set routed_total $name 1
            }
            return
        }
        if {$code != $stop_code} {
            stop "route step failed (round $round, attempt $attempt)"
        }
        if {$attempt > 3} {
            stop "detailed route stopped on DRT-1231 or held nets in markers after three retries"
        }
    }
}

proc requested_nets {round} {
    if {$round != 1 || ![info exists ::env(ECO_CLEAR)]} {
        return {}
    }
    regexp -all -inline {\S+} $::env(ECO_CLEAR)
}

# A held net whose M1 or M2 metal lies within spacing of a new cell's
# pins or obstructions would short the cell, and the router does not
# mark a clash between two fixed shapes (run 19). Each new cell therefore
# moves to the nearest free site clear of held metal, and the stage
# stops where a held net is still that close.
proc clear_round {round} {
    global out root place_cells covered_nets listed_nets repair_nets
    if {![llength [read_names $place_cells]]} return
    set listed [expr {$round == 1 ? [read_names $::env(ECO_NETS)] : [read_names $repair_nets]}]
    write_names $listed_nets [concat $listed [requested_nets $round]]
    if {[run_python sites_r$round $root/eco/clear_sites.py \
             [list $out/eco_place.odb $out/eco_place.odb.tmp $place_cells $listed_nets]]} {
        stop "clear_sites found no clear site for every new cell (round $round)"
    }
    file rename -force $out/eco_place.odb.tmp $out/eco_place.odb
    if {[run_step placed_r$round placed [list ECO_ROUND $round]]} {
        stop "placement of the new cells on their clear sites is not legal (round $round)"
    }

    # A cell left at the placer's site has its covered nets cleared, and
    # then no held net may lie within spacing of any new cell
    if {[run_python covered_r$round $root/eco/covered_nets.py \
             [list $out/eco_place.odb $place_cells $covered_nets $listed_nets]]} {
        set covered [read_names $covered_nets]
        if {![llength $covered]} {
            stop "covered_nets failed and named no net (round $round)"
        }
        note "eco: covered nets cleared: [join $covered { }]"
        write_names $listed_nets $covered a
        if {[run_python covered_left_r$round $root/eco/covered_nets.py \
                 [list $out/eco_place.odb $place_cells $out/eco_covered_left.txt $listed_nets]]} {
            stop "held nets within spacing of the new cells after clearing: [join [read_names $out/eco_covered_left.txt] { }]"
        }
    }
}

proc timing_round {round} {
    global timing_table
    file delete -force $timing_table
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set settings [list ECO_ROUND $round ECO_MODE $mode ECO_CORNER $corner]
            if {[run_step timing_r${round}_${mode}_$corner timing $settings]} {
                stop "timing of $mode at $corner failed"
            }
        }
    }
    set misses {}
    foreach line [read_names $timing_table] {
        lassign $line mode corner setup hold
        if {$setup < 0 || $hold < 0} {
            lappend misses [list $mode $corner]
        }
    }
    return $misses
}

proc physical_round {round} {
    if {[run_step place_r$round place [list ECO_ROUND $round]]} {
        stop "place step failed (round $round)"
    }
    clear_round $round
    route_round $round
    if {[run_step finish_r$round finish [list ECO_ROUND $round]]} {
        stop "finish step failed (round $round)"
    }
    timing_round $round
}

note "eco: start $::env(ECO_START)"
note "eco: patch $::env(ECO_IN), nets $::env(ECO_NETS)"
set routed_total [dict create]
set misses [physical_round 1]

# One repair round, in the scenarios that miss
if {[llength $misses]} {
    note "eco: timing misses in [join [lmap entry $misses {join $entry /}] {, }], one repair round"
    foreach entry $misses {
        lassign $entry mode corner
        if {[run_step repair_${mode}_$corner repair [list ECO_MODE $mode ECO_CORNER $corner]]} {
            stop "repair in $mode at $corner failed"
        }
    }
    set misses [physical_round 2]
}

# ----------------------------------------------------------------------
# Nets routed again, against the estimate
# ----------------------------------------------------------------------

set estimated [dict create]
set listed [dict create]
foreach line [read_names $::env(ECO_ESTIMATE)] {
    if {![regexp {^(\S+) (.+)$} $line -> kind name]} {
        stop "unreadable line in $::env(ECO_ESTIMATE): $line"
    }
    dict lappend estimated $kind $name
    dict set listed $name 1
}
set allowed [dict merge $routed_total $listed]
write_names $out/eco_wire_allowed.txt [dict keys $allowed]

# Every net whose wire differs from the start counts as routed again,
# the nets of removed cells and the new nets included. Only the cleared
# nets and the nets of removed cells may differ, and every net the last
# route kept must have the wire type recorded before it.
set failed [run_python wires $root/eco/wire_changes.py \
    [list $::env(ECO_START) $out/eco_final.odb $wire_report $out/eco_wire_allowed.txt $wire_types]]
set changed [dict create]
foreach line [read_names $wire_report] {
    if {![regexp {^(\S+) (.+)$} $line -> kind name]} {
        stop "unreadable line in $wire_report: $line"
    }
    dict set changed $name $kind
}

proc count_in {names table} {
    set count 0
    foreach name $names {
        if {[dict exists $table $name]} {
            incr count
        }
    }
    return $count
}

note ""
note "Nets routed again against the estimate"
note [format "  %-12s %9s %9s %9s" kind estimate routed changed]
set estimate_total 0
dict for {kind names} $estimated {
    incr estimate_total [llength $names]
    note [format "  %-12s %9d %9d %9d" $kind [llength $names] [count_in $names $routed_total] [count_in $names $changed]]
}
set further {}
dict for {name value} $routed_total {
    if {![dict exists $listed $name]} {
        lappend further $name
    }
}
set neighbours {}
dict for {name kind} $changed {
    if {![dict exists $allowed $name]} {
        lappend neighbours $name
    }
}
note [format "  %-12s %9s %9d %9d" "not listed" - [llength $further] [count_in $further $changed]]
note [format "  %-12s %9s %9s %9d" "not cleared" - - [llength $neighbours]]
note [format "  %-12s %9d %9d %9d" total $estimate_total [dict size $routed_total] [dict size $changed]]
if {[llength $further]} {
    note "eco: routed without being listed: [join [lsort $further] { }]"
}
if {[llength $neighbours]} {
    stop "[llength $neighbours] nets that were not cleared changed their wires: [join [lsort $neighbours] { }]"
}
if {$failed} {
    stop "wire types after the route differ from those recorded in $wire_types"
}
note "eco: nets rerouted [dict size $changed], all of them cleared or removed with their cells"

note ""
note "Worst slack (ps)"
note [format "  %-6s %-6s %10s %10s" mode corner setup hold]
foreach line [read_names $timing_table] {
    lassign $line mode corner setup hold
    note [format "  %-6s %-6s %10.1f %10.1f" $mode $corner $setup $hold]
}
if {[llength $misses]} {
    stop "timing misses left in [join [lmap entry $misses {join $entry /}] {, }]"
}
runtime_table
note "eco: PASS, final database $out/eco_final.odb"
close $main_log
exit 0
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
source $::env(IRT_ROOT)/flow/backend.tcl
source $::env(IRT_ROOT)/flow/markers.tcl
source $::env(IRT_ROOT)/flow/trunk.tcl
source $::env(IRT_ROOT)/scripts/rules.tcl
set_thread_count $threads
set step $::env(ECO_STEP)

proc trunk_pieces {} {
    llength [dict get [rule_clock_trunk clk M5 M7] offenders]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# A Vt swap keeps the cell and its width and changes only the flavour
proc vt_swap {from to} {
    set pattern {_ASAP7_75t_[A-Z]+$}
    expr {[regsub $pattern [$from getName] {}] eq [regsub $pattern [$to getName] {}]
          && [$from getWidth] == [$to getWidth]}
}

# Net name on each pin of a cell, "-" where open
proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return $nets
}

# Pins of DRT-1231 stops in a router log, and their nets, as a dict
proc stopped_nets {text} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (.+) does not have access point} $text] {
        set split [string last / $pin]
        if {$split < 0} continue
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set found $pin [[$iterm getNet] getName]
    }
    return $found
}

# Nets the route step clears: the listed nets, the nets of the placed
# cells and the nets cleared after DRT-1231 on earlier attempts
proc route_targets {block round} {
    global repair_nets cleared_nets place_cells covered_nets
    set touched [dict create]
    set unknown {}
    if {$round == 1} {
        set listed [read_names $::env(ECO_NETS)]
    } else {
        set listed [read_names $repair_nets]
    }
    foreach name [concat $listed [read_names $cleared_nets] [read_names $covered_nets]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend unknown $name
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            dict set touched $name $net
        }
    }
    if {[llength $unknown] && $round == 1} {
        error "eco: [llength $unknown] listed nets not found, first [lindex $unknown 0]"
    }
    foreach name [read_names $place_cells] {
        foreach net_name [signal_nets [$block findInst $name]] {
            dict set touched $net_name [$block findNet $net_name]
        }
    }
    list $touched $unknown
}

# ROUTED or FIXED where every path of the wire has that type
proc wire_type {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set types {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            dict set types [$decoder getWireType] 1
        }
    }
    expr {[dict size $types] == 1 ? [dict keys $types] : "mixed"}
}

if {$step eq "place"} {

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

set input [expr {$round == 1 ? $::env(ECO_IN) : "$out/eco_repair.odb"}]
read_db $input
set block [ord::get_db_block]

# Cells of the start database, filler aside, as {master x y orient}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
if {[$start_db getChip] eq "NULL"} {
    error "eco: no design in $::env(ECO_START)"
}
set start [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set start [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $start_db

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fillers
    }
}
remove_fillers

# A start cell may only change Vt. The patch may remove start cells
# (logic left without a load), which are counted and then dropped from
# the comparison.
set removed {}
set resized {}
set swapped 0
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {[$inst getMaster] ne $master} {
        if {$master ne "NULL" && [vt_swap $master [$inst getMaster]]} {
            incr swapped
        } else {
            lappend resized "$name [lindex $entry 0] -> [[$inst getMaster] getName]"
        }
    }
}
foreach name $removed {
    dict unset start $name
}
if {[llength $resized]} {
    error "eco: [llength $resized] start cells changed more than Vt, first [lindex $resized 0]"
}

# Cells to legalize: those the start lacks, or the repair's new buffers
set movable [dict create]
if {$round == 1} {
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]]} {
            dict set movable [$inst getName] $inst
        }
    }
} else {
    foreach name [read_names $repair_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: repair cell $name not found"
        }
        dict set movable $name $inst
    }
}
set before [dict create]
dict for {name inst} $movable {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco: new cell $name is [$inst getPlacementStatus], not PLACED"
    }
    dict set before $name [$inst getLocation]
}

# Every other cell is locked, so that its pins keep the access that
# their wires were routed to
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
}
pad_cells
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

set moved {}
dict for {name entry} $start {
    set inst [$block findInst $name]
    lassign $entry master x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set shifted 0
foreach entry $held {
    lassign $entry inst status location
    if {[$inst getLocation] ne $location} {
        incr shifted
    }
}
set largest 0
set largest_name -
dict for {name inst} $movable {
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance >= $largest} {
        set largest $distance
        set largest_name $name
    }
}
puts [format "eco: cells added %d, start cells moved %d, largest displacement of a new cell %.3f um (%s)" \
    [dict size $movable] [llength $moved] [microns $largest] $largest_name]
puts "eco: start cells swapped to another Vt $swapped, removed [llength $removed], filler removed $fillers"
if {[llength $removed]} {
    puts "eco: removed start cells: [join [lrange $removed 0 19] { }][expr {[llength $removed] > 20 ? " and more" : ""}]"
}
if {[llength $moved] || $shifted} {
    error "eco: [llength $moved] start cells moved against $::env(ECO_START), $shifted locked cells moved, first [lindex $moved 0]"
}
write_names $place_cells [dict keys $movable]
save_stage eco_place

} elseif {$step eq "placed"} {

# ----------------------------------------------------------------------
# Legality of the new cells on their clear sites
# ----------------------------------------------------------------------

read_db $out/eco_place.odb
pad_cells
check_placement -verbose
set padding [rule_padding 1]
puts "eco: padding after the clear sites: [dict get $padding summary]"
if {![dict get $padding passed]} {
    error "eco: padding: [dict get $padding summary]"
}

} elseif {$step eq "hold"} {

# ----------------------------------------------------------------------
# Wire types of the nets the route keeps
# ----------------------------------------------------------------------

read_db $out/eco_place.odb
set block [ord::get_db_block]
lassign [route_targets $block $round] touched unknown
set types {}
set held {}
set counts [dict create ROUTED 0 FIXED 0]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    set type [wire_type $net]
    dict incr counts $type
    lappend types "$type [$net getName]"
    if {$type eq "ROUTED"} {
        lappend held [$net getName]
    }
}
write_names $wire_types $types
write_names $held_nets $held
puts "eco: wire types before the route: [join [lmap {type count} $counts {format "%s %d" $type $count}] {, }], cleared [dict size $touched]"
puts "eco: nets held as FIXED during the route [llength $held]"

# hold_wires gives a net one type for all its paths, so a net of mixed
# types could not take back its own
set other [expr {[llength $types] - [dict get $counts ROUTED] - [dict get $counts FIXED]}]
if {$other} {
    error "eco: $other nets with wire types other than all ROUTED or all FIXED"
}

} elseif {$step eq "route"} {

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# The nets that this attempt does not clear come with FIXED wiring
read_db $out/eco_hold.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
lassign [route_targets $block $round] touched unknown
set trunk_names {}
foreach net [trunk_nets] {
    if {[dict exists $touched [$net getName]]} {
        lappend trunk_names [$net getName]
    }
}
puts "eco: nets to route [dict size $touched], trunk nets among them [llength $trunk_names]"
if {[llength $trunk_names]} {
    puts "eco: trunk nets to route: [join $trunk_names { }]"
}
if {[llength $unknown]} {
    puts "eco: listed nets no longer in the design [llength $unknown]: $unknown"
}
set pieces_before [trunk_pieces]

# A repair of Vt swaps alone leaves every wire in place
if {![dict size $touched]} {
    write_names $rerouted_nets {}
    puts "eco: nets rerouted 0"
    puts "eco: trunk pieces off M5 to M7 before the routing $pieces_before, after $pieces_before"
    save_stage eco_route
    exit 0
}

# The patch was made in an earlier session, and the incremental global
# route sees neither a net created there nor one whose pins changed
# there (flow/eco.tcl, run 12). Each net is therefore made again with
# its name, type, rule and pins inside the incremental step.
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set type   [$net getSigType]
    set rule   [$net getNonDefaultRule]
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
}
global_route -end_incremental -congestion_report_file $backend_reports/eco_congestion_r$round.rpt

set unguided {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] nets without global route guides: [lrange $unguided 0 9]"
}

# The router's log is kept to read the pin of a DRT-1231 stop, since the
# Tcl error carries the message number only
set drc_report $backend_reports/eco_drc_r$round.rpt
set route_log  $backend_reports/eco_route_r$round.log
file delete -force {*}[glob -nocomplain $drc_report*]
utl::teeFileBegin $route_log
set failed [catch {
    detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -droute_end_iter $route_iterations \
        -verbose 1
} message]
utl::teeFileEnd

if {$failed} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set handle [open $route_log]
    set stopped [stopped_nets [read $handle]]
    close $handle
    if {![llength $stopped]} {
        error "eco: detailed route stopped on DRT-1231 and no net could be read from $route_log"
    }

    # A trunk net is never cleared, since its held stacks would go with
    # its wiring
    set trunk_pins {}
    foreach net [trunk_nets] {
        dict for {pin name} $stopped {
            if {$name eq [$net getName]} {
                lappend trunk_pins "$pin ($name)"
            }
        }
    }
    if {[llength $trunk_pins]} {
        error "eco: detailed route stopped on DRT-1231 at trunk pins [join $trunk_pins {, }]"
    }
    foreach {pin name} $stopped {
        puts "eco: DRT-1231 at pin $pin, net $name cleared for the next attempt"
    }
    write_names $cleared_nets [dict values $stopped] a
    exit $stop_code
}
global_connect

set markers [llength [router_markers $drc_report]]
set pieces_after [trunk_pieces]
set names [lsort [dict keys $touched]]
write_names $rerouted_nets $names
puts "eco: nets rerouted [llength $names]: [join $names { }]"
puts "eco: router markers left $markers"
puts "eco: trunk pieces off M5 to M7 before the routing $pieces_before, after $pieces_after"
if {$markers > 0} {
    save_stage eco_route_markers

    # A held net in a marker is cleared on the next attempt, as after
    # DRT-1231, since the router cannot move a FIXED wire out of the way.
    # The reports of every fifth iteration count too, because a new wire
    # pinched between two held ones swaps its marker from one to the other.
    set held [dict create]
    foreach name [read_names $held_nets] {
        dict set held $name 1
    }
    set blocking [dict create]
    set marker_list {}
    foreach report [lsort [glob -nocomplain $drc_report*]] {
        lappend marker_list {*}[router_markers $report]
    }
    foreach marker $marker_list {
        lassign $marker layer x0 y0 x1 y1 marker_nets
        foreach name $marker_nets {
            if {[dict exists $held $name] && ![dict exists $blocking $name]} {
                dict set blocking $name 1
                puts [format "eco: held net %s in a marker on %s at %.3f %.3f, cleared for the next attempt" \
                    $name $layer [microns $x0] [microns $y0]]
            }
        }
    }
    if {[dict size $blocking]} {
        write_names $cleared_nets [dict keys $blocking] a
        exit $stop_code
    }
    error "eco: $markers router markers left (database kept as eco_route_markers.odb)"
}
if {$pieces_after > $pieces_before} {
    save_stage eco_route_trunk
    error "eco: trunk pieces off M5 to M7 rose from $pieces_before to $pieces_after (database kept as eco_route_trunk.odb)"
}
save_stage eco_route

} elseif {$step eq "finish"} {

# ----------------------------------------------------------------------
# Filler, checks, final database and parasitics
# ----------------------------------------------------------------------

load_stage eco_route
set block [ord::get_db_block]

# Plain filler of each threshold flavour, as the finish stage places it
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Rows covered end to end by cells, taps, filler or a macro with its
# halo. Slivers narrower than a site, where a halo edge misses the site
# grid, take no filler and are not gaps.
proc row_gaps {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set spans [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    set row_y0 [[[lindex $rows 0] getBBox] yMin]
    set row_height [[[lindex $rows 0] getBBox] dy]
    foreach box $boxes {
        set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
        set last  [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend spans $index [list [$box xMin] [$box xMax]]
        }
    }
    set gaps 0
    foreach row $rows {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $row_y0) / $row_height}]
        set reach [$box xMin]
        set row_spans [expr {[dict exists $spans $index] ? [dict get $spans $index] : {}}]
        foreach span [lsort -integer -index 0 $row_spans] {
            lassign $span x0 x1
            if {$x0 - $reach >= $site_width} {
                incr gaps
            }
            set reach [expr {max($reach, $x1)}]
        }
        if {[$box xMax] - $reach >= $site_width} {
            incr gaps
        }
    }
    return $gaps
}

set gaps [row_gaps]
puts "eco: row gaps after filler $gaps"
if {$gaps} {
    error "eco: $gaps gaps left in the rows"
}

# Reserved M7 tracks and padding, read as the rule report reads them
set reserved [rule_reserved_tracks M7 4]
puts "eco: reserved M7 tracks: [dict get $reserved summary]"
if {![dict get $reserved passed]} {
    error "eco: reserved M7 tracks: [dict get $reserved summary]"
}
set padding [rule_padding 1]
puts "eco: padding: [dict get $padding summary]"
if {![dict get $padding passed]} {
    error "eco: padding: [dict get $padding summary]"
}

set antenna_nets [check_antennas -report_file $backend_reports/eco_antenna_r$round.txt]
puts "eco: antenna violations $antenna_nets"
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rules"
}
lassign [cell_figures] cells area utilization
puts [format "eco: cells %d, area %.1f um2, utilization %.1f %%" $cells $area $utilization]

# Written ahead of extraction, which drops the router's patches
save_stage eco_final
write_def $out/eco_final.def.tmp
file rename -force $out/eco_final.def.tmp $out/eco_final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_final.spef.tmp
file rename -force $out/eco_final.spef.tmp $out/eco_final.spef
puts "eco: extracted to $out/eco_final.spef"

} elseif {$step eq "timing"} {

# ----------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------

set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
load_corner_stage eco_final $corner timing
read_spef $out/eco_final.spef
read_mode_constraints $mode

set scene [sta::find_scene $corner]
set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set tag eco_r${round}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $backend_reports/${tag}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $backend_reports/${tag}_hold.txt
write_names $timing_table [list [format "%s %s %.1f %.1f" $mode $corner $setup $hold]] a
puts [format "eco: %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

} elseif {$step eq "repair"} {

# ----------------------------------------------------------------------
# Timing repair in one scenario
# ----------------------------------------------------------------------

# Hold is repaired to 8 ps and setup kept at 5 ps, as in the change
# order. Unchanged nets keep the extraction of the routed result, new
# nets take placement estimates.
set hold_target  8
set setup_target 5
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set source [expr {[file exists $out/eco_repair.odb] ? "eco_repair" : "eco_final"}]
load_corner_stage $source $corner timing
estimate_parasitics -placement
read_spef $out/eco_final.spef
read_mode_constraints $mode
set_flow_dont_use
set block [ord::get_db_block]

set state [dict create]
foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getMaster] [pin_nets $inst]]
}

set scene [sta::find_scene $corner]
set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
puts [format "eco: %s at %s before repair: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

# Hold takes new buffers and setup takes Vt swaps only, since sizing
# and buffer removal would move or drop start cells. On this routed
# database a Vt swap needs the incremental global route open (without
# it, the router's callback crashed openroad in the swap) and setup
# buffering does not run (RSZ-0074 on the routes read from the guides,
# or a crash without them).
if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target -max_buffer_percent 5
}
if {$setup < 0} {
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_target -sequence vt_swap -skip_buffering \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_last_gasp
    global_route -end_incremental
}

# A cell that changed more than its Vt goes back to its master
set restored 0
set swapped 0
set new_cells {}
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name]} {
        lappend new_cells $name
        lappend nets {*}[signal_nets $inst]
        continue
    }
    lassign [dict get $state $name] master pins
    if {[$inst getMaster] ne $master} {
        if {[vt_swap $master [$inst getMaster]]} {
            incr swapped
        } else {
            $inst swapMaster $master
            incr restored
        }
    }
    set now [pin_nets $inst]
    if {$now ne $pins} {
        foreach old $pins new $now {
            if {$old ne $new} {
                lappend nets $old $new
            }
        }
    }
}
set removed 0
dict for {name entry} $state {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
if {$removed} {
    error "eco: the repair removed $removed cells"
}
set nets [lsearch -all -inline -not -exact [lsort -unique $nets] -]
set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
puts [format "eco: %s at %s after repair: setup %.1f ps, hold %.1f ps (estimate on new nets)" $mode $corner $setup $hold]
puts "eco: repair added [llength $new_cells] cells, swapped $swapped to another Vt, restored $restored, nets changed [llength $nets]"
write_names $repair_cells $new_cells a
write_names $repair_nets $nets a
save_stage eco_repair

} else {
    error "eco: unknown step $step"
}
