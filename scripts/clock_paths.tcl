# Where the clock arrival of vclk's registers builds up (a design aid, not a
# check). For each register on vclk it walks the tree from the clock pin up to
# the port and reads, at the slow corner, the latency at each cell's clock
# input, midway between the early and late arrival as the clock script reads
# it. The delay of the balance pads (clkplan_*pad_*) is the latency gained
# across each pad, so that arrival less pads is the branch's own latency.
# It prints, for the registers behind a clock gate and for the others, the
# latest, the 99th percentile and the median of that own latency, and the
# chain of the latest branch of each kind, cell by cell.
#
# Parasitics: CLOCK_PARASITICS=global_route estimates them from the global
# routes, SPEF_SLOW reads a SPEF; otherwise placement, clock wires on M5.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : $::env(RESULTS_DIR)}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set clock [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "vclk"}]
read_db $results/$layout.odb
set ::clock_tree_built 1
read_sdc $::env(MVPP_ROOT)/flow/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) != ""} {
  read_spef -corner slow $::env(SPEF_SLOW)
  puts "parasitics from $::env(SPEF_SLOW)"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) == "global_route"} {
  if {![grt::have_routes]} {
    puts "ERROR $results/$layout.odb holds no global routes"
    exit 1
  }
  estimate_parasitics -global_routing
  puts "parasitics estimated from the global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement, clock wires on M5"
}
set_propagated_clock [all_clocks]
sta::worst_slack -max

# slow-corner latency of the clock at a pin, midway between early and late
set ::latency_cache [dict create]
proc latency {name} {
  if {[dict exists $::latency_cache $name]} {
    return [dict get $::latency_cache $name]
  }
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    puts "ERROR no timing pin $name"
    exit 1
  }
  set vertex [lindex [$pin vertices] 0]
  set bounds [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name_clk] || $name_clk != $::clock} {
        continue
      }
      set time [expr {1e12 * [$path arrival]}]
      if {[dict exists $bounds $side]} {
        set time [tcl::mathfunc::$side $time [dict get $bounds $side]]
      }
      dict set bounds $side $time
    }
    $paths finish
  }
  if {[dict size $bounds] != 2} {
    puts "ERROR no propagated $::clock arrival at $name"
    exit 1
  }
  set value [expr {([dict get $bounds min] + [dict get $bounds max]) / 2}]
  dict set ::latency_cache $name $value
  return $value
}

# cells from the port down to a register: {instance master input-pin latency x y};
# empty when the register is not below the clock's trunk
proc chain {inst} {
  set drivers {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set drivers [linsert $drivers 0 [list $driver $master $input]]
    set iterm [$driver findITerm $input]
  }
  if {![string match "clkplan_[string map {_ {}} $::clock]_trunk" [[lindex $drivers 0 0] getName]]} {
    return {}
  }
  set cells {}
  foreach item $drivers {
    lassign $item driver master input
    lassign [$driver getLocation] x y
    lappend cells [list [$driver getName] $master [latency "[$driver getName]/$input"] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $cells
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set cells [chain $inst]
  if {[llength $cells] == 0} {
    continue
  }
  set arrival [latency "[$inst getName]/CLK"]
  set gated 0
  set pads 0.0
  set count [llength $cells]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $cells $k] name master input
    if {[string match ICG* $master]} {
      set gated 1
    }
    if {[string match clkplan_*pad_* $name]} {
      set next [expr {$k + 1 < $count ? [lindex $cells [expr {$k + 1}] 2] : $arrival}]
      set pads [expr {$pads + $next - $input}]
    }
  }
  lappend rows [list [expr {$arrival - $pads}] $gated $arrival [$inst getName] $cells]
}
puts "database $results/$layout.odb, clock $clock, [llength $rows] registers below its trunk"
foreach gated {0 1} {
  set part {}
  foreach row $rows {
    if {[lindex $row 1] == $gated} {
      lappend part $row
    }
  }
  set part [lsort -real -index 0 -decreasing $part]
  set kind [expr {$gated ? "behind a clock gate" : "without a clock gate"}]
  if {[llength $part] == 0} {
    puts "registers $kind: none"
    continue
  }
  set arrivals [lsort -real [lmap row $part {lindex $row 2}]]
  puts [format "registers %s: %d; latency %.1f to %.1f ps; less pads: latest %.1f, 99th percentile %.1f, median %.1f, earliest %.1f ps" \
    $kind [llength $part] [lindex $arrivals 0] [lindex $arrivals end] [lindex $part 0 0] \
    [lindex $part [expr {[llength $part] / 100}] 0] [lindex $part [expr {[llength $part] / 2}] 0] [lindex $part end 0]]
  lassign [lindex $part 0] own _ arrival name cells
  puts [format "  latest branch less pads: %s, %.1f ps (%.1f ps with pads)" $name $own $arrival]
  set previous ""
  foreach cell $cells {
    lassign $cell cname master input x y
    set step [expr {$previous == "" ? "" : [format " (+%.1f)" [expr {$input - $previous}]]}]
    puts [format "    %-48s %-22s at (%.1f, %.1f) input %.1f ps%s" $cname $master $x $y $input $step]
    set previous $input
  }
  puts [format "    %-48s register clock pin %.1f ps (+%.1f)" $name $arrival [expr {$arrival - $previous}]]
}
