# Holds every cell of a placed or later database to its power domain. Run by
# 'make flow-check' on the placed database, or with CHECK_DB naming another.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_RESULTS)/3_place.odb"}]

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
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set region [$block findRegion switched_region]
set group [$block findGroup switched_cells]
set always_on [$block findNet VDD]
set switched [$block findNet VDD_SW]
if {$region == "NULL" || $group == "NULL" || $always_on == "NULL" || $switched == "NULL"} {
  verdict 0 "region objects" "region $region, group $group, VDD $always_on, VDD_SW $switched"
  exit 1
}
set fences [$region getBoundaries]

proc in_group {inst} {
  set group [$inst getGroup]
  return [expr {$group != "NULL" && [$group getName] == "switched_cells"}]
}

proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "POWER"} {
      set net [$iterm getNet]
      return [expr {$net == "NULL" ? "none" : [$net getName]}]
    }
  }
  return "none"
}

proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [string match "*WELLTAP*" [$master getType]] \
    || [string match "ENDCAP*" [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc where {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [format "%s (%.2f, %.2f)" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# placement against the fence
set outside {}
set intruders {}
set wrong_supply {}
set members 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set within 0
  set touches 0
  foreach fence $fences {
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
          && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      set within 1
    }
    if {min([$box xMax], [$fence xMax]) > max([$box xMin], [$fence xMin]) \
          && min([$box yMax], [$fence yMax]) > max([$box yMin], [$fence yMin])} {
      set touches 1
    }
  }
  if {[in_group $inst]} {
    incr members
    if {![$inst isPlaced] || !$within} {
      lappend outside [where $inst]
    }
    if {[supply_of $inst] != "VDD_SW"} {
      lappend wrong_supply "[$inst getName]:[supply_of $inst]"
    }
  } elseif {$touches && [$inst isPlaced] && ![physical_only $inst]} {
    lappend intruders [where $inst]
  }
}
verdict [expr {$members > 0 && [llength $outside] == 0}] "group inside fence" \
  "$members group cells, [llength $outside] outside the fence [lrange $outside 0 4]"
verdict [expr {[llength $intruders] == 0}] "fence exclusive" \
  "[llength $intruders] other cells in the fence [lrange $intruders 0 4]"
verdict [expr {[llength $wrong_supply] == 0}] "group supply" \
  "[llength $wrong_supply] group cells not on VDD_SW [lrange $wrong_supply 0 4]"

# loads of region nets
# A net driven from the region may reach VDD logic only through a clamp, since
# its driver floats while VDD_SW is off.
set region_nets 0
set leaks {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver == "NULL" || !([in_group [$driver getInst]] || [supply_of [$driver getInst]] == "VDD_SW")} {
    continue
  }
  incr region_nets
  foreach iterm [$net getITerms] {
    if {$iterm == $driver} {
      continue
    }
    set load [$iterm getInst]
    if {[supply_of $load] == "VDD_SW" || [string match "u_clamp/*" [$load getName]]} {
      continue
    }
    lappend leaks "[$net getName]->[$load getName]/[[$iterm getMTerm] getName]:[supply_of $load]"
  }
  foreach bterm [$net getBTerms] {
    lappend leaks "[$net getName]->port [$bterm getName]"
  }
}
verdict [expr {$region_nets > 0 && [llength $leaks] == 0}] "region outputs clamped" \
  "$region_nets nets driven from the region, [llength $leaks] unclamped loads on VDD [lrange $leaks 0 4]"

puts [expr {$failures == 0 ? "region supply check passed" : "region supply check failed: $failures targets missed"}]
exit [expr {$failures == 0 ? 0 : 1}]
