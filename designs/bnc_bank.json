{
  "top": "bnc_bank",
  "files": [
    "rtl/lib/bnc_pkg.sv",
    "rtl/lib/bnc_icg.sv",
    "rtl/lib/bnc_sync2.sv",
    "rtl/lib/bnc_reset_sync.sv",
    "rtl/lib/bnc_sram_tag.sv",
    "rtl/lib/bnc_sram_line.sv",
    "rtl/lib/bnc_sram_wait.sv",
    "rtl/lib/bnc_bist_collar.sv",
    "rtl/bank/bnc_pbox_table.sv",
    "rtl/bank/bnc_hdr_decode.sv",
    "rtl/bank/bnc_child_decode.sv",
    "rtl/bank/bnc_round.sv",
    "rtl/bank/bnc_decode.sv",
    "rtl/bank/bnc_fifo.sv",
    "rtl/bank/bnc_issue_credit.sv",
    "rtl/bank/bnc_slots.sv",
    "rtl/bank/bnc_tag_stage.sv",
    "rtl/bank/bnc_line_stage.sv",
    "rtl/bank/bnc_miss_fifo.sv",
    "rtl/bank/bnc_ret_queue.sv",
    "rtl/bank/bnc_bank_clock.sv",
    "rtl/bank/bnc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "bnc_tb",
    "files": [
      "rtl/top/bnc_req_port.sv",
      "rtl/top/bnc_req_xbar.sv",
      "rtl/top/bnc_ret_xbar.sv",
      "rtl/top/bnc_core_ctrl.sv",
      "rtl/top/bnc_miss_table.sv",
      "rtl/top/bnc_wait_store.sv",
      "rtl/top/bnc_axi_read.sv",
      "rtl/top/bnc_miss_path.sv",
      "rtl/top/bnc_cfg_cdc.sv",
      "rtl/top/bnc_event_cdc.sv",
      "rtl/top/bnc_ahb_regs.sv",
      "rtl/top/bnc_fabric.sv",
      "rtl/top/bnc_tap.sv",
      "rtl/top/bnc_mbist.sv",
      "rtl/top/bnc_top.sv",
      "model/sram/fakeram7_64x28.sv",
      "model/sram/fakeram_256x128.sv",
      "model/sram/fakeram7_128x64.sv",
      "tb/bnc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=miss",
      "+test=order",
      "+test=axi",
      "+test=regs",
      "+test=tap",
      "+test=reset_core",
      "+test=reset_other",
      "+test=reset_all",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bnc_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/bnc_bank.mk",
    "sdc": [
      "flow/sdc/bnc_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
