{
  "top": "hic",
  "files": [
    "rtl/hic_sync.sv",
    "rtl/hic_reset_sync.sv",
    "rtl/hic_clock_gate.sv",
    "rtl/hic_clock_mux.sv",
    "rtl/hic_test_clock_mux.sv",
    "rtl/hic_sram_256x64.sv",
    "rtl/hic_mult.sv",
    "rtl/hic_round.sv",
    "rtl/hic_sine_table.sv",
    "rtl/hic_interp_table.sv",
    "rtl/hic_axis_in.sv",
    "rtl/hic_axis_out.sv",
    "rtl/hic_sequencer.sv",
    "rtl/hic_oeq.sv",
    "rtl/hic_history.sv",
    "rtl/hic_interp.sv",
    "rtl/hic_basis.sv",
    "rtl/hic_canceller.sv",
    "rtl/hic_lms.sv",
    "rtl/hic_calib.sv",
    "rtl/hic_regs.sv",
    "rtl/hic_bridge.sv",
    "rtl/hic_ahb_slave.sv",
    "rtl/hic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_b",
      "period_ns": 1.0173,
      "target_ns": 1.0173
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hic_tb",
    "files": [
      "tb/hic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_b +mode=b",
      "+test=switch",
      "+test=training",
      "+test=calibration",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +mode=b +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure +spacing=random +backpressure=30 +seed=3",
      "+test=underrun",
      "+test=fullscale",
      "+test=late_obs +mode=b +obs_lag=3",
      "+test=shadow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hic_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hic_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample_a",
    "claimed": 5.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
