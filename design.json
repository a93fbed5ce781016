{
  "top": "mynah_ntx",
  "files": [
    "rtl/ntx_clock_gate.sv",
    "rtl/ntx_clock_mux.sv",
    "rtl/ntx_reset_sync.sv",
    "rtl/ntx_sram.sv",
    "rtl/ntx_rr_arbiter.sv",
    "rtl/ntx_port.sv",
    "rtl/ntx_slot_tracker.sv",
    "rtl/ntx_bank.sv",
    "rtl/ntx_gather.sv",
    "rtl/ntx_egress.sv",
    "rtl/ntx_config.sv",
    "rtl/mynah_ntx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ntx_tb",
    "files": [
      "tb/ntx_ref_model.sv",
      "tb/ntx_core_model.sv",
      "tb/ntx_mesh_model.sv",
      "tb/ntx_cfg_model.sv",
      "tb/ntx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=config",
      "+test=reset",
      "+test=credits",
      "+test=free",
      "+test=starve",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ntx_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mynah_ntx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_message",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Multi Micro Processor: Memory System and Caches"
    ]
  }
}
