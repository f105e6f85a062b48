# repair buffers of the switched region
# Buffers that repair adds join no group, so legalization would push those
# on the region's own nets out of the fence. A new cell whose every signal
# net stays inside the switched group joins the group, and its neighbours
# are looked at again, for chains of buffers.
set block [ord::get_db_block]
set group [$block findGroup switched_cells]

proc in_switched_group {inst} {
  set group [$inst getGroup]
  return [expr {$group != "NULL" && [$group getName] == "switched_cells"}]
}

# pins outside the group on every signal net
set outside [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![in_switched_group [$iterm getInst]]} {
      incr count
    }
  }
  dict set outside $net $count
}

proc candidate {inst} {
  return [expr {[$inst getGroup] == "NULL" && [[$inst getMaster] getType] == "CORE" \
    && ![$inst isFixed]}]
}

set pending {}
foreach net [dict keys $outside] {
  if {[dict get $outside $net] < [llength [$net getITerms]]} {
    foreach iterm [$net getITerms] {
      if {[candidate [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
}

set joined 0
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  if {![candidate $inst]} {
    continue
  }
  set own [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict incr own $net
    }
  }
  set inside [expr {[dict size $own] > 0}]
  dict for {net pins} $own {
    if {[dict get $outside $net] != $pins} {
      set inside 0
      break
    }
  }
  if {!$inside} {
    continue
  }
  $group addInst $inst
  incr joined
  dict for {net pins} $own {
    dict set outside $net [expr {[dict get $outside $net] - $pins}]
    foreach iterm [$net getITerms] {
      if {[candidate [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
}
utl::info FLW 950 "$joined repair cells joined the switched group."
