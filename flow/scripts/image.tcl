source flow/scripts/load.tcl

read_libraries
set stage [expr {[file exists [file join $build place place.odb]] ? "place" : "pdn"}]
read_db [file join $build $stage $stage.odb]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 [file normalize [file join $stage_dir $design.png]]
exit
