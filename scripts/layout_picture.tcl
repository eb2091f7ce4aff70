# ----------------------------------------------------------------------
# layout_picture.tcl : small picture of a finished database
# ----------------------------------------------------------------------
# Writes the die, the macros, the placed cells and the M9 supply straps
# of PICTURE_DB to a shape list beside PICTURE_PNG, and draws them with
# scripts/layout_picture.py. Signal wiring and the lower supply layers
# are left out, since at this size they cover everything else.

set database $::env(PICTURE_DB)
set picture  $::env(PICTURE_PNG)
set here     [file dirname [file normalize [info script]]]

read_db $database
set block [ord::get_db_block]
set shapes [file rootname $picture].shapes
set handle [open $shapes w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr macros
    } elseif {[$master getType] eq "CORE"} {
        puts $handle "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr cells
    }
}
set straps 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            puts $handle "[string tolower $name] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            incr straps
        }
    }
}
close $handle
if {!$macros || !$cells || !$straps} {
    error "layout_picture: $macros macros, $cells cells and $straps M9 straps in $database"
}
puts "layout_picture: $macros macros, $cells cells, $straps M9 straps"
exec python3 $here/layout_picture.py $shapes $picture
if {![file exists $picture]} {
    error "layout_picture: $picture was not written"
}
puts "layout_picture: wrote $picture"
