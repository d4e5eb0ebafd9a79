# timing repair on the routed database, with the parasitics that sign-off extracted, then an
# incremental route of the changed nets; writes a database for the stock final report and GDS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set_thread_count $::env(MPS_THREADS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(MPS_DB_IN)
source $platform/setRC.tcl

# a net that shares an instance's name breaks the Verilog netlist and the SPEF; databases whose
# tree came from flow/sram_clock.tcl before it named its nets apart have such nets
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

# the SDC's port budgets count from the mean arrival, so the parasitics come first, and again
# after the SDC because its loads change the port nets
proc read_parasitics {} {
  read_spef -corner slow $::env(MPS_SPEF_SLOW)
  read_spef -corner fast $::env(MPS_SPEF_FAST)
}
read_parasitics
set ::clock_tree_built 1
set ::env(MPS_SCAN_ENABLE_FREE) 1
source $::env(MPS_SDC_FILE)
source $::env(MPS_ROOT)/constraints/mps_reset_arcs.tcl
read_parasitics

proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%-6s %-5s setup WNS %7.3f ns  TNS %8.2f ns  hold WNS %7.3f ns  TNS %8.2f ns" $when $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
report_slack before
report_checks -scenes slow -path_delay max -group_path_count 10 -format end
report_checks -scenes fast -path_delay min -group_path_count 10 -format end


# cells as routed
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Registers that the tree builder hung on an upper-level clock net far from its driver get a
# buffer of their own beside them, so that their clock pin's slew stays within the limit (run
# route-5: 215 ps at the typical corner against 150, on a register 565 um from its driver).
set units [$block getDbUnitsPerMicron]
set trunk_sinks {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_name [[$driver getInst] getName]
  if {![string match clkbuf_* $driver_name] || [string match clkbuf_leaf_* $driver_name]} continue
  set origin [[$driver getInst] getLocation]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [string match clkbuf_* [$inst getName]]} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    if {$distance >= 250 * $units} { lappend trunk_sinks [list $iterm $location] }
  }
}
# names stay free when a second round runs on a layout that already has some
proc free_index {prefix index} {
  while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} { incr index }
  return $index
}

set index 0
foreach sink $trunk_sinks {
  set index [free_index clock_trunk $index]
  lassign $sink iterm location
  insert_buffer -buffer_cell sg13g2_buf_8 \
    -load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_${index}_net
  incr index
}
puts "eco: [llength $trunk_sinks] clock sinks on upper-level nets buffered"

# Clock root trim. Extracted, a register tree can come out faster or slower than its estimate at
# the tree stage, and the two trees apart (route-5 and the first ECO, slow corner: clk registers
# at 3.025 ns mean, axi_clk at 3.332 ns). With the sign-off parasitics read, the mean register
# arrivals of clk and axi_clk are measured at the slow corner, and while they are more than
# 0.065 ns apart, a sg13g2_dlygate4sd1_1 (about 0.13 ns at the slow corner, 0.08 ns at the fast
# one) goes behind the root drive of the earlier tree, at most three. The SRAM branch splits off
# ahead of the clk root drive, so a delay there only adds to its lead.
# A second round on a trimmed layout leaves the roots as they are.
# (insert_buffer appends a number to the names it is given)
proc mean_arrivals {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set total 0.0
    dict for {pin corners} $pins { set total [expr {$total + [dict get $corners slow]}] }
    dict set means $clock [expr {$total / [dict size $pins] * 1e9}]
  }
  foreach clock {clk axi_clk} {
    if {![dict exists $means $clock]} { error "eco: no register clock pin on $clock" }
  }
  return $means
}
set trimmed 0
foreach inst [$block getInsts] {
  if {[string match *clock_root_trim* [$inst getName]]} { set trimmed 1 }
}

set means [mean_arrivals]
set gap [expr {[dict get $means clk] - [dict get $means axi_clk]}]
puts [format "eco: mean arrival clk %.3f ns, axi_clk %.3f ns (slow)" [dict get $means clk] [dict get $means axi_clk]]
if {$trimmed} {
  puts "eco: clock roots already trimmed"
} else {
  foreach name {clock_root_drive register_clock_root_drive} {
    if {[$block findInst $name] eq "NULL"} { error "eco: clock root trim expects $name" }
  }
  set trims 0
  while {abs($gap) > 0.065 && $trims < 3} {
    set drive [expr {$gap < 0 ? "clock_root_drive" : "register_clock_root_drive"}]
    set prefix [expr {$gap < 0 ? "clock_root_trim" : "register_clock_root_trim"}]
    set drive_location [[$block findInst $drive] getLocation]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [sta::find_pin $drive/A] \
      -location [list [expr {[lindex $drive_location 0] / double($units)}] [expr {[lindex $drive_location 1] / double($units) + 4 * ($trims + 1)}]] \
      -buffer_name $prefix -net_name ${prefix}_net
    incr trims
    set means [mean_arrivals]
    set gap [expr {[dict get $means clk] - [dict get $means axi_clk]}]
    puts [format "eco: delay behind %s: mean arrival clk %.3f ns, axi_clk %.3f ns" $drive [dict get $means clk] [dict get $means axi_clk]]
  }
  puts "eco: $trims clock root trim cells"
}

# SRAM pins whose other end lies across the macro: no vertical track is free over an SRAM, so
# such a net detours round it, and in route-5 its load reached 222 fF on a read-data output (limit
# 64 fF) and its slew 1.47 ns on an address input (limit 0.60 ns). A buffer beside the SRAM takes
# the detour from each such output, and a buffer beside the driver from each such input.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc apart {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set sram_outputs {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [pin_center $iterm]
    if {[$iterm isOutputSignal]} {
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[apart [pin_center $load] $pin] > 150 * $units} { set far 1 }
      }
      if {$far} { lappend sram_outputs [list $net $pin] }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      if {[string match sram_input_* [[$driver getInst] getName]]} continue
      if {[apart [pin_center $driver] $pin] > 150 * $units} { lappend sram_inputs [list $iterm $driver] }
    }
  }
}
set index 0
foreach item $sram_outputs {
  lassign $item net pin
  set index [free_index sram_output $index]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { lappend loads [sta_pin $load] }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {[lindex $pin 0] / double($units)}] [expr {[lindex $pin 1] / double($units)}]] \
    -buffer_name sram_output_$index -net_name sram_output_${index}_net
  incr index
}
set index 0
foreach item $sram_inputs {
  lassign $item iterm driver
  set index [free_index sram_input $index]
  set loads [list [sta_pin $iterm]]
  foreach load [[$iterm getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend loads [sta_pin $load] }
  }
  set location [pin_center $driver]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
    -buffer_name sram_input_$index -net_name sram_input_${index}_net
  incr index
}
puts "eco: [llength $sram_outputs] SRAM outputs and [llength $sram_inputs] SRAM inputs buffered across their macro"

# drivers near their slew or load limit with the extracted wires (flow/eco_electrical.tcl)
source $::env(MPS_ECO_ELECTRICAL)
mps_mend_electrical $::env(MPS_ELECTRICAL_MARGIN)
mps_mend_endpoint_slews 0.1 0.8

# Ports that meet logic with no buffer between: the scan stitching after global placement wires
# scan_in straight to a chain's first SCD and scan_out to its last Q, which may also feed logic
# (closure-6: 7 scan ports). A sg13g2_buf_4 beside the port joins the port's net to the logic,
# which moves to a net of its own; the port keeps its net, whose name may be the port's own
# (closure-7: moving the port of s_axi_bresp[0] off a net of that name made the netlist a loop).
# Antenna diodes stay on the port's net, and ports tied to a constant are left as they are.
proc port_buffered {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "sg13g2_antennanp"} continue
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return 0 }
  }
  return 1
}
set port_buffers 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [port_buffered $net]} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  set inst [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set new_net [odb::dbNet_create $block port_buffer_${name}_net]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - 25 * $units}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    $iterm disconnect
    $iterm connect $new_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
  } else {
    [$inst findITerm A] connect $new_net
    [$inst findITerm X] connect $net
  }
  incr port_buffers
  puts "eco: port [$bterm getName] buffered by port_buffer_$name"
}
puts "eco: $port_buffers ports buffered"

# The SRAM registers keep their size as well as their place: an upsized one moved 9 um in
# legalization and ended 51.9 um from its pin (closure-12, first round). The electrical mending
# above buffers them rather than upsizing them, and they are sg13g2_sdfrbpq_1, so the larger scan
# flop is kept out of repair, which buffers their nets instead. Marking the registers dont-touch
# does not serve: repair then stops on a net that feeds one of them (RSZ-3006, failed to insert
# buffer before loads).
set firm_masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    dict incr firm_masters [[$inst getMaster] getName]
  }
}
puts "eco: FIRM registers by master before repair: $firm_masters"
set_dont_use sg13g2_sdfrbpq_2
repair_design -verbose
# Buffer removal would take the port buffers too (closure-4: 7 scan ports left without one), and
# the margin allows for the nets that repair estimates from placement (closure-4: -0.068 ns
# estimated where extraction gave -0.321 ns).
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -max_iterations 300 -verbose
# The hold margin covers the gap between this session's view of the changed nets and
# extraction: with 0.03 ns, five scan paths that repair saw as met read -0.071 ns at sign-off
# (closure-4), a gap of 0.10 ns.
repair_timing -hold -hold_margin 0.1 -verbose
unset_dont_use sg13g2_sdfrbpq_2

# Only new and resized cells move. The SRAM registers are held FIRM, and repair may resize one
# of them: such a register is legalized with the new cells and held again after, because a
# wider FIRM register left overlapping its neighbour stopped the first ECO round of run
# closure-12 (DPL-0033).
set locked {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location status
  if {$status ni {PLACED FIRM}} continue
  if {$status eq "FIRM"} { lappend held $inst }
  if {$master eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
foreach inst $held { $inst setPlacementStatus FIRM }
check_placement -verbose

# nets whose pins changed or moved lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets rerouted"
# nets that the incremental route cannot place without overflow over the SRAMs, where no vertical
# track is free, are left to the detailed router rather than stopping the stage
global_route -end_incremental -allow_congestion -congestion_report_file $::env(MPS_REPORTS)/eco_congestion.rpt
report_slack repair

# detailed route of the changed nets, then diodes where rerouted nets break the antenna rule
proc mps_detailed_route {} {
  detailed_route -output_drc $::env(MPS_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  # rerouted nets can break the antenna rule again
  set rounds 0
  while {[check_antennas] && $rounds < 4} {
    repair_antennas
    detailed_route -output_drc $::env(MPS_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
  }
}

# The routed round read as sign-off reads it: the platform's extraction rules (the same rules as
# the kit's) on the detailed routes, one extraction for both corners, made by flow/eco_extract.tcl
# from a written copy of the database, since extract_parasitics drops the router's patches from
# the wires it reads. The nets that the round added or rerouted had no wires when repair judged
# them, and its diodes load them further: in run r12-d, repair's fanout split left sg13g2_buf_1
# cells driving the base's long write-word nets (slew 1.80 ns at the slow corner, against 0.36 ns
# on the routed base).
proc mps_extract {pass} {
  set copy $::env(MPS_REPORTS)/eco_extract_$pass.odb
  set spef $::env(MPS_REPORTS)/eco_extract_$pass.spef
  write_db $copy
  set ::env(MPS_EXTRACT_DB) $copy
  set ::env(MPS_EXTRACT_SPEF) $spef
  exec openroad -no_init -threads $::env(MPS_THREADS) -exit $::env(MPS_ROOT)/flow/eco_extract.tcl \
    > $::env(MPS_REPORTS)/eco_extract_$pass.log 2>@1
  if {![file exists $spef]} { error "eco: extraction $pass wrote no SPEF" }
  file delete $copy
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# pins over the limit itself at the slow corner, with the extracted wires
proc mps_count_over {} {
  set over 0
  foreach item [mps_near_limit 1.0] { incr over }
  return $over
}

# a round that changed nothing keeps its routing, since the detailed router alone takes about ten
# minutes at this size
if {[dict size $changed]} {
  mps_detailed_route

  # Extraction, then mending of every driver whose pins come over MPS_EXTRACTED_MARGIN of a slew
  # or load limit (the extraction reads the wires as routed, so the margin is smaller than the one
  # that the routed base's mending keeps for rerouting), legalization of the mended cells alone and an incremental route, until no pin is within
  # the margin, at most three passes.
  set pass 0
  while 1 {
    mps_extract $pass
    report_slack "extracted $pass"
    set near [mps_near_limit $::env(MPS_EXTRACTED_MARGIN)]
    puts "eco: extraction $pass: [llength $near] pins over $::env(MPS_EXTRACTED_MARGIN) of a slew or load limit, [mps_count_over] over it"
    if {![llength $near] || $pass >= 3} break
    incr pass
    set snapshot {}
    foreach inst [$block getInsts] {
      dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    global_route -start_incremental
    mps_mend_electrical $::env(MPS_EXTRACTED_MARGIN)
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $snapshot $name]} continue
      lassign [dict get $snapshot $name] master location status
      if {$status ni {PLACED FIRM} || $master ne [[$inst getMaster] getName]} continue
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
    detailed_placement
    foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    check_placement -verbose
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $snapshot $name]} {
        lassign [dict get $snapshot $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
      }
    }
    foreach net [dict values $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: electrical pass $pass: [expr {[llength [$block getInsts]] - [dict size $snapshot]}] cells added, [dict size $touched] nets rerouted"
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(MPS_REPORTS)/eco_congestion_$pass.rpt
    mps_detailed_route
  }
} else {
  puts "eco: nothing changed, the routing stands"
}
check_antennas -report_file $::env(MPS_REPORTS)/eco_antennas.log

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(MPS_DB_OUT)
write_sdc [file rootname $::env(MPS_DB_OUT)].sdc
