# constraints and supplies of a placed database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(MPS_DB)
source $platform/setRC.tcl

# every object query in the constraints must match something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command mps_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [mps_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(MPS_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename mps_$command $command
}
estimate_parasitics -placement

set failures 0
if {[llength $unmatched]} {
  puts "FAIL constraints.match: [llength $unmatched] queries match nothing"
  foreach query $unmatched {
    puts "  $query"
  }
  incr failures
} else {
  puts "PASS constraints.match: every query in $::env(MPS_SDC_FILE) matches"
}

# unconstrained endpoints, unclocked registers, inputs without delays, loops
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
if {[llength $problems]} {
  puts "FAIL constraints.complete: [llength $problems] kinds of problem"
  foreach problem $problems {
    puts "  [lindex $problem 0]"
    foreach object [lrange $problem 1 10] {
      puts "    $object"
    }
  }
  incr failures
} else {
  puts "PASS constraints.complete: every endpoint constrained, every register clocked, every port with a delay"
}

# straps, rails and macros form one grid on each supply. The cells are legal only after
# detailed placement, which checks them against the rows.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL supply.grid: $net: $message"
    incr failures
  } else {
    puts "PASS supply.grid: $net straps, rails and macros connected"
  }
}

if {$failures} {
  error "$failures checks failed"
}
