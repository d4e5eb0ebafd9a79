# Run from the repository root, once per corner, mode and grade:
#   MPS_DB=DB.odb MPS_CORNER=slow|fast MPS_SDC=FILE MPS_SPEF=FILE [MPS_FAULT=FILE.tcl] \
#     openroad -no_init -threads 2 -exit scripts/check_reset_timing.tcl

set results {}

proc check {name passed detail} {
  lappend ::results $passed
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc finish {} {
  set failed [llength [lsearch -all $::results 0]]
  puts "[expr {[llength $::results] - $failed}] passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# inputs
set missing {}
foreach name {MPS_DB MPS_CORNER MPS_SDC MPS_SPEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { lappend missing $name }
}
if {[llength $missing]} {
  check reset_timing.inputs 0 "environment lacks [join $missing {, }]"
  finish
}
set corner $::env(MPS_CORNER)
source [file dirname [info script]]/../flow/corners.tcl
if {$corner ni {slow fast}} {
  check reset_timing.inputs 0 "MPS_CORNER must be slow or fast, got '$corner'"
  finish
}
set fault [expr {[info exists ::env(MPS_FAULT)] ? $::env(MPS_FAULT) : ""}]
set files [list $::env(MPS_DB) $::env(MPS_SDC) $::env(MPS_SPEF) {*}[dict get $libraries $corner]]
if {$fault ne ""} { lappend files $fault }
set unreadable [lmap file $files { if {[file readable $file]} continue; set file }]
if {[llength $unreadable]} {
  check reset_timing.inputs 0 "cannot read [join $unreadable {, }]"
  finish
}
puts "database $::env(MPS_DB), corner $corner, constraints $::env(MPS_SDC), parasitics $::env(MPS_SPEF)"

# the clear arcs and their exceptions come from the constraints, applied once the excluded paths
# are measured
set ::mps_reset_arcs_defer 1
if {[catch {
  define_corners $corner
  foreach file [dict get $libraries $corner] { read_liberty -corner $corner $file }
  read_db $::env(MPS_DB)
  set ::clock_tree_built 1
  source $::env(MPS_SDC)
  read_spef $::env(MPS_SPEF)
  source [file dirname [info script]]/../constraints/mps_reset_arcs.tcl
  if {$fault ne ""} {
    puts "fault: sourcing $fault"
    source $fault
  }
  sta::worst_slack_cmd max
} message]} {
  check reset_timing.inputs 0 "loading failed: $message"
  finish
}

lassign [mps_reset_registers core_reset_sync] core_clear core_registers
lassign [mps_reset_registers axi_reset_sync] axi_clear axi_registers
set read_data [get_cells -quiet {regs.s_axi_rdata*} -filter "ref_name =~ *df*"]
set read_data_pins [mps_data_pins $read_data]
set found [expr {[llength $core_clear] > 1000 && [llength $axi_clear] > 100 && [llength $read_data_pins] >= 32}]
check reset_timing.resets $found \
  "core reset clears [llength $core_clear] registers, register file reset [llength $axi_clear], [llength $read_data] read data registers"
if {!$found} { finish }

# worst slack of the paths that pass a clear pin
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  return [[lindex $ends 0] slack]
}

proc show {value} { expr {$value eq "" ? "no path" : "[ns $value] ns"} }

# the paths that the exceptions take out, for the record
foreach {label clear registers} [list core $core_clear $core_registers "register file" $axi_clear $axi_registers] {
  set same [mps_data_pins $registers]
  puts "excluded, $label reset into its own registers: setup [show [worst max -through $clear -to $same]],\
    hold [show [worst min -through $clear -to $same]]"
}
puts "excluded, core reset into the read data registers (setup only): [show [worst max -through $core_clear -to $read_data_pins]]"

if {[catch {mps_reset_arc_exceptions} message]} {
  check reset_timing.exceptions 0 "the exceptions could not be applied: $message"
  finish
}

set all_clear [concat $core_clear $axi_clear]
set setup [worst max -through $all_clear]
set hold [worst min -through $all_clear]
if {$setup eq "" || $hold eq ""} {
  check reset_timing.paths 0 "no timed path passes a clear pin with the clear arcs enabled"
  finish
}
foreach {kind value} [list setup $setup hold $hold] {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set core [worst $delay -through $core_clear]
  set axi [worst $delay -through $axi_clear]
  check reset_timing.$kind [expr {$value >= 0}] \
    "worst [show $value] through a clear pin (core reset [show $core], register file reset [show $axi])"
  if {$value < 0} {
    report_checks -path_delay $delay -through $all_clear -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
}

# for reference: the whole design with the clear arcs enabled and the exceptions above
puts "whole design with clear arcs: setup [ns [sta::worst_slack_cmd max]] ns, hold [ns [sta::worst_slack_cmd min]] ns"
finish
