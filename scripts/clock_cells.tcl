# Clock cells of a database by kind and master (a design aid): every cell
# that drives a clock net, with the balance pads, the planned tree's buffers,
# the clock gates and their clones, and the SRAMs' clock buffers counted
# apart, and their total area.
#   CHECK_DB=path/to/6_final.odb openroad -no_init -no_splash -exit scripts/clock_cells.tcl
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "clock_cells: FAIL no database (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set kinds [dict create]
set masters [dict create]
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      set drives_clock 1
    }
  }
  # a clock gate's own output net may be a plain signal net in the database
  if {[string match ICG* [$master getName]]} {
    set drives_clock 1
  }
  if {!$drives_clock || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {[string match clkplan_*pad_* $name]} {
    set kind "balance pad"
  } elseif {[string match macro_clock_buffer_* $name]} {
    set kind "SRAM clock buffer or clone"
  } elseif {[string match ICG* $cell]} {
    set kind "clock gate or clone"
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    set kind "tree buffer"
  } else {
    set kind "other"
  }
  dict incr kinds $kind
  dict incr masters $cell
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[dict size $kinds] == 0} {
  puts "clock_cells: FAIL no cell drives a clock net"
  exit 1
}
dict for {kind count} $kinds {
  puts [format "%-28s %6d" $kind $count]
}
dict for {cell count} $masters {
  puts [format "  %-26s %6d" $cell $count]
}
puts [format "clock cells %d, area %.1f um2" [tcl::mathop::+ {*}[dict values $kinds]] $area]
