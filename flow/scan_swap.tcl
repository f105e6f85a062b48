# flop to scan flop swap
# Yosys maps every register to DFFHQNx*, and SDFHx* of the same drive and Vt
# has the same function with SE low. The masters differ in pins, so each flop
# is rebuilt under its own name rather than swapped in place.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 910 "Net scan_en not found."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master == "NULL"} {
    utl::error FLW 911 "No scan master for $master_name."
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# every register must now be a scan flop
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match "SDFH*" [$master getName]] \
        && ![string match "ICG*" [$master getName]] && [$master getType] != "BLOCK"} {
    utl::error FLW 912 "Register [$inst getName] ([$master getName]) has no scan twin."
  }
}
utl::info FLW 913 "Swapped $swapped flops to SDFH scan flops."
