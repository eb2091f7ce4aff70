# ----------------------------------------------------------------------
# setup.tcl : libraries, corners, parasitics and stage helpers
# ----------------------------------------------------------------------

set_thread_count 8

set root     $::env(IRT_ROOT)
set build    $::env(IRT_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $build/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The slow corner is the sign-off corner for setup, the fast one for
# hold. The memories have one typical view, used at both.
set vt_flavors {LVT SLVT RVT}
set memories   {fakeram_256x128 fakeregfile_128x64}

# views: "kit" gives the kit's views; "timing" gives the same views with
# the clock gates' SEQ files from timing_seq_view below
proc corner_libraries {tag {views kit}} {
    global platform vt_flavors memories
    set files {}
    foreach vt $vt_flavors {
        foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${release}.lib*]
            if {$family eq "SEQ" && $views eq "timing"} {
                set found [timing_seq_view [lindex $found 0]]
            }
            lappend files {*}$found
        }
    }
    foreach memory $memories {
        lappend files $platform/lib/NLDM/$memory.lib
    }
    return $files
}

# The kit's clock gate cells give their clock arcs the condition
# "(ENA) + (!ENA * SE)" on the arc from CLK to GCLK. OpenSTA then passes no clock edge through a gate
# whose SE is held at 1, so in shift mode the timer clocks 1,773 of the
# 6,998 registers (run 12's record, section 6), while sign-off clocks all
# of them. The flow's timing sessions read a copy of each SEQ view,
# written into the build folder, without that condition, so that they
# clock every register as sign-off does. The copy is made here from the
# kit's file, takes the condition off that arc only (its power and
# pulse width groups keep theirs), and fails unless it finds one such arc
# in each clock gate cell.
proc timing_seq_view {source} {
    global build
    set folder $build/views_timing
    file mkdir $folder
    set copy $folder/[file tail [regsub {\.gz$} $source {}]]
    if {[file exists $copy]} {
        return $copy
    }
    if {[string match *.gz $source]} {
        set text [exec gzip -dc $source]
    } else {
        set handle [open $source]
        set text [read $handle]
        close $handle
    }
    set pattern {(timing_type : combinational_(?:rise|fall);)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";}
    set removed [regsub -all $pattern $text {\1} text]
    set icgs [regexp -all {cell \(ICG} $text]
    if {$removed == 0 || $removed != $icgs} {
        error "timing_seq_view: $source: $removed clock gate conditions removed in $icgs clock gate cells"
    }
    set handle [open $copy.[pid].tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid].tmp $copy
    return $copy
}

proc read_corners {} {
    global platform
    source $platform/liberty_suppressions.tcl

    # Each corner reads its own copy of the memory views, and the kit's
    # fast views have a few XOR and half-adder arcs that the slow ones lack
    suppress_message STA 1140
    suppress_message STA 1111

    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach file [corner_libraries $tag] {
            read_liberty -corner $corner $file
        }
    }
}

# ----------------------------------------------------------------------
# Design database
# ----------------------------------------------------------------------

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_corners
    read_parasitic_estimates
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}

# ----------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------

proc read_parasitic_estimates {} {
    global platform
    source $platform/setRC.tcl

    # Clock nets are wired on M5 and above, which is far below the
    # platform's clock estimate.
    set_wire_rc -clock -layer M5

    # The platform gives M8 and M9 no resistance, which stops the power
    # analysis. These are the sheet values that sign-off uses.
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The flow times the functional mode with the test pins left free, so
# that shift paths are repaired for hold along with the rest.
proc read_flow_constraints {} {
    global root
    read_sdc $root/constraints/func.sdc
    free_test_pins clk_core
}

# Freed, the test pins need an input delay, or every scan enable and
# gate test enable would be an unconstrained endpoint. They switch at mid
# cycle, as from a tester that changes them on the falling edge, because
# at zero the planned scan enable tree arrives ahead of the clock tree
# and hold repair would pad every scan enable pin.
proc free_test_pins {clock} {
    set pins [get_ports {scan_en test_mode}]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_input_delay -clock $clock 500 $pins
}

# Same cells barred from repair as from synthesis
proc set_flow_dont_use {} {
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc instances_of {master} {
    set found {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
