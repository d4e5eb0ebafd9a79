# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(MPS_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers need their supplies
global_connect
