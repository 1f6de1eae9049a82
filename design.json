{
  "top": "quirpon_rts",
  "files": [
    "rtl/qr_pkg.sv",
    "rtl/qr_sync.sv",
    "rtl/qr_apb_regs.sv",
    "rtl/qr_arbiter.sv",
    "rtl/qr_cdc_handshake.sv",
    "rtl/qr_clock_gate.sv",
    "rtl/qr_clock_control.sv",
    "rtl/qr_counters.sv",
    "rtl/qr_egress.sv",
    "rtl/qr_sram_256x128.sv",
    "rtl/qr_engine.sv",
    "rtl/qr_ingress.sv",
    "rtl/qr_init.sv",
    "rtl/qr_page_executor.sv",
    "rtl/qr_sram_2048x39.sv",
    "rtl/qr_page_link_bank.sv",
    "rtl/qr_page_walk_table.sv",
    "rtl/qr_page_chain.sv",
    "rtl/qr_reset_sync.sv",
    "rtl/qr_sram_256x64.sv",
    "rtl/qr_tick.sv",
    "rtl/qr_wheel.sv",
    "rtl/quirpon_rts.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "quirpon_rts_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_2048x39.v",
      "tb/quirpon_rts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=idle", "+test=timers", "+test=ordering", "+test=wheel", "+test=chains",
                 "+test=tails", "+test=retry", "+test=resets", "+test=registers", "+test=stress +seed=2",
                 "+test=tick"]
  },
  "spec": "doc/specification.rst",
  "model": "model/quirpon_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": ["constraints/quirpon_rts_func.sdc"]
  },
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
