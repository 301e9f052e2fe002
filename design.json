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
    {
      "port": "link_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "phobos_ll_tb",
    "files": [
      "tb/phobos_tb_pkg.sv",
      "tb/phobos_scoreboard.sv",
      "tb/phobos_channel.sv",
      "tb/phobos_link_partner.sv",
      "tb/phobos_tl_agent.sv",
      "tb/phobos_link_monitor.sv",
      "tb/phobos_ahb_master.sv",
      "tb/phobos_ll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=latency +seed=3",
      "+test=replay +seed=4",
      "+test=resets +seed=5",
      "+test=ahb +seed=6",
      "+test=backpressure +seed=7",
      "+test=powerup +seed=8",
      "+test=irq +seed=9",
      "+test=reset_cfg +seed=10",
      "+test=overflow +seed=11",
      "+test=retry_corner +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phobos_ll_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/phobos_ll.func.sdc",
      "constraints/phobos_ll.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sommatori Ripple Carry e CLA",
      "I circuiti sommatori",
      "Anexa 4: Operatii aritmetice, implementari"
    ]
  }
}
