# the register file's apply request switches 15 times slower, so its clear path into the core misses
set cells [get_cells -quiet {regs.apply_request*} -filter "ref_name =~ *df*"]
if {[llength $cells] != 1} { error "fault: the apply request register was not found" }
set_timing_derate -late -cell_delay 15.0 $cells
puts "fault: cell delays of [get_full_name $cells] derated by 15 (late)"
