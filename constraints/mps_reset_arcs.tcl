# Timing of the reset assertion. OpenSTA leaves the clear and preset to Q arcs of registers out of
# path search by default, so a path from a synchronized reset through a cleared register to the
# next one is not timed. Sourced after a mode's SDC by the flow's repair steps and by the own reset
# timing check, once the design is linked.

sta::set_preset_clr_arcs_enabled 1

# clear pins and registers of a synchronized reset, traced from its synchronizer's last stage
# through the combinational cells (buffers, inverters, the scan bypass)
proc mps_reset_registers {synchronizer} {
  set sources {}
  foreach cell [get_cells -quiet "${synchronizer}.stage_2*"] {
    lappend sources {*}[get_pins -quiet [get_full_name $cell]/Q]
  }
  if {[llength $sources] != 1} {
    error "the last stage of $synchronizer was not found"
  }
  set clear_pins {}
  set registers {}
  set seen [dict create]
  set frontier $sources
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
          lappend clear_pins $pin
          lappend registers $cell
        } elseif {[regexp {^sg13g2_} $master] && ![regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} $master]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return [list $clear_pins $registers]
}

proc mps_data_pins {registers} {
  set pins {}
  foreach register $registers {
    foreach port {D SCD SCE} {
      lappend pins {*}[get_pins -quiet [get_full_name $register]/$port]
    }
  }
  return $pins
}

# clock gates whose every sink, traced through the tree's buffers and inverters, is a register in
# the given list
proc mps_gates_within {registers} {
  set members [dict create]
  foreach register $registers { dict set members [get_full_name $register] 1 }
  set gates {}
  foreach gate [get_cells -quiet * -filter "ref_name =~ sg13g2_*lgcp*"] {
    set inside 1
    set frontier [get_pins -of_objects $gate -filter "direction == output"]
    while {$inside && [llength $frontier]} {
      set next {}
      foreach driver $frontier {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [get_property $cell ref_name]]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          } elseif {![dict exists $members [get_full_name $cell]]} {
            set inside 0
          }
        }
      }
      set frontier $next
    }
    if {$inside} { lappend gates $gate }
  }
  return $gates
}

proc mps_reset_arc_exceptions {} {
  lassign [mps_reset_registers core_reset_sync] ::mps_core_clear ::mps_core_registers
  lassign [mps_reset_registers axi_reset_sync] ::mps_axi_clear ::mps_axi_registers
  set ::mps_read_data [get_cells -quiet {regs.s_axi_rdata*} -filter "ref_name =~ *df*"]

  # A register that its own synchronized reset clears is held in reset at the capture edge, because
  # the synchronizer's last stage is a register whose low output lasts at least one cycle of its
  # clock, and the release is timed by the removal check: a clear path into it from the same reset is
  # false for setup and hold.
  set_false_path -through $::mps_core_clear -to [mps_data_pins $::mps_core_registers]
  set_false_path -through $::mps_axi_clear -to [mps_data_pins $::mps_axi_registers]

  # A clock gate whose registers are all cleared by the same reset only clocks registers that are
  # held in reset at the capture edge, so a late enable from that reset's clear is harmless. False
  # for setup only.
  foreach {clear registers} [list $::mps_core_clear $::mps_core_registers $::mps_axi_clear $::mps_axi_registers] {
    set gates [mps_gates_within $registers]
    if {[llength $gates]} {
      set_false_path -setup -through $clear -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
    }
  }

  # The core reads the configuration only when it copies it at a trigger, and the copy is off while
  # the register file reset is asserted. The staging write only cancels a pending apply, which that
  # reset cancels anyway (make prove-copy-guard). False for setup only.
  set guarded [get_cells {regs.cfg_* regs.gen_offset* regs.gen_threshold* regs.gen_ref* regs.staging_write*} \
    -filter "ref_name =~ *df*"]
  set_false_path -setup -through $::mps_axi_clear -through [get_pins -of_objects $guarded -filter "lib_pin_name == Q"]

  # The beam data carry no meaning until the first beam_valid after a core reset, and the scan outputs
  # carry chain data only in shift mode. False for setup only.
  set_false_path -setup -through $::mps_core_clear -to [get_ports {beam_h_* beam_v_* scan_out[*]}]

  # The read data registers never load while the core reset is low, because a read waits for it (make
  # prove-read-hold, carried to the netlist by sign-off's equivalence). False for setup only, since a
  # load at the edge at which the reset asserts still needs hold.
  set_false_path -setup -through $::mps_core_clear -to [mps_data_pins $::mps_read_data]
}

# the own reset timing check measures the excluded paths before it applies the exceptions
if {![info exists ::mps_reset_arcs_defer] || !$::mps_reset_arcs_defer} {
  mps_reset_arc_exceptions
}
