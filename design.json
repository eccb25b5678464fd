{
  "top": "tsa",
  "files": [
    "rtl/tsa_pkg.sv",
    "rtl/cells/tsa_clock_flop.sv",
    "rtl/cells/tsa_clock_gate.sv",
    "rtl/cells/tsa_clock_mux.sv",
    "rtl/cells/tsa_clock_mux2.sv",
    "rtl/cells/tsa_clock_sync.sv",
    "rtl/cells/tsa_reset_sync.sv",
    "rtl/cells/tsa_sync.sv",
    "rtl/macros/tsa_ram_128x64.sv",
    "rtl/macros/tsa_ram_256x256.sv",
    "rtl/macros/tsa_ram_256x64.sv",
    "rtl/macros/tsa_regfile_64x64.sv",
    "rtl/tsa_clocks.sv",
    "rtl/tsa_emu_bridge.sv",
    "rtl/tsa_engine.sv",
    "rtl/tsa_feedthrough.sv",
    "rtl/tsa_icrc.sv",
    "rtl/tsa_qp_unit.sv",
    "rtl/tsa_regs.sv",
    "rtl/tsa_regs_core.sv",
    "rtl/tsa_reissue.sv",
    "rtl/tsa_resets.sv",
    "rtl/tsa_resp_gen.sv",
    "rtl/tsa_rx_parser.sv",
    "rtl/tsa_staging.sv",
    "rtl/tsa_tx_sched.sv",
    "rtl/tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lo",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_emu",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ft_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_emu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsa_tb",
    "files": [
      "tb/tsa_tb_pkg.sv",
      "tb/tsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=reads",
      "+test=replay",
      "+test=ack_request",
      "+test=ordering",
      "+test=registers",
      "+test=resets",
      "+test=clock_switch",
      "+test=tx_windows",
      "+test=deadlock",
      "+test=walks_and_ticks"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tsa_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsa_func_hi.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
