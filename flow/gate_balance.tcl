# The tree builder balances a gated branch only coarsely against the ungated registers. With
# clock wires estimated on Metal4 (run cts-7), branch means ranged from 3.16 to 3.57 ns about an
# ungated mean of 3.42 ns, and the last setup miss of the ECO rounds (run closure-8) was at an
# early gate. Each branch more than 0.06 ns early gets a delay cell in front of its gate, for
# three rounds at most. Late branches are left to setup repair.
proc branch_gate {iterm} {
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc branch_means {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set gate [branch_gate [sta::sta_to_db_pin $pin]]
    dict lappend arrivals [expr {$gate eq "" ? "root" : $gate}] [dict get $corners slow]
  }
  return [dict map {branch times} $arrivals { expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9} }]
}

proc branch_spread {means} {
  set values [dict values $means]
  return [format "branch means %.3f to %.3f ns, ungated %.3f ns" [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [dict get $means root]]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set means [branch_means]
puts "gated branches before balancing: [branch_spread $means]"
set added 0
for {set round 0} {$round < 3} {incr round} {
  set root [dict get $means root]
  set early 0
  dict for {name mean} $means {
    if {$name eq "root" || $mean >= $root - 0.06} continue
    set gap [expr {$root - $mean}]
    set cell [expr {$gap > 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
    set location [[$block findInst $name] getLocation]
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $name/CLK] \
      -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units) + 4}]] \
      -buffer_name gate_balance -net_name gate_balance_net
    puts [format "gate balance: %s %.3f ns early, %s" $name $gap $cell]
    incr early
    incr added
  }
  if {!$early} break
  estimate_parasitics -placement
  set means [branch_means]
}
puts "gated branches after $added delay cells: [branch_spread $means]"
