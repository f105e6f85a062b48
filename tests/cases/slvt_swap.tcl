# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit slvt_swap.tcl
# Gives every third logic cell its SLVT twin, so that a third of the cells
# are SLVT.
read_db $::env(IN_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]
set cells 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] == "BLOCK" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  if {$cells % 3 != 0 || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster "${stem}SL"]
  if {$twin != "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped of $cells cells given their SLVT twin"
write_db $::env(OUT_DB)
