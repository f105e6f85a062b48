# Writes a small picture of the placed block with its placement density,
# for the run records. FLOW_RESULTS names the run, PICTURE the output.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_RESULTS)/3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(FLOW_RESULTS)/3_place_density.png"}]
read_db $database

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -resolution [expr {$width / 700.0}] $picture
exit
