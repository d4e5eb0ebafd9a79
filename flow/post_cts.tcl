# sram branch and root delays, ahead of the port budgets that count from the built tree
source $::env(MPS_ROOT)/flow/sram_clock.tcl

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(MPS_SDC_FILE)
estimate_parasitics -placement

# a setup margin, because global route reads setup worse than the placement estimate
repair_timing_helper -setup_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# new buffers need their supplies
global_connect

set ::env(MPS_CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.rpt
source $::env(MPS_ROOT)/flow/clock_report.tcl
