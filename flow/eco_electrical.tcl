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

proc mps_mend_electrical {margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set drivers {}
  foreach item [mps_near_limit $margin] {
    lassign $item name value limit
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set drivers [$inst getName] [list $driver $name $value $limit]
  }
  set upsized 0
  set buffered 0
  set index 0
  dict for {name item} $drivers {
    lassign $item driver pin value limit
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set stronger [mps_stronger $master]
    if {$stronger ne ""} {
      replace_cell $name $stronger
      puts "eco: $pin at $value against $limit: $name $master -> $stronger"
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
      puts "eco: $pin at $value against $limit: $name $master buffered by electrical_$index"
      incr index
      incr buffered
    }
  }
  puts "eco: [dict size $drivers] drivers near their slew or load limit: $upsized upsized, $buffered buffered"
}
