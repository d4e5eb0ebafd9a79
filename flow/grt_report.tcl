# slack and clock arrivals with the global route's parasitics, to set beside the tree stage and
# extraction
source /opt/signoff/sdc.tcl
sta::redirect_file_begin $::env(REPORTS_DIR)/5_grt_timing.txt
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%-5s setup WNS %7.3f ns  TNS %9.2f ns  hold WNS %7.3f ns  TNS %9.2f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [lmap {pin corners} $pins { expr {[dict get $corners slow] * 1e9} }]
  puts [format "slow  %-8s registers %5d  arrival min %.3f  mean %.3f  max %.3f ns" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
report_checks -scenes slow -path_delay max -group_path_count 10 -format end
report_checks -scenes slow -path_delay max -group_path_count 2 -fields {fanout cap slew}
sta::redirect_file_end
