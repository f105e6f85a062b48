# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit zone_overfill.tcl
# Moves cells of the middle zone into the fence until the region zone holds
# cells on 75% of its free area.
read_db $::env(IN_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. scripts floorplan_zones.tcl]
lassign [utilization_instances $block] macros cells
set fence [lindex [[$block findRegion switched_region] getBoundaries] 0]
set zones [floorplan_zones $block $macros $fence]
lassign [cell_area_by_zone $cells $zones] total by_zone
set region_box [dict get $zones region]
set middle_box [dict get $zones middle]
set wanted [expr {0.75 * [zone_free_area $region_box $macros]}]
set used [dict get $by_zone region]

lassign $region_box xlo ylo xhi yhi
set step [expr {[$block getDbUnitsPerMicron] / 2}]
set x [expr {$xlo + $step}]
set y [expr {$ylo + $step}]
set moved 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
  if {$used >= $wanted} {
    break
  }
  if {[$inst getPlacementStatus] != "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $middle_box mxlo mylo mxhi myhi
  if {$centre_x < $mxlo || $centre_x >= $mxhi || $centre_y < $mylo || $centre_y >= $myhi} {
    continue
  }
  $inst setLocation $x $y
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  incr moved
  set x [expr {$x + $step}]
  if {$x > $xhi - 2 * $step} {
    set x [expr {$xlo + $step}]
    set y [expr {$y + $step}]
  }
}
puts "zone_overfill: $moved cells moved from the middle zone into the fence"
write_db $::env(OUT_DB)
