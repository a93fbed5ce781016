{
  "top": "mynah_ntx",
  "files": [
    "build/s8/src/rtl/ntx_clock_gate.sv",
    "build/s8/src/rtl/ntx_clock_mux.sv",
    "build/s8/src/rtl/ntx_reset_sync.sv",
    "build/s8/src/rtl/ntx_sram.sv",
    "build/s8/src/rtl/ntx_rr_arbiter.sv",
    "build/s8/src/rtl/ntx_port.sv",
    "build/s8/src/rtl/ntx_slot_tracker.sv",
    "build/s8/src/rtl/ntx_bank.sv",
    "build/s8/src/rtl/ntx_gather.sv",
    "build/s8/src/rtl/ntx_crc.sv",
    "build/s8/src/rtl/ntx_egress.sv",
    "build/s8/src/rtl/ntx_config.sv",
    "build/s8/src/rtl/mynah_ntx.sv"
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
      "build/s8/src/tb/ntx_ref_model.sv",
      "build/s8/src/tb/ntx_core_model.sv",
      "build/s8/src/tb/ntx_mesh_model.sv",
      "build/s8/src/tb/ntx_cfg_model.sv",
      "build/s8/src/tb/ntx_tb.sv"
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
      "+test=slots",
      "+test=crc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/s8/src/tb/ntx_ref_model.sv",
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
