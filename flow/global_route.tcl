# set here rather than in FASTROUTE_TCL, because the placer reads them too and would inflate the cells
set_global_routing_layer_adjustment Metal1-Metal2 0.65
# Metal3 at 0.4: with the SRAM registers in the pin channels, 0.5 left 23 overflows at the one
# mouth of the east column's upper channel (run closure-11). Region adjustments for the channels
# alone made global routing count 63 million Metal2 tracks and overflow 274 times.
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# diodes at the SRAM pins before any wire exists
source $::env(MPS_ROOT)/flow/sram_antennas.tcl
