source [file dirname [info script]]/../flow/corners.tcl
set corner $::env(MPS_CORNER)
foreach library [dict get $libraries $corner] { read_liberty $library }
read_db $::env(MPS_DB)

set ::clock_tree_built 1
source $::env(MPS_SDC_FILE)
read_spef $::env(MPS_SPEF)

set inputs {pnl_i[0] pnl_i[63] pnl_q[31] pnl_marker[7] pnl_valid[3] pnl_trigger
  s_axi_awaddr[0] s_axi_awvalid s_axi_wdata[31] s_axi_wstrb[0] s_axi_bready s_axi_araddr[11] s_axi_arvalid s_axi_rready
  scan_in[0] scan_in[5]}
set outputs {beam_h_i[0] beam_h_q[19] beam_v_i[10] beam_v_q[19] beam_valid
  s_axi_awready s_axi_wready s_axi_bresp[1] s_axi_bvalid s_axi_arready s_axi_rdata[0] s_axi_rdata[31] s_axi_rresp[1] s_axi_rvalid
  scan_out[0] scan_out[5]}

# An input's margin against the capturing clock pin and an output's arrival after the launching edge,
# as write_timing_model measures them, with every edge at time 0.
proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

proc port_timing {inputs outputs} {
  set found {}
  foreach port $inputs {
    foreach rf {rise fall} {
      foreach {side kind} {max setup min hold} {
        set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1]
        foreach end $ends {
          if {![$end is_check]} { continue }
          set data [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {$kind eq "setup"} {
            set margin [expr {$data - $latency + [$end margin]}]
          } else {
            set margin [expr {$latency - $data + [$end margin]}]
          }
          dict set found [list $port $kind $rf [get_name [$end target_clk]]] [ns $margin]
        }
      }
    }
  }
  foreach port $outputs {
    foreach rf {rise fall} {
      foreach {side kind} {max clock_to_output min clock_to_output_min} {
        foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side -group_path_count 1] {
          set clock [get_name [get_property $end startpoint_clock]]
          dict set found [list $port $kind $rf $clock] [ns [$end data_arrival_time]]
        }
      }
    }
  }
  return $found
}

# with the derates of the SDC first, then without them, as write_timing_model sets them aside
set derated [port_timing $inputs $outputs]
unset_timing_derate
set plain [port_timing $inputs $outputs]

set out [open $::env(MPS_OUT) w]
foreach clock [all_clocks] {
  puts $out [join [list clock [get_name $clock] [get_property $clock period]] \t]
}
set seen [lmap key [dict keys $plain] { lindex $key 0 }]
foreach port [concat $inputs $outputs] {
  if {$port ni $seen} { puts $out [join [list missing $port] \t] }
}
dict for {key value} $plain {
  lassign $key port kind rf clock
  set load -
  if {[string match clock_to_output* $kind]} {
    set load [format %.5f [expr {[sta::port_ext_pin_cap [lindex [get_ports $port] 0] max] * 1e12}]]
  }
  set ocv -
  if {[dict exists $derated $key]} { set ocv [dict get $derated $key] }
  puts $out [join [list arc $port $kind $rf $clock $value $ocv $load] \t]
}
close $out
