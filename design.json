{
  "top": "mou",
  "files": [
    "rtl/mou_pkg.sv",
    "rtl/mou_sync.sv",
    "rtl/mou_clock_gate.sv",
    "rtl/mou_sram_256x32.sv",
    "rtl/mou_sram_256x128.sv",
    "rtl/mou_rf_128x64.sv",
    "rtl/mou_classifier.sv",
    "rtl/mou_bank_fifo.sv",
    "rtl/mou_bank_queue.sv",
    "rtl/mou_bank.sv",
    "rtl/mou_crossbar.sv",
    "rtl/mou_table.sv",
    "rtl/mou_ack_lane.sv",
    "rtl/mou_scoreboard_entry.sv",
    "rtl/mou_scoreboard_pick.sv",
    "rtl/mou_scoreboard_pool.sv",
    "rtl/mou_scoreboard.sv",
    "rtl/mou_desc_store.sv",
    "rtl/mou_issue.sv",
    "rtl/mou_completion.sv",
    "rtl/mou_apb_bridge.sv",
    "rtl/mou_regs.sv",
    "rtl/mou.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mou_tb",
    "files": [
      "tb/mou_tb_pkg.sv",
      "tb/mou_model.sv",
      "tb/mou_apb_master.sv",
      "tb/mou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=burst +seed=1",
      "+test=burst +seed=2",
      "+test=full",
      "+test=ordering",
      "+test=errors",
      "+test=clear",
      "+test=latency",
      "+test=registers",
      "+test=banks +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mou_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/mou_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
