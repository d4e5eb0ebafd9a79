# drop-out blanking as a metal-only patch on the spare cells of the routed base; writes the patched
# database with the changed nets unrouted, its DEF for the scratch route, and the list of those nets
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
set ::clock_tree_built 1
set ::env(MPS_SCAN_ENABLE_FREE) 1
source $::env(MPS_SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $::env(MPS_REPORTS)
set work $::env(MPS_ECO_WORK)

proc sequential {master} {
  regexp {^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_)} $master
}
proc buffer {master} {
  regexp {^sg13g2_(buf|dlygate)} $master
}
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc micron {value} {
  format %.1f [expr {$value / double($::units)}]
}
proc apart {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_spare {inst} {
  regexp {^spare_\d+_} [$inst getName]
}

# patched netlist
# Yosys writes one pin a line; an assign would alias nets, which this reader does not follow, so
# it stops on one rather than miss a connection.
set file [open $::env(MPS_ECO_NETLIST)]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    set cell $name
    set patch_master($cell) $master
    set patch_cells($cell) {}
  } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\(\\?([^ )]*)\s*\),?$} $line -> pin net]} {
    lappend patch_cells($cell) $pin $net
    set patch_pin($cell,$pin) $net
  } elseif {[regexp {^\s*\);} $line]} {
    set cell ""
  } elseif {[regexp {^\s*assign\s} $line]} {
    error "eco: the patched netlist has assigns: $line"
  }
}
close $file

proc direction {master pin} {
  if {![info exists ::direction($master,$pin)]} {
    set mterm [[$::db findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} { error "eco: $master has no pin $pin" }
    set ::direction($master,$pin) [$mterm getIoType]
  }
  return $::direction($master,$pin)
}
foreach cell [array names patch_cells] {
  foreach {pin net} $patch_cells($cell) {
    if {[direction $patch_master($cell) $pin] eq "OUTPUT"} {
      set patch_driver($net) [list $cell $pin]
    } else {
      lappend patch_loads($net) [list $cell $pin]
    }
  }
}
puts "eco: [array size patch_cells] cells in the patched netlist"

# nets through buffers to their logic driver, in either netlist
proc patch_root {net} {
  while {[info exists ::patch_driver($net)]} {
    set cell [lindex $::patch_driver($net) 0]
    if {![buffer $::patch_master($cell)]} break
    set net $::patch_pin($cell,A)
  }
  return $net
}
proc db_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![buffer [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# registers match by instance name, or else by the name of their output net, since the two
# syntheses may keep a different register of a merged pair
proc db_register {cell} {
  set inst [$::block findInst [db_name $cell]]
  if {$inst ne "NULL"} { return $inst }
  foreach {pin net} $::patch_cells($cell) {
    if {[direction $::patch_master($cell) $pin] ne "OUTPUT"} continue
    set db_net [$::block findNet [db_name $net]]
    if {$db_net eq "NULL"} continue
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL" && [sequential [[[$driver getInst] getMaster] getName]]} { return [$driver getInst] }
  }
  return ""
}

# new registers
set new_registers {}
foreach cell [lsort [array names patch_cells]] {
  if {![sequential $patch_master($cell)]} continue
  set inst [db_register $cell]
  if {$inst eq ""} {
    if {![string match sg13g2_df* $patch_master($cell)]} { error "eco: new $patch_master($cell) $cell is not a flop" }
    lappend new_registers $cell
  } else {
    set matched($cell) $inst
  }
}
puts "eco: [llength $new_registers] new registers: $new_registers"
if {[llength $new_registers] != 8} { error "eco: expected the 8 blanking flags" }

# registers whose next state the new ones reach
proc reached {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {![info exists ::patch_loads($net)]} continue
    foreach load $::patch_loads($net) {
      lassign $load cell pin
      set master $::patch_master($cell)
      if {[sequential $master]} {
        if {$pin in {D GATE}} { dict set found $cell 1 }
        continue
      }
      foreach {out net_out} $::patch_cells($cell) {
        if {[direction $master $out] eq "OUTPUT"} { lappend nets $net_out }
      }
    }
  }
  dict keys $found
}
foreach cell $new_registers {
  set reach($cell) {}
  foreach register [reached [list $patch_pin($cell,Q)]] {
    if {$register in $new_registers} continue
    if {![info exists matched($register)]} { error "eco: changed register $register is not in the database" }
    lappend reach($cell) [$matched($register) getName]
  }
  puts "eco: $cell reaches [llength $reach($cell)] registers"
}

# nets of registers, clock gates, macros and ports, mapped into the database
foreach cell [array names matched] {
  set inst $matched($cell)
  foreach {pin net} $patch_cells($cell) {
    if {[direction $patch_master($cell) $pin] ne "OUTPUT"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set mapped($net) [$iterm getNet] }
  }
}
foreach cell [array names matched] {
  set inst $matched($cell)
  foreach {pin net} $patch_cells($cell) {
    if {[direction $patch_master($cell) $pin] eq "OUTPUT"} continue
    set root [patch_root $net]
    set iterm [$inst findITerm $pin]
    if {[info exists mapped($root)] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set mapped($root) [db_root [$iterm getNet]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} { set mapped([$bterm getName]) [$bterm getNet] }
}
puts "eco: [array size mapped] nets mapped into the database"

# setup slack of every scan register's output in the base, before the patch changes the netlist
estimate_parasitics -placement
set base_slack {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] || [$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/Q"]
  if {$pin eq "NULL" || $pin eq ""} { error "eco: the timer has no pin [$inst getName]/Q" }
  dict set base_slack [$inst getName] [get_property $pin slack_max]
}
puts "eco: setup slack of [dict size $base_slack] scan register outputs in the base"

# spares by kind, with their group and place
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)_(\d+)$} [$inst getName] -> group kind index]} continue
  dict lappend spares $kind [list $inst $group]
}
foreach kind {flop and mux inv buffer delay diode} {
  if {![dict exists $spares $kind]} { error "eco: the base has no spare of kind $kind" }
}
puts "eco: spares: [join [lmap kind [dict keys $spares] { format "%d %s" [llength [dict get $spares $kind]] $kind }] {, }]"

# Flag positions: each panel's read select register, where the base placed two spare groups for
# the panel. The patch's other inputs lie within a few hundred um of it, and only the read select
# gate's output runs to the AND-OR, as the select net already does.
foreach inst [$block getInsts] {
  if {![regexp {^lane_select\.gen_channel\\?\[(\d+)\\?\]\.channel_select} [$inst getName] -> channel]} continue
  dict lappend select_points [expr {$channel / 2}] [center $inst]
}
if {![info exists select_points] || [dict size $select_points] != 8} { error "eco: expected the read select registers of 8 panels" }
dict for {panel points} $select_points {
  set flag_position($panel) [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  puts "eco: flag position of panel $panel at [micron [lindex $flag_position($panel) 0]] [micron [lindex $flag_position($panel) 1]] um"
}

# Spares are taken nearest a point. Each one used loses dont_touch, since OpenROAD refuses to
# connect or disconnect the pins of a dont_touch instance (ODB-0369, ODB-0370).
set used {}
set record {}
proc nearest_spare {kind point} {
  set best ""
  foreach entry [dict get $::spares $kind] {
    lassign $entry inst group
    if {[dict exists $::used [$inst getName]]} continue
    set gap [apart [center $inst] $point]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst $group] }
  }
  return $best
}
proc take {kind point use panel} {
  set best [nearest_spare $kind $point]
  if {$best eq ""} { error "eco: no $kind spare left for $use" }
  lassign $best gap inst group
  dict set ::used [$inst getName] $inst
  $inst setDoNotTouch 0
  if {$panel eq "-"} {
    set distance [tcl::mathfunc::min {*}[lmap panel_index {0 1 2 3 4 5 6 7} { apart [center $inst] $::flag_position($panel_index) }]]
  } else {
    set distance [apart [center $inst] $::flag_position($panel)]
  }
  lappend ::record [list [$inst getName] $group $kind [[$inst getMaster] getName] $panel $use [micron $distance]]
  return $inst
}

# Inputs of a spare leave their tie net; every tie net that loses a pin is rerouted, and so is
# every net that gains or loses one.
set rerouted {}
set cleared {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::rerouted [$net getName] $net }
}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    if {[$old isDoNotTouch]} {
      dict set ::cleared [$old getName] $old
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} { error "eco: cannot create net $name" }
  return $net
}

# Load of each flag, checked against the patched netlist's cone: it must start from exactly the
# flag, marker timing's missing bit, the panel's bank load request and pulse control's round end.
proc cone_leaves {net owner} {
  set root [patch_root $net]
  if {[info exists ::mapped($root)] || [info exists ::flag_output($root)]} { return [list $root] }
  if {![info exists ::patch_driver($root)]} { error "eco: $root in the cone of $owner has no driver" }
  set cell [lindex $::patch_driver($root) 0]
  if {[sequential $::patch_master($cell)]} { error "eco: register $cell in the cone of $owner is not in the database" }
  dict set ::cone_gates($owner) $cell 1
  if {[dict size $::cone_gates($owner)] > 16} { error "eco: the cone of $owner exceeds 16 gates" }
  set found {}
  foreach {pin pin_net} $::patch_cells($cell) {
    if {[direction $::patch_master($cell) $pin] ne "OUTPUT"} { set found [concat $found [cone_leaves $pin_net $owner]] }
  }
  lsort -unique $found
}
foreach cell $new_registers {
  set flag_output($patch_pin($cell,Q)) $cell
}
proc logic_loads {net} {
  set found {}
  if {![info exists ::patch_loads($net)]} { return {} }
  foreach load $::patch_loads($net) {
    set cell [lindex $load 0]
    if {[buffer $::patch_master($cell)]} {
      set found [concat $found [logic_loads $::patch_pin($cell,X)]]
    } else {
      lappend found $load
    }
  }
  return $found
}
foreach cell $new_registers {
  if {![regexp {blank\[(\d+)\]} $patch_pin($cell,Q) -> panel]} { error "eco: $cell is not a panel flag" }
  set panel_of($cell) $panel
  set expected [dict create \
    $cell hold \
    "marker_timing.missing\[$panel\]" missing \
    "gen_rotator\[[expr {2 * ($panel % 2)}]\].rotator.gen_bank\[[expr {$panel / 2}]\].load_due" bank_due \
    "pulse_control.accumulate_slot\[1\]" round_end]
  set cone_gates($cell) {}
  set role($cell) {}
  foreach leaf [cone_leaves $patch_pin($cell,D) $cell] {
    if {$leaf eq $patch_pin($cell,Q)} {
      dict set role($cell) hold $leaf
      continue
    }
    set register [lindex $patch_driver($leaf) 0]
    set name [regsub {\$_\w+$} $register ""]
    if {![dict exists $expected $name]} { error "eco: $register in the cone of $cell is not one of [dict keys $expected]" }
    dict set role($cell) [dict get $expected $name] $mapped($leaf)
  }
  if {[dict size $role($cell)] != 4} { error "eco: the cone of $cell starts from [dict size $role($cell)] of its 4 registers" }
  # every gate takes the flag from its flop
  foreach load [logic_loads [patch_root $patch_pin($cell,D)]] {
    if {[lindex $load 0] ne $cell} { error "eco: the patched netlist uses the next value of $cell beyond the flag" }
  }
}

# Read select loads. The base's AND-OR takes the panel's read select net; the loads that reach
# only the panel's lane data move to the read select gate, and where the base buffered the net,
# a buffer that serves only such loads moves with its subtree. The rotator loads stay.
proc reach_db {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[sequential $master]} {
    if {[[$iterm getMTerm] getName] in {D GATE}} { return [list [$inst getName]] }
    return {}
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[info exists ::reach_cache([$net getName])]} {
      set names $::reach_cache([$net getName])
    } else {
      set names {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set names [concat $names [reach_db $load]] }
      }
      set names [lsort -unique $names]
      set ::reach_cache([$net getName]) $names
    }
    set found [concat $found $names]
  }
  lsort -unique $found
}
proc split_loads {net targets} {
  set moved {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set names [reach_db $load]
    set inside 0
    foreach name $names { if {[dict exists $targets $name]} { incr inside } }
    if {$inside == 0} continue
    if {$inside == [llength $names]} {
      lappend moved $load
    } elseif {[buffer [[[$load getInst] getMaster] getName]]} {
      set moved [concat $moved [split_loads [[[$load getInst] findITerm X] getNet] $targets]]
    } else {
      error "eco: [[$load getInst] getName] reaches the lane data and other registers"
    }
  }
  return $moved
}
foreach cell $new_registers {
  set panel $panel_of($cell)
  set targets {}
  foreach name $reach($cell) { dict set targets $name 1 }
  set select ""
  foreach channel [list [expr {2 * $panel}] [expr {2 * $panel + 1}]] {
    set net [$block findNet [db_name lane_select.gen_channel\[$channel\].channel_select]]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    if {![sequential [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    if {$select ne "" && $net ne $select} { error "eco: panel $panel has two read select registers" }
    set select $net
  }
  if {$select eq ""} { error "eco: no read select register for panel $panel" }
  set select_net($cell) $select
  set moved($cell) [split_loads $select $targets]
  set covered {}
  foreach load $moved($cell) { set covered [concat $covered [reach_db $load]] }
  if {[lsort -unique $covered] ne [lsort $reach($cell)]} {
    error "eco: panel $panel gates [llength [lsort -unique $covered]] registers, the patched netlist [llength $reach($cell)]"
  }
  set x 0
  set y 0
  foreach load $moved($cell) {
    lassign [pin_center $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set gate_target($cell) [list [expr {$x / [llength $moved($cell)]}] [expr {$y / [llength $moved($cell)]}]]
  puts "eco: panel $panel: [llength $moved($cell)] loads of [$select getName] reach its [llength $reach($cell)] lane data registers,\
    at [micron [lindex $gate_target($cell) 0]] [micron [lindex $gate_target($cell) 1]] um"
}

# clock leaves of lane select registers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { lappend found $iterm }
  }
  return $found
}
proc lane_leaf {net} {
  foreach sink [sinks $net] {
    set inst [$sink getInst]
    if {[string match lane_select.* [$inst getName]] && [[$sink getMTerm] getName] eq "CLK"} { return 1 }
  }
  return 0
}
proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set clock_port [[$block findBTerm clk] getNet]

# the nets of a buffer tree, for a reset or scan enable branch
proc tree {root} {
  if {![info exists ::trees($root)]} {
    set ::trees($root) {}
    foreach net [$::block getNets] {
      if {[db_root $net] eq $root} { lappend ::trees($root) $net }
    }
  }
  return $::trees($root)
}
proc branch {root point} {
  set best ""
  foreach net [tree $root] {
    set driver [$net getFirstOutput]
    if {[fanout $net] >= 8 || $driver eq "NULL"} continue
    set gap [apart [center [$driver getInst]] $point]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
  }
  if {$best eq ""} { error "eco: no branch of [$root getName] with room" }
  lindex $best 1
}

# Each flag is a spare flop whose clock leaf already clocks lane select registers, so no clock
# net changes; such flops go to the panels whose flag positions are nearest first. A panel left
# without one takes the spare flop nearest its flag position on any clk leaf, and the record says
# so. The gates are the spares nearest the flag.
set pairs {}
foreach entry [dict get $spares flop] {
  lassign $entry inst group
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || [db_root $leaf] ne $clock_port || ![lane_leaf $leaf]} continue
  foreach cell $new_registers {
    lappend pairs [list [apart [center $inst] $flag_position($panel_of($cell))] $cell $inst]
  }
}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap cell inst
  if {[info exists flag_choice($cell)] || [dict exists $used [$inst getName]]} continue
  set flag_choice($cell) [list $inst lane]
  dict set used [$inst getName] $inst
}
foreach cell $new_registers {
  if {[info exists flag_choice($cell)]} continue
  set best ""
  foreach entry [dict get $spares flop] {
    lassign $entry inst group
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $used [$inst getName]] || $leaf eq "NULL" || [db_root $leaf] ne $clock_port} continue
    set gap [apart [center $inst] $flag_position($panel_of($cell))]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
  }
  if {$best eq ""} { error "eco: no spare flop on a clk leaf for panel $panel_of($cell)" }
  set flag_choice($cell) [list [lindex $best 1] other]
  dict set used [[lindex $best 1] getName] [lindex $best 1]
  puts "eco: WARNING no spare flop on a lane select leaf is left for panel $panel_of($cell)"
}

set link_slack 1.0
set predecessors {}
foreach cell $new_registers {
  set panel $panel_of($cell)
  lassign $flag_choice($cell) flag leaf_kind
  lassign [regexp -inline {^spare_(\d+)_} [$flag getName]] -> group
  lappend record [list [$flag getName] $group flop [[$flag getMaster] getName] $panel \
    [expr {$leaf_kind eq "lane" ? "flag" : "flag on a leaf without lane select registers"}] \
    [micron [apart [center $flag] $flag_position($panel)]]]
  set flag_inst($cell) $flag
  set leaf [[$flag findITerm CLK] getNet]
  set others {}
  foreach sink [sinks $leaf] {
    if {[$sink getInst] ne $flag} { lappend others [[$sink getInst] getName] }
  }
  puts "eco: panel $panel flag [$flag getName] on [$leaf getName] ([fanout $leaf] sinks), [micron [apart [center $flag] $flag_position($panel)]] um from its flag position;\
    other sinks [join [lrange $others 0 7] {, }][expr {[llength $others] > 8 ? ", ..." : ""}]"

  set location [center $flag]
  set flag_net [new_net $patch_pin($cell,Q)]
  attach $flag Q $flag_net

  # hold or load
  set enable [take and $location "load enable" $panel]
  set enable_net [new_net eco_blank_enable_$panel]
  attach $enable A [dict get $role($cell) bank_due]
  attach $enable B [dict get $role($cell) round_end]
  attach $enable X $enable_net
  set load [take mux $location "hold or load" $panel]
  set load_net [new_net eco_blank_load_$panel]
  attach $load A0 $flag_net
  attach $load A1 [dict get $role($cell) missing]
  attach $load S $enable_net
  attach $load X $load_net
  attach $flag D $load_net

  # read select gate, select & ~flag
  set invert [take inv $location "flag inverse" $panel]
  set invert_net [new_net eco_blank_clear_$panel]
  attach $invert A $flag_net
  attach $invert Y $invert_net
  set gate [take and $location "read select gate" $panel]
  set gated_net [new_net eco_blank_select_$panel]
  attach $gate A $select_net($cell)
  attach $gate B $invert_net
  attach $gate X $gated_net
  foreach iterm $moved($cell) {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated_net
  }
  set logic($cell) [list $enable $load $invert $gate]

  # Scan link: the nearest scan register of a clk leaf whose output runs straight to the next scan
  # input and keeps $link_slack ns of setup slack in the base. The flag takes over that scan input,
  # so the chain stays one chain of the clk domain.
  set chosen ""
  foreach sink_net [concat [list $leaf] [tree $clock_port]] {
    foreach sink [sinks $sink_net] {
      set register [$sink getInst]
      if {[is_spare $register] || [dict exists $predecessors [$register getName]] || [$register findITerm SCD] eq "NULL"} continue
      set gap [apart [center $register] $location]
      if {$chosen ne "" && $gap >= [lindex $chosen 0]} continue
      if {![dict exists $base_slack [$register getName]] || [dict get $base_slack [$register getName]] < $link_slack} continue
      foreach next [[[$register findITerm Q] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "SCD" && ![is_spare [$next getInst]]} { set chosen [list $gap $register $next] }
      }
    }
  }
  if {$chosen eq ""} { error "eco: no scan link with $link_slack ns of slack near panel $panel" }
  lassign $chosen gap register next_scan
  dict set predecessors [$register getName] 1
  set reset [branch $mapped([patch_root $patch_pin($cell,RESET_B)]) $location]
  set scan_enable [branch [db_root [[$register findITerm SCE] getNet]] $location]
  attach $flag RESET_B $reset
  attach $flag SCE $scan_enable
  attach $flag SCD [[$register findITerm Q] getNet]
  touch [$next_scan getNet]
  $next_scan disconnect
  $next_scan connect $flag_net
  puts "eco: panel $panel flag reset [$reset getName], scan enable [$scan_enable getName], scan after [$register getName]\
    ([micron $gap] um, base setup slack [format %.3f [dict get $base_slack [$register getName]]] ns) before [[$next_scan getInst] getName]"
}

# Long nets of the patch go through a spare buffer near their driver, which then drives the far
# pins. Unbuffered, a bank load request read 1.21 ns of slew on its wire to the flags in the first
# netlist patch. An input of the patch is far when it lies over $far_limit um from every other pin
# of its net; a load of a net that the patch drives is far when it lies that far from the driver.
set far_limit 150
set far {}
set patched [dict values $used]
foreach inst $patched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {[$iterm isInputSignal] && [$driver getInst] ni $patched} {
      set nearest ""
      foreach other [$net getITerms] {
        if {[$other getInst] in $patched} continue
        set gap [apart [pin_center $other] [pin_center $iterm]]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
      }
      if {$nearest ne "" && $nearest > $far_limit * $units} { dict lappend far [$net getName] $iterm }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [apart [pin_center $load] [pin_center $iterm]] > $far_limit * $units} {
          dict lappend far [$net getName] $load
        }
      }
    }
  }
}
# A buffer helps only near the driver: where the nearest free one stands further from the driver
# than half the way to the far pins, the net stays as it is.
set index 0
dict for {name loads} $far {
  set net [$block findNet $name]
  set driver [pin_center [$net getFirstOutput]]
  set span 0
  foreach load $loads { set span [expr {max($span, [apart [pin_center $load] $driver])}] }
  set candidate [nearest_spare buffer $driver]
  if {$candidate eq "" || [lindex $candidate 0] > $span / 2} {
    puts "eco: $name unbuffered, [micron $span] um to its far pins, nearest free buffer\
      [expr {$candidate eq "" ? "none" : "[micron [lindex $candidate 0]] um"}] from its driver"
    continue
  }
  set spare [take buffer $driver "buffer of $name" -]
  set output [new_net eco_blank_buffer_$index]
  attach $spare A $net
  attach $spare X $output
  foreach load [lsort -unique $loads] {
    touch [$load getNet]
    $load disconnect
    $load connect $output
  }
  puts "eco: [$spare getName] drives [llength [lsort -unique $loads]] loads of $name, [micron [apart [center $spare] $driver]] um from its driver"
  incr index
}

# Mends found on the routed revision, one a line: "delay INST/PIN" puts a spare delay cell in
# front of a pin that missed hold, "diode INST/PIN" hangs a spare diode on the net at a gate that
# broke the antenna rule. A metal-only change has no other cell to add. A diode protects the gate
# only if the router joins it to the gate's side of the net below the layer over the rule, so only
# a free diode within MPS_ECO_DIODE_REACH um of the gate is taken; a gate without one is left as it
# is and said so.
set diode_reach [expr {([info exists ::env(MPS_ECO_DIODE_REACH)] ? $::env(MPS_ECO_DIODE_REACH) : 50) * $units}]
if {[info exists ::env(MPS_ECO_MEND)] && $::env(MPS_ECO_MEND) ne ""} {
  set file [open $::env(MPS_ECO_MEND)]
  set mends [split [read $file] \n]
  close $file
  set index 0
  foreach line $mends {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    # names keep the database's escapes, so the line is split by pattern, not as a list
    if {![regexp {^\s*(\S+)\s+(\S+)/([^/\s]+)\s*$} $line -> kind inst_name pin]} { error "eco: mend line '$line' names no pin" }
    set pin_name $inst_name/$pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "eco: mend pin $pin_name is not a connected pin of the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    switch -- $kind {
      delay {
        set spare [take delay [pin_center $iterm] "hold of $pin_name" -]
        set output [new_net eco_blank_delay_$index]
        attach $spare A $net
        attach $spare X $output
        touch $net
        $iterm disconnect
        $iterm connect $output
      }
      diode {
        set nearest [nearest_spare diode [pin_center $iterm]]
        if {$nearest eq "" || [lindex $nearest 0] > $diode_reach} {
          puts "eco: $pin_name not mended, no free diode within [micron $diode_reach] um\
            (nearest [expr {$nearest eq "" ? "none" : "[micron [lindex $nearest 0]] um"}])"
          continue
        }
        set spare [take diode [pin_center $iterm] "antenna of [$net getName]" -]
        attach $spare A $net
      }
      default { error "eco: mend kind $kind is neither delay nor diode" }
    }
    puts "eco: [$spare getName] mends $kind at $pin_name"
    incr index
  }
}

# the fanout limit on every net that the patch touched
dict for {name net} $rerouted {
  if {[$net getSigType] ni {POWER GROUND} && [fanout $net] > 8} { error "eco: $name has a fanout of [fanout $net]" }
}

# nets that lost a pin keep the dont_touch they had
dict for {name net} $cleared { $net setDoNotTouch 1 }

# nets whose pins changed lose their wires
set file [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
  set net [dict get $rerouted $name]
  if {[$net getSigType] eq "CLOCK"} { error "eco: the patch changes clock net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $file $name
}
close $file
puts "eco: [dict size $rerouted] nets rerouted"

# record of the spares used
set file [open $reports/eco_spares.txt w]
puts $file [format "%-22s %5s  %-7s %-22s %5s  %13s  %s" spare group kind cell panel "distance (um)" use]
foreach entry [lsort -index 0 -dictionary $record] {
  lassign $entry name group kind master panel use distance
  puts $file [format "%-22s %5s  %-7s %-22s %5s  %13s  %s" $name $group $kind $master $panel $distance $use]
}
close $file
set file [open $reports/eco_cells.txt w]
foreach name [lsort -dictionary [dict keys $used]] { puts $file $name }
close $file
set counts {}
foreach entry $record { dict incr counts [lindex $entry 2] }
puts "eco: [dict size $used] spares used ([join [lmap {kind count} $counts { format "%d %s" $count $kind }] {, }])"

# new paths on the placement estimate, ahead of the route
estimate_parasitics -placement
set new_pins {}
foreach inst [dict values $used] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend new_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] }
  }
}
report_checks -through $new_pins -scenes slow -path_delay max -group_path_count 10 -format end
report_checks -through $new_pins -scenes fast -path_delay min -group_path_count 10 -format end

write_db $work/patched.odb
write_def $work/patched.def
write_sdc $::env(MPS_SDC_OUT)
