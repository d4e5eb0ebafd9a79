# hand-off timing view of one corner, and the LEF abstract; one corner a session, because with
# both loaded the fast view takes the slow corner's clock-to-output
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set corner $::env(MPS_CORNER)
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] { read_liberty $library }
read_db $::env(MPS_DB)
set ::clock_tree_built 1
source $::env(MPS_SDC_FILE)
read_spef $::env(MPS_SPEF)

# the chip's own drivers and the tree's source latency belong to the chip
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mps_$corner $::env(MPS_VIEWS)/mps_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(MPS_VIEWS)/mps.lef
}
