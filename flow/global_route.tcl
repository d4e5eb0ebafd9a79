# set here rather than in FASTROUTE_TCL, because the placer reads them too and would inflate the cells
set_global_routing_layer_adjustment Metal1-Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The SRAM registers sit in the pin channels, and a channel of an outer column has one mouth
# only, towards the field: with the stock reduction, global routing left 23 overflows there
# (run closure-11, x 1678 to 1706 um, y 475 to 598 um). The channels get the Metal2 and Metal3
# capacity that the field's margins hold back.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
}
set channels {}
foreach lower $macros {
  foreach upper $macros {
    if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} continue
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {$gap > 150 * $units} continue
    dict set channels [$lower yMax] [$upper yMin]
  }
}
dict for {low high} $channels {
  set region [list [expr {[$core xMin] / double($units)}] [expr {$low / double($units)}] \
    [expr {[$core xMax] / double($units)}] [expr {$high / double($units)}]]
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.3
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.3
  puts "pin channel routing adjustment 0.3 on Metal2 and Metal3: $region"
}

# diodes at the SRAM pins before any wire exists
source $::env(MPS_ROOT)/flow/sram_antennas.tcl
