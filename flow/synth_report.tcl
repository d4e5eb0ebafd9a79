# cell count and area of the synthesized netlist, without the buffers that ABC inserts
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(MPS_DB)

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}

set counts [dict create macros 0 buffers 0 flops 0 clock_gates 0 logic 0]
set areas [dict create macros 0.0 buffers 0.0 flops 0.0 clock_gates 0.0 logic 0.0]
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set lib_cell [get_lib_cells */$name]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[get_property $lib_cell is_buffer]} {
    set kind buffers
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set kind clock_gates
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    set kind flops
  } else {
    set kind logic
  }
  dict incr counts $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $count * [get_property $lib_cell area]}]
}

set text [read [open $::env(MPS_STAT)]]
regexp {(\d+)\s+\S+\s+cells\n} $text -> stat_cells
regexp {Chip area for module '\\mps': ([0-9.]+)} $text -> stat_area
puts [format "%-34s %8s %14s" "" cells "area (um2)"]
puts [format "%-34s %8d %14.0f" "synth_stat (ABC buffers included)" $stat_cells $stat_area]
foreach kind {macros buffers flops clock_gates logic} {
  puts [format "%-34s %8d %14.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set cells [expr {[dict get $counts flops] + [dict get $counts clock_gates] + [dict get $counts logic]}]
set area [expr {[dict get $areas flops] + [dict get $areas clock_gates] + [dict get $areas logic]}]
puts [format "%-34s %8d %14.0f" "standard cells without buffers" $cells $area]
