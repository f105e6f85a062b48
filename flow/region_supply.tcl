# switched supply of the region
# Global connection rules give every cell VDD, and a rule per region left the
# region's cells on VDD without an error. Every instance of the switched
# group, and every tap or filler inside the fence, is moved to VDD_SW here,
# and the split is counted both ways.
set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set fence [lindex [[$block findRegion switched_region] getBoundaries] 0]
set always_on [$block findNet VDD]
set switched [$block findNet VDD_SW]

set moved 0
set region_cells 0
set stray 0
set unplaced 0
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  set in_group [expr {$group != "NULL" && [$group getName] == "switched_cells"}]
  set box [$inst getBBox]
  set inside [expr {[$inst isPlaced] && [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
    && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
  set supply [expr {$in_group || $inside ? $switched : $always_on}]
  if {$in_group || $inside} {
    incr region_cells
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "POWER"} {
      continue
    }
    if {[$iterm getNet] != $supply} {
      $iterm connect $supply
      incr moved
    }
  }
  if {$in_group && !$inside} {
    if {[$inst isPlaced]} {
      incr stray
    } else {
      incr unplaced
    }
  }
}
utl::info FLW 930 "VDD_SW feeds $region_cells instances, $moved supply pins moved."
# Before global placement the group's cells sit wherever the floorplan left
# them, so strays only count once every member is placed.
if {$stray > 0 && $unplaced == 0} {
  utl::error FLW 931 "$stray instances of the switched group lie outside the fence."
}
