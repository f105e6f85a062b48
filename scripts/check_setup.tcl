# Fails on an unconstrained endpoint, a constraint that names nothing, an
# illegal placement or macro, or a supply pin off its net. Run inside the
# flow's environment by 'make flow-check', on the placed database unless
# CHECK_DB names another one. The flow's source SDC is read, not the copy that
# the flow writes, because that copy silently drops every name that matched
# nothing.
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

# timing setup
# Inputs and outputs without a delay count too, since every port is budgeted.
source $::env(PLATFORM_DIR)/setRC.tcl
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set listed 0
foreach problem $problems {
  set count [expr {[llength $problem] - 1}]
  incr listed $count
  puts "     [lindex $problem 0]"
  foreach object [lrange $problem 1 5] {
    puts "       $object"
  }
}
verdict [expr {[llength $problems] == 0}] "timing setup" \
  "[llength $problems] kinds of problem, $listed objects (unconstrained endpoints, unclocked registers, loops, ports without delay)"

# placement legality
set placement_errors [catch {check_placement -report_file_name $::env(REPORTS_DIR)/check_placement.json} message]
verdict [expr {!$placement_errors}] "legal placement" [expr {$placement_errors ? $message : "check_placement clean"}]

# macros on the manufacturing grid, inside the core, not overlapping
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set off_grid 0
set outside 0
set unfixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    incr off_grid
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {![$inst isFixed]} {
    incr unfixed
  }
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    set ab [$a getBBox]
    set bb [$b getBBox]
    if {$a != $b && min([$ab xMax], [$bb xMax]) > max([$ab xMin], [$bb xMin]) \
          && min([$ab yMax], [$bb yMax]) > max([$ab yMin], [$bb yMin])} {
      incr overlaps
    }
  }
}
verdict [expr {[llength $macros] > 0 && $off_grid == 0 && $outside == 0 && $overlaps == 0 && $unfixed == 0}] \
  "legal macros" "[llength $macros] macros, $off_grid off grid, $outside outside the core, [expr {$overlaps / 2}] overlapping, $unfixed not fixed"

# supply connections
# Every supply pin of every instance is on a supply net, and each supply
# net passes the grid check with its cells and macros attached.
set open_pins 0
set wrong_kind 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      incr open_pins
    } elseif {[$net getSigType] != $type} {
      incr wrong_kind
    }
  }
}
verdict [expr {$open_pins == 0 && $wrong_kind == 0}] "supply pins" \
  "$open_pins supply pins unconnected, $wrong_kind on a net of the other kind"

foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    verdict 0 "grid $name" "net missing"
    continue
  }
  set grid_errors [catch {check_power_grid -net $name -error_file $::env(REPORTS_DIR)/grid_$name.rpt} message]
  verdict [expr {!$grid_errors}] "grid $name" [expr {$grid_errors ? $message : "connected, [llength [$net getITerms]] pins"}]
}

puts [expr {$failures == 0 ? "setup check passed" : "setup check failed: $failures targets missed"}]
exit [expr {$failures == 0 ? 0 : 1}]
