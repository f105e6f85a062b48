set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_RESULTS)/$layout.odb"}]

set zone_limit 65.0
set utilization_target 53.0

set failures 0
proc verdict {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

if {![file exists $database]} {
  verdict 0 database "$database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "database $database"

source [file join [file dirname [info script]] floorplan_zones.tcl]
lassign [utilization_instances $block] macros cells
set region [$block findRegion switched_region]
if {$region == "NULL"} {
  verdict 0 fence "region switched_region missing, so the zones are unknown"
  exit 1
}
set fence [lindex [$region getBoundaries] 0]
set zones [floorplan_zones $block $macros $fence]
lassign [cell_area_by_zone $cells $zones] total_cells zone_cells unplaced outside

verdict [expr {$unplaced == 0 && $outside == 0}] placed \
  "[llength $cells] standard cells, $unplaced unplaced, $outside outside every zone, [llength $macros] macros"

# whole core
# The plan's 53% sets the outline and is reported, not judged.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_free [zone_free_area $core_box $macros]
puts [format "%-4s %-16s %.1f%% (%.0f of %.0f um2 free of macros, plan %.0f%%)" "" core \
  [expr {100.0 * $total_cells / $core_free}] [expr {$total_cells / $dbu / $dbu}] \
  [expr {$core_free / $dbu / $dbu}] $utilization_target]

# zones
foreach {zone box_zone} $zones {
  lassign $box_zone xlo ylo xhi yhi
  set free [zone_free_area $box_zone $macros]
  set used [dict get $zone_cells $zone]
  set local [expr {100.0 * $used / $free}]
  verdict [expr {$local <= $zone_limit}] "zone $zone" \
    [format "%.1f%% (%.0f of %.0f um2, x %.1f-%.1f y %.1f-%.1f)" $local \
      [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] \
      [expr {double($xlo) / $dbu}] [expr {double($xhi) / $dbu}] \
      [expr {double($ylo) / $dbu}] [expr {double($yhi) / $dbu}]]
}

puts [expr {$failures == 0 ? "utilization check passed" : "utilization check failed: $failures targets missed"}]
exit [expr {$failures == 0 ? 0 : 1}]
