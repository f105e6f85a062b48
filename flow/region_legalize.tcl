# region rules at every legalization
# The flow legalizes right after the tree and after each repair, with no hook
# between the new cells and the legalizer. The legalizer is wrapped so that
# new cells join the switched group or leave the fence before it runs, and the
# region's supply follows after it.
if {[info commands stock_detailed_placement] == ""} {
  rename detailed_placement stock_detailed_placement

  # After the tree, hold buffers crowd the line buffers' channels, and with
  # the placement's one site of padding the legalizer failed there (run 13,
  # DPL-0036 on 256 cells of the north band), so later legalizations pad by
  # LEGALIZE_PAD_IN_SITES.
  proc detailed_placement {args} {
    set_placement_padding -global -left $::env(LEGALIZE_PAD_IN_SITES) \
      -right $::env(LEGALIZE_PAD_IN_SITES)
    source $::env(FLOW_DIR)/region_group.tcl
    legalize_core_outsiders
    stock_detailed_placement {*}$args
    source $::env(FLOW_DIR)/region_supply.tcl
  }
}

# A cell whose outline lies wholly outside the core is never legalized: run
# 26's global-route step put a repair buffer with its origin on the core's top
# edge (wire16984, at 5.562, 224.640 um), and the legalizer stopped on it with
# DPL-0036 in three attempts; moved two rows down by hand on the saved failed
# state, it legalized. Such cells are moved to the nearest place inside the
# core first. A cell that is inside the core, or only partly outside it, stays
# where it is, so this changes nothing where the legalizer could already work.
proc legalize_core_outsiders {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMax] && [$box xMax] > [$core xMin]
          && [$box yMin] < [$core yMax] && [$box yMax] > [$core yMin]} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    lappend moved [$inst getName]
  }
  if {$moved != {}} {
    utl::warn FLW 957 "[llength $moved] cells lay wholly outside the core and were moved inside it\
      ahead of legalization: [join [lrange $moved 0 9] {, }][expr {[llength $moved] > 10 ? ", ..." : ""}]"
  }
}
