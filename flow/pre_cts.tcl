# sram clock pins leave the tree, for a branch of their own after it
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"
