# slack of a placed database at both corners, with the flow's constraints
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(MPS_DB)
read_sdc $::env(MPS_SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup WNS %7.3f ns  TNS %9.2f ns  hold WNS %7.3f ns  TNS %9.2f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -format end
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
report_design_area
