set design_db $::env(DESIGN_DB)
source $::env(PROJECT_ROOT)/flow/common/open_design.tcl

# cells and pins over the outline, without the supply mesh
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1600 $::env(DESIGN_IMAGE)

if {[info exists ::env(CONGESTION_IMAGE)]} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 1600 $::env(CONGESTION_IMAGE)
}
