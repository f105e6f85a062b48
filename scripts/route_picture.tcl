# Writes a small picture of the routed block for the run records, with the
# signal wires, the macros and the fence. FLOW_RESULTS names the run,
# PICTURE_DIR the folder (the run's results by default).
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_RESULTS)/6_final.odb"}]
set folder [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : $::env(FLOW_RESULTS)}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# wires on M2 to M7, without cells, fill and the supply mesh
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -area $area -resolution [expr {$width / 480.0}] $folder/routed_layout.png
exit
