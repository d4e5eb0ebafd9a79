# Model and flat run share the timer, netlist, parasitics and constraints, so the arcs agree to the
# model's rounding, except that an output arc drops the driver's share of its own port net. The
# tolerance stays well below the 35 ps (axi_clk) and 69 ps (clk) that an sg13g2_buf_4 on the clock
# port adds to each clock-to-output arc at the slow corner.
set tolerance 0.005

set corner $::env(MPS_CORNER)
set results {}
proc verdict {passed name detail} {
  lappend ::results $passed
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
}
proc finish {} {
  set failed [llength [lsearch -all $::results 0]]
  puts "[expr {[llength $::results] - $failed}] passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# model and wrapper
read_liberty $::env(MPS_LIBERTY)
set cells [get_lib_cells */mps]
if {[llength $cells] != 1} {
  verdict 0 liberty.$corner.read "[llength $cells] cells named mps in $::env(MPS_LIBERTY)"
  finish
}
set library [get_name [get_property [lindex $cells 0] library]]
verdict [expr {$library eq "mps_$corner"}] liberty.$corner.name "library $library in $::env(MPS_LIBERTY)"

set names {}
set declarations {}
foreach port [get_lib_pins $library/mps/*] {
  if {[$port is_bus_bit]} { continue }
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set indexes {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indexes $index
    }
    $members finish
    set range "\[[lindex $indexes 0]:[lindex $indexes end]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
}
set wrapper [open $::env(MPS_WRAPPER) w]
puts $wrapper "module mps_views_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  mps model ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(MPS_WRAPPER)
link_design mps_views_top

# flat figures
set rows {}
set unread 0
set input [open $::env(MPS_FLAT)]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock {
      lassign $fields - name period
      # An ideal clock would take the model's internal clock latency out of its clock-to-output arcs.
      create_clock -name $name -period $period [get_ports $name]
      set_propagated_clock [get_clocks $name]
    }
    missing {
      verdict 0 liberty.$corner.flat "no flat path at [lindex $fields 1]"
    }
    arc {
      if {[llength $fields] != 8} { incr unread; continue }
      lappend rows [lrange $fields 1 end]
    }
    default { incr unread }
  }
}
close $input
verdict [expr {!$unread && [llength $rows]}] liberty.$corner.flat "[llength $rows] flat arcs read from $::env(MPS_FLAT), $unread lines not read"

# model arcs at the same ports, each edge at time 0
proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }
set model {}
foreach row $rows {
  lassign $row port kind rf clock flat ocv load
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1] {
      if {[$end is_check]} { dict set model [list $port $kind $rf [get_name [$end target_clk]]] [ns [$end margin]] }
    }
  } else {
    set_load $load [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max -group_path_count 1] {
      dict set model [list $port $kind $rf [get_name [get_property $end startpoint_clock]]] [ns [$end data_arrival_time]]
    }
  }
}

# comparison
puts [format "%-16s %-20s %-4s %-7s %9s %9s %7s %9s" port arc edge clock flat model diff "flat OCV"]
set worst 0.0
set worst_ocv 0.0
set mismatches 0
foreach row $rows {
  lassign $row port kind rf clock flat ocv load
  set key [list $port $kind $rf $clock]
  if {![dict exists $model $key]} {
    puts [format "%-16s %-20s %-4s %-7s %9s %9s" $port $kind $rf $clock $flat none]
    incr mismatches
    continue
  }
  set value [dict get $model $key]
  set difference [expr {$value - $flat}]
  set worst [expr {max($worst, abs($difference))}]
  if {$ocv ne "-"} { set worst_ocv [expr {max($worst_ocv, abs($ocv - $value))}] }
  if {abs($difference) > $tolerance} { incr mismatches }
  if {$ocv ne "-"} { set ocv [format %.4f $ocv] }
  puts [format "%-16s %-20s %-4s %-7s %9.4f %9.4f %7.4f %9s" $port $kind $rf $clock $flat $value $difference $ocv]
}
set keys [lmap row $rows { lrange $row 0 3 }]
dict for {key value} $model {
  if {$key ni $keys} {
    puts [format "%-16s %-20s %-4s %-7s %9s %9.4f" {*}$key none $value]
    incr mismatches
  }
}
set ports [lsort -unique [lmap row $rows { lindex $row 0 }]]
verdict [expr {!$mismatches}] liberty.$corner.arcs \
  [format "%d arcs at %d ports, largest difference %.1f ps against a tolerance of %.1f ps, %d outside or missing" \
    [llength $rows] [llength $ports] [expr {$worst * 1000}] [expr {$tolerance * 1000}] $mismatches]
puts [format "note liberty.%s.ocv: the derates of the SDC move the flat arcs by up to %.1f ps from the model" \
  $corner [expr {$worst_ocv * 1000}]]
finish
