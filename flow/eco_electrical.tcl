# Drivers whose extracted slew or load comes near its limit, sourced by flow/eco_timing.tcl with
# the sign-off parasitics read. repair_design on the routed database found such nets but left
# them as they were (runs closure-4 and closure-5: a sg13g2_nand4_1 at 2.98 ns of slew into a
# register 268 um away, sg13g2_buf_1 cells at up to 357 fF of routed load, an SRAM address at
# 0.98 ns of slew), so each is mended here by hand: the driver becomes the drive-4 (else drive-2) cell
# of its function, or, where its function has no stronger cell, a sg13g2_buf_8 beside it
# takes its loads. A pin counts from MPS_ELECTRICAL_MARGIN (a fraction of the limit) on, since the
# rerouted nets come out longer than their estimate.
proc mps_report_lines {command} {
  sta::redirect_string_begin
  eval $command
  return [split [sta::redirect_string_end] "\n"]
}

# pins over margin * limit in the slow corner, each as {pin value limit}
proc mps_near_limit {margin} {
  set near {}
  foreach check {-max_slew -max_capacitance} {
    set lines [mps_report_lines "report_check_types $check -max_count 400 -scenes slow"]
    set rows 0
    foreach line $lines {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?\s*$} $line -> pin limit value slack]} {
        incr rows
        if {$value > $margin * $limit} { lappend near [list $pin $value $limit] }
      }
    }
    if {$rows == 0} { error "eco: no rows read from report_check_types $check" }
  }
  return $near
}

# drive 4 where the function has it, else 2; a larger cell would only load the net before it
proc mps_stronger {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function drive]} { return "" }
  foreach candidate {4 2} {
    if {$candidate > $drive && [[ord::get_db] findMaster ${function}_$candidate] ne "NULL"} {
      return ${function}_$candidate
    }
  }
  return ""
}

# the driver of a pin's net, through the timer: the report names pins without the escapes that
# the database keeps in bus names (closure-7: gen_buffer[11].buffer.memory/A_DIN[18] was dropped
# by a name lookup); a pin that cannot be followed stops the ECO
proc mps_pin_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "eco: pin $name not found" }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { error "eco: pin $name has no net" }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq ""} { error "eco: net of pin $name not found in the database" }
  return [$db_net getFirstOutput]
}

# each driver {iterm reason buffer} becomes the drive-4 (else drive-2) cell of its function, or
# gets a sg13g2_buf_8 beside it that takes its loads where its function has no stronger cell,
# where buffer is set, or where the driver is held FIRM
proc mps_mend_drivers {drivers} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set upsized 0
  set buffered 0
  set index 0
  dict for {name item} $drivers {
    lassign $item driver reason buffer
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # an SRAM register (FIRM, placed at its pin) keeps its size and gets the buffer: an upsized one
    # would move in legalization
    set firm [expr {[$inst getPlacementStatus] eq "FIRM"}]
    set stronger [expr {($buffer || $firm) ? "" : [mps_stronger $master]}]
    if {$stronger ne ""} {
      replace_cell $name $stronger
      puts "eco: $reason: $name $master -> $stronger"
      incr upsized
    } else {
      while {[$block findInst electrical_$index] ne "NULL"} { incr index }
      set loads {}
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      set location [$inst getLocation]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
        -buffer_name electrical_$index -net_name electrical_${index}_net
      puts "eco: $reason: $name $master buffered by electrical_$index"
      incr index
      incr buffered
    }
  }
  return [list $upsized $buffered]
}

proc mps_add_driver {drivers_var name reason {buffer 0}} {
  upvar $drivers_var drivers
  set driver [mps_pin_driver $name]
  if {$driver eq "NULL"} {
    puts "eco: $reason: driven by a port, left to the port buffers"
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} return
  if {![dict exists $drivers [$inst getName]]} { dict set drivers [$inst getName] [list $driver $reason $buffer] }
}

proc mps_mend_electrical {margin} {
  set drivers {}
  foreach item [mps_near_limit $margin] {
    lassign $item name value limit
    # a pin far over its limit gets a buffer, since one drive size up may not bring it under
    # (closure-7: an SRAM data input at 1.26 ns against 0.60 ns, driven by a sg13g2_sdfrbpq_1
    # whose net also runs 290 um to the next scan flop)
    mps_add_driver drivers $name "$name at $value against $limit" [expr {$value > 1.3 * $limit}]
  }
  lassign [mps_mend_drivers $drivers] upsized buffered
  puts "eco: [dict size $drivers] drivers near their slew or load limit: $upsized upsized, $buffered buffered"
}

# Endpoints within slack_bar of a setup miss whose data pin's extracted slew exceeds slew_bar (ns):
# the slew adds to both the last cell's delay and the register's setup time, and the repair
# below judges the nets it touches without their routed wires (closure-7: an sg13g2_o21ai_1
# drove 120 fF into marker_timing.delay_b[29]/D at 1.79 ns of slew, with 0.66 ns of setup time,
# where placement estimated 0.54 ns).
proc mps_mend_endpoint_slews {slack_bar slew_bar} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_bar -sort_by_slack] {
    set pin [get_property $path endpoint]
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
    if {$slew <= $slew_bar} continue
    set name [get_full_name $pin]
    mps_add_driver drivers $name [format "%s at %.2f ns of slack with %.2f ns of slew" $name [get_property $path slack] $slew]
  }
  lassign [mps_mend_drivers $drivers] upsized buffered
  puts "eco: [dict size $drivers] drivers of slow endpoints: $upsized upsized, $buffered buffered"
}

# Useful skew at clock gates: a gate whose registers capture setup misses while the paths they
# launch have room gets a sg13g2_dlygate4sd1_1 ahead of its clock pin (closure-8: the CORDIC
# registers behind phase_solver.cordic.vector_gate were clocked 0.41 ns before the step register
# that launches into them, and missed by 0.105 ns; sizing on the routed layout had made that path
# worse). The hold repair that follows sees the later clock.
proc mps_gate_registers {gate} {
  set regs {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT"} { lappend todo [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend regs $inst
      }
    }
  }
  return $regs
}

proc mps_gate_skew {room} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set delayed 0
  set gates 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set regs [mps_gate_registers $gate]
    if {![llength $regs]} { error "eco: no register found behind clock gate [$gate getName]" }
    # pins through sta::find_pin, which takes the database's names (get_cells reads their escapes
    # as a pattern's)
    set clocks {}
    set inputs {}
    foreach inst $regs {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} { error "eco: pin [$inst getName]/[[$iterm getMTerm] getName] not found" }
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend clocks $pin } else { lappend inputs $pin }
      }
    }
    # paths between two registers of the group keep their skew, so only paths from outside it
    # count as captured, and only paths to outside it as launched
    set own {}
    foreach pin [concat $clocks $inputs] { dict set own [get_full_name $pin] 1 }
    set in 1e3
    foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 2000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 0] {
      set start [get_full_name [get_property $path startpoint]]
      if {[dict exists $own $start]} continue
      set in [expr {min($in, [get_property $path slack])}]
    }
    if {$in >= 0} continue
    set out 1e3
    foreach path [find_timing_paths -path_delay max -from $clocks -group_path_count 2000 -endpoint_path_count 1 -slack_max $room] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $own $end]} continue
      set out [expr {min($out, [get_property $path slack])}]
    }
    set name [$gate getName]
    if {$out < $room} {
      puts [format "eco: %s: %d registers capture from outside at %.3f ns and launch to outside at %.3f ns, no room" $name [llength $regs] $in $out]
      continue
    }
    set location [$gate getLocation]
    set index 0
    while {[$block findInst gate_skew_$index] ne "NULL"} { incr index }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [sta::find_pin $name/CLK] \
      -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units) + 4}]] \
      -buffer_name gate_skew_$index -net_name gate_skew_${index}_net
    puts [format "eco: %s: %d registers capture from outside at %.3f ns and launch to outside with %s, clock delayed by gate_skew_%d" $name [llength $regs] $in [expr {$out < 1e3 ? [format "%.3f ns" $out] : "more than $room ns"}] $index]
    incr delayed
  }
  puts "eco: $delayed of $gates clock gates delayed"
}

# Useful skew at single registers: a register whose data input has less setup slack than bar while
# every path that it launches has room gets a sg13g2_dlygate4sd1_1 ahead of its clock pin. The last miss of
# closure-12 and closure-13 was one rotator partial product, gen_rotator[2].rotator.high_ic[19],
# whose capture clock came 0.3 ns before the launch clock in the ungated tree; repair_timing ended
# within a few picoseconds of zero on it in every round, and extraction then read it below zero.
# Delaying that register alone left its neighbour high_ic[20] at -0.007 ns once extracted (it had
# read +0.01 ns), so the bar is the gap seen between the ECO's estimate and extraction, 0.1 ns.
# Gated registers are left to mps_gate_skew. The hold repair that follows sees the later clock.
# The ECO calls it only in the round that MPS_REGISTER_SKEW names (flow/eco_timing.tcl).
proc mps_register_skew {bar room} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set delayed 0
  set seen {}
  # endpoints and slacks are read before any other search: a later find_timing_paths frees the
  # path ends of the one before
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $bar] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach item $ends {
    lassign $item end_name in
    # the timer prints bus brackets plain, and the database may keep them escaped
    set sta_inst [string range $end_name 0 [expr {[string last / $end_name] - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $sta_inst]]
    if {$inst eq "NULL"} { set inst [$block findInst $sta_inst] }
    if {$inst eq "NULL"} { puts "eco: no instance found for endpoint $end_name"; continue }
    set inst_name [$inst getName]
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    if {[$inst findITerm CLK] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set clock_driver [$clock_net getFirstOutput]
    if {$clock_driver ne "NULL" && [[[$clock_driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set clock_pin [sta::find_pin "$inst_name/CLK"]
    set out 1e3
    foreach launched [find_timing_paths -path_delay max -from $clock_pin -group_path_count 200 -endpoint_path_count 1 -slack_max $room] {
      set out [expr {min($out, [get_property $launched slack])}]
    }
    if {$out < $room} {
      puts [format "eco: %s captures at %.3f ns and launches at %.3f ns, no room" $inst_name $in $out]
      continue
    }
    set location [$inst getLocation]
    set index 0
    while {[$block findInst register_skew_$index] ne "NULL"} { incr index }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $clock_pin \
      -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units) + 4}]] \
      -buffer_name register_skew_$index -net_name register_skew_${index}_net
    # insert_buffer appends its own number to the name, so the log names the prefix only
    puts [format "eco: %s captures at %.3f ns and launches with more than %s ns, clock delayed by a register_skew cell" $inst_name $in $room]
    incr delayed
  }
  puts "eco: $delayed registers delayed at their clock pin"
}
