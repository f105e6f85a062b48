# Writes two small pictures of the placed block for the run records: the
# layout with its macros, fence and pins, and the placement density. FLOW_RESULTS
# names the run, PICTURE_DIR the folder (the run's reports by default).
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_RESULTS)/3_place.odb"}]
set folder [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : $::env(FLOW_RESULTS)}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# layout
gui::set_display_controls "*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Heat Maps/*" visible false
save_image -area $area -resolution [expr {$width / 480.0}] $folder/placed_layout.png

# placement density
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -resolution [expr {$width / 700.0}] $folder/placed_density.png
exit
