# planned tree balanced again on a global route (CLOCK_GRT_BALANCE = 1)
# Sourced at the end of the tree step (cts_repair.tcl), after its repair and
# legalization, so that the database that the step writes holds the balanced
# tree and the global-route step, a process of its own, routes and repairs it
# from a clean start.
#
# The tree step pads whole branches on placement estimates, with every clock
# wire on M5, while the router puts the nets above the leaves on M6 and M7
# (CLOCK_MIN_ROUTING_LAYER). The long, gated branches gain the most from
# those layers, so the tree step's branch pads then hold the latest leaves
# about 45 ps after the latest branch's own latency (run 24 at global
# routing). Run 25 balanced the branches again in the routed ECO and needed
# 2,512 hold buffers there, since the global route's hold repair had been
# fitted to the old tree, and its ECO route failed.
#
# Here the design is routed globally once with the flow's routing settings,
# the branches and the leaves are balanced on that estimate (plan_rebalance
# with the branch pass, as CLOCK_ECO_BALANCE = 2 does in the ECO), the changed
# pads are legalized and their nets routed incrementally, and the leaves'
# arrivals are reported against what the balance expected; the leaves are
# then balanced once more on the tree as it stands. The global-route
# step then routes the whole design again and repairs hold on the tree as it
# now stands. The routed ECO's balance (CLOCK_ECO_BALANCE) still follows.
#
# The first form ran this ahead of the global-route step's own routing, in
# the same process; the step's repair_design then stopped with EST-0104
# (inconsistent parasitics state) after the netlist edits (run 26a). The
# second form, whose branch pass could also add pads above the leaves, left
# the five branches below one clock gate 35 ps later than it expected (run
# 26b). The third form, this one, balanced the leaves to 398.9 to 430.5 ps
# (late) on the global route, the latest leaf only 4 ps earlier than a
# balance of the leaves alone would give, and the global-route step then
# stopped in legalization after repair_design (DPL-0036 on one repair
# buffer, run 26), so CLOCK_GRT_BALANCE stays 0.

set ::plan_parasitics "the global route"
set ::plan_pad_prefix clkplan_grt_pad
source $::env(FLOW_DIR)/clock_plan.tcl
set ::plan_eco_balance 2
if {![info exists ::env(MAX_ROUTING_LAYER)]} {
  set ::env(MAX_ROUTING_LAYER) M7
}
source $::env(FLOW_DIR)/route_layers.tcl
set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS)
  : "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt {*}$route_args
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# the leaves' arrivals on the tree as balanced, against the balance's
# expectation
proc grt_balance_report {pass} {
  estimate_parasitics -global_routing
  sta::worst_slack -max
  set block [ord::get_db_block]
  set arrivals [plan_leaf_arrivals [plan_tree_below [[$block findBTerm vclk] getNet]]]
  set values [dict values $arrivals]
  set rows {}
  dict for {inst time} $arrivals {
    set name [$inst getName]
    if {[dict exists $::plan_predicted $name]} {
      lappend rows [list [expr {$time - [dict get $::plan_predicted $name]}] $name \
        [dict get $::plan_predicted $name] $time]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set errors [lmap row $rows {lindex $row 0}]
  utl::info FLW 996 [format "Planned tree of vclk after the %s pass on the global route: leaf arrivals %.1f to %.1f ps\
    at the slow corner (late, %d leaves); against the balance's expectation %+.1f to %+.1f ps, median %+.1f ps." \
    $pass [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] \
    [lindex $errors 0] [lindex $errors end] [lindex $errors [expr {[llength $errors] / 2}]]]
  foreach row [lrange [lreverse $rows] 0 4] {
    lassign $row error name predicted time
    utl::info FLW 997 [format "  leaf %s: expected %.1f ps, now %.1f ps (%+.1f)" $name $predicted $time $error]
  }
}

# first pass: the branches (pads only taken off) and the leaves
global_route -start_incremental
plan_rebalance vclk
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance_incremental.rpt
grt_balance_report "branch and leaf"

# second pass: the leaves alone, on the arrivals of the tree as it now is,
# since a change above the leaves also moves the load of the nets around it
set ::plan_eco_balance 1
global_route -start_incremental
plan_rebalance vclk
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance_leaves.rpt
grt_balance_report "leaf"
