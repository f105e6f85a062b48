# Timing of the placed database with parasitics estimated from placement,
# the worst paths, and the cell mix by threshold voltage. Run inside the
# flow's environment by 'make flow-timing'. The report goes to
# REPORTS_DIR/placed_timing.rpt and its summary to the log.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set file [open $report w]

# setup at the slow corner, hold at the fast one
set setup_worst [sta::worst_slack -max -corner slow]
set setup_total [sta::total_negative_slack -max -corner slow]
set hold_worst [sta::worst_slack -min -corner fast]
set summary [format "setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [expr {min(0.0, $setup_worst)}] $setup_total [expr {min(0.0, $hold_worst)}]]
puts $file $summary

# failing endpoints by unit
set units [dict create]
set failing 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  set unit [lindex [split $pin /] 0]
  if {[string first / $pin] < 0} {
    set unit port
  }
  dict incr units $unit
  incr failing
}
puts $file "failing setup endpoints: $failing"
dict for {unit count} $units {
  puts $file [format "  %-16s %6d" $unit $count]
}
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
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set mix [format "cells %d, cell area %.0f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [expr {$area / $dbu / $dbu}] [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
set file [open $report a]
puts $file $mix
close $file

puts $summary
puts "failing setup endpoints: $failing $units"
puts $mix
