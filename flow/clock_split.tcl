# long clock leaves
# The tree builder clusters some gated registers over spans of up to
# 70 x 40 um (the egress stage clocks in run 13), and those leaf wires miss
# the clock slew limit. A leaf net with a sink over CLOCK_LEAF_SLEW_PS at the
# slow corner is split at the widest gaps between its sinks until each part
# spans at most CLOCK_LEAF_SPAN_UM. The leaf buffer moves to its own part, and
# every other part gets a copy of the buffer on the same input net, so the
# tree keeps its depth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {int($::env(CLOCK_LEAF_SPAN_UM) * $dbu)}]

proc clock_parts {sinks span_limit} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $span_limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 0
  set widest -1
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set gap [expr {[lindex $sorted $i+1 $axis] - [lindex $sorted $i $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [clock_parts [lrange $sorted 0 $cut] $span_limit] \
    [clock_parts [lrange $sorted $cut+1 end] $span_limit]]
}

proc part_centre {part master} {
  set x 0
  set y 0
  foreach sink $part {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $part]
  return [list [expr {$x / $count - [$master getWidth] / 2}] \
    [expr {$y / $count - [$master getHeight] / 2}]]
}

# leaf nets over the limit
# Before routing, the slew is an estimate on the M5 clock wire setting, so a
# leaf net also counts when its sinks' bounding box exceeds
# CLOCK_LEAF_HPWL_UM (half-perimeter). Run 13's worst leaves spanned up to
# 110 um and reached 106 ps at TT once routed, against a limit of 60 ps.
set long_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    # clock gates are not leaves
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $::env(CLOCK_LEAF_SLEW_PS)} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set long_leaves $net 1
  }
}
if {[info exists ::env(CLOCK_LEAF_HPWL_UM)] && $::env(CLOCK_LEAF_HPWL_UM) ne ""} {
  set hpwl_limit [expr {$::env(CLOCK_LEAF_HPWL_UM) * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" || [$net isSpecial]} {
      continue
    }
    set registers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
      set xy [$iterm getAvgXY]
      lappend xs [lindex $xy 1]
      lappend ys [lindex $xy 2]
    }
    if {$registers == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $hpwl_limit} {
      dict set long_leaves $net 1
    }
  }
}

set ::clock_split_moved {}
if {![info exists ::clock_split_count]} {
  set ::clock_split_count 1
}
set copies 0
set recentred 0
foreach net [dict keys $long_leaves] {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set xy [$iterm getAvgXY]
      lappend sinks [list $iterm [lindex $xy 1] [lindex $xy 2]]
    }
  }
  if {$driver == "NULL"} {
    continue
  }
  # the leaf's driver: a buffer, or a clock gate's clone at the leaves
  # (clock_plan.tcl), whose copies keep its enable and test enable
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set is_gate [string match ICG* [$master getName]]
  set input [$buffer findITerm [expr {$is_gate ? "CLK" : "A"}]]
  if {$input == "NULL" || [$input getNet] == "NULL" || [$net getBTerms] != ""} {
    continue
  }
  set parts [clock_parts $sinks $span_limit]

  # On the routed database a leaf buffer can stand far from a leaf that needs
  # no split, after the legalizations of the repairs had moved it (run 18,
  # 40 um from its nine registers, 77.4 ps at TT). There the buffer moves to
  # its registers' centre.
  if {[llength $parts] < 2} {
    if {[info exists ::clock_leaf_recentre] && $::clock_leaf_recentre} {
      lassign [part_centre [lindex $parts 0] $master] centre_x centre_y
      lassign [$buffer getLocation] buffer_x buffer_y
      if {abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y) > $span_limit / 3} {
        $buffer setLocation $centre_x $centre_y
        lappend ::clock_split_moved [$buffer getName]
        incr recentred
      }
    }
    continue
  }

  # the leaf buffer keeps the first part
  $buffer setLocation {*}[part_centre [lindex $parts 0] $master]
  lappend ::clock_split_moved [$buffer getName]
  foreach part [lrange $parts 1 end] {
    incr copies
    # The tree step's repair splits leaves too, so the routed ECO's copies
    # take the next free number: run 32's ECO stopped on a name that the
    # tree step had used (dbNet_create gave NULL).
    while {[$block findInst clock_split_$::clock_split_count] != "NULL"
           || [$block findNet clock_split_net_$::clock_split_count] != "NULL"} {
      incr ::clock_split_count
    }
    set copy [odb::dbInst_create $block $master clock_split_$::clock_split_count]
    set leaf [odb::dbNet_create $block clock_split_net_$::clock_split_count]
    incr ::clock_split_count
    $leaf setSigType CLOCK
    $copy setLocation {*}[part_centre $part $master]
    $copy setPlacementStatus PLACED
    if {$is_gate} {
      [$copy findITerm CLK] connect [$input getNet]
      [$copy findITerm ENA] connect [[$buffer findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$buffer findITerm SE] getNet]
      [$copy findITerm GCLK] connect $leaf
    } else {
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm Y] connect $leaf
    }
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}
utl::info FLW 973 "Clock leaves: [dict size $long_leaves] over $::env(CLOCK_LEAF_SLEW_PS) ps or the span limit, $copies leaf buffers added, $recentred moved to their registers."
