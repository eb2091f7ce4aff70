# ----------------------------------------------------------------------
# views.tcl : hand-off views written from the final database
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl
set_thread_count $::env(IRT_THREADS)

set view         $::env(IRT_VIEW)
set design       huanuco_irt
set views        $build/views
set view_reports $reports/views
file mkdir $views $view_reports

set corner_tags {ss SS tt TT ff FF}

# Committed views are compared with rebuilt ones, so a view carries its
# generator in a header and never a date
proc write_view {file header text} {
    set handle [open $file.tmp w]
    puts -nonewline $handle $header
    puts -nonewline $handle $text
    close $handle
    file rename -force $file.tmp $file
}

proc read_text {file} {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    return $text
}

proc load_corner {corner} {
    global platform corner_tags
    source $platform/liberty_suppressions.tcl
    suppress_message STA 1140
    suppress_message STA 1111
    define_corners $corner
    foreach file [corner_libraries [dict get $corner_tags $corner]] {
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

proc lef_microns {value} {
    format %.3f [microns $value]
}

# Rectangles covering the die outside the openings, as x slabs with the
# uncovered heights cut out, neighbouring slabs of equal cut merged
proc cover_outside {openings} {
    global die
    set x_edges [list [$die xMin] [$die xMax]]
    foreach opening $openings {
        lassign $opening x0 y0 x1 y1
        lappend x_edges [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]
    }
    set x_edges [lsort -integer -unique $x_edges]

    set slabs {}
    foreach left [lrange $x_edges 0 end-1] right [lrange $x_edges 1 end] {
        set cuts {}
        foreach opening $openings {
            lassign $opening x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend cuts [list [expr {max($y0, [$die yMin])}] [expr {min($y1, [$die yMax])}]]
            }
        }
        set spans {}
        set reach [$die yMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y0 y1
            if {$y0 > $reach} {
                lappend spans [list $reach $y0]
            }
            set reach [expr {max($reach, $y1)}]
        }
        if {$reach < [$die yMax]} {
            lappend spans [list $reach [$die yMax]]
        }
        if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $left} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $spans]
        }
    }

    set rects {}
    foreach slab $slabs {
        lassign $slab left right spans
        foreach span $spans {
            lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $rects
}

# Consecutive bits of one bus on one edge form a row of the pin table
proc pin_rows {pins axis} {
    set rows {}
    foreach pin $pins {
        lassign $pin position name bterm box
        set layer [[$box getTechLayer] getName]
        set center [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set bus $name
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
        set direction [string tolower [$bterm getIoType]]
        if {[llength $rows] && $bit ne ""} {
            lassign [lindex $rows end] last_bus first_bit last_bit last_layer first_center last_center count step
            if {$bus eq $last_bus && $layer eq $last_layer && $last_bit ne ""
                    && abs($bit - $last_bit) == 1 && ($count == 1 || $bit - $last_bit == $step)} {
                lset rows end [list $bus $first_bit $bit $layer $first_center $center [incr count] \
                    [expr {$bit - $last_bit}] $direction]
                continue
            }
        }
        lappend rows [list $bus $bit $bit $layer $center $center 1 0 $direction]
    }
    return $rows
}

proc rst_table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set format [join [lmap width $widths {format "%%-%ds" $width}] " "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    join $lines \n
}

if {$view eq "abstract"} {
    read_db $build/final.odb
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]

    # Signal pins by edge, the south edge from west to east and the west
    # edge from north to south
    set south {}
    set west  {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            error "views: pin [$bterm getName] has [llength $boxes] shapes, expected one"
        }
        set box [lindex $boxes 0]
        if {[$box yMin] == [$die yMin]} {
            lappend south [list [$box xMin] [$bterm getName] $bterm $box]
        } elseif {[$box xMin] == [$die xMin]} {
            lappend west [list [$box yMax] [$bterm getName] $bterm $box]
        } else {
            error "views: pin [$bterm getName] lies on neither the south nor the west edge"
        }
    }
    set south [lsort -integer -index 0 $south]
    set west  [lsort -integer -decreasing -index 0 $west]

    # Openings in the obstructions
    set openings [dict create]
    foreach pin $south {
        set box [lindex $pin 3]
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        dict lappend openings [$layer getName] [list [expr {[$box xMin] - $spacing}] [$die yMin] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
    foreach pin $west {
        set box [lindex $pin 3]
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        dict lappend openings [$layer getName] [list [$die xMin] [expr {[$box yMin] - $spacing}] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }

    # A reserved M7 track stays open for a minimum wire on it, with the
    # minimum spacing on both sides
    set m7 [$tech findLayer M7]
    set reserved 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} continue
        dict lappend openings M7 [list [expr {[$box xMin] - [$m7 getSpacing]}] [$die yMin] \
            [expr {[$box xMax] + [$m7 getSpacing]}] [$die yMax]]
        incr reserved
    }
    if {!$reserved} {
        error "views: the database has no reserved M7 tracks"
    }

    set supplies {}
    foreach net {VDD VSS} use {POWER GROUND} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "views: no $net pin"
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] ne "M9"} {
                    error "views: $net pin shape on [$layer getName], expected M9 straps"
                }
                set spacing [$layer getSpacing]
                dict lappend openings M9 [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend supplies $net $use [lsort -integer -index 0 $boxes]
    }

    # Openings on M4, M5 and M7 border block metal of minimum width, which
    # DESIGNRULEWIDTH tells the router. Without it the obstructions count
    # as wide metal and ask 72 nm of spacing, which closes every opening.
    set rule_width [dict create M4 [[$tech findLayer M4] getWidth] M5 [[$tech findLayer M5] getWidth] \
        M7 [$m7 getWidth]]

    # Text
    set lef {}
    lappend lef "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
    lappend lef "UNITS" "  DATABASE MICRONS [$block getDbUnitsPerMicron] ;" "END UNITS" ""
    lappend lef "MACRO $design"
    lappend lef "  CLASS BLOCK ;"
    lappend lef "  FOREIGN $design 0 0 ;"
    lappend lef "  ORIGIN 0 0 ;"
    lappend lef "  SIZE [lef_microns [$die dx]] BY [lef_microns [$die dy]] ;"
    lappend lef "  SYMMETRY X ;"
    foreach pin [concat $south $west] {
        lassign $pin position name bterm box
        set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
        lappend lef "  PIN $name"
        lappend lef "    DIRECTION [$bterm getIoType] ;"
        lappend lef "    USE $use ;"
        lappend lef "    PORT"
        lappend lef "      LAYER [[$box getTechLayer] getName] ;"
        lappend lef "        RECT [lef_microns [$box xMin]] [lef_microns [$box yMin]] [lef_microns [$box xMax]] [lef_microns [$box yMax]] ;"
        lappend lef "    END"
        lappend lef "  END $name"
    }
    foreach {net use boxes} $supplies {
        lappend lef "  PIN $net"
        lappend lef "    DIRECTION INOUT ;"
        lappend lef "    USE $use ;"
        lappend lef "    PORT"
        lappend lef "      LAYER M9 ;"
        foreach box $boxes {
            lappend lef "        RECT [join [lmap value $box {lef_microns $value}] { }] ;"
        }
        lappend lef "    END"
        lappend lef "  END $net"
    }
    lappend lef "  OBS"
    set obstruction_count 0
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set rects [cover_outside [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]]
        if {[dict exists $rule_width $layer]} {
            lappend lef "    LAYER $layer DESIGNRULEWIDTH [lef_microns [dict get $rule_width $layer]] ;"
        } else {
            lappend lef "    LAYER $layer ;"
        }
        foreach rect $rects {
            lappend lef "      RECT [join [lmap value $rect {lef_microns $value}] { }] ;"
        }
        incr obstruction_count [llength $rects]
    }
    lappend lef "  END"
    lappend lef "END $design" "" "END LIBRARY"

    set header "# [string repeat - 70]\n# $design.lef : abstract of the block, written by flow/views.tcl\n# [string repeat - 70]\n\n"
    write_view $views/$design.lef $header "[join $lef \n]\n"

    # Pin table for the integration datasheet
    set rows {}
    foreach {edge pins axis} [list south $south x west $west y] {
        foreach row [pin_rows $pins $axis] {
            lassign $row bus first last layer from to count step direction
            if {$first eq ""} {
                set label $bus
            } elseif {$first == $last} {
                set label [format {%s[%s]} $bus $first]
            } else {
                set label [format {%s[%s:%s]} $bus $first $last]
            }
            lappend rows [list "``$label``" $direction $edge $layer [lef_microns $from] [lef_microns $to] $count]
        }
    }
    set handle [open $view_reports/pins.rst w]
    puts $handle [rst_table {Pins Direction Edge Layer "First (um)" "Last (um)" Count} $rows]
    close $handle

    puts "views: abstract with [llength $south] south and [llength $west] west pins, $reserved open M7 tracks, $obstruction_count obstructions"
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

if {$view eq "netlist"} {
    read_db $build/final.odb
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_supply.v
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# One SPEF for each model of the kit's extraction rules, extracted as
# the finishing stage does
if {$view eq "parasitics"} {
    set model $::env(IRT_RC_MODEL)
    read_db $build/final.odb
    define_process_corner -ext_model_index $model rc$model
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $views/${design}_rc$model.spef
    write_spef $spef.tmp
    exec sed -i {0,/^\*DATE /s/^\*DATE .*/*DATE ""/} $spef.tmp
    file rename -force $spef.tmp $spef
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Each mode as sign-off reads it, with the port budgets resolved against
# the registers nearest the mean clock arrival at both corners
if {$view eq "constraints"} {
    set mode $::env(IRT_MODE)
    read_db $build/final.odb
    read_corners
    foreach corner {slow fast} {
        read_spef -corner $corner $build/final.spef
    }
    set ::clock_tree_built 1
    read_sdc $root/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    set sdc $views/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc.tmp
    set header "# $design $mode mode, written by flow/views.tcl\nset_cmd_units -time ps -capacitance fF\n"
    write_view $sdc $header [read_text $sdc.tmp]
    file delete $sdc.tmp
}

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

if {$view eq "liberty"} {
    set corner $::env(IRT_CORNER)
    read_db $build/final.odb
    load_corner $corner

    # The kit's rules hold one extraction model, which serves every corner
    read_spef $views/${design}_rc0.spef

    # The SDC is read with ideal clocks, before any timing update. Port
    # loads that write_timing_model sets aside after an update stay in
    # the cached net delays, which made every clock-to-output arc 29 ps
    # late at SS.
    read_sdc $::env(IRT_MODEL_SDC)/func.sdc
    set_propagated_clock [all_clocks]

    # write_timing_model gives arcs only to clocks defined on ports, so
    # the AXI port had none against clk_ctrl. Without it, clk reaches the
    # control registers through the divider gate, and the AXI arcs refer
    # to clk with the gate's latency in them.
    delete_generated_clock [get_clocks clk_ctrl]

    set liberty $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.tmp
    set header "/* [string repeat - 68]\n   ${design}_$corner.lib : [string toupper $corner] timing model, written by flow/views.tcl\n   [string repeat - 68] */\n\n"
    write_view $liberty $header [read_text $liberty.tmp]
    file delete $liberty.tmp
}

# ----------------------------------------------------------------------
# Arc comparison
# ----------------------------------------------------------------------

# Timing groups of one pin of a model as {type {table {index values}}}
proc liberty_pin {text port} {
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} {
        error "views: pin $port not found in the model"
    }
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        set char [string index $text $end]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
            break
        }
    }
    set body [string range $text $start $end]
    set groups [dict create]
    if {[regexp {capacitance : ([-0-9.]+);} $body -> capacitance]} {
        dict set groups capacitance $capacitance
    }
    foreach timing [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
        if {![regexp {timing_type : (\w+);} $timing -> type]} {
            error "views: timing group of $port without a type"
        }
        foreach {match table index values} [regexp -all -inline \
                {(\w+)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);} $timing] {
            dict set groups $type $table [list [split [string map {" " ""} $index] ,] [split $values ,]]
        }
    }
    return $groups
}

proc interpolate {index values load} {
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# The model has one clock-to-output table for each edge, which serves
# the earliest output change too
proc liberty_figure {groups kind load} {
    set figure ""
    set type [dict get {setup setup_rising hold hold_rising output rising_edge early rising_edge} $kind]
    set pick [expr {$kind eq "early" ? "min" : "max"}]
    if {![dict exists $groups $type]} {
        error "views: no $type arc in the model"
    }
    dict for {table entry} [dict get $groups $type] {
        if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
        lassign $entry index values
        set value [interpolate $index $values [expr {$load + [dict get $groups capacitance]}]]
        set figure [expr {$figure eq "" ? $value : [tcl::mathfunc::$pick $figure $value]}]
    }
    return $figure
}

# Setup of an input is how long before the capturing edge the data must
# reach the point where the path starts, hold how long after the edge it
# must stay, and an output's figure is its arrival after the edge
proc block_figure {port kind} {
    set side [expr {$kind in {hold early} ? "min" : "max"}]
    if {$kind in {output early}} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    } else {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
    }
    if {![llength $ends]} {
        error "views: no timed path at $port"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set slack [sta::time_sta_ui [$worst slack]]
    set start [sta::time_sta_ui [[[$worst path] start_path] arrival]]
    switch $kind {
        setup   { expr {[sta::time_sta_ui [[$worst target_clk] period]] - $start - $slack} }
        hold    { expr {$start - $slack} }
        default { sta::time_sta_ui [$worst data_arrival_time] }
    }
}

if {$view eq "arcs"} {
    set corner     $::env(IRT_CORNER)
    set conditions $::env(IRT_CONDITIONS)
    read_db $build/final.odb
    load_corner $corner

    set compared {
        event_valid   setup
        event_valid   hold
        alert_valid   output
        alert_valid   early
        s_axi_wvalid  setup
        s_axi_wvalid  hold
        s_axi_awready output
        s_axi_awready early
        ctrl_phase    output
        ctrl_phase    early
    }
    set load 10.0

    # The model's conditions: no derate, no uncertainty, ideal inputs at
    # the ports and the control registers on clk through the divider gate.
    # The sign-off conditions are those of the run's own timing.
    if {$conditions eq "model"} {
        read_spef $views/${design}_rc0.spef
        read_sdc $::env(IRT_MODEL_SDC)/func.sdc
        set_propagated_clock [all_clocks]
        delete_generated_clock [get_clocks clk_ctrl]
        unset_timing_derate
        set_clock_uncertainty 0 [all_clocks]
        set_load $load [all_outputs]
        foreach {port kind} $compared {
            if {$kind in {output early}} {
                set_output_delay 0 -clock clk_core [get_ports $port]
            } else {
                set_input_delay 0 -clock clk_core [get_ports $port]
            }
        }
    } else {
        read_spef $build/final.spef
        set ::clock_tree_built 1
        read_sdc $root/constraints/func.sdc
        set_propagated_clock [all_clocks]
    }

    set model [read_text $views/${design}_$corner.lib]
    set lines {}
    lappend lines [format "%-14s %-7s %10s %10s %10s" port arc liberty block difference]
    foreach {port kind} $compared {
        set library [liberty_figure [liberty_pin $model $port] $kind $load]
        set measured [block_figure $port $kind]
        lappend lines [format "%-14s %-7s %10.1f %10.1f %10.1f" $port $kind $library $measured \
            [expr {$measured - $library}]]
    }

    # Port paths that pass a memory rest on its typical-only view
    set memory_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"]]
    set through [llength [find_timing_paths -from [all_inputs] -through $memory_pins -path_delay min_max]]
    incr through [llength [find_timing_paths -through $memory_pins -to [all_outputs] -path_delay min_max]]
    lappend lines "" "port paths through a memory: $through"

    set handle [open $view_reports/arcs_${corner}_$conditions.txt w]
    puts $handle "Liberty arcs of ${design}_$corner.lib against the block, $conditions conditions, ps"
    puts $handle "Outputs at $load fF, setup and hold counted from the start of the path at the port"
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}
