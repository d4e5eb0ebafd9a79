# Antenna diodes at the SRAMs. The SRAM abstract carries no antenna values, so a net that crosses
# its edge can break the antenna rule in the GDS while check_antennas passes. One sg13g2_antennanp
# goes beside each SRAM input that a signal drives, and one beside each standard-cell input that an
# SRAM output drives. Tied nets and the clock pin are left out. The cells are placed at the pin and
# legalised by detailed_placement; sourced before global routing.
proc mps_sram_antennas {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "sram_antennas: no sg13g2_antennanp master" }
  set count 0
  set by_input 0
  set by_output 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match A_CLK* $pin] || [string match B_CLK* $pin]} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      set targets {}
      if {[$iterm isInputSignal]} {
        if {$driver eq "NULL"} continue
        lappend targets $iterm
        incr by_input
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend targets $sink
            incr by_output
          }
        }
      }
      foreach target $targets {
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set diode [odb::dbInst_create $block $master "sram_antenna_$count"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  puts "sram antennas: $count ($by_input at SRAM inputs, $by_output at gates driven by SRAMs)"
  if {$count == 0} { error "sram_antennas: no diode placed" }
  global_connect
  detailed_placement
  check_placement -verbose
}
mps_sram_antennas
