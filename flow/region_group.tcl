# switched region before legalization
# Cells that placement and repair add join no group, so legalization would
# leave those on the region's nets outside the fence on VDD. A new cell joins
# the switched group when all its inputs come from the group, or when it
# drives nothing but the group, and the rule is repeated until nothing more
# joins. The clamps are the region's boundary and never join.
set block [ord::get_db_block]
set group [$block findGroup switched_cells]

proc in_switched_group {inst} {
  set group [$inst getGroup]
  return [expr {$group != "NULL" && [$group getName] == "switched_cells"}]
}

# Only cells that the flow added are moved between domains. Synthesis names
# its cells _N_ or after a register, and the RTL instantiates the clock
# gates, macros and clamps by name.
proc candidate {inst} {
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  return [expr {[$inst getGroup] == "NULL" && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} \
    && ![$inst isFixed] && ![string match "u_clamp/*" $name] \
    && ![string match "_*" $leaf] && [string first "\$" $leaf] < 0 && $leaf ni {u_icg u_macro}}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net isSpecial]} {
    return "NULL"
  }
  return $net
}

# nets driven from the group
set fed_from_group [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [in_switched_group [$iterm getInst]]} {
      dict set fed_from_group $net 1
      break
    }
  }
}

proc belongs_inside {inst fed_from_group} {
  set inputs 0
  set outputs 0
  set fed_inside 1
  set drives_inside 1
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net == "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
      if {![dict exists $fed_from_group $net]} {
        set fed_inside 0
      }
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      if {[llength [$net getBTerms]] > 0} {
        set drives_inside 0
      }
      foreach other [$net getITerms] {
        if {$other != $iterm && ![in_switched_group [$other getInst]]} {
          set drives_inside 0
        }
      }
    }
  }
  return [expr {($inputs > 0 && $fed_inside) || ($outputs > 0 && $drives_inside)}]
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net == "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[candidate [$other getInst]]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# cells next to the group first, then outwards along what joins
set pending {}
dict for {net driven} $fed_from_group {
  foreach iterm [$net getITerms] {
    if {[candidate [$iterm getInst]]} {
      lappend pending [$iterm getInst]
    }
  }
}
foreach inst [$block getInsts] {
  if {[candidate $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [signal_net $iterm] != "NULL"} {
        lappend pending $inst
      }
    }
  }
}

set joined {}
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  if {![candidate $inst] || ![belongs_inside $inst $fed_from_group]} {
    continue
  }
  $group addInst $inst
  lappend joined [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net != "NULL" && [$iterm isOutputSignal]} {
      dict set fed_from_group $net 1
    }
  }
  lappend pending {*}[neighbours $inst]
}
utl::info FLW 950 "[llength $joined] cells joined the switched group: [lrange $joined 0 9]"

# cells left outside the group
# Repair can drop a buffer of the always-on logic deep inside the fence,
# further than legalization moves a cell. Each one is put just south or west
# of the fence, whichever is nearer and on a row.
set fence [lindex [[$block findRegion switched_region] getBoundaries] 0]
set rows [lmap row [$block getRows] {$row getBBox}]

proc on_row {xlo ylo xhi rows} {
  foreach box $rows {
    if {$ylo >= [$box yMin] && $ylo < [$box yMax] && $xlo >= [$box xMin] && $xhi <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

set moved 0
set moved_names {}
foreach inst [$block getInsts] {
  if {[in_switched_group $inst] || [$inst isFixed] || ![$inst isPlaced] \
        || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax] \
        || [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]} {
    continue
  }
  set width [$box getDX]
  set height [$box getDY]
  set best ""
  set candidates [list [$box xMin] [expr {[$fence yMin] - $height}]]
  set west ""
  foreach row $rows {
    if {[$box yMin] >= [$row yMin] && [$box yMin] < [$row yMax] && [$row xMax] <= [$fence xMin] \
          && ($west == "" || [$row xMax] > $west)} {
      set west [$row xMax]
    }
  }
  if {$west != ""} {
    lappend candidates [expr {$west - $width}] [$box yMin]
  }
  foreach {x y} $candidates {
    if {[on_row $x $y [expr {$x + $width}] $rows]} {
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best == "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 951 "No place outside the fence for [$inst getName]."
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
  lappend moved_names [format "%s to (%.1f, %.1f)" [$inst getName] \
    [expr {[lindex $best 1] / 1000.0}] [expr {[lindex $best 2] / 1000.0}]]
}
utl::info FLW 952 "$moved always-on cells moved out of the fence[expr {$moved ? ": [join [lrange $moved_names 0 9] {, }]" : ""}]."
