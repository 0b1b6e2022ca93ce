{
  "top": "rdt",
  "files": [
    "rtl/rdt_sync.sv",
    "rtl/rdt_reset_sync.sv",
    "rtl/rdt_clock_gate.sv",
    "rtl/rdt_sram.sv",
    "rtl/rdt_cdc_handshake.sv",
    "rtl/rdt_host_if.sv",
    "rtl/rdt_ingress.sv",
    "rtl/rdt_delay_model.sv",
    "rtl/rdt_window.sv",
    "rtl/rdt_coef_store.sv",
    "rtl/rdt_interpolator.sv",
    "rtl/rdt_freq_shift.sv",
    "rtl/rdt_egress.sv",
    "rtl/rdt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.764, "target_ns": 11.764},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rdt_tb",
    "files": ["tb/rdt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate160",
      "+test=loads",
      "+test=behind",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=clamp",
      "+test=restart",
      "+test=test_mode",
      "+test=jump_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdt_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
