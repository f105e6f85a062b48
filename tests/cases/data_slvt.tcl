# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit data_slvt.tcl
# Gives one logic gate of the data path its SLVT twin: the share stays far
# below its limit, but the cell stands outside the clock network.
read_db $::env(IN_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^((AND|OR|NAND|NOR|AOI|OAI|AO|OA|XOR|XNOR)[0-9].*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster "${stem}SL"]
  if {$twin != "NULL" && [$inst swapMaster $twin]} {
    puts "data_slvt: [$inst getName] changed from $name to [$twin getName]"
    write_db $::env(OUT_DB)
    exit 0
  }
}
puts "data_slvt: no logic gate with an SLVT twin"
exit 1
