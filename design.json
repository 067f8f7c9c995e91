{
  "top": "utena_spm",
  "files": [
    "rtl/utena_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/surface_sram.sv",
    "rtl/slink_phy.sv",
    "rtl/event_intake.sv",
    "rtl/slot_scheduler.sv",
    "rtl/surface_scrubber.sv",
    "rtl/window_extract.sv",
    "rtl/surface_bank.sv",
    "rtl/surface_store.sv",
    "rtl/decay_unit.sv",
    "rtl/lane_decay.sv",
    "rtl/cost_array.sv",
    "rtl/subpixel_fit.sv",
    "rtl/output_packer.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_node.sv",
    "rtl/utena_spm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "utena_spm_tb",
    "files": [
      "tb/slink_phy_feed_pkg.sv",
      "tb/utena_spm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=5",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=borders",
      "+test=time",
      "+test=links",
      "+test=random +seed=1",
      "+test=scrub +shift_cycles=3000",
      "+test=scan_reset +shift_cycles=3000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/utena_model.py",
  "macros": [
    "fakeram7_256x256",
    "slink_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/utena_spm_flow.sdc",
      "constraints/utena_spm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An FPGA stereo matching unit based on fuzzy logic"
    ]
  }
}
