# scan swap
# The swap rebuilds every flop, and OpenSTA turns an exception whose
# endpoints were all rebuilt into one from the whole clock. The exceptions
# are written before and after the swap and must come out the same.
proc written_exceptions {path} {
  write_sdc $path
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp -all -inline {set_(?:max_delay|min_delay|false_path|multicycle_path)[^\n]*(?:\\\n[^\n]*)*} $text]
}

set before [written_exceptions $::env(OBJECTS_DIR)/before_scan_swap.sdc]
source $::env(FLOW_DIR)/scan_swap.tcl
set after [written_exceptions $::env(OBJECTS_DIR)/after_scan_swap.sdc]
foreach old $before new $after {
  if {$old != $new} {
    utl::error FLW 903 "The scan swap changed an exception: [string map {\n { }} $old] became [string map {\n { }} $new]"
  }
}

# switched region fence
# The fence takes the north part of the east column, and its west edge lines
# up with the median-row pairs' east edge (see macros.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set fence_width 52.0
set fence_height 132.0
set fence_xhi [$core xMax]
set fence_yhi [$core yMax]
set fence_xlo [expr {$fence_xhi - int(round($fence_width * $dbu / $site_width)) * $site_width}]
set fence_ylo [expr {$fence_yhi - int(round($fence_height * $dbu / $row_height)) * $row_height}]

# The south edge must lie on a ground rail, which both sides share. On a
# power rail the row below (VDD) and the fence's first row (VDD_SW) would
# meet, and the region's ground rails would lose their tie to the always-on
# ground. The fence then grows by a row.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $fence_ylo && [$row getOrient] != "R0"} {
    set fence_ylo [expr {$fence_ylo - $row_height}]
    break
  }
}

set region [odb::dbRegion_create $block switched_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_xlo $fence_ylo $fence_xhi $fence_yhi
set group [odb::dbGroup_create $region switched_cells]

set members 0
foreach inst [$block getInsts] {
  if {[string match "u_consistency/*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 901 "No instance under u_consistency for the switched region."
}
utl::info FLW 902 [format "Switched region %.2f %.2f %.2f %.2f um holds %d instances." \
  [expr {double($fence_xlo) / $dbu}] [expr {double($fence_ylo) / $dbu}] \
  [expr {double($fence_xhi) / $dbu}] [expr {double($fence_yhi) / $dbu}] $members]
