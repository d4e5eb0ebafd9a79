# registers off the trunk nets, and panel spare flops onto lane select leaves, ahead of the tree balance
source $::env(MPS_ROOT)/flow/trunk_sinks.tcl
source $::env(MPS_ROOT)/flow/spare_leaves.tcl

# sram branch, tree balance and root delays, ahead of the port budgets that count from the built tree
source $::env(MPS_ROOT)/flow/sram_clock.tcl

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(MPS_SDC_FILE)
source $::env(MPS_ROOT)/constraints/mps_reset_arcs.tcl
estimate_parasitics -placement

# a setup margin, because global route reads setup worse than the placement estimate; the
# iteration bound stops repair once it only strings buffers (run cts-3 held -0.17 ns against the
# margin from iteration 200 to 560, twelve minutes)
# the stage loads no dont-use list of its own
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -setup_margin 0.1 -max_iterations 250

# Setup repair strings long chains of single buf_1 rebuffers on side paths and then fails on
# them, so every rebuffer that drives or is driven by another rebuffer is removed again.
set chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  set linked 0
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match rebuffer* [[$iterm getInst] getName]]} { set linked 1 }
  }
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} { set linked 1 }
  if {$linked} { lappend chain [$inst getName] }
}
puts "rebuffers in chains: [llength $chain]"
if {[llength $chain]} {
  remove_buffers {*}$chain
  estimate_parasitics -placement
  repair_timing_helper -setup -setup_margin 0.1 -skip_buffering -max_iterations 150
}

repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# new buffers need their supplies
global_connect

# Balance cells keep the place and size that the tree gave them. Global-route repair moved a
# sg13g2_buf_1 balance cell 25 um in run r11-e, which made its gated branch 0.114 ns later.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match tree_balance* [$inst getName]] && ![string match leaf_balance* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  incr held
}
puts "balance cells held in place: $held"

set ::env(MPS_CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.rpt
source $::env(MPS_ROOT)/flow/clock_report.tcl
