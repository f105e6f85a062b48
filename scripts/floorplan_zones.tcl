proc overlap {box xlo ylo xhi yhi} {
  set w [expr {min([$box xMax], $xhi) - max([$box xMin], $xlo)}]
  set h [expr {min([$box yMax], $yhi) - max([$box yMin], $ylo)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

# Macros, and the standard cells that count toward utilization. Fill and
# decap are left out, while taps and tie cells count.
proc utilization_instances {block} {
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "BLOCK"} {
      lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend cells $inst
    }
  }
  return [list $macros $cells]
}

# West and middle split at the middle of the gap between the input-row and
# median-row pairs. The east column is split by the fence.
proc floorplan_zones {block macros fence} {
  set core [$block getCoreArea]
  set ib_east [$core xMin]
  set ml_west [$core xMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[string match "u_ib_*" [$inst getName]]} {
      set ib_east [expr {max($ib_east, [$box xMax])}]
    } elseif {[string match "u_ml_*" [$inst getName]]} {
      set ml_west [expr {min($ml_west, [$box xMin])}]
    }
  }
  set split [expr {($ib_east + $ml_west) / 2}]
  return [list \
    west [list [$core xMin] [$core yMin] $split [$core yMax]] \
    middle [list $split [$core yMin] [$fence xMin] [$core yMax]] \
    east_south [list [$fence xMin] [$core yMin] [$core xMax] [$fence yMin]] \
    region [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]
}

proc zone_free_area {box_zone macros} {
  lassign $box_zone xlo ylo xhi yhi
  set free [expr {double($xhi - $xlo) * ($yhi - $ylo)}]
  foreach inst $macros {
    set free [expr {$free - [overlap [$inst getBBox] $xlo $ylo $xhi $yhi]}]
  }
  return $free
}

# Cell area in dbu squared, whole and by the zone that holds each cell's
# centre, with the count of unplaced cells and of cells outside every zone.
proc cell_area_by_zone {cells zones} {
  set total 0.0
  set unplaced 0
  set outside 0
  set by_zone [dict create]
  foreach {zone box_zone} $zones {
    dict set by_zone $zone 0.0
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set total [expr {$total + $area}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found 0
    foreach {zone box_zone} $zones {
      lassign $box_zone xlo ylo xhi yhi
      if {$x >= $xlo && $x < $xhi && $y >= $ylo && $y < $yhi} {
        dict set by_zone $zone [expr {[dict get $by_zone $zone] + $area}]
        set found 1
        break
      }
    }
    if {!$found} {
      incr outside
    }
  }
  return [list $total $by_zone $unplaced $outside]
}
