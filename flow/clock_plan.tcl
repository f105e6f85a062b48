# planned clock tree
# Builds vclk's tree from a plan in place of the tree builder (CTS step,
# CLOCK_TREE_PLAN = 1):
#
#   trunk     one BUFx24 at the port, driving the H-tree's root
#   H-tree    BUFx24 nodes at the centres of the core (level 0) and of its
#             quarters (1), sixteenths (2) and 64ths (3, the taps, 28 x 28 um
#             tiles); each node drives the four of the level below
#   leaves    the registers on the port, cut by bisection into clusters of
#             at most CLOCK_PLAN_LEAF_SINKS spanning at most
#             CLOCK_PLAN_LEAF_SPAN_UM, each with a BUFx12 at its centre fed
#             by the tap of its tile
#   clones    with CLOCK_PLAN_GATE_LEAVES = 1 (the default), each clock gate
#             is cloned at the leaves instead: a clone for each leaf cluster
#             of its registers, in the leaf buffer's place, fed by the tap
#             (plan_gate_clones); the gate description below is then unused
#   gates     each clock gate is sized up to CLOCK_PLAN_GATE_CELL and drives
#             its own leaves: directly when they lie in one tap tile, else
#             through one BUFx12 in each tile; the gate moves to the centre
#             of what it drives and hangs, through a driver of its own at its
#             level, where the port's registers have the same number of
#             stages below them, less CLOCK_PLAN_GATE_LIFT levels (0 by
#             default; a level-0 driver is fed by the trunk's net and serves
#             one quadrant). The gate's own delay and its longer wires make
#             the gated leaves 50 to 100 ps later than the port's (run 22's
#             tree step), but a lift of 1 made the tree later still (probe
#             p10 on run 22's placement: the trunk's net then also drives
#             the quadrants' gate drivers over long wires), so it is off
#   balance   the leaves are then delayed to the latest by chains of small
#             buffers (plan_balance below)
#
# Every register on the port is thus six cells below the port: trunk, three
# H-tree levels and a tap, and a leaf; a gated register has the trunk, the
# H-tree levels above its gate's driver, the driver, the gate, a tile buffer
# when its gate spans several tiles, and a leaf (five cells when lifted). Buffers stand at their planned points, moved out of the macros
# and, when always-on, out of the fence; buffers of the switched region join
# its group. The flow's legalization places them on rows afterwards.
#
# CLOCK_PLAN_TAP_LEAVES = 0 puts one more level of buffers between the taps
# and the port's leaves (seven stages); it was the plan's first form and is
# kept for the record in the run notes.

set ::plan_leaf_sinks [expr {[info exists ::env(CLOCK_PLAN_LEAF_SINKS)] ? $::env(CLOCK_PLAN_LEAF_SINKS) : 30}]
set ::plan_leaf_span [expr {[info exists ::env(CLOCK_PLAN_LEAF_SPAN_UM)] ? $::env(CLOCK_PLAN_LEAF_SPAN_UM) : 20}]
set ::plan_fanout [expr {[info exists ::env(CLOCK_PLAN_FANOUT)] ? $::env(CLOCK_PLAN_FANOUT) : 10}]
# H-tree level of the taps: 3 gives 28 um tiles; 2 (56 um tiles) takes one
# buffer stage out of every branch
set ::plan_tap_level [expr {[info exists ::env(CLOCK_PLAN_TAP_LEVEL)] ? $::env(CLOCK_PLAN_TAP_LEVEL) : 3}]
set ::plan_tap_leaves [expr {[info exists ::env(CLOCK_PLAN_TAP_LEAVES)] ? $::env(CLOCK_PLAN_TAP_LEAVES) : 1}]
# Vt flavour of every cell of the planned tree (L for LVT, SL for SLVT): the
# buffers, the clock gates and their clones, the pads and the SRAMs' clock
# buffers (cts.tcl). The flow keeps SLVT out of synthesis and repair
# (DONT_USE_CELLS), so SLVT cells come only from here.
set ::plan_vt [expr {[info exists ::env(CLOCK_PLAN_VT)] ? $::env(CLOCK_PLAN_VT) : "L"}]
set ::plan_gate_cell [expr {[info exists ::env(CLOCK_PLAN_GATE_CELL)] ? $::env(CLOCK_PLAN_GATE_CELL) : "ICGx8DC_ASAP7_75t_$::plan_vt"}]
# cell of a gate's leaf clones (and of the gate itself once cloned): a clone
# drives one leaf cluster, so it need not be the gate's own size
set ::plan_clone_cell [expr {[info exists ::env(CLOCK_PLAN_CLONE_CELL)] && $::env(CLOCK_PLAN_CLONE_CELL) != "" ? "$::env(CLOCK_PLAN_CLONE_CELL)_ASAP7_75t_$::plan_vt" : $::plan_gate_cell}]
# 1 clones each clock gate at the leaves: every leaf cluster of a gate's
# registers gets a clone of the gate in place of its leaf buffer, fed by its
# tile's tap as an ungated leaf is (plan_gate_clones below)
set ::plan_gate_leaves [expr {[info exists ::env(CLOCK_PLAN_GATE_LEAVES)] ? $::env(CLOCK_PLAN_GATE_LEAVES) : 0}]
set ::plan_cloned_gates [dict create]
# most loads on one tap: a tap tile with more (its leaf buffers and gate
# clones) gets further tap buffers beside its own, each fed by the same
# H-tree node and driving one group of them (plan_split_level); 0 keeps one
# tap to a tile
set ::plan_tap_loads [expr {[info exists ::env(CLOCK_PLAN_TAP_LOADS)] ? $::env(CLOCK_PLAN_TAP_LOADS) : 0}]
set ::plan_node_loads [split [expr {[info exists ::env(CLOCK_PLAN_NODE_LOADS)] ? $::env(CLOCK_PLAN_NODE_LOADS) : ""}] ,]
set ::plan_gate_lift [expr {[info exists ::env(CLOCK_PLAN_GATE_LIFT)] ? $::env(CLOCK_PLAN_GATE_LIFT) : 0}]
set ::plan_eco_balance [expr {[info exists ::env(CLOCK_ECO_BALANCE)] ? $::env(CLOCK_ECO_BALANCE) : 1}]
set ::plan_macro_ahead [expr {[info exists ::env(CLOCK_PLAN_MACRO_AHEAD_PS)] ? $::env(CLOCK_PLAN_MACRO_AHEAD_PS) : 85.0}]
# least lead of an SRAM clock pin over the registers' mean at the slow corner
# in the routed balance (plan_rebalance); 0 leaves late SRAMs as they are
set ::plan_macro_lead [expr {[info exists ::env(CLOCK_PLAN_MACRO_LEAD_PS)] ? $::env(CLOCK_PLAN_MACRO_LEAD_PS) : 0.0}]
set ::plan_gate_move [expr {[info exists ::env(CLOCK_PLAN_GATE_MOVE)] ? $::env(CLOCK_PLAN_GATE_MOVE) : 1}]
set ::plan_pad_cell [expr {[info exists ::env(CLOCK_PLAN_PAD_CELL)] ? $::env(CLOCK_PLAN_PAD_CELL) : "BUFx4_ASAP7_75t_$::plan_vt"}]
# a pad's delay at the slow corner before the routed balance measures it:
# BUFx4 into a few fF is about 31 ps at LVT and 26 ps at SLVT (the slow
# Liberty tables)
set ::plan_pad_ps [expr {[info exists ::env(CLOCK_PLAN_PAD_PS)] ? $::env(CLOCK_PLAN_PAD_PS) : ($::plan_vt eq "SL" ? 26.0 : 31.0)}]
set ::plan_balance [expr {[info exists ::env(CLOCK_PLAN_BALANCE)] ? $::env(CLOCK_PLAN_BALANCE) : 1}]
# The balance pads each leaf up to within this window below the latest leaf
# rather than to the latest itself: the skew budget is a spread, and every
# pad costs clock power (0 pads every leaf to the latest).
set ::plan_window [expr {[info exists ::env(CLOCK_PLAN_BALANCE_WINDOW_PS)] ? $::env(CLOCK_PLAN_BALANCE_WINDOW_PS) : 0.0}]
set ::plan_ndr [expr {[info exists ::env(CLOCK_PLAN_NDR)] ? $::env(CLOCK_PLAN_NDR) : 1}]
# where plan_rebalance runs: the routed ECO by default, the global route's
# estimate with CLOCK_GRT_BALANCE (clock_grt_balance.tcl)
if {![info exists ::plan_parasitics]} {
  set ::plan_parasitics "the routed extraction"
  set ::plan_pad_prefix clkplan_eco_pad
}
set ::plan_branch_add [expr {[info exists ::env(CLOCK_BRANCH_PADS_ADD)] ? $::env(CLOCK_BRANCH_PADS_ADD) : 0}]
set ::plan_branch_span [expr {[info exists ::env(CLOCK_PLAN_BRANCH_SPAN_UM)] ? $::env(CLOCK_PLAN_BRANCH_SPAN_UM) : 60}]
# buffers of levels 1 and 2 drive registers and short branches; the levels
# above and the trunk drive wires of 40 um and more
set ::plan_small BUFx12_ASAP7_75t_$::plan_vt
set ::plan_small_levels [expr {[info exists ::env(CLOCK_PLAN_SMALL_LEVELS)] ? $::env(CLOCK_PLAN_SMALL_LEVELS) : 2}]
set ::plan_large BUFx24_ASAP7_75t_$::plan_vt
# the taps (H-tree level CLOCK_PLAN_TAP_LEVEL) and their copies drive at
# most CLOCK_PLAN_TAP_LOADS clones and leaf buffers within one tile
set ::plan_tap_cell [expr {[info exists ::env(CLOCK_PLAN_TAP_CELL)] && $::env(CLOCK_PLAN_TAP_CELL) != "" ? "$::env(CLOCK_PLAN_TAP_CELL)_ASAP7_75t_$::plan_vt" : $::plan_large}]
set ::plan_count 0

# bisection of items {x y payload} along the longer side at the median,
# until each part has at most max_count items and spans at most max_span
# (dbu, width or height)
proc plan_split {items max_count max_span} {
  set count [llength $items]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= $max_count && max($width, $height) <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {$count / 2 - 1}]
  return [concat [plan_split [lrange $sorted 0 $half] $max_count $max_span] \
    [plan_split [lrange $sorted $half+1 end] $max_count $max_span]]
}

# a point moved out of every macro (with a halo) and, for an always-on
# buffer, out of the fence, or for a switched one into it: the nearest free
# point on rings of 1 um steps around it; the result lies inside the core
proc plan_blocked {x y switched} {
  lassign $::plan_core cx0 cy0 cx1 cy1
  if {$x < $cx0 + 1000 || $x > $cx1 - 3000 || $y < $cy0 + 1000 || $y > $cy1 - 2000} {
    return 1
  }
  foreach box $::plan_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 2000 && $x < $x1 + 2000 && $y > $y0 - 2000 && $y < $y1 + 2000} {
      return 1
    }
  }
  if {$::plan_fence != ""} {
    lassign $::plan_fence x0 y0 x1 y1
    if {$switched} {
      return [expr {!($x > $x0 + 2000 && $x < $x1 - 2000 && $y > $y0 + 2000 && $y < $y1 - 2000)}]
    }
    return [expr {$x > $x0 - 3000 && $x < $x1 + 3000 && $y > $y0 - 3000 && $y < $y1 + 3000}]
  }
  return 0
}

proc plan_point {x y switched} {
  if {![plan_blocked $x $y $switched]} {
    return [list $x $y]
  }
  for {set r 1} {$r <= 120} {incr r} {
    set step [expr {$r * 1000}]
    set best ""
    for {set i [expr {-$r}]} {$i <= $r} {incr i} {
      set d [expr {$i * 1000}]
      foreach {px py} [list [expr {$x + $d}] [expr {$y - $step}] [expr {$x + $d}] [expr {$y + $step}] \
                              [expr {$x - $step}] [expr {$y + $d}] [expr {$x + $step}] [expr {$y + $d}]] {
        if {![plan_blocked $px $py $switched]} {
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best == "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
    if {$best != ""} {
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 986 "No free point for a clock buffer within 120 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])."
}

# one buffer at the centre of a group of nodes {x y iterm}, driving their
# input pins; returns the new node {x y input-iterm}
proc plan_buffer {nodes level switched tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$level <= $::plan_small_levels ? $::plan_small : $::plan_large}]]
  set x 0
  set y 0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  set count [llength $nodes]
  lassign [plan_point [expr {$x / $count}] [expr {$y / $count}] $switched] x y
  set name "clkplan_${tag}_l${level}_$::plan_count"
  incr ::plan_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach node $nodes {
    set iterm [lindex $node 2]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  if {$switched} {
    $::plan_group addInst $inst
  }
  return [list $x $y [$inst findITerm A]]
}

# levels over a list of nodes until at most top_count are left; returns
# those nodes and their level
proc plan_levels {nodes level switched tag top_count} {
  while {[llength $nodes] > $top_count} {
    set span [expr {$level == 1 ? $::plan_branch_span * $::plan_dbu : 1e12}]
    set groups [plan_split $nodes $::plan_fanout $span]
    incr level
    set nodes [lmap group $groups {plan_buffer $group $level $switched $tag}]
  }
  return [list $nodes $level]
}

proc plan_is_register {iterm} {
  return [expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
    && [[$iterm getMTerm] getName] == "CLK"}]
}

proc plan_switched {inst} {
  set group [$inst getGroup]
  return [expr {$group != "NULL" && [$group getName] == "switched_cells"}]
}

# leaf buffers of one net's registers, split by supply group; returns the
# leaf nodes of each group as {switched nodes}
proc plan_leaves {iterms tag} {
  set by_group [dict create 0 {} 1 {}]
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    dict lappend by_group [plan_switched [$iterm getInst]] [list [expr {int($x)}] [expr {int($y)}] $iterm]
  }
  set result {}
  dict for {switched sinks} $by_group {
    if {[llength $sinks] == 0} {
      continue
    }
    set clusters [plan_split $sinks $::plan_leaf_sinks [expr {$::plan_leaf_span * $::plan_dbu}]]
    lappend result $switched [lmap cluster $clusters {plan_buffer $cluster 1 $switched $tag}]
  }
  return $result
}

# an H-tree node: level 0 is the centre of the core, and each level splits
# every tile of the level above into four; a node stands at its tile's centre
# (moved out of macros and the fence) and is built, with the nodes above it,
# when something first hangs on it
proc plan_htree_node {level ix iy} {
  set key "$level $ix $iy"
  if {[dict exists $::plan_htree $key]} {
    return [dict get $::plan_htree $key]
  }
  lassign $::plan_core x0 y0 x1 y1
  set tiles [expr {1 << $level}]
  set x [expr {int($x0 + ($ix + 0.5) * ($x1 - $x0) / $tiles)}]
  set y [expr {int($y0 + ($iy + 0.5) * ($y1 - $y0) / $tiles)}]
  lassign [plan_point $x $y 0] x y
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$level == $::plan_tap_level ? $::plan_tap_cell : $::plan_large}]]
  set name "clkplan_$::plan_tag\_h${level}_${ix}_$iy"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  if {$level == 0} {
    [$inst findITerm A] connect $::plan_trunk_net
  } else {
    [$inst findITerm A] connect [plan_htree_node [expr {$level - 1}] [expr {$ix / 2}] [expr {$iy / 2}]]
  }
  dict set ::plan_htree $key $net
  return $net
}

# the tile of a level that holds a point
proc plan_tile {level x y} {
  lassign $::plan_core x0 y0 x1 y1
  set tiles [expr {1 << $level}]
  set ix [expr {min($tiles - 1, max(0, int(($x - $x0) * $tiles / ($x1 - $x0))))}]
  set iy [expr {min($tiles - 1, max(0, int(($y - $y0) * $tiles / ($y1 - $y0))))}]
  return "$ix $iy"
}

# the H-tree node of a level whose tile holds a point
proc plan_htree_at {level x y} {
  lassign $::plan_core x0 y0 x1 y1
  set tiles [expr {1 << $level}]
  set ix [expr {min($tiles - 1, max(0, int(($x - $x0) * $tiles / ($x1 - $x0))))}]
  set iy [expr {min($tiles - 1, max(0, int(($y - $y0) * $tiles / ($y1 - $y0))))}]
  return [plan_htree_node $level $ix $iy]
}

# clock gate clones at the leaves
# The gate's registers are cut into leaf clusters as the port's are. Each
# cluster gets a clone of the gate (the gate itself for the first) at the
# cluster's centre, with the gate's enable and test enable, and the clone's
# clock input on the tap of the cluster's tile, so that a gated register has
# the same stages above it as an ungated one: trunk, three H-tree levels, the
# tap and the clone. The enable becomes an ordinary data net to every clone,
# timed by the clones' setup checks. Clones of a switched gate join the
# switched group. The gate's output net keeps the first cluster, and
# ::plan_cloned_gates records the gate for the SRAM clocks of cts.tcl.
proc plan_gate_clones {gate sinks switched tap_level clock_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::plan_clone_cell]
  set gate_net [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  if {$enable == "NULL" || $test_enable == "NULL"} {
    utl::error FLW 984 "Clock gate [$gate getName] has an unconnected enable or test enable."
  }
  dict set ::plan_cloned_gates [$gate_net getName] \
    [list [$gate getName] $enable $test_enable $switched $clock_net]
  set items {}
  foreach iterm $sinks {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend items [list [expr {int($x)}] [expr {int($y)}] $iterm]
  }
  set clusters [plan_split $items $::plan_leaf_sinks [expr {$::plan_leaf_span * $::plan_dbu}]]
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach item $cluster {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    lassign [plan_point [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}] $switched] x y
    if {$index == 0} {
      set clone $gate
      if {[[$gate getMaster] getName] != $::plan_clone_cell} {
        $gate swapMaster $master
      }
      set net $gate_net
      [$gate findITerm CLK] disconnect
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_leaf$index"]
      set net [odb::dbNet_create $block "clkplan_gate_leaf_${::plan_count}_net"]
      incr ::plan_count
      $net setSigType CLOCK
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      [$clone findITerm GCLK] connect $net
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      if {$switched} {
        $::plan_group addInst $clone
      }
    }
    [$clone findITerm CLK] connect [plan_htree_at $tap_level $x $y]
    $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $y % 270}]
    $clone setPlacementStatus PLACED
    incr index
  }
  return [llength $clusters]
}

# H-tree nodes split by load
# A clock gate's clone has a clock pin of 5.7 fF, against 1.2 fF for a leaf
# buffer, so with the clones on the taps a tap drives several times the
# load of a tap with leaf buffers only. Each tap's loads are cut by bisection
# into groups of at most CLOCK_PLAN_TAP_LOADS; the tap keeps the first group
# and moves to its centre, and every other group gets a tap buffer of its
# own at its centre, fed by the tap's own H-tree node, so no register gains
# a stage. Above the taps, CLOCK_PLAN_NODE_LOADS gives the most loads of a
# node at levels 0, 1, ... as a comma-separated list (0 or none: no split): a node of the core's centre
# drives four wires of about 110 um to the quarters' nodes, and copies of it
# at its own place, each driving some of those wires, share that load.
proc plan_split_level {level max_loads at_centre} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$level == $::plan_tap_level ? $::plan_tap_cell : $::plan_large}]]
  set added 0
  dict for {key net} $::plan_htree {
    if {[lindex $key 0] != $level} {
      continue
    }
    set driver ""
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend items [list [expr {int($x)}] [expr {int($y)}] $iterm]
      }
    }
    if {[llength $items] <= $max_loads} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    set index 0
    foreach group [plan_split $items $max_loads 1e12] {
      if {$at_centre} {
        set x 0
        set y 0
        foreach item $group {
          set x [expr {$x + [lindex $item 0]}]
          set y [expr {$y + [lindex $item 1]}]
        }
        lassign [plan_point [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] 0] x y
        set x [expr {$x - [$master getWidth] / 2}]
      }
      if {$index == 0} {
        set copy $driver
      } else {
        set copy [odb::dbInst_create $block $master "[$driver getName]_s$index"]
        set out [odb::dbNet_create $block "[$driver getName]_s${index}_net"]
        $out setSigType CLOCK
        if {$level < $::plan_tap_level} {
          lappend ::plan_wide_nets $out
        }
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $out
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $out
        }
        incr added
      }
      $copy setLocation $x [expr {$y - $y % 270}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  return $added
}

proc plan_clock_tree {port_name} {
  set block [ord::get_db_block]
  set ::plan_dbu [$block getDbUnitsPerMicron]
  set ::plan_group [$block findGroup switched_cells]
  set ::plan_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::plan_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::plan_fence ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set ::plan_fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set ::plan_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  set bterm [$block findBTerm $port_name]
  set root_net [$bterm getNet]
  set tag [string map {_ {}} $port_name]
  set ::plan_tag $tag
  set ::plan_htree [dict create]
  set ::plan_wide_nets {}

  # the port's loads: registers and clock gates
  set registers {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[plan_is_register $iterm]} {
      lappend registers $iterm
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] == "CLK"} {
      lappend gates [$iterm getInst]
    } else {
      utl::error FLW 980 "Clock $port_name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which the planned tree does not handle."
    }
  }

  # trunk buffer at the port
  set master [[ord::get_db] findMaster $::plan_large]
  set trunk [odb::dbInst_create $block $master "clkplan_${tag}_trunk"]
  set ::plan_trunk_net [odb::dbNet_create $block "clkplan_${tag}_trunk_net"]
  $::plan_trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $::plan_trunk_net
  set box [$bterm getBBox]
  lassign [plan_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] + 1000}] 0] x y
  $trunk setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $y % 270}]
  $trunk setPlacementStatus PLACED
  $root_net setSigType CLOCK

  set htree [expr {[llength $registers] + [llength $gates] > 200}]
  if {!$htree} {
    # a small clock: its leaves, levels above them, and the trunk
    set nodes {}
    foreach {switched leaves} [plan_leaves $registers $tag] {
      set nodes [concat $nodes $leaves]
    }
    lassign [plan_levels $nodes 1 0 $tag 1] tops level
    set iterm [lindex $tops 0 2]
    $iterm disconnect
    $iterm connect $::plan_trunk_net
    [$trunk findITerm A] connect $root_net
    utl::info FLW 983 "Planned tree of $port_name: [llength $registers] registers,\
      [expr {$level + 1}] buffer stages from the trunk to the registers."
    return
  }

  # Registers on the port: leaves, then level-2 buffers over the leaves of
  # each tap's tile, each fed by that tap (H-tree level 3).
  set tap_level $::plan_tap_level
  set by_tile [dict create]
  foreach {switched leaves} [plan_leaves $registers $tag] {
    foreach leaf $leaves {
      lassign $leaf x y
      dict lappend by_tile [plan_htree_at $tap_level $x $y] $leaf
    }
  }
  set level2 0
  dict for {tap leaves} $by_tile {
    if {$::plan_tap_leaves} {
      foreach leaf $leaves {
        set iterm [lindex $leaf 2]
        $iterm disconnect
        $iterm connect $tap
      }
      continue
    }
    foreach group [plan_split $leaves $::plan_fanout [expr {$::plan_branch_span * $::plan_dbu}]] {
      set node [plan_buffer $group 2 0 $tag]
      [lindex $node 2] connect $tap
      incr level2
    }
  }
  set below_tap [expr {$::plan_tap_leaves ? 1 : 2}]

  # A register below a tap's output is below_tap stages away and each
  # H-tree level above adds one, so a gate whose own subtree has d levels
  # (the gate not counted) hangs on level tap_level + below_tap - (d + 1).
  set attached {}
  set clones 0
  set gate_drivers [dict create]
  foreach gate $gates {
    set out [$gate findITerm GCLK]
    set gate_net [$out getNet]
    set sinks {}
    foreach iterm [$gate_net getITerms] {
      if {$iterm == $out} {
        continue
      }
      if {![plan_is_register $iterm]} {
        utl::error FLW 981 "Clock gate [$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which the planned tree does not handle."
      }
      lappend sinks $iterm
    }
    set switched [plan_switched $gate]
    foreach iterm $sinks {
      if {[plan_switched [$iterm getInst]] != $switched} {
        utl::error FLW 982 "Clock gate [$gate getName] drives registers of the other supply."
      }
    }
    if {$::plan_gate_leaves} {
      set count [plan_gate_clones $gate $sinks $switched $tap_level $root_net]
      lappend attached "[$gate getName]:$count"
      incr clones $count
      continue
    }
    set leaves {}
    foreach {group nodes} [plan_leaves $sinks g] {
      if {$group != $switched} {
        utl::error FLW 982 "Clock gate [$gate getName] drives registers of the other supply."
      }
      set leaves $nodes
    }
    # The gate is sized up to drive the top nodes of its subtree itself.
    if {$::plan_gate_cell != "" && [[$gate getMaster] getName] != $::plan_gate_cell} {
      $gate swapMaster [[ord::get_db] findMaster $::plan_gate_cell]
    }
    # The gate's leaves are grouped by tap tile as the port's are: one tile
    # and the gate drives its leaves (a tap's place), several and it drives
    # one buffer in each tile (an H-tree level 2 node's place).
    set gate_tiles [dict create]
    foreach leaf $leaves {
      lassign $leaf lx ly
      dict lappend gate_tiles [plan_tile $tap_level $lx $ly] $leaf
    }
    if {[dict size $gate_tiles] == 1} {
      set tops $leaves
      set depth 1
    } else {
      set tops {}
      dict for {tile members} $gate_tiles {
        lappend tops [plan_buffer $members 2 $switched g]
      }
      set depth 2
      lappend ::plan_wide_nets $gate_net
    }
    foreach top $tops {
      set iterm [lindex $top 2]
      $iterm disconnect
      $iterm connect $gate_net
    }
    # the gate moves to the centre of what it drives
    if {$::plan_gate_move} {
      set gx 0
      set gy 0
      foreach top $tops {
        set gx [expr {$gx + [lindex $top 0]}]
        set gy [expr {$gy + [lindex $top 1]}]
      }
      lassign [plan_point [expr {$gx / [llength $tops]}] [expr {$gy / [llength $tops]}] $switched] gx gy
      $gate setLocation [expr {$gx - [[$gate getMaster] getWidth] / 2}] [expr {$gy - $gy % 270}]
    }
    lassign [lrange [[$gate findITerm CLK] getAvgXY] 1 2] x y
    set level [expr {$tap_level + $below_tap - ($depth + 1) - $::plan_gate_lift}]
    if {$level < 0} {
      utl::error FLW 985 "Clock gate [$gate getName] has a subtree of $depth levels, deeper than the H-tree allows."
    }
    # a driver of level 0 is fed by the trunk's net and serves the gates of
    # one quadrant, as a level-1 driver does
    set tile_level [expr {max(1, $level)}]
    dict lappend gate_drivers "$level [plan_tile $tile_level [expr {int($x)}] [expr {int($y)}]]" \
      [list [expr {int($x)}] [expr {int($y)}] [$gate findITerm CLK]]
    lappend attached "[$gate getName]:$level"
  }

  set split_taps 0
  if {$::plan_tap_loads > 0} {
    set split_taps [plan_split_level $tap_level $::plan_tap_loads 1]
  }
  set split_nodes 0
  for {set level [expr {$tap_level - 1}]} {$level >= 0} {incr level -1} {
    set loads [lindex $::plan_node_loads $level]
    if {$loads != "" && $loads > 0} {
      incr split_nodes [plan_split_level $level $loads 0]
    }
  }

  # The gates that hang on one level in one tile get a driver of their own
  # at that level, at their centre and fed like the tile's H-tree node, so
  # that the H-tree's own nets keep their short, even loads.
  set master [[ord::get_db] findMaster $::plan_large]
  dict for {key clocks} $gate_drivers {
    lassign $key level ix iy
    set gx 0
    set gy 0
    foreach clock $clocks {
      set gx [expr {$gx + [lindex $clock 0]}]
      set gy [expr {$gy + [lindex $clock 1]}]
    }
    lassign [plan_point [expr {$gx / [llength $clocks]}] [expr {$gy / [llength $clocks]}] 0] gx gy
    set name "clkplan_${tag}_g${level}_${ix}_$iy"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lappend ::plan_wide_nets $net
    [$inst findITerm Y] connect $net
    if {$level == 0} {
      [$inst findITerm A] connect $::plan_trunk_net
    } else {
      [$inst findITerm A] connect [plan_htree_node [expr {$level - 1}] [expr {$ix / 2}] [expr {$iy / 2}]]
    }
    $inst setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - $gy % 270}]
    $inst setPlacementStatus PLACED
    foreach clock $clocks {
      set iterm [lindex $clock 2]
      $iterm disconnect
      $iterm connect $net
    }
  }
  # The long nets above the taps (the trunk, the H-tree's levels 0 to 2,
  # the gates' drivers and the gates' own nets when they span several
  # tiles) are routed at twice the spacing, which lowers their coupling
  # capacitance. Twice the width as well left 567 'Rect Only' violations on
  # M4 and M5 that the detailed router did not clear in ten iterations
  # (run 22's first route), so the width stays the layer's own, and twice the
  # spacing on M2 left 38 spacing violations at cell pins beside the rails
  # (run 22's cleanup route), so M2 and M3 keep their own spacing too.
  set wide 0
  if {$::plan_ndr} {
    set ndr [$block findNonDefaultRule clkplan_2s]
    if {$ndr == "NULL"} {
      create_ndr -name clkplan_2s -spacing {M2:M3 *1 M4:M7 *2}
      set ndr [$block findNonDefaultRule clkplan_2s]
    }
    # With the taps split (CLOCK_PLAN_TAP_LOADS), a level-2 node drives up to
    # about twenty taps spread over its tile, and at twice the spacing those
    # nets overflowed M6 and M7: run 29a's global route dropped the rule from
    # five of them in five rounds of 30 extra iterations and was stopped,
    # while the same tree with the level-2 nets at the layers' own spacing
    # routed with no overflow after 9 iterations (probe g2). The rule then
    # stays on the trunk and levels 0 and 1.
    set wide_below [expr {$::plan_tap_loads > 0 ? $tap_level - 1 : $tap_level}]
    set wide_nets [list $::plan_trunk_net]
    dict for {key net} $::plan_htree {
      if {[lindex $key 0] < $wide_below} {
        lappend wide_nets $net
      }
    }
    foreach net [concat $wide_nets $::plan_wide_nets] {
      $net setNonDefaultRule $ndr
      incr wide
    }
  }
  [$trunk findITerm A] connect $root_net
  utl::info FLW 983 "Planned tree of $port_name: [llength $registers] registers on the port\
    under [dict size $by_tile] taps and $level2 level-2 buffers, [llength $gates] clock gates,\
    [dict size $::plan_htree] H-tree buffers with $split_nodes copies above the taps and $split_taps further taps, $wide nets at twice the spacing, [expr {$tap_level + $below_tap + 2}] buffer stages from the trunk to the port's registers;\
    [expr {$::plan_gate_leaves ? "$clones gate clones at the leaves (gate:clones)" : "gates lifted by $::plan_gate_lift level(s) hang on levels"}] [join $attached {, }]."
}

# balancing
# The planned tree equalizes stage counts, not delays: wire lengths, loads
# and the gates' own delays still spread the registers' arrivals. With the
# parasitics estimated from placement (clock wires on M5), each leaf's
# arrival is the mean of its registers' at the slow corner, and every leaf
# below the latest is delayed by chains of small buffers (CLOCK_PLAN_PAD_CELL)
# ahead of the highest node whose leaves are all early by a chain's delay or
# more; a second pass pads the leaves alone with what is left.

proc plan_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ slow } [$path tag]] && [string match "*(clock prop)*" [$path tag]]} {
      set time [expr {1e12 * [$path arrival]}]
      if {$found == "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# the clock tree below a net: each node (a buffer or clock gate) with its
# input pin, the nodes it drives and its register clock pins
proc plan_tree_below {net} {
  set nodes [dict create]
  set pending [list [list $net ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parent
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[plan_is_register $iterm]} {
        if {$parent != ""} {
          dict set nodes $parent registers [linsert [dict get $nodes $parent registers] end $iterm]
        }
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        dict set nodes $inst input $iterm
        dict set nodes $inst children {}
        dict set nodes $inst registers {}
        if {$parent != ""} {
          dict set nodes $parent children [linsert [dict get $nodes $parent children] end $inst]
        }
        if {[$out getNet] != "NULL"} {
          lappend pending [list [$out getNet] $inst]
        }
      }
    }
  }
  return $nodes
}

# a chain of count pad buffers ahead of a node's input pin
proc plan_pad {inst input count cell {prefix clkplan_pad}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [$inst getLocation] x y
  set switched [plan_switched $inst]
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set name "${prefix}_$::plan_count"
    incr ::plan_count
    while {[$block findInst $name] != "NULL"} {
      set name "${prefix}_$::plan_count"
      incr ::plan_count
    }
    set pad [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $out
    $input disconnect
    $input connect $out
    $pad setLocation $x [expr {$y - $y % 270}]
    $pad setPlacementStatus PLACED
    if {$switched} {
      $::plan_group addInst $pad
    }
    set input [$pad findITerm A]
  }
}

proc plan_leaf_arrivals {nodes} {
  set arrivals [dict create]
  dict for {inst node} $nodes {
    set registers [dict get $node registers]
    if {[llength $registers] == 0} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm $registers {
      set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]]
      set time [plan_arrival $pin]
      if {$time != ""} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {$count > 0} {
      dict set arrivals $inst [expr {$sum / $count}]
    }
  }
  return $arrivals
}

proc plan_balance {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set pad_cell $::plan_pad_cell
  set pad_delay $::plan_pad_ps
  set added 0
  foreach pass {tree leaves} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack -max
    set nodes [plan_tree_below $net]
    set arrivals [plan_leaf_arrivals $nodes]
    if {[dict size $arrivals] == 0} {
      utl::error FLW 989 "Planned tree of $port_name: no leaf has a propagated arrival."
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    utl::info FLW 987 "Planned tree of $port_name before the $pass pass: leaf arrivals\
      [format %.1f $earliest] to [format %.1f $latest] ps at the slow corner (estimate)."
    # the smallest gap to the latest over each node's leaves, bottom up
    set gaps [dict create]
    dict for {inst time} $arrivals {
      dict set gaps $inst [expr {$latest - $time}]
    }
    if {$pass == "tree"} {
      set order [dict keys $nodes]
      set changed 1
      while {$changed} {
        set changed 0
        foreach inst $order {
          set children [dict get $nodes $inst children]
          set values {}
          foreach child $children {
            if {[dict exists $gaps $child]} {
              lappend values [dict get $gaps $child]
            }
          }
          if {[dict exists $arrivals $inst]} {
            lappend values [dict get $gaps $inst]
          }
          if {[llength $values] > 0} {
            set gap [tcl::mathfunc::min {*}$values]
            if {![dict exists $gaps $inst] || [dict get $gaps $inst] != $gap} {
              dict set gaps $inst $gap
              set changed 1
            }
          }
        }
      }
      # top down: pads ahead of each node for what its parent did not take
      set roots {}
      dict for {inst node} $nodes {
        if {[[[dict get $node input] getNet] getName] == [$net getName]} {
          lappend roots [list $inst 0.0]
        }
      }
      while {[llength $roots] > 0} {
        set roots [lassign $roots item]
        lassign $item inst taken
        if {![dict exists $gaps $inst]} {
          continue
        }
        set count [expr {int(floor(([dict get $gaps $inst] - $::plan_window - $taken) / $pad_delay))}]
        if {$count > 0} {
          plan_pad $inst [dict get $nodes $inst input] $count $pad_cell
          incr added $count
          set taken [expr {$taken + $count * $pad_delay}]
        }
        foreach child [dict get $nodes $inst children] {
          lappend roots [list $child $taken]
        }
      }
    } else {
      dict for {inst gap} $gaps {
        set count [expr {int(round(($gap - $::plan_window) / $pad_delay))}]
        if {$count > 0} {
          plan_pad $inst [dict get $nodes $inst input] $count $pad_cell
          incr added $count
        }
      }
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack -max
  set arrivals [plan_leaf_arrivals [plan_tree_below $net]]
  utl::info FLW 988 "Planned tree of $port_name balanced with $added $pad_cell: leaf arrivals\
    [format %.1f [tcl::mathfunc::min {*}[dict values $arrivals]]] to\
    [format %.1f [tcl::mathfunc::max {*}[dict values $arrivals]]] ps at the slow corner (estimate)."
}

# balancing on the routed database
# The tree step balances on placement estimates, and routing moves the
# leaves apart again. In the routed ECO's first round, with the routed
# extraction read, each leaf's pads may be taken off or added to: the target
# is the latest arrival that every leaf can still reach by losing the chain
# of pads directly ahead of it, and each leaf gains or loses whole pads
# towards it. The pad's delay is the median over the tree's pads.
proc plan_leaf_chain {input} {
  set chain {}
  while {1} {
    set net [$input getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver == "" || $loads != 1 || ![string match clkplan_*pad_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
}

proc plan_rebalance {port_name} {
  set block [ord::get_db_block]
  set ::plan_group [$block findGroup switched_cells]
  set net [[$block findBTerm $port_name] getNet]
  sta::worst_slack -max
  set nodes [plan_tree_below $net]
  set arrivals [plan_leaf_arrivals $nodes]
  if {[dict size $arrivals] == 0} {
    utl::error FLW 989 "Planned tree of $port_name: no leaf has a propagated arrival."
  }
  # pad delay, the median over the pads
  set delays {}
  dict for {inst node} $nodes {
    if {[string match clkplan_*pad_* [$inst getName]]} {
      set name [string map {\\ {}} [$inst getName]]
      set in [plan_arrival [get_pins $name/A]]
      set out [plan_arrival [get_pins $name/Y]]
      if {$in != "" && $out != ""} {
        lappend delays [expr {$out - $in}]
      }
    }
  }
  if {[llength $delays] == 0} {
    set pad_delay $::plan_pad_ps
  } else {
    set pad_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  }
  # CLOCK_ECO_BALANCE = 2 also pads the nodes above the leaves again
  # (plan_repad_branches below); 1 changes the leaves' own pads only.
  set ::plan_shift [dict create]
  set branch_removed 0
  if {$::plan_eco_balance >= 2} {
    set branch_removed [plan_repad_branches $nodes $arrivals $pad_delay]
    set nodes [plan_tree_below $net]
    set shifted [dict create]
    dict for {inst time} $arrivals {
      dict set shifted $inst [expr {$time - [plan_shift_of $inst] * $pad_delay}]
    }
    set arrivals $shifted
  }
  set chains [dict create]
  set target ""
  dict for {inst time} $arrivals {
    set chain [plan_leaf_chain [dict get $nodes $inst input]]
    dict set chains $inst $chain
    set floor [expr {$time - [llength $chain] * $pad_delay}]
    if {$target == "" || $floor > $target} {
      set target $floor
    }
  }
  set added 0
  set removed 0
  # each leaf's arrival as the balance expects it, by leaf name
  set ::plan_predicted [dict create]
  dict for {inst time} $arrivals {
    if {$time < $target - $::plan_window} {
      set count [expr {int(round(($target - $::plan_window - $time) / $pad_delay))}]
    } elseif {$time > $target} {
      set count [expr {int(round(($target - $time) / $pad_delay))}]
    } else {
      set count 0
    }
    set kept [expr {$count < 0 ? -min(-$count, [llength [dict get $chains $inst]]) : $count}]
    dict set ::plan_predicted [$inst getName] [expr {$time + $kept * $pad_delay}]
    if {$count > 0} {
      plan_pad $inst [dict get $nodes $inst input] $count $::plan_pad_cell $::plan_pad_prefix
      incr added $count
    } elseif {$count < 0} {
      set chain [dict get $chains $inst]
      set input [dict get $nodes $inst input]
      for {set i 0} {$i < -$count && $i < [llength $chain]} {incr i} {
        set pad [lindex $chain $i]
        set in_net [[$pad findITerm A] getNet]
        set out_net [[$pad findITerm Y] getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $out_net
        $input connect $in_net
        incr removed
      }
    }
  }
  set values [dict values $arrivals]
  utl::info FLW 990 [format "Planned tree of %s on %s: leaf arrivals %.1f to %.1f ps at the slow corner%s,\
    target %.1f ps, window %.1f ps, pad delay %.1f ps; %d pads added, %d removed." $port_name $::plan_parasitics \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$::plan_eco_balance >= 2 ? " after the branches were padded again ($branch_removed fewer pads above the leaves)" : ""}] \
    $target $::plan_window $pad_delay $added $removed]

  # The SRAMs' own clock buffers hang on nets above the leaves and take none
  # of the leaves' pads, so an SRAM may now arrive too far ahead of the
  # registers (run 22: four coarse-row SRAMs of the region at 100.5 to
  # 104.0 ps ahead of the registers' mean, against the clock script's
  # 100 ps). Each SRAM clock pin more than CLOCK_PLAN_MACRO_AHEAD_PS ahead of
  # the leaves' target (late arrivals, so about 5% above the script's
  # midway figures) gets whole pads ahead of its buffer.
  # The registers' mean as the balance expects it. An SRAM clock cell hangs
  # on a net above the leaves and takes none of their pads, so with fewer
  # leaf pads (the balance window) an SRAM can stand too close to the
  # registers' mean: run 30's clock script read two coarse-row SRAMs, clocked
  # through clones of the region's gate, 8.4 and 9.2 ps ahead of the mean at
  # SS and 8.2 and 9.0 ps behind it at FF, where the clone's delay weighs
  # more. An SRAM clock cell that stands less than CLOCK_PLAN_MACRO_LEAD_PS
  # ahead of the mean at SS moves to the input net of the buffer that drives
  # it, one stage up, unless that would put it more than
  # CLOCK_PLAN_MACRO_AHEAD_PS ahead.
  set reg_sum 0.0
  set reg_count 0
  dict for {inst time} $arrivals {
    set count [llength [dict get $nodes $inst registers]]
    set reg_sum [expr {$reg_sum + [dict get $::plan_predicted [$inst getName]] * $count}]
    incr reg_count $count
  }
  set reg_mean [expr {$reg_count > 0 ? $reg_sum / $reg_count : $target}]
  set macro_moved 0
  set macro_pads 0
  set macro_seen 0
  set ahead_min ""
  dict for {inst node} $nodes {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    # the SRAM's buffer, or its clone of a clock gate (cts.tcl)
    set out [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set clock_pin ""
    foreach iterm [[$out getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set clock_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$clock_pin == ""} {
      utl::error FLW 991 "[$inst getName] drives no SRAM clock pin."
    }
    set time [plan_arrival [get_pins $clock_pin]]
    if {$time == ""} {
      utl::error FLW 992 "$clock_pin has no propagated arrival at the slow corner."
    }
    set time [expr {$time - [plan_shift_of $inst] * $pad_delay}]
    incr macro_seen
    if {$::plan_macro_lead > 0 && $reg_mean - $time < $::plan_macro_lead} {
      set input [dict get $node input]
      set driver ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set moved 0
      if {$driver != "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set name [string map {\\ {}} [$driver getName]]
        set skipped [expr {[plan_arrival [get_pins $name/Y]] - [plan_arrival [get_pins $name/A]]}]
        if {max($reg_mean, $target) - ($time - $skipped) <= $::plan_macro_ahead} {
          set upper [[$driver findITerm A] getNet]
          $input disconnect
          $input connect $upper
          utl::info FLW 998 [format "%s at %.1f ps, %.1f ps ahead of the registers' mean %.1f ps: its clock cell %s moves ahead of %s (%.1f ps) onto %s." \
            $clock_pin $time [expr {$reg_mean - $time}] $reg_mean [$inst getName] [$driver getName] $skipped [$upper getName]]
          set time [expr {$time - $skipped}]
          incr macro_moved
          set moved 1
        }
      }
      if {!$moved} {
        utl::warn FLW 999 [format "%s at %.1f ps is only %.1f ps ahead of the registers' mean %.1f ps, and its clock cell %s stays." \
          $clock_pin $time [expr {$reg_mean - $time}] $reg_mean [$inst getName]]
      }
    }
    if {$ahead_min == "" || $target - $time < $ahead_min} {
      set ahead_min [expr {$target - $time}]
    }
    set ahead [expr {$target - $time}]
    if {$ahead > $::plan_macro_ahead} {
      set count [expr {int(ceil(($ahead - $::plan_macro_ahead) / $pad_delay))}]
      plan_pad $inst [dict get $nodes $inst input] $count $::plan_pad_cell $::plan_pad_prefix
      incr macro_pads $count
      utl::info FLW 993 [format "%s at %.1f ps, %.1f ps ahead of the target: %d pads." $clock_pin $time $ahead $count]
    }
  }
  set latest [expr {$ahead_min == "" ? "" : [format ", the latest %.1f ps ahead of the target" $ahead_min]}]
  utl::info FLW 994 [format "Planned tree of %s on %s: %d SRAM clock buffers%s,\
    %d pads ahead of them (bound %.1f ps ahead of the target), %d moved one stage up (least lead %.1f ps over the registers' mean %.1f ps)." \
    $port_name $::plan_parasitics $macro_seen $latest $macro_pads $::plan_macro_ahead $macro_moved $::plan_macro_lead $reg_mean]
}

# Pads above the leaves, balanced again on the routed extraction
# The tree step pads whole branches on placement estimates with clock wires
# on M5, while the router puts the nets above the leaves on M6 and M7. Run 24
# (global routing) had the gated branches' own latency, pads taken out, up to
# 362.8 ps and the others' up to 324.6 ps, but the registers at 344.1 to
# 407.9 ps: the branch pads, shared by early and late leaves, hold the latest
# leaves late. The tree step's balance is therefore repeated on the routed
# extraction for the nodes above the leaves, from each leaf's own latency
# (its arrival less every pad above it): towards the latest own latency,
# bottom up the smallest gap below each node, top down whole pads ahead of
# each node for what its parents did not take. Each node's chain of pads is
# cut to that count (lengthened too with CLOCK_BRANCH_PADS_ADD = 1, as in run
# 25). The leaves' step then balances the leaves
# towards the target that every leaf can reach. ::plan_shift records, for
# each node, the pads taken off above it (negative where pads were added).
proc plan_shift_of {inst} {
  if {[dict exists $::plan_shift $inst]} {
    return [dict get $::plan_shift $inst]
  }
  return 0
}

proc plan_is_pad {inst} {
  return [string match clkplan_*pad_* [$inst getName]]
}

# a node's children, through the pads below it
proc plan_real_children {nodes inst} {
  set children {}
  foreach child [dict get $nodes $inst children] {
    if {[plan_is_pad $child]} {
      set children [concat $children [plan_real_children $nodes $child]]
    } else {
      lappend children $child
    }
  }
  return $children
}

proc plan_repad_branches {nodes arrivals pad_delay} {
  set parent [dict create]
  dict for {inst node} $nodes {
    foreach child [dict get $node children] {
      dict set parent $child $inst
    }
  }
  # pads above each node, from the roots down
  set above [dict create]
  set queue {}
  dict for {inst node} $nodes {
    if {![dict exists $parent $inst]} {
      lappend queue $inst
      dict set above $inst 0
    }
  }
  set roots {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    set count [expr {[dict get $above $inst] + ([plan_is_pad $inst] ? 1 : 0)}]
    if {![plan_is_pad $inst]} {
      set up $inst
      while {[dict exists $parent $up] && ($up == $inst || [plan_is_pad $up])} {
        set up [dict get $parent $up]
      }
      if {$up == $inst || [plan_is_pad $up]} {
        lappend roots $inst
      }
    }
    foreach child [dict get $nodes $inst children] {
      dict set above $child $count
      lappend queue $child
    }
  }
  # the nodes that are not pads, parents first
  set order {}
  set queue $roots
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    lappend order $inst
    set queue [concat $queue [plan_real_children $nodes $inst]]
  }
  # own latency of each leaf, and the target
  set target ""
  set gaps [dict create]
  dict for {inst time} $arrivals {
    set own [expr {$time - [dict get $above $inst] * $pad_delay}]
    dict set gaps $inst $own
    if {$target == "" || $own > $target} {
      set target $own
    }
  }
  dict for {inst own} $gaps {
    dict set gaps $inst [expr {$target - $own}]
  }
  # the smallest gap below each node, bottom up
  foreach inst [lreverse $order] {
    set values {}
    if {[dict exists $gaps $inst]} {
      lappend values [dict get $gaps $inst]
    }
    foreach child [plan_real_children $nodes $inst] {
      if {[dict exists $gaps $child]} {
        lappend values [dict get $gaps $child]
      }
    }
    if {[llength $values] > 0} {
      dict set gaps $inst [tcl::mathfunc::min {*}$values]
    }
  }
  # top down: the pads ahead of each node above the leaves
  set added 0
  set removed 0
  set taken [dict create]
  foreach inst $order {
    set up 0
    set shift 0
    if {[dict exists $parent $inst]} {
      set node_parent [dict get $parent $inst]
      while {[plan_is_pad $node_parent] && [dict exists $parent $node_parent]} {
        set node_parent [dict get $parent $node_parent]
      }
      if {[dict exists $taken $node_parent]} {
        set up [dict get $taken $node_parent]
        set shift [plan_shift_of $node_parent]
      }
    }
    set input [dict get $nodes $inst input]
    set chain [plan_leaf_chain $input]
    set have [llength $chain]
    set want $have
    if {![dict exists $arrivals $inst] && [dict exists $gaps $inst]} {
      set want [expr {max(0, int(floor(([dict get $gaps $inst] - $up * $pad_delay) / $pad_delay)))}]
      # pads are only taken off above the leaves unless CLOCK_BRANCH_PADS_ADD
      # is 1: a pad that the branch pass moved from a gate's five tile
      # buffers to the gate's clock input made those branches 35 ps later
      # than the pad's median delay predicts (run 26b), since a BUFx4 then
      # drives the gate's clock pin and slows its edge
      if {!$::plan_branch_add && $want > $have} {
        set want $have
      }
      if {$want < $have} {
        for {set i 0} {$i < $have - $want} {incr i} {
          set pad [lindex $chain $i]
          set in_net [[$pad findITerm A] getNet]
          set out_net [[$pad findITerm Y] getNet]
          $input disconnect
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $out_net
          $input connect $in_net
          incr removed
        }
      } elseif {$want > $have} {
        plan_pad $inst $input [expr {$want - $have}] $::plan_pad_cell $::plan_pad_prefix
        incr added [expr {$want - $have}]
      }
    }
    dict set taken $inst [expr {$up + $want}]
    dict set ::plan_shift $inst [expr {$shift + $have - $want}]
  }
  utl::info FLW 995 [format "Planned tree on %s: latest own latency %.1f ps (pads taken out);\
    above the leaves %d pads taken off and %d added." $::plan_parasitics $target $removed $added]
  return [expr {$removed - $added}]
}
