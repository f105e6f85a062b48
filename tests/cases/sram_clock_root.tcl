# Usage: IN_DB=... OUT_DB=... MACRO=... openroad -no_init -exit sram_clock_root.tcl
# Takes the clock pin of one SRAM off its tree and puts it on the net of the
# vclk port.
read_db $::env(IN_DB)
set block [ord::get_db_block]

# the database escapes brackets in names
set inst NULL
foreach candidate [$block getInsts] {
  if {[string map {\\ {}} [$candidate getName]] == $::env(MACRO)} {
    set inst $candidate
  }
}
if {$inst == "NULL"} {
  error "sram_clock_root: no instance $::env(MACRO)"
}
set iterm [$inst findITerm clk]
set leaf [[$iterm getNet] getName]
$iterm disconnect
$iterm connect [[$block findBTerm vclk] getNet]
puts "sram_clock_root: [$inst getName] clk moved from $leaf to [[$iterm getNet] getName]"
write_db $::env(OUT_DB)
