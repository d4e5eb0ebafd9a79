# the register file's apply request clears 6 ns late, so its clear path into the core misses
set cells [get_cells -quiet {regs.apply_request*}]
if {[llength $cells] != 1} { error "fault: the apply request register was not found" }
set name [get_full_name $cells]
set_annotated_delay -cell -max -from [get_pins $name/RESET_B] -to [get_pins $name/Q] 6.0
puts "fault: the clear to Q arc of $name annotated to 6.0 ns"
