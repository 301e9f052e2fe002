{
  "top": "phobos_ll",
  "files": [
    "rtl/phobos_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_1p_256x128.sv",
    "rtl/packet_boundary.sv",
    "rtl/rx_framer.sv",
    "rtl/rx_check.sv",
    "rtl/input_buffer.sv",
    "rtl/token_counters.sv",
    "rtl/tx_stamper.sv",
    "rtl/retry_buffer.sv",
    "rtl/tx_crc.sv",
    "rtl/link_control.sv",
    "rtl/ahb_regs.sv",
    "rtl/phobos_ll.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "link_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "link_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "phobos_ll_tb",
    "files": ["tb/phobos_ll_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/phobos_ll_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/phobos_ll.func.sdc", "constraints/phobos_ll.shift.sdc"]},
  "goal": {"figure": "bench_tx_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Sommatori Ripple Carry e CLA", "I circuiti sommatori", "Anexa 4: Operatii aritmetice, implementari"]}
}
