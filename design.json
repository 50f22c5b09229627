{
  "top": "iodc",
  "files": [
    "rtl/iodc_pkg.sv",
    "rtl/iodc_clock_gate.sv",
    "rtl/iodc_sync.sv",
    "rtl/iodc_reset_sync.sv",
    "rtl/iodc_sram_256x128.sv",
    "rtl/iodc_sram_256x32.sv",
    "rtl/iodc_rf_64x64.sv",
    "rtl/iodc_mbist.sv",
    "rtl/iodc_apb_if.sv",
    "rtl/iodc_regs.sv",
    "rtl/iodc_req_queue.sv",
    "rtl/iodc_dispatch.sv",
    "rtl/iodc_txn_prefix_or.sv",
    "rtl/iodc_txn_picker.sv",
    "rtl/iodc_txn_entry.sv",
    "rtl/iodc_txn_recall.sv",
    "rtl/iodc_txn_table.sv",
    "rtl/iodc_tag_bank.sv",
    "rtl/iodc_snoop_if.sv",
    "rtl/iodc_home_if.sv",
    "rtl/iodc_cmp_arb.sv",
    "rtl/iodc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iodc_tb",
    "files": [
      "tb/iodc_tb_pkg.sv",
      "tb/iodc_tb_ref.sv",
      "tb/iodc_tb_apb.sv",
      "tb/iodc_tb_stack.sv",
      "tb/iodc_tb_mesh.sv",
      "tb/iodc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +home_rt=31",
      "+test=quarter +home_rt=31",
      "+test=idle",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=bist",
      "+test=races +seed=1",
      "+test=races +seed=2",
      "+test=races +seed=3",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/iodc_tb_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/iodc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_inbound_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improving Memory Utilization in Cache Coherence Directories"
    ]
  }
}
