source $::env(SCRIPTS_DIR)/util.tcl

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : $::env(RESULTS_DIR)}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/$layout.odb"}]

# A built tree leaves a cluster of a few tens of sinks on each leaf net, while
# a clock without a tree drives thousands from its port or a clock gate.
set fanout_limit 64

# The SRAMs are clocked ahead of their registers, so that their inputs meet
# the 50 ps hold of their views without buffers. Each SRAM clock pin must
# arrive no later than the registers' mean and at most 100 ps ahead of it,
# which leaves the read paths more than 40 ps of hold at the SRAM's 218 ps
# clock-to-output, charged 144 ps early.
set macro_ahead_ps 100.0

# budgets at the slow corner as shares of the period (specification, section
# Clock tree); CLOCK_BUDGETS=0 leaves them out and says so
set skew_budget 0.06
set insertion_budget 0.40
set check_budgets [expr {![info exists ::env(CLOCK_BUDGETS)] || $::env(CLOCK_BUDGETS)}]
if {!$check_budgets} {
  puts "NOTE skew and insertion budgets not checked (CLOCK_BUDGETS=0)"
}

set failures 0
proc verdict {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

if {![file exists $database]} {
  verdict 0 database "$database not found"
  exit 1
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
puts "database $database"

set ::clock_tree_built 1
read_sdc $::env(MVPP_ROOT)/flow/flow.sdc

# parasitics
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow != "" || $spef_fast != ""} {
  if {![file exists $spef_slow] || ![file exists $spef_fast]} {
    verdict 0 parasitics "SPEF_SLOW '$spef_slow' and SPEF_FAST '$spef_fast' must both name a file"
    exit 1
  }
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  puts "parasitics from $spef_slow (slow) and $spef_fast (fast)"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) == "global_route"} {
  # a globally routed database: wires estimated along its routes
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {![grt::have_routes]} {
    verdict 0 parasitics "CLOCK_PARASITICS=global_route, but $database holds no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
  puts "parasitics estimated from the global routes"
} else {
  # Clock wires are estimated on M5, as the tree step builds them.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement, clock wires on M5"
}

set_propagated_clock [all_clocks]
sta::worst_slack -max

# Latency of a clock at a pin by corner, in ps, midway between the early and
# late arrival so that the derate drops out. Ideal arrivals are not counted.
proc pin_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set bounds [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> corner name edge]
          || $name != $clock} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge == "^" ? "rise" : "fall"}]]}]
      if {[dict exists $bounds $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $bounds $corner $side]]
      }
      dict set bounds $corner $side $time
    }
    $paths finish
  }
  set latency [dict create]
  dict for {corner sides} $bounds {
    if {[dict size $sides] == 2} {
      dict set latency $corner [expr {1e12 * ([dict get $sides min] + [dict get $sides max]) / 2}]
    }
  }
  return $latency
}

# Clock nets below a port through buffers, inverters and clock gates, with the
# buffers and inverters above each register clock pin. The database escapes
# brackets in names and the timer does not, so pins are keyed without escapes.
proc trace_clock {bterm} {
  set pending [list [list [$bterm getNet] 0]]
  set seen [dict create]
  set fanouts [dict create]
  set levels [dict create]
  set others 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net depth
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        set step [expr {[string match ICG* $master] ? 0 : 1}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] [expr {$depth + $step}]]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] == "CLK"} {
        dict set levels [string map {\\ {}} "[$inst getName]/CLK"] $depth
      } elseif {![[$inst getMaster] isBlock]} {
        incr others
      }
    }
    dict set fanouts [$net getName] $loads
  }
  return [list $fanouts $levels $others]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
set macro_pins {}
foreach inst $macros {
  set pin [get_pins -quiet "[$inst getName]/clk"]
  if {[llength $pin] != 1} {
    verdict 0 "macro clock" "no clock pin found on [$inst getName]"
    continue
  }
  lappend macro_pins $pin
}
set clocked_macros [dict create]

puts [format "%-7s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps skew_ps]
foreach clock {vclk pm_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    verdict 0 "clock $clock" "not defined by the constraints"
    continue
  }
  set period_ps [expr {1e12 * [[sta::find_clock $clock] period]}]

  # tree structure
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [$block findBTerm [get_full_name $source]]
  lassign [trace_clock $bterm] fanouts levels others
  set widest ""
  set widest_fanout 0
  dict for {net fanout} $fanouts {
    if {$fanout > $widest_fanout} {
      set widest $net
      set widest_fanout $fanout
    }
  }

  # registers and macros with their latencies
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[$pin instance] cell] name] ni $macro_masters} {
      lappend registers $pin
    }
  }
  set ideal 0
  set untraced 0
  foreach pin $registers {
    set name [get_full_name $pin]
    if {![dict exists $levels $name]} {
      incr untraced
    } elseif {[dict get $levels $name] == 0} {
      incr ideal
    }
  }
  verdict [expr {[llength $registers] > 0 && $widest_fanout <= $fanout_limit && $ideal == 0 && $untraced == 0}] \
    "tree $clock" \
    "[llength $registers] register clock pins, $ideal without a buffer above them, $untraced not traced from [get_full_name $source],\
     widest net $widest with $widest_fanout sinks (limit $fanout_limit), $others other loads"

  set register_latency [dict create]
  set missing 0
  foreach pin $registers {
    set latency [pin_latency $pin $clock]
    if {[dict size $latency] < 2} {
      incr missing
    }
    dict for {corner time} $latency {
      dict lappend register_latency $corner $time
    }
  }
  set macro_latency [dict create]
  set offsets [dict create]
  foreach pin $macro_pins {
    set latency [pin_latency $pin $clock]
    if {[dict size $latency] > 0} {
      dict set clocked_macros [get_full_name $pin] $clock
    }
    dict for {corner time} $latency {
      dict lappend macro_latency $corner [list [get_full_name $pin] $time]
    }
  }
  verdict [expr {$missing == 0}] "arrival $clock" "$missing register clock pins without a propagated arrival at both corners"

  foreach corner {slow fast} {
    if {![dict exists $register_latency $corner]} {
      verdict 0 "latency $clock" "no register reached at the $corner corner"
      continue
    }
    set times [dict get $register_latency $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-7s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner registers \
      [llength $times] $low $mean $high [expr {$high - $low}]]
    if {$corner == "slow" && $check_budgets} {
      set skew_limit [expr {$skew_budget * $period_ps}]
      set insertion_limit [expr {$insertion_budget * $period_ps}]
      verdict [expr {$high - $low <= $skew_limit}] "skew $clock" \
        [format "register arrival %.1f to %.1f ps at SS, skew %.1f ps (budget %.1f ps)" \
          $low $high [expr {$high - $low}] $skew_limit]
      verdict [expr {$high <= $insertion_limit}] "insertion $clock" \
        [format "latest register arrival %.1f ps at SS (budget %.1f ps)" $high $insertion_limit]
    }
    if {![dict exists $macro_latency $corner]} {
      continue
    }

    set macro_times {}
    foreach item [dict get $macro_latency $corner] {
      lassign $item name time
      lappend macro_times $time
      dict set offsets $name $corner [expr {$time - $mean}]
    }
    set macro_low [tcl::mathfunc::min {*}$macro_times]
    set macro_high [tcl::mathfunc::max {*}$macro_times]
    puts [format "%-7s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner macros \
      [llength $macro_times] $macro_low [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}] \
      $macro_high [expr {$macro_high - $macro_low}]]
  }

  # macros against the registers' mean
  dict for {name corners} $offsets {
    set ok [expr {[dict size $corners] == 2}]
    set detail {}
    dict for {corner offset} $corners {
      set ok [expr {$ok && $offset <= 0.0 && $offset >= -$macro_ahead_ps}]
      lappend detail [format "%s %+.1f ps" $corner $offset]
    }
    verdict $ok "macro $clock" [format "%s: %s from the registers' mean (bound 0 to -%.1f ps)" \
      $name [join $detail {, }] $macro_ahead_ps]
  }
}

set unclocked [expr {[llength $macro_pins] - [dict size $clocked_macros]}]
verdict [expr {[llength $macros] > 0 && $unclocked == 0}] "macro clocks" \
  "[llength $macros] macros, $unclocked clock pins reached by no clock"

puts [expr {$failures == 0 ? "clock tree check passed" : "clock tree check failed: $failures targets missed"}]
exit [expr {$failures == 0 ? 0 : 1}]
