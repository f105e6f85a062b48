# Timing of the placed database with parasitics estimated from placement,
# the worst paths, and the cell mix by threshold voltage. Run inside the
# flow's environment; the report goes to REPORTS_DIR/placed_timing.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set file [open $report w]

# setup at the slow corner, hold at the fast one
puts $file [string trim [sta::with_output_to_variable report_wns -digits 1]]
puts $file [string trim [sta::with_output_to_variable report_tns -digits 1]]
puts $file [string trim [sta::with_output_to_variable report_worst_slack -min -digits 1]]

# failing endpoints by unit
set ends [sta::with_output_to_variable report_checks -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -format end -slack_max 0]
set units [dict create]
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> endpoint slack]} {
    set unit [lindex [split $endpoint /] 0]
    dict incr units $unit
  }
}
puts $file "failing endpoints by unit: $units"
close $file

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report

# threshold-voltage mix
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" && [$master getType] != "CORE_TIELOW" && [$master getType] != "CORE_TIEHIGH"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $report a]
puts $file [format "cells %d, cell area %.0f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [expr {$area / $dbu / $dbu}] [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
close $file
exec head -1 $report >@ stdout
exec tail -1 $report >@ stdout
