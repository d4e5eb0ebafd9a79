source [file dirname [info script]]/../flow/corners.tcl
set corner $::env(MPS_CORNER)
set mode $::env(MPS_MODE)
# the mode's name in the sign-off run of the view's grade (func_150 is mode func of mps_150)
set run_mode [expr {[info exists ::env(MPS_SIGNOFF_MODE)] ? $::env(MPS_SIGNOFF_MODE) : $mode}]
foreach library [dict get $libraries $corner] { read_liberty $library }
read_db $::env(MPS_DB)
read_spef $::env(MPS_SPEF)

set ::clock_tree_built 1
source $::env(MPS_SDC_FILE)

# Sign-off timed the same layout with the same constraints and parasitics, so its worst slacks come
# back to its own six decimals; 1 ps leaves room for nothing else.
set tolerance 0.001
set results {}
set report [read [open $::env(MPS_SIGNOFF_REPORT)]]
foreach {check side} {setup max hold min} {
  set key ${check}_slack_${run_mode}_$::env(MPS_SIGNOFF_CORNER)_ns
  set slack [worst_slack -$side]
  if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $report -> signoff]} {
    lappend results 0
    puts "FAIL sdc.$mode.$corner.$check: no $key in $::env(MPS_SIGNOFF_REPORT)"
    continue
  }
  set passed [expr {abs($slack - $signoff) <= $tolerance}]
  lappend results $passed
  puts [format "%s sdc.%s.%s.%s: worst slack %.4f ns, sign-off %.4f ns" [expr {$passed ? "PASS" : "FAIL"}] \
    $mode $corner $check $slack $signoff]
}
set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
