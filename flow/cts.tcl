# dont-use cells first: cts.tcl of the flow marks them only after this hook,
# once the resizer has listed each cell's Vt twins
source $::env(FLOW_DIR)/dont_use.tcl

# clock wire estimate
# The platform estimates every clock wire at 51 ohm/um. The tree is routed
# mostly on M5 (19 ohm/um), so it is sized for that layer.
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/region_legalize.tcl

# macro clock pins
# The tree builder gives macro clock pins a tree of their own, which clocks
# the SRAMs well ahead of the registers and far apart from each other. The
# pins leave the clock while the tree is built. Every SRAM input comes
# straight from a register and needs 50 ps of hold, so each SRAM then gets a
# buffer of its own, fed from the registers' tree three levels above its
# leaves. A clock pin of 25 fF hung on such a net directly skewed the leaves
# below it by up to 70 ps.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::macro_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set ::macro_clock_levels [expr {[info exists ::env(CLOCK_MACRO_LEVELS)] ? $::env(CLOCK_MACRO_LEVELS) : 3}]
# An SRAM behind a cloned clock gate is clocked through a clone of the gate,
# whose delay exceeds a buffer's, the more so at FF (run 30): its clone is
# fed CLOCK_MACRO_GATED_LEVELS levels above the leaves.
set ::macro_gated_levels [expr {[info exists ::env(CLOCK_MACRO_GATED_LEVELS)] ? $::env(CLOCK_MACRO_GATED_LEVELS) : $::macro_clock_levels}]

# With CLOCK_TREE_PLAN = 1 the trees are built from the plan in
# clock_plan.tcl instead of by the tree builder.
set ::clock_tree_plan [expr {[info exists ::env(CLOCK_TREE_PLAN)] && $::env(CLOCK_TREE_PLAN)}]
if {$::clock_tree_plan} {
  source $::env(FLOW_DIR)/clock_plan.tcl
}

# nets of a tree below the root through buffers, each with its depth and
# whether it clocks a register
proc tree_nets {root} {
  set pending [list [[ord::get_db_block] findNet $root] 0]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match BUF* $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend pending [$output getNet] [expr {$depth + 1}]
        }
      } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    lappend found [list $net $depth [expr {$registers > 0}]]
  }
  return $found
}

# the net with a pin nearest to a point, and that distance
proc nearest {nets x y} {
  set best ""
  foreach entry $nets {
    foreach iterm [[lindex $entry 0] getITerms] {
      lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best == "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$entry]
      }
    }
  }
  return $best
}

rename clock_tree_synthesis stock_clock_tree_synthesis

proc clock_tree_synthesis {args} {
  if {$::clock_tree_plan} {
    plan_clock_tree vclk
    plan_clock_tree pm_clk
  } else {
    stock_clock_tree_synthesis {*}$args
  }
  set block [ord::get_db_block]
  set vt [expr {$::clock_tree_plan ? $::plan_vt : "L"}]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
  set count 0
  foreach {iterm root} $::macro_clock_pins {
    set macro [$iterm getInst]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    # An SRAM behind a clock gate that was cloned at the leaves gets a clone
    # of its own in place of the buffer, fed from the port's tree as an
    # ungated SRAM's buffer is.
    set gate ""
    set master $buffer_master
    if {$::clock_tree_plan && [dict exists $::plan_cloned_gates $root]} {
      set gate [dict get $::plan_cloned_gates $root]
      set root [[lindex $gate 4] getName]
      set master [[ord::get_db] findMaster $::plan_clone_cell]
    }
    set nets [tree_nets $root]
    set leaves [lsearch -all -inline -exact -integer -index 2 $nets 1]
    if {[llength $leaves] == 0} {
      utl::error FLW 960 "No leaf of the $root tree for [$macro getName]."
    }
    set leaf_depth [lindex [nearest $leaves $x $y] 2]
    set depth [expr {max(0, $leaf_depth - ($gate == "" ? $::macro_clock_levels : $::macro_gated_levels))}]
    lassign [nearest [lsearch -all -inline -exact -integer -index 1 $nets $depth] $x $y] distance feed

    # buffer (or clone) just outside the macro's pin edge; the name stays
    # macro_clock_buffer_N for both, which the routed balance looks for
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$count]
    set net [odb::dbNet_create $block macro_clock_$count]
    $net setSigType CLOCK
    if {$gate == ""} {
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
    } else {
      lassign $gate gate_name enable test_enable switched
      [$buffer findITerm CLK] connect $feed
      [$buffer findITerm ENA] connect $enable
      [$buffer findITerm SE] connect $test_enable
      [$buffer findITerm GCLK] connect $net
      if {$switched} {
        [$block findGroup switched_cells] addInst $buffer
      }
    }
    $iterm connect $net
    set box [$macro getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set buffer_x [expr {[$box xMin] - 3000 - [$master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + 3000}]
    }
    $buffer setLocation $buffer_x [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 961 "[$macro getName] clocked through [$buffer getName][expr {$gate == "" ? "" : " (a clone of [lindex $gate 0])"}] from [$feed getName]\
      at depth $depth of $leaf_depth, [format %.1f [expr {$distance / 1000.0}]] um away"
    incr count
  }
  if {$::clock_tree_plan && $::plan_balance} {
    plan_balance vclk
  }
}
