# set here rather than in FASTROUTE_TCL, because the placer reads them too and would inflate the cells
set_global_routing_layer_adjustment Metal1-Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# diodes at the SRAM pins before any wire exists
source $::env(MPS_ROOT)/flow/sram_antennas.tcl
