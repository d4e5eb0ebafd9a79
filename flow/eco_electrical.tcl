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
    # a sg13g2_buf_8 has no stronger cell, and another one beside it would drive the same wire
    if {$master eq "sg13g2_buf_8"} {
      puts "eco: $reason: $name is a sg13g2_buf_8, left as it is"
      continue
    }
    set stronger [expr {($buffer || $firm) ? "" : [mps_stronger $master]}]
    if {$stronger ne ""} {
      replace_cell $name $stronger
      puts "eco: $reason: $name $master -> $stronger"
      incr upsized
    } else {
      while {[$block findInst electrical_$index] ne "NULL"} { incr index }
      # A register's scan input stays on the driver's own net where other loads move: the chain's
      # next register lies beside the driver, and on the buffer's net the scan input got a long
      # Metal2 run that no diode protected (run r12-d: electrical_21 drove
      # gen_buffer[8].buffer.read_data[11] SCD and a gate 320 um away, antenna ratio 268). The
      # scan input shares the net's slew, so it is kept whether or not it was listed over.
      set loads {}
      set scan_loads {}
      set kept 0
      foreach iterm [[$driver getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend scan_loads [sta::find_pin $load]
          continue
        }
        lappend loads [sta::find_pin $load]
      }
      # a driver of scan inputs alone moves them all
      if {![llength $loads]} {
        set loads $scan_loads
      } else {
        set kept [llength $scan_loads]
      }
      set location [$inst getLocation]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
        -buffer_name electrical_$index -net_name electrical_${index}_net
      puts "eco: $reason: $name $master buffered by electrical_$index ($kept scan inputs kept on the driver)"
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
  # the round adds no cell on a clock path; a clock net near its limit is the tree stage's to mend
  if {[[$driver getNet] getSigType] eq "CLOCK"} {
    puts "eco: $reason: a clock net, left as built"
    return
  }
  # a driver gets a buffer where any of its pins is far over its limit
  if {![dict exists $drivers [$inst getName]]} {
    dict set drivers [$inst getName] [list $driver $reason $buffer]
  } elseif {$buffer} {
    dict set drivers [$inst getName] [lreplace [dict get $drivers [$inst getName]] 2 2 1]
  }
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
