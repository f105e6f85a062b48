# routing cleanup on the routed, filled database (stage 5_4_route_clean)
# Run by 'make flow-route-clean' through the flow's 'run' target, so that the
# flow's environment is set. It reads 5_3_fillcell.odb and writes
# 5_4_route_clean.odb, which the make rule then copies to 5_route.odb for the
# final stages.
#
# The routed ECO's incremental routes can leave violations that the router's
# later iterations do not clear with the wires around them in place: run 24's
# ECO routes left 366 (M2 and M3 mostly, 139 of them against a supply rail),
# and the cleanup route on the existing wires ran its whole schedule without
# clearing one. Every violation names at least one signal net. Here each of
# those nets loses its wires and is routed again from a new global route,
# every other wire staying in place, for up to ROUTE_CLEAN_PASSES passes.
#
# Input: the ECO step's last DRC report, which describes 5_3_fillcell.odb (the
# fillers added after it have no signal pins): 5_3_eco_drc_clean.rpt when the
# cleanup route ran, else 5_3_eco_drc_<last round>.rpt. The ECO step deletes
# the reports of an earlier run before it writes its own. A missing report is
# an error, never read as a clean route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

proc clean_violations {report} {
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# the signal nets that the violations of a report name
proc clean_violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  set records [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)} $text]
  if {[llength $records] / 2 != [clean_violations $report]} {
    utl::error FLW 968 "$report: [clean_violations $report] violations, [expr {[llength $records] / 2}] source lines read."
  }
  foreach {all sources} $records {
    # a plain split: read as a Tcl list, the names would lose their escapes
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}

proc clean_find_net {block name} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

set reports $::env(REPORTS_DIR)
set report $reports/5_3_eco_drc_clean.rpt
if {![file exists $report]} {
  set rounds [lsort -integer [lmap file [glob -nocomplain $reports/5_3_eco_drc_*.rpt] {
    regsub {.*_(\d+)\.rpt$} $file {\1}
  }]]
  set rounds [lsearch -all -inline -regexp $rounds {^\d+$}]
  if {$rounds != {}} {
    set report $reports/5_3_eco_drc_[lindex $rounds end].rpt
  } elseif {[info exists ::env(SKIP_ROUTE_ECO)] && $::env(SKIP_ROUTE_ECO)} {
    # no ECO route: the detailed route's own report
    set report $reports/5_route_drc.rpt
  }
  if {![file exists $report]} {
    utl::error FLW 962 "No DRC report of the ECO step under $reports; the route's state is unknown."
  }
}
set left [clean_violations $report]
utl::info FLW 963 "Routing cleanup: $left violations in $report."

file delete {*}[glob -nocomplain $reports/5_4_route_clean_drc_*.rpt]
set block [ord::get_db_block]
set passes [expr {[info exists ::env(ROUTE_CLEAN_PASSES)] ? $::env(ROUTE_CLEAN_PASSES) : 3}]
set ::env(CLOCK_MIN_ROUTING_LAYER) [expr {[info exists ::env(CLOCK_MIN_ROUTING_LAYER)] ? $::env(CLOCK_MIN_ROUTING_LAYER) : "M6"}]
source $::env(FLOW_DIR)/route_layers.tcl
set log [expr {[info exists ::env(RUN_LOG_NAME_STEM)] && $::env(RUN_LOG_NAME_STEM) != ""
  ? "$::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log" : ""}]

for {set pass 1} {$left > 0 && $pass <= $passes} {incr pass} {
  set names [clean_violation_nets $report]
  global_route -start_incremental
  set destroyed {}
  foreach name $names {
    set net [clean_find_net $block $name]
    if {$net == "NULL"} {
      utl::error FLW 964 "Net $name of $report is not in the database."
    }
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed $name
    }
  }
  utl::info FLW 965 "Routing cleanup pass $pass: wires of [llength $destroyed] nets removed for routing again."
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  set report $reports/5_4_route_clean_drc_$pass.rpt
  set route_args [list -output_drc $report -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  # A pin that loses its access stops the router with DRT-1231, as in the
  # ECO's routes: that cell's nets lose their wires and the route runs again.
  set seen {}
  while {[catch {detailed_route {*}$route_args} message]} {
    set pins {}
    if {$log != "" && [file exists $log]} {
      set file [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $file]]
      close $file
    }
    if {$message != "DRT-1231" || $pins == {}} {
      error $message
    }
    set inst_name [lindex $pins end]
    if {$inst_name in $seen || [llength $seen] >= 4} {
      error "$message on $inst_name after [llength $seen] retries"
    }
    lappend seen $inst_name
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst == "NULL"} {
      error "$message on $inst_name, which is not in the database"
    }
    utl::warn FLW 966 "Routing cleanup pass $pass: DRT-1231 on $inst_name, its nets are routed again."
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {![file exists $report]} {
    utl::error FLW 969 "The router wrote no report $report."
  }
  set left [clean_violations $report]
  utl::info FLW 967 "Routing cleanup pass $pass: $left violations left ($report)."
}
if {$left > 0} {
  utl::warn FLW 970 "Routing cleanup: $left violations left after [expr {$pass - 1}] passes."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_route_clean.odb
