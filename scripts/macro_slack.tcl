# Least setup and hold slack of the paths that start or end at an SRAM, by
# corner, with the flow's functional constraints (a design aid, not a sign-off
# check). Parasitics come from the sign-off run's SPEF when SPEF_SLOW and
# SPEF_FAST name them, from the global routes with MACRO_PARASITICS=global_route,
# and from placement otherwise. Every figure printed names its source.
source $::env(SCRIPTS_DIR)/util.tcl

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : $::env(RESULTS_DIR)}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set database "$results/$layout.odb"

proc fail {message} {
  puts "macro_slack: FAIL $message"
  exit 1
}

if {![file exists $database]} {
  fail "$database not found"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $::env(MVPP_ROOT)/flow/flow.sdc

set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow != "" || $spef_fast != ""} {
  if {![file exists $spef_slow] || ![file exists $spef_fast]} {
    fail "SPEF_SLOW '$spef_slow' and SPEF_FAST '$spef_fast' must both name a file"
  }
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set source "sign-off parasitics"
} elseif {[info exists ::env(MACRO_PARASITICS)] && $::env(MACRO_PARASITICS) == "global_route"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {![grt::have_routes]} {
    fail "MACRO_PARASITICS=global_route, but $database holds no global routes"
  }
  estimate_parasitics -global_routing
  set source "parasitics estimated from the global routes"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# MACRO_DERATE="late early setup hold" replaces the SRAM derates of the
# constraints, to see what another allowance would leave
if {[info exists ::env(MACRO_DERATE)] && $::env(MACRO_DERATE) != ""} {
  lassign $::env(MACRO_DERATE) late early setup hold
  set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
  set_timing_derate -late $late -cell_delay $memories
  set_timing_derate -early $early -cell_delay $memories
  set_timing_derate -late $setup -cell_check $memories
  set_timing_derate -early $hold -cell_check $memories
  puts "SRAM derates replaced: late $late, early $early, setup check $setup, hold check $hold"
}

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 14} {
  fail "[llength $macros] SRAM instances found, 14 expected"
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs [get_pins -of_objects $macros -filter "direction == input"]

puts "database $database, $source"
puts [format "%-6s %-6s %-8s %10s  %s" corner check side slack_ps "endpoint"]
set found 0
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach {side option pins} [list from -through $outputs to -to $inputs] {
      set paths [find_timing_paths -path_delay $delay -corner $corner $option $pins -group_path_count 1]
      if {[llength $paths] == 0} {
        fail "no $check path $side an SRAM at the $corner corner"
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[$path slack] < [$worst slack]} {
          set worst $path
        }
      }
      puts [format "%-6s %-6s %-8s %10.1f  %s" $corner $check $side \
        [expr {1e12 * [$worst slack]}] [get_full_name [$worst pin]]]
      incr found
    }
  }
}
puts "macro_slack: $found figures"
