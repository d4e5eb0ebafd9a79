# spares held in place, each pin on a tie that it does not abut
source $::env(MPS_ROOT)/flow/spare_ties.tcl

# the stage's repair times the reset assertion too
source $::env(MPS_ROOT)/constraints/mps_reset_arcs.tcl

# set here rather than in FASTROUTE_TCL, because the placer reads them too and would inflate the cells
set_global_routing_layer_adjustment Metal1-Metal2 0.65
# Metal3 at 0.4: with the SRAM registers in the pin channels, 0.5 left 23 overflows at the one
# mouth of the east column's upper channel (run closure-11). Region adjustments for the channels
# alone made global routing count 63 million Metal2 tracks and overflow 274 times.
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock nets on Metal4 and Metal5, as the tree stage estimates them. Left to the router, the clock
# wires in the pin and vertical channels went to Metal1 to Metal3 (2.5 ohm/um on Metal2 against
# 0.63 on Metal4), and the pin channel registers came 0.3 to 0.6 ns late (run grt-11).
set_routing_layers -clock Metal4-$::env(MAX_ROUTING_LAYER)

# diodes at the SRAM pins before any wire exists
source $::env(MPS_ROOT)/flow/sram_antennas.tcl
