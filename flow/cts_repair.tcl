# constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement

# long leaf nets split before the repair (clock_split.tcl); the new leaf
# buffers are legalized with the repair's cells below
source $::env(FLOW_DIR)/clock_split.tcl
estimate_parasitics -placement

# The enables of clock gates cloned at the leaves now reach every clone: they
# are buffered for slew, capacitance and fanout ahead of the timing repair.
if {[info exists ::plan_gate_leaves] && $::plan_gate_leaves} {
  repair_design_helper
}

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# planned tree balanced again on a global route (clock_grt_balance.tcl)
if {[info exists ::env(CLOCK_TREE_PLAN)] && $::env(CLOCK_TREE_PLAN)
      && [info exists ::env(CLOCK_GRT_BALANCE)] && $::env(CLOCK_GRT_BALANCE)} {
  source $::env(FLOW_DIR)/clock_grt_balance.tcl
}
