set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_RESULTS)/$layout.odb"}]

set slvt_limit 25.0

if {![file exists $database]} {
  puts "FAIL database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $database"

# cells by flavor
# Fill, decap and taps are cells without logic, so they are left out rather
# than let them dilute the share. The fill step takes them in every flavour,
# SLVT too.
set flavors {L LVT R RVT SL SLVT}
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] == "BLOCK" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
    dict set areas $flavor [expr {[dict get $areas $flavor] + $cell_area}]
  } else {
    lappend unknown $name
  }
}

puts [format "%-6s %8s %7s %10s %7s" flavor cells share "area um2" share]
foreach {flavor label} $flavors {
  set count [dict get $counts $flavor]
  set flavor_area [dict get $areas $flavor]
  puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $label $count \
    [expr {$cells ? 100.0 * $count / $cells : 0.0}] $flavor_area \
    [expr {$area > 0 ? 100.0 * $flavor_area / $area : 0.0}]]
}
puts [format "%-6s %8d %7s %10.1f" all $cells "" $area]

set failures 0
if {$cells == 0} {
  puts "FAIL no standard cells in the database"
  incr failures
}
if {[llength $unknown] > 0} {
  puts "FAIL [llength $unknown] cells of no known flavor, such as [lsort -unique [lrange $unknown 0 9]]"
  incr failures
}
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT is %.1f%% of cells, above %.0f%%" $slvt_share $slvt_limit]
  incr failures
} else {
  puts [format "PASS SLVT is %.1f%% of cells, within %.0f%%" $slvt_share $slvt_limit]
}

# SLVT outside the clock network
# The flow takes SLVT for the clock tree alone and keeps it out of synthesis
# and repair (DONT_USE_CELLS), so every SLVT cell must stand on a clock
# port's network: traced from the nets of the clock ports through buffers,
# inverters and the clock pins of clock gates, and ending at the clock pins of
# registers and memories.
set clock_ports {vclk pm_clk}
set clock_insts [dict create]
set frontier {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL clock port $port not found or unconnected"
    incr failures
    continue
  }
  lappend frontier [$bterm getNet]
}
set seen_nets [dict create]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen_nets [$net getName]]} { continue }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    # a clock gate passes the clock from CLK, a buffer or inverter from A
    if {([regexp {^ICG} $cell] && $pin eq "CLK") || ([regexp {^(BUF|INV|HB)} $cell] && $pin eq "A")} {
      dict set clock_insts [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
      }
    }
  }
}
set data_slvt {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name] && ![dict exists $clock_insts [$inst getName]]} {
    lappend data_slvt $name
  }
}
puts "clock network: [dict size $clock_insts] buffers, inverters and gates on [dict size $seen_nets] nets"
if {[dict size $clock_insts] == 0} {
  puts "FAIL no clock buffer or gate traced from the clock ports"
  incr failures
}
if {[llength $data_slvt] > 0} {
  set types {}
  foreach type [lsort -unique $data_slvt] {
    lappend types "$type [llength [lsearch -all -exact $data_slvt $type]]"
  }
  puts "FAIL [llength $data_slvt] SLVT cells outside the clock network: [join $types {, }]"
  incr failures
} else {
  puts "PASS no SLVT cell outside the clock network"
}
puts [expr {$failures == 0 ? "threshold-voltage check passed" : "threshold-voltage check failed"}]
exit [expr {$failures == 0 ? 0 : 1}]
