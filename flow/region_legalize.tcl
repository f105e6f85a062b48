# region rules at every legalization
# The flow legalizes right after the tree and after each repair, with no hook
# between the new cells and the legalizer. The legalizer is wrapped so that
# new cells join the switched group or leave the fence before it runs, and the
# region's supply follows after it.
if {[info commands stock_detailed_placement] == ""} {
  rename detailed_placement stock_detailed_placement

  proc detailed_placement {args} {
    source $::env(FLOW_DIR)/region_group.tcl
    stock_detailed_placement {*}$args
    source $::env(FLOW_DIR)/region_supply.tcl
  }
}
