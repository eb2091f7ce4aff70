# ----------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and keep-outs
# ----------------------------------------------------------------------

source $::env(IRT_ROOT)/flow/setup.tcl

load_stage 1_synth
read_flow_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set utilization  0.52
set aspect_ratio 2.0
set row_height   0.270
set site_width   0.054
set core_margin  2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is width:height = aspect_ratio and its core, one margin in on
# every side, holds the cells and macros at the starting utilization.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a  $aspect_ratio
set m  $core_margin
set b  [expr {-2.0 * $m * ($a + 1.0)}]
set c  [expr {4.0 * $m * $m - $core_target}]
set die_height_target [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set rows        [expr {int(ceil(($die_height_target - 2.0 * $m) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $m}]
set die_width   [expr {$a * $die_height}]
set sites       [expr {int(floor(($die_width - 2.0 * $m) / $site_width))}]
set core_width  [expr {$sites * $site_width}]

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set banks  [instances_of fakeram_256x128]
set levels [instances_of fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $levels] != 4} {
    error "floorplan: expected four order banks and four level files"
}

set bank_width   [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height  [microns [[[lindex $banks 0] getMaster] getHeight]]
set level_width  [microns [[[lindex $levels 0] getMaster] getWidth]]
set level_height [microns [[[lindex $levels 0] getMaster] getHeight]]

set channel   10.0
set level_gap 20.0
set halo      1.08

# Side regions are as narrow as their pin channels allow, and the center
# takes the rest. West holds the control port as well.
set side_width   [expr {$channel + $halo}]
set pair_a_x0    [expr {$core_x0 + $side_width}]
set pair_b_x0    [expr {$core_x1 - $side_width - 2.0 * $bank_width}]
set center_x0    [expr {$pair_a_x0 + 2.0 * $bank_width}]
set center_x1    $pair_b_x0
set center_width [expr {$center_x1 - $center_x0}]

set spread [expr {($center_width - 2.0 * ($channel + $halo) - 4.0 * $level_width) / 3.0}]
if {$spread < $level_gap} {
    error [format "floorplan: level files only %.1f um apart in a %.1f um center region" $spread $center_width]
}

# Macro pins sit on the M4 grid when the origin's y is a multiple of its
# pitch, and rows end cleanly when its x is on the site grid.
proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# A memory's supply stripes are M4 pins 0.384 um apart, and the grid
# stacks vias on them up to the straps, with a pad on M6 at each stripe.
# M6 runs across the memories on 64 nm tracks. Level files at an origin
# of 75.456 um (runs 10 to 12) put each pad half-way between two tracks,
# so every pad row closed two of each six M6 tracks over the macro, and
# the level store's buses crossing level file 2 left router markers there.
# The origin is snapped down to the nearest y that keeps the pins on the
# M4 grid and puts the pads' centres on M6 tracks: one track a row.
proc supply_stripe_centre {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                return [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    error "floorplan: [$master getName] has no M4 supply stripe"
}

proc track_snap_down {value master} {
    global block tech
    set grid  [$block findTrackGrid [$tech findLayer M6]]
    set tracks [$grid getGridY]
    set origin [lindex $tracks 0]
    set pitch  [expr {[lindex $tracks 1] - $origin}]
    set stripe [supply_stripe_centre $master]
    set m4     [dbu 0.048]
    set y [expr {int(floor([dbu $value] / double($m4))) * $m4}]
    for {set step 0} {$step < 64} {incr step} {
        if {(($y + $stripe - $origin) % $pitch) == 0} {
            return [microns $y]
        }
        set y [expr {$y - $m4}]
    }
    error "floorplan: no origin below $value puts [$master getName]'s stripes on M6 tracks"
}

proc place_macro_at {inst x y orient} {
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}

# Two back-to-back pairs, each bank's pin edge facing a logic region.
# Partners abut exactly, so only the pair's origin is snapped.
set bank_y [track_snap_down [expr {$core_y1 - $bank_height}] [[lindex $banks 0] getMaster]]
foreach pair_x0 [list $pair_a_x0 $pair_b_x0] pair [list [lrange $banks 0 1] [lrange $banks 2 3]] {
    set x [snap_down $pair_x0 0.054]
    place_macro_at [lindex $pair 0] $x $bank_y R0
    place_macro_at [lindex $pair 1] [expr {$x + $bank_width}] $bank_y MY
}

# Level files along the center's north edge, pins toward its middle
set level_y [track_snap_down [expr {$core_y1 - $level_height}] [[lindex $levels 0] getMaster]]
for {set i 0} {$i < 4} {incr i} {
    set x [snap_down [expr {$center_x0 + $channel + $halo + $i * ($level_width + $spread)}] 0.054]
    place_macro_at [lindex $levels $i] $x $level_y [expr {$i < 2 ? "MY" : "R0"}]
}

# ----------------------------------------------------------------------
# Halos, rows and taps
# ----------------------------------------------------------------------

foreach inst [block_instances] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Soft blockages keep cells out of gaps between macros that are too
# narrow for a pin channel, where they would only crowd the routes.
set macro_boxes {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set narrow_gaps 0
foreach left $macro_boxes {
    foreach right $macro_boxes {
        lassign $left  lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        set gap [expr {$rx0 - $lx1}]
        set y0 [expr {max($ly0, $ry0)}]
        set y1 [expr {min($ly1, $ry1)}]
        if {$gap > 0 && $gap < [dbu $channel] && $y1 > $y0} {
            set blockage [odb::dbBlockage_create $block $lx1 $y0 $rx0 $y1]
            $blockage setSoft
            incr narrow_gaps
        }
    }
}

tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Spread pins evenly over a span of the edge, each on a routing track
proc place_edge_pins {pins layer edge from to} {
    global die_width die_height
    set layer_obj [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer_obj]
    if {$edge eq "south"} {
        set tracks [$grid getGridX]
        set size {0.024 0.24}
    } else {
        set tracks [$grid getGridY]
        set size {0.24 0.024}
    }
    set count [llength $pins]
    set step  [expr {($to - $from) / double($count)}]
    set used  {}
    for {set i 0} {$i < $count} {incr i} {
        set target [dbu [expr {$from + ($i + 0.5) * $step}]]
        set best ""
        foreach track $tracks {
            if {$track in $used} continue
            if {$best eq "" || abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        lappend used $best
        set position [microns $best]
        if {$edge eq "south"} {
            set location [list $position 0.12]
        } else {
            set location [list 0.12 $position]
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
    }
}

# South edge: event and alert lanes interleaved, handshakes at the middle
set south_pins {}
for {set group 0} {$group < 8} {incr group} {
    if {$group == 4} {
        lappend south_pins event_valid event_ready alert_valid alert_ready
    }
    foreach {bus lane} [list event_data [expr {2 * $group}] alert_data $group \
                             event_data [expr {2 * $group + 1}]] {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend south_pins "$bus\[[expr {8 * $lane + $bit}]\]"
        }
    }
}
set corner_keepout 2.0
place_edge_pins $south_pins M5 south $corner_keepout [expr {$die_width - $corner_keepout}]

# West edge, north to south: control port above the clock at mid-height,
# resets and scan below it
set control_pins [concat \
    s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
    s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
    s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2] \
    ctrl_phase]
set test_pins [concat rst_n ctrl_rst_n scan_en test_mode \
    [lreverse [bits scan_in 16]] [lreverse [bits scan_out 16]]]

set middle [expr {$die_height / 2.0}]
set pin_pitch 0.048
place_edge_pins [lreverse $control_pins] M4 west [expr {$middle + 2.0 * $pin_pitch}] \
    [expr {$die_height - $corner_keepout}]
place_edge_pins clk M4 west [expr {$middle - $pin_pitch}] [expr {$middle + $pin_pitch}]
place_edge_pins [lreverse $test_pins] M4 west $corner_keepout [expr {$middle - 2.0 * $pin_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: $unplaced"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $reports/floorplan.txt w]
puts $report [format "%-28s %10.3f um2" "standard cells (synthesis)" $cell_area]
puts $report [format "%-28s %10.3f um2" "macros" $macro_area]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.1f %%" "utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.3f um" "center region" $center_width]
puts $report [format "%-28s %10.3f um" "level file spacing" $spread]
puts $report [format "%-28s %10d" "narrow gaps blocked" $narrow_gaps]
foreach inst [block_instances] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage 2_floorplan
