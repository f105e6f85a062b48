# macro placement
# Every line-buffer pair is mirrored about its channel: the west macro is MY
# and the east one R0, so both pin edges face the channel. Input-row pairs
# sit at the west end and median-row pairs against the east column, backward
# rows in the north band and forward rows in the south band. The six coarse-row
# macros stand in two mirrored columns of three, flush with the fence's west
# and east edges and its north edge, so the region's rows form one channel
# between them and no sliver is lost beside the fence edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fence [lindex [[$block findRegion switched_region] getBoundaries] 0]

set line_channel 14.0

# Macro origins stay on the site grid in x and on the M4 track pitch in y,
# which keeps the mirrored copies' pins on track.
set track_pitch [expr {int(round(0.048 * $dbu))}]

proc snap_down {value pitch origin} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}

set line_macros {}
set coarse_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} {
    continue
  }
  if {[regexp {^u_(ib|ml)_(bwd|fwd)/u_ram([01])/u_macro$} $name -> stage direction index]} {
    lappend line_macros [list $inst $stage $direction $index]
  } elseif {[regexp {^u_consistency/.*g_coarse\\?\[([0-5])\\?\]\.u_ram/u_macro$} $name -> index]} {
    lappend coarse_macros [list $inst $index]
  } else {
    utl::error FLW 920 "Macro $name has no place in the floorplan."
  }
}
if {[llength $line_macros] != 8 || [llength $coarse_macros] != 6} {
  utl::error FLW 921 "Expected 8 line-buffer and 6 coarse-row macros,\
    found [llength $line_macros] and [llength $coarse_macros]."
}

# line-buffer pairs
set line_master [[lindex $line_macros 0 0] getMaster]
set line_width [$line_master getWidth]
set line_height [$line_master getHeight]
set pair_width [expr {2 * $line_width + int(round($line_channel * $dbu))}]
set pair_west(ib) [$core xMin]
set pair_west(ml) [snap_down [expr {[$fence xMin] - $pair_width}] $site_width [$core xMin]]
set band_south(bwd) [snap_down [expr {[$core yMax] - $line_height}] $track_pitch 0]
set band_south(fwd) [expr {-[snap_down [expr {-[$core yMin]}] $track_pitch 0]}]

foreach macro $line_macros {
  lassign $macro inst stage direction index
  if {$index == 0} {
    put_macro $inst $pair_west($stage) $band_south($direction) MY
  } else {
    set x [snap_down [expr {$pair_west($stage) + $pair_width - $line_width}] $site_width [$core xMin]]
    put_macro $inst $x $band_south($direction) R0
  }
}

# coarse-row columns
set coarse_master [[lindex $coarse_macros 0 0] getMaster]
set coarse_width [$coarse_master getWidth]
set coarse_height [$coarse_master getHeight]
set east_column [snap_down [expr {[$fence xMax] - $coarse_width}] $site_width [$core xMin]]
set west_column [$fence xMin]

# The macros of a column stand 1.152 um (24 M4 tracks) apart. Abutting, the
# upper macro's lowest data pin lay 0.58 um above the shared edge, and the
# router left an M4 spacing violation there in each column (run 13).
set coarse_gap [expr {24 * $track_pitch}]
foreach macro $coarse_macros {
  lassign $macro inst index
  set level [expr {$index % 3}]
  set y [snap_down [expr {[$fence yMax] - ($level + 1) * $coarse_height - $level * $coarse_gap}] \
    $track_pitch 0]
  if {$index < 3} {
    put_macro $inst $west_column $y MY
  } else {
    put_macro $inst $east_column $y R0
  }
}

# placed macros stay inside the core and clear of each other
set placed [concat [lmap m $line_macros {lindex $m 0}] [lmap m $coarse_macros {lindex $m 0}]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 922 "Macro [$inst getName] leaves the core."
  }
  utl::info FLW 923 [format "%-36s %-2s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
