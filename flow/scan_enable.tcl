# ----------------------------------------------------------------------
# scan_enable.tcl : planned buffer tree for the scan enable
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tree plan
# ----------------------------------------------------------------------

# Fanout and master for each level, from the sinks up, each level sized
# for 250 ps of slew at SS on its own net. The 70 ps left under Liberty's
# 320 ps are for routed wires, which the extraction reads well above the
# placement estimates.
set scan_enable_levels {
    24 BUFx4_ASAP7_75t_R
    12 BUFx8_ASAP7_75t_R
     6 BUFx12f_ASAP7_75t_R
     6 BUFx12f_ASAP7_75t_R
}
set scan_enable_target 250.0

# ----------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------

# Splits {object x y} entries across their wider side into as few groups
# of at most limit entries as possible, each group compact
proc split_by_location {entries limit} {
    set count [llength $entries]
    if {$count <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $entries]
    set groups [expr {($count + $limit - 1) / $limit}]
    set first [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
    concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $limit] \
           [split_by_location [lrange $sorted $first end] $limit]
}

proc group_center {group} {
    set x 0
    set y 0
    foreach entry $group {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# ----------------------------------------------------------------------
# Tree construction
# ----------------------------------------------------------------------

# Net that the scan enable port or its port buffer drives
proc scan_enable_root_net {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_en] getNet]
    if {$net eq "NULL"} {
        error "scan_enable: the scan_en port has no net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# Replaces the flat scan enable net by a tree of buffers, one level per
# entry of scan_enable_levels, and returns {level buffers} for each level.
# The new cells stand at their groups' centers and still need legalizing.
proc build_scan_enable_tree {} {
    global scan_enable_levels
    set block [ord::get_db_block]
    set root [scan_enable_root_net]

    set entries {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_location $iterm] x y
        lappend entries [list $iterm $x $y]
    }
    if {![llength $entries]} {
        error "scan_enable: [$root getName] has no load"
    }

    set built {}
    set level 0
    foreach {fanout master_name} $scan_enable_levels {
        if {[llength $entries] <= $fanout && $level > 0} break
        incr level
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "scan_enable: no master $master_name"
        }
        set next {}
        set index 0
        foreach group [split_by_location $entries $fanout] {
            lassign [group_center $group] x y
            set name "scan_enable_${level}_$index"
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set net [odb::dbNet_create $block "${name}_net"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $net
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        lappend built [list $level [llength $next]]
        set entries $next
    }
    if {[llength $entries] > [lindex $scan_enable_levels end-1]} {
        error "scan_enable: [llength $entries] top buffers left for [$root getName]"
    }
    foreach entry $entries {
        [lindex $entry 0] connect $root
    }
    return $built
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Scan enable pins of the scan flops and clock gates
proc scan_enable_pins {} {
    set cells [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*"]
    get_pins -of_objects $cells -filter "lib_pin_name == SE"
}

# Worst slew on the scan enable pins over the loaded corners, in ps, and
# the pin that has it
proc scan_enable_worst_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach pin [scan_enable_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin
}

# Scan enable pins over the Liberty limit at one corner, from a report
# that stays in the reports folder
proc scan_enable_violators {corner file} {
    report_check_types -max_slew -violators -scenes [sta::find_scene $corner] > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    regexp -all -line {/SE\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text
}

# ----------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------

# repair_design cannot use a SPEF. It estimates its own wires, and on the
# routed block those estimates put every SE pin under 320 ps where the
# extraction reads up to 400. The drivers of SE pins over the target are
# therefore upsized with the extracted parasitics annotated, one step of
# the ladder at a time, which keeps every net and wire as it is.
set scan_enable_ladder {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}

proc scan_enable_drivers_over {target} {
    set drivers {}
    foreach pin [scan_enable_pins] {
        if {[get_property $pin slew_max] <= $target} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
        }
    }
    return [dict values $drivers]
}

# Returns {instance master} for every upsized driver, in the order swapped
proc upsize_scan_enable_drivers {target} {
    global scan_enable_ladder
    set swapped {}
    for {set pass 0} {$pass < [llength $scan_enable_ladder]} {incr pass} {
        set grown 0
        foreach cell [scan_enable_drivers_over $target] {
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
                puts "scan_enable: driver [$inst getName] is $master, not upsized"
                continue
            }
            set step [lsearch -exact $scan_enable_ladder $size]
            if {$step < 0 || $step == [llength $scan_enable_ladder] - 1} continue
            set larger [[ord::get_db] findMaster [lindex $scan_enable_ladder $step+1]_$suffix]
            if {$larger eq "NULL"} continue
            $inst swapMaster $larger
            lappend swapped [list [$inst getName] [$larger getName]]
            incr grown
        }
        if {!$grown} break
    }
    return $swapped
}

# Applies a list from upsize_scan_enable_drivers made in another session
proc apply_upsized_drivers {swapped} {
    set block [ord::get_db_block]
    foreach entry $swapped {
        lassign $entry name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "scan_enable: cannot resize $name to $master_name"
        }
        $inst swapMaster $master
    }
}

# Count and worst SE slew at the one loaded corner, as one report line
proc scan_enable_figures {tag corner handle} {
    global backend_reports
    set violators [scan_enable_violators $corner $backend_reports/10_eco_scan_enable_${tag}_$corner.txt]
    lassign [scan_enable_worst_slew] slew pin
    puts $handle [format "%-6s %-6s SE pins over the limit %5d, worst %6.1f ps at %s" \
        $tag $corner $violators $slew $pin]
}
