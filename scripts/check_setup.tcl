# Fails when a pattern in the flow's own constraints names nothing. Run inside
# the flow's environment by 'make flow-check', on the placed database unless
# CHECK_DB names another one. The flow's source SDC is read, not the copy that
# the flow writes, because that copy silently drops every name that matched
# nothing. Unconstrained endpoints, placement, macros and supplies are judged
# by the sign-off command's early and placed runs, which CI makes beside it.
source $::env(SCRIPTS_DIR)/util.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set flow_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]

set failures 0
proc verdict {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

if {![file exists $database]} {
  verdict 0 database "$database not found"
  exit 1
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]

# object queries
# Every pattern that the constraints name must find something. The queries
# are wrapped while the file is read, and each pattern is asked again on its
# own, because a list of patterns answers as long as one of them matches.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command flow_$command
  proc $command {args} [string map [list COMMAND $command] {
    global empty_queries
    set found [flow_COMMAND {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] > 0} {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {[llength [flow_COMMAND {*}$options -quiet $pattern]] == 0} {
          lappend empty_queries "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $flow_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename flow_$command $command
}
verdict [expr {[llength $empty_queries] == 0}] "constraint objects" \
  "[llength $empty_queries] patterns match nothing in [file tail $flow_sdc] [lrange $empty_queries 0 3]"

puts [expr {$failures == 0 ? "setup check passed" : "setup check failed: $failures targets missed"}]
exit [expr {$failures == 0 ? 0 : 1}]
