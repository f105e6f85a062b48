set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_RESULTS)/$layout.odb"}]

set slvt_limit 25.0

if {![file exists $database]} {
  puts "FAIL database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $database"

# cells by flavor
# Fill, decap and taps are RVT cells without logic, so they are left out
# rather than let them dilute the share.
set flavors {L LVT R RVT SL SLVT}
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] == "BLOCK" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
    dict set areas $flavor [expr {[dict get $areas $flavor] + $cell_area}]
  } else {
    lappend unknown $name
  }
}

puts [format "%-6s %8s %7s %10s %7s" flavor cells share "area um2" share]
foreach {flavor label} $flavors {
  set count [dict get $counts $flavor]
  set flavor_area [dict get $areas $flavor]
  puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $label $count \
    [expr {$cells ? 100.0 * $count / $cells : 0.0}] $flavor_area \
    [expr {$area > 0 ? 100.0 * $flavor_area / $area : 0.0}]]
}
puts [format "%-6s %8d %7s %10.1f" all $cells "" $area]

set failures 0
if {$cells == 0} {
  puts "FAIL no standard cells in the database"
  incr failures
}
if {[llength $unknown] > 0} {
  puts "FAIL [llength $unknown] cells of no known flavor, such as [lsort -unique [lrange $unknown 0 9]]"
  incr failures
}
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT is %.1f%% of cells, above %.0f%%" $slvt_share $slvt_limit]
  incr failures
} else {
  puts [format "PASS SLVT is %.1f%% of cells, within %.0f%%" $slvt_share $slvt_limit]
}

puts [expr {$failures == 0 ? "threshold-voltage check passed" : "threshold-voltage check failed"}]
exit [expr {$failures == 0 ? 0 : 1}]
