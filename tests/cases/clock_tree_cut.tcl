# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit clock_tree_cut.tcl
# Removes the buffers between the vclk port and the first clock gates or
# registers, and puts the pins that they drove on the net of the port.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set root [[$block findBTerm vclk] getNet]
set pending [list $root]
set buffers {}
set sinks {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {$net != $root} {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net != "NULL" && $net != $root && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "clock_tree_cut: [llength $buffers] buffers removed, [llength $sinks] pins moved to [$root getName]"
write_db $::env(OUT_DB)
