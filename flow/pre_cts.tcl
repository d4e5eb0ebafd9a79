# sram clock pins leave the tree, for a branch of their own after it
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"

# The tree's long upper nets are routed on Metal4 and Metal5, where the platform's clock wire
# estimate has four times their resistance. On the base layout of run closure-6 it put the clk
# registers 0.32 ns later than extraction did, and the axi_clk ones, which have no long nets,
# 0.01 ns. Clock wires are estimated on Metal4, so that the tree, the root trim and repair see
# the arrivals of the routed tree.
set_wire_rc -clock -layer Metal4
