# ----------------------------------------------------------------------
# layout_picture.tcl : small picture of a routed database
# ----------------------------------------------------------------------

set database $::env(PICTURE_DB)
set picture  $::env(PICTURE_PNG)

read_db $database

set script [file rootname $picture].tcl
set handle [open $script w]
# Signal wiring on M4 to M7 over the macros' outlines, because the
# cells and the lower layers fill a picture of this size with noise
puts $handle {
    gui::fit
    gui::set_display_controls "*" visible false
    foreach layer {M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
puts $handle "save_image -width 640 $picture"
close $handle
gui::show "source $script" false
if {![file exists $picture]} {
    error "layout_picture: $picture was not written"
}
puts "layout_picture: wrote $picture"
