# timing ECO on the routed database
# Runs ahead of filler placement on 5_2_route.odb, which stays as it was, so
# the stage can be repeated from the saved route. Setup, hold, slew and
# capacitance are repaired on extracted parasitics, the new and resized cells
# are legalized with every other cell locked, and the nets they touch are
# routed again.
source $::env(FLOW_DIR)/dont_use.tcl
source $::env(FLOW_DIR)/region_legalize.tcl

# The routing cleanup stage (route_clean.tcl) reads this step's last DRC
# report, so the reports of an earlier run go first.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/5_3_eco_drc_*.rpt]

set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
set_propagated_clock [all_clocks]

proc eco_figures {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 971 [format "%s: setup WNS %.1f ps, TNS %.3f ns, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {$hold * 1e12}] $slew $cap]
}

# parasitics
# extract_parasitics drops the router's patches (minimum-area and via
# enclosure fills) from the database it runs on, so each extraction runs in a
# session of its own on a saved copy. One extraction serves both corners,
# which differ only in their cell libraries.
proc eco_parasitics {tag} {
  set db $::env(RESULTS_DIR)/5_3_eco_$tag.odb
  set spef $::env(RESULTS_DIR)/5_3_eco_$tag.spef
  write_db $db
  exec env ECO_EXTRACT_DB=$db ECO_EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -exit \
    $::env(FLOW_DIR)/eco_extract.tcl >& $::env(LOG_DIR)/5_3_eco_extract_$tag.log
  file delete $db
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

eco_parasitics routed
eco_figures "routed"

if {[info exists ::env(SKIP_ROUTE_ECO)] && $::env(SKIP_ROUTE_ECO)} {
  return
}

proc eco_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

# hold top-up
# repair_timing -hold can stop with endpoints still under its margin (run 29
# ended its routed ECO at 0.0 ps, and the sign-off run then read -0.46 ps at
# FF on one input-port path). Each endpoint still under ECO_HOLD_MARGIN_PS
# gets a delay buffer (ECO_HOLD_CELL) in front of its pin, placed at the pin,
# as long as its setup slack stays above ECO_HOLD_SETUP_GUARD_PS; a pin whose
# setup slack is smaller is reported and left. Up to ECO_HOLD_PASSES passes.
proc eco_hold_topup {round} {
  set block [ord::get_db_block]
  set margin $::env(ECO_HOLD_MARGIN_PS)
  set guard $::env(ECO_HOLD_SETUP_GUARD_PS)
  set cell $::env(ECO_HOLD_CELL)
  set added 0
  set left {}
  for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {[dict exists $pins $name]} {
        continue
      }
      dict set pins $name [list $pin [$path_end slack]]
    }
    if {[dict size $pins] == 0} {
      break
    }
    set pass_added 0
    dict for {name item} $pins {
      lassign $item pin hold_slack
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm == ""} {
        # an output port's own hold check
        utl::warn FLW 932 [format "ECO round %d: hold %.1f ps at port %s is left" \
          $round [expr {$hold_slack * 1e12}] $name]
        lappend left $name
        continue
      }
      set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if {$setup_paths == {}} {
        lappend left $name
        continue
      }
      set setup_slack [[lindex $setup_paths 0] slack]
      if {$setup_slack < $guard * 1e-12} {
        utl::warn FLW 959 [format "ECO round %d: hold %.1f ps at %s is left, its setup slack is %.1f ps" \
          $round [expr {$hold_slack * 1e12}] $name [expr {$setup_slack * 1e12}]]
        lappend left $name
        continue
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set buffer_name eco_hold_${round}_$::eco_hold_count
      # insert_buffer appends a number to the names that it is given
      set sta_inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name $buffer_name -net_name eco_hold_net_${round}_$::eco_hold_count]
      incr ::eco_hold_count
      set inst [expr {$sta_inst == "" ? "NULL" : [sta::sta_to_db_inst $sta_inst]}]
      if {$inst == "NULL" || $inst == ""} {
        utl::error FLW 933 "Hold top-up: buffer $buffer_name was not inserted at $name."
      }
      $inst setLocation [expr {int($x)}] [expr {int($y) - int($y) % 270}]
      $inst setPlacementStatus PLACED
      incr pass_added
    }
    incr added $pass_added
    if {$pass_added == 0} {
      break
    }
  }
  utl::info FLW 958 [format "ECO round %d: hold top-up added %d %s buffers; %d endpoints left under the %s ps margin by their setup slack; hold WNS %.1f ps" \
    $round $added $cell [llength [lsort -unique $left]] $margin [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
set ::eco_hold_count 0

proc eco_round {round} {
  set block [ord::get_db_block]
  set before [eco_state]

  # repair
  global_route -start_incremental
  set ::clock_split_moved {}
  set ::clock_leaf_recentre $::env(CLOCK_LEAF_RECENTRE)
  if {$round == 1} {
    source $::env(FLOW_DIR)/clock_split.tcl
    # the planned tree balanced again on the routed extraction
    if {[info exists ::env(CLOCK_TREE_PLAN)] && $::env(CLOCK_TREE_PLAN)
          && [info exists ::env(CLOCK_ECO_BALANCE)] && $::env(CLOCK_ECO_BALANCE)} {
      source $::env(FLOW_DIR)/clock_plan.tcl
      plan_rebalance vclk
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -allow_setup_violations
  eco_hold_topup $round

  # legalization of new, resized and moved cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $before $name] \
          && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
          && $name ni $::clock_split_moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of every net whose pins changed or moved
  set after [eco_state]
  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] == $state} {
      continue
    }
    foreach net_name [lindex $state 2] {
      dict set touched $net_name 1
    }
    if {[dict exists $before $name]} {
      foreach net_name [lindex [dict get $before $name] 2] {
        dict set touched $net_name 1
      }
    }
  }
  # cells that the repair removed
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net_name [lindex $state 2] {
        dict set touched $net_name 1
      }
    }
  }
  # The router chooses pin access jointly for cells that abut in a row, so a
  # new neighbour can change the access of an untouched cell. A routed net on
  # such a cell then stopped the route with DRT-1231 (run 15), so the nets of
  # every abutting group that holds a changed cell are routed again too.
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set neighbours 0
  dict for {y cells} $rows {
    set group {}
    set changed 0
    set last_end -1
    foreach cell [concat [lsort -integer -index 0 $cells] {{-1 -1 {}}}] {
      lassign $cell x_min x_max name
      if {$x_min != $last_end && $group != {}} {
        if {$changed} {
          foreach member $group {
            foreach net_name [lindex [dict get $after $member] 2] {
              if {![dict exists $touched $net_name]} {
                dict set touched $net_name 1
                incr neighbours
              }
            }
          }
        }
        set group {}
        set changed 0
      }
      if {$name == {}} {
        break
      }
      lappend group $name
      if {![dict exists $before $name] || [dict get $before $name] != [dict get $after $name]} {
        set changed 1
      }
      set last_end $x_max
    }
  }
  utl::info FLW 974 "ECO round $round: $neighbours nets of abutting cells added."

  set destroyed 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 972 "ECO round $round: wires of $destroyed nets removed for routing again."

  global_route -end_incremental
  global_connect
  source $::env(FLOW_DIR)/region_supply.tcl

  # routing of the touched nets
  # The router's later iterations only revisit violations that it could not
  # clear before, so the ECO's route stops after ECO_ROUTE_ITERATIONS.
  set_thread_count $::env(ROUTE_THREADS)
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  # A pin that still loses its access stops the router with DRT-1231, whose
  # error names only the message, so the pin is read from the stage's log.
  # Its cell's nets lose their wires and the route runs once more, up to
  # ECO_ROUTE_RETRIES times (run 25 met a second such pin in the retry).
  set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 4}]
  set seen_pins {}
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    set log [open $::env(LOG_DIR)/5_3_fillcell.tmp.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text]
    if {$message != "DRT-1231" || $pins == {} || $attempt >= $retries} {
      error $message
    }
    set inst_name [lindex $pins end]
    if {$inst_name in $seen_pins} {
      error "$message again on $inst_name after its nets were routed again"
    }
    lappend seen_pins $inst_name
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst == "NULL"} {
      error "$message on $inst_name, which is not in the database"
    }
    utl::warn FLW 975 "ECO round $round: DRT-1231 on $inst_name, its nets are routed again (retry [expr {$attempt + 1}] of $retries)."
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  eco_parasitics round$round
  eco_figures "after ECO round $round"
}

# A round that leaves setup or slew open, or hold under its margin
# (ECO_HOLD_MARGIN_PS, which stands for the difference between this
# extraction and the sign-off run's), is followed by another, up to
# ECO_ROUNDS. Run 32 read hold +1.3 ps after its first round, under the
# margin, where a test of hold >= 0 alone stopped.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  eco_round $round
  set ::eco_last_round $round
  if {[sta::worst_slack_cmd max] >= 0 \
        && [sta::worst_slack_cmd min] >= $::env(ECO_HOLD_MARGIN_PS) * 1e-12 \
        && [sta::max_slew_violation_count] == 0} {
    break
  }
  if {$round < $::env(ECO_ROUNDS)} {
    utl::info FLW 904 [format "ECO round %d left setup %.1f ps, hold %.1f ps (margin %s ps) and %d slew violations: one more round" \
      $round [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
      $::env(ECO_HOLD_MARGIN_PS) [sta::max_slew_violation_count]]
  }
}

# violations that the last ECO route left
source $::env(FLOW_DIR)/eco_clean.tcl
if {$::eco_cleaned} {
  eco_parasitics clean
  eco_figures "after the cleanup route"
}
