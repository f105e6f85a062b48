# scan chains by location
# Eight chains: 0 to 5 take the always-on vclk flops in six slices from west
# to east, 6 takes the switched region's flops and leaves through the clamp,
# and 7 takes the pm_clk flops. Each chain snakes up and down columns of its
# slice, with an even number of columns, so it starts and ends near the south
# edge where the scan pins are. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc unit_position {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_flops {unit} {
  return [llength $unit]
}

# Orders units in a serpentine over an even number of columns.
proc snake {units column_pitch} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex [unit_position $unit] 0}]
  set xlo [tcl::mathfunc::min {*}$xs]
  set xhi [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(round(($xhi - $xlo) / (2.0 * $column_pitch))))}]
  set width [expr {max(1.0, double($xhi - $xlo + 1) / $columns)}]
  set keyed {}
  foreach unit $units {
    lassign [unit_position $unit] x y
    set column [expr {min($columns - 1, int(($x - $xlo) / $width))}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A net is constant when a tie cell drives it, directly or through buffers.
proc tie_driven {net} {
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "TIE*" $master]} {
    return 1
  }
  if {[string match "BUF*" $master]} {
    set input [[$inst findITerm A] getNet]
    return [expr {$input != "NULL" && [tie_driven $input]}]
  }
  return 0
}

# Removes a net that drives nothing any more, with its driver and, in turn,
# whatever fed only that driver.
proc remove_if_dead {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > ($driver == "NULL" ? 0 : 1)} {
    return
  }
  set inputs {}
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_if_dead $input
  }
}

# Moves a pin from its constant net to the chain's last net.
proc rewire {iterm net} {
  set tied [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  remove_if_dead $tied
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 940 "Port $name not found."
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# synchronizer instances
# The synthesized netlist keeps one module per mvpp_sync instance, named after
# its instance path. A first stage is a flop of such an instance whose output
# stays inside it, and it is stitched just ahead of the second stage it feeds,
# so no chain ends on it and its output reaches no other flop.
set sync_paths {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\?mvpp_sync\$mvpp\.(\S+)} $line -> path]} {
    lappend sync_paths "$path."
  }
}
close $netlist

proc sync_path_of {name sync_paths} {
  set dotted [string map {/ . \\ {}} $name]
  foreach path $sync_paths {
    if {[string first $path $dotted] == 0} {
      return $path
    }
  }
  return ""
}

# Loads of a net reached through at most two combinational cells.
proc flop_loads {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] == "D"} {
        lappend flops $inst
      }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend flops {*}[flop_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

# flops by chain
set chain_units [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  dict set chain_units $chain {}
}
set always_on_units {}
set paired {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $paired $name]} {
    continue
  }
  set unit [list $inst]
  set sync [sync_path_of $name $sync_paths]
  if {$sync != ""} {
    set qn [[$inst findITerm QN] getNet]
    set outside 0
    foreach iterm [$qn getITerms] {
      if {[sync_path_of [[$iterm getInst] getName] $sync_paths] != $sync} {
        set outside 1
      }
    }
    if {!$outside} {
      set second ""
      foreach load [flop_loads $qn 2] {
        if {[sync_path_of [$load getName] $sync_paths] == $sync && $load != $inst} {
          set second $load
        }
      }
      if {$second == ""} {
        utl::error FLW 941 "No second stage found for synchronizer flop $name."
      }
      set unit [list $inst $second]
      dict set paired [$second getName] 1
      incr first_stages
    } else {
      continue
    }
  }
  set clock [clock_port [$inst findITerm CLK]]
  set group [$inst getGroup]
  set switched [expr {$group != "NULL" && [$group getName] == "switched_cells"}]
  if {$clock == "pm_clk" && !$switched} {
    dict lappend chain_units 7 $unit
  } elseif {$clock == "vclk" && $switched} {
    dict lappend chain_units 6 $unit
  } elseif {$clock == "vclk"} {
    lappend always_on_units $unit
  } else {
    utl::error FLW 942 "Flop $name has no chain (clock '$clock', switched $switched)."
  }
}

# second stages whose first stage was seen later in the loop were skipped
# above, so every flop must now sit in exactly one unit
set counted 0
foreach unit [concat $always_on_units {*}[dict values $chain_units]] {
  incr counted [llength $unit]
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$counted != $flops} {
  utl::error FLW 943 "Chains hold $counted of $flops scan flops."
}

# six always-on slices of equal length, west to east
set column_pitch [expr {10 * $dbu}]
set sorted [lsort -integer -command {apply {{a b} {
  expr {[lindex [unit_position $a] 0] - [lindex [unit_position $b] 0]}
}}} $always_on_units]
set total [llength [concat {*}$sorted]]
set chain 0
set taken 0
foreach unit $sorted {
  if {$taken >= ($chain + 1) * double($total) / 6 && $chain < 5} {
    incr chain
  }
  dict lappend chain_units $chain $unit
  incr taken [llength $unit]
}

# stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set order [snake [dict get $chain_units $chain] $column_pitch]
  if {[llength $order] == 0} {
    utl::error FLW 944 "Scan chain $chain is empty."
  }
  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  foreach unit $order {
    foreach inst $unit {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "$chain $length [$inst getName]"
      incr length
    }
  }

  if {$chain == 6} {
    # The region chain leaves through the clamp: its last flop takes the clamp
    # input that the RTL ties low.
    set pending [list [driver_of [port_net "scan_out\[6\]"]]]
    set clamp_input ""
    set visited {}
    while {[llength $pending] > 0 && $clamp_input == ""} {
      set pending [lassign $pending driver]
      set inst [$driver getInst]
      if {[lsearch $visited $inst] >= 0} {
        continue
      }
      lappend visited $inst
      # synthesis may leave a top-level buffer between the clamp and the port
      if {![string match "u_clamp/*" [$inst getName]]} {
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
          set upstream [driver_of [[$inst findITerm A] getNet]]
          if {$upstream != "NULL"} {
            lappend pending $upstream
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          if {[tie_driven [$iterm getNet]]} {
            set clamp_input $iterm
            break
          }
          set upstream [driver_of [$iterm getNet]]
          if {$upstream != "NULL"} {
            lappend pending $upstream
          }
        }
      }
    }
    if {$clamp_input == ""} {
      utl::error FLW 945 "No tied clamp input found behind scan_out\[6\]."
    }
    rewire $clamp_input $previous
    utl::info FLW 946 "Chain 6 leaves through [[$clamp_input getInst] getName]/[[$clamp_input getMTerm] getName]."
  } else {
    # The port keeps its own buffer where synthesis gave it one.
    set tied [port_net "scan_out\[$chain\]"]
    if {![tie_driven $tied]} {
      utl::error FLW 947 "scan_out\[$chain\] is driven by more than a tie cell."
    }
    set driver [driver_of $tied]
    if {[string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      rewire [[$driver getInst] findITerm A] $previous
    } else {
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      $bterm disconnect
      $bterm connect $previous
      remove_if_dead $tied
    }
  }
  utl::info FLW 948 "Scan chain $chain holds $length flops."
}
close $report
utl::info FLW 949 "Stitched $flops scan flops, $first_stages synchronizers kept in order."
