{
  "top": "mps",
  "files": [
    "rtl/mps_reset_sync.sv",
    "rtl/mps_clock_gate.sv",
    "rtl/mps_sram_256x32.sv",
    "rtl/mps_ingress.sv",
    "rtl/mps_pulse_copy.sv",
    "rtl/mps_pulse_control.sv",
    "rtl/mps_marker_timing.sv",
    "rtl/mps_correlator.sv",
    "rtl/mps_negate.sv",
    "rtl/mps_cordic.sv",
    "rtl/mps_phase_solver.sv",
    "rtl/mps_pulse_buffer.sv",
    "rtl/mps_lane_select.sv",
    "rtl/mps_rotator.sv",
    "rtl/mps_beam_sum.sv",
    "rtl/mps_regs.sv",
    "rtl/mps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "axi_clk",
      "period_ns": 14.54,
      "target_ns": 14.54
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mps_tb",
    "files": [
      "tb/mps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=markers",
      "+test=apply",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=axi",
      "+test=limits",
      "+test=valids",
      "+test=workload +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mps_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mps_150_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_interval_cycles",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
