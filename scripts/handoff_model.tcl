# Usage: HANDOFF_DB=<6_final.odb> HANDOFF_SPEF=<spef> HANDOFF_MODE=<mode> HANDOFF_CORNER=<SS|FF>
#   HANDOFF_LIBERTY=<folder with the run-time SEQ copies> HANDOFF_OUT=<folder>
#   MVPP_ROOT=<folder whose constraints/ has no drivers or loads>
#   openroad -no_init -exit scripts/handoff_model.tcl
#
# One mode at one corner per session. With both corners loaded, the fast
# model took the slow clock-to-output and would hide hold misses at the top.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set name mvpp_${mode}_$corner

foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(MVPP_ROOT)/constraints/$mode.sdc] {
  if {![file exists $file]} {
    utl::error FLW 950 "$file not found"
  }
}

# libraries of the corner, as the flow reads them
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The clock tree's cells are SLVT.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  # The run-time copy drops the when condition of the clock gates' CLK to
  # GCLK arc, which OpenSTA reads as a stopped clock when SE is held at 1.
  read_liberty $::env(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# typical-only views, used at both corners
read_liberty $platform/fakeram7_256x256.lib
read_liberty $platform/fakeram_256x64.lib

read_db $::env(HANDOFF_DB)

# Every cell with signal pins needs a Liberty view: a cell without one would
# be left out of the timing graph, and the model would lose its arcs without
# an error.
set missing {}
set seen [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $seen $master_name]} {
    continue
  }
  dict set seen $master_name 1
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [get_lib_cells -quiet */$master_name] eq ""} {
    lappend missing $master_name
  }
}
if {[llength $missing]} {
  utl::error FLW 905 "[llength $missing] cell types of the database have no Liberty view at $corner: [lrange [lsort $missing] 0 9]"
}

# parasitics
# The sign-off extraction divides names with '|', so the slashes of flat names
# stand plain in it, while the tree builder escaped the slashes of its nets
# under the clock gates. Those names are made plain to match, or the gated
# trees would be timed without their wires.
set channel [open $::env(HANDOFF_SPEF)]
set divider /
while {[gets $channel line] >= 0 && ![regexp {^\*NAME_MAP} $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $channel
if {$divider ne "/"} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set object_name [$object getName]
    if {[string first "\\/" $object_name] >= 0} {
      $object rename [string map {"\\/" /} $object_name]
    }
  }
}
sta::set_path_divider $divider
sta::redirect_string_begin
read_spef $::env(HANDOFF_SPEF)
set spef_messages [sta::redirect_string_end]
sta::set_path_divider /
puts $spef_messages
set missing [regexp -all {not found} $spef_messages]
if {$missing} {
  utl::error FLW 956 "$missing nets of $::env(HANDOFF_SPEF) are not in this database."
}
report_parasitic_annotation

# constraints without the neighbours' drivers and loads
set ::clock_tree_built 1
read_sdc $::env(MVPP_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $name -cell_name mvpp $out/$name.lib

# clock insertion at the registers, which the port budgets count from
set arrival [open $out/$name.arrival w]
foreach clock [all_clocks] {
  puts $arrival "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
}
close $arrival

# ports whose paths start or end on a macro with a typical-only view
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set macro_names [lmap cell $macros {get_full_name $cell}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set macro_ports {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
      lappend macro_ports [get_full_name $port]
      break
    }
  }
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set output_ports [lmap port [get_ports -filter "direction == output" *] {get_full_name $port}]
foreach pin [get_fanout -from $macro_outputs -endpoints_only -flat] {
  if {[get_full_name $pin] in $output_ports} {
    lappend macro_ports [get_full_name $pin]
  }
}
set macro_ports [lsort -unique $macro_ports]
set report [open $out/$name.macro_ports w]
puts $report [join $macro_ports \n]
close $report
puts "ports on typical-only macro paths: [llength $macro_ports]"

# The hand-off SDC of each mode is written once, from the slow session, with
# the neighbours' drivers and loads added back.
if {$corner eq "SS" && [info exists ::env(HANDOFF_NEIGHBOURS)]} {
  source $::env(HANDOFF_NEIGHBOURS)
  write_sdc -no_timestamp $out/mvpp_$mode.sdc

  # write_sdc leaves out case analysis and derates, so the mode's own lines
  # are appended as the constraints state them.
  set channel [open $::env(MVPP_ROOT)/constraints/$mode.sdc]
  set cases [lsearch -all -inline -regexp [split [read $channel] \n] {^set_case_analysis}]
  close $channel
  set channel [open $::env(MVPP_ROOT)/constraints/derates.sdc]
  set derates [read $channel]
  close $channel
  set sdc [open $out/mvpp_$mode.sdc a]
  puts $sdc "\n# case analysis of the mode\n[join $cases \n]\n\n# derates\n$derates"
  close $sdc
}
