# pin sides
# The stream enters on the west edge between the input-row macros and leaves
# on the east edge beside the egress, below the fence. Clock and reset come
# up the gap between the two pairs of the south band, the power-manager port
# sits below the east column, and scan pins take the rest of the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion switched_region] getBoundaries] 0]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# central band and south-band gap from the line-buffer macros
set band_lo [$core yMin]
set band_hi [$core yMax]
set gap_lo [$core xMin]
set gap_hi [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeram7_256x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set band_lo [expr {max($band_lo, [$box yMax])}]
    if {[string match "u_ib_*" [$inst getName]]} {
      set gap_lo [expr {max($gap_lo, [$box xMax])}]
    } else {
      set gap_hi [expr {min($gap_hi, [$box xMin])}]
    }
  } else {
    set band_hi [expr {min($band_hi, [$box yMin])}]
  }
}
set margin [expr {2 * $dbu}]

set_io_pin_constraint -pin_names [concat in_valid [ports_matching in_data*]] \
  -region left:[microns [expr {$band_lo + $margin}]]-[microns [expr {$band_hi - $margin}]]
set_io_pin_constraint -pin_names [concat out_valid out_error [ports_matching out_data*]] \
  -region right:[microns [expr {[$core yMin] + $margin}]]-[microns [expr {[$fence yMin] - $margin}]]
set_io_pin_constraint -pin_names {vclk rst_n} \
  -region bottom:[microns [expr {$gap_lo + $margin}]]-[microns [expr {$gap_hi - $margin}]]
set_io_pin_constraint -pin_names [ports_matching pm_*] \
  -region bottom:[microns [expr {[$fence xMin] + $margin}]]-[microns [expr {[$core xMax] - $margin}]]
set_io_pin_constraint -pin_names [ports_matching scan_*] \
  -region bottom:[microns [expr {[$core xMin] + $margin}]]-[microns [expr {[$core xMax] - $margin}]]
