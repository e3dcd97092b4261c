{
  "top": "umq_filter_tall",
  "files": [
    "rtl/umq_pkg.sv",
    "rtl/umq_ahb_regs.sv",
    "rtl/umq_apply_core.sv",
    "rtl/umq_apply_fabric.sv",
    "rtl/umq_clock_gate.sv",
    "rtl/umq_core.sv",
    "rtl/umq_displace.sv",
    "rtl/umq_filter.sv",
    "rtl/umq_filter_tall.sv",
    "rtl/umq_index.sv",
    "rtl/umq_ingress.sv",
    "rtl/umq_log.sv",
    "rtl/umq_reset_sync.sv",
    "rtl/umq_result_queue.sv",
    "rtl/umq_row_hash.sv",
    "rtl/umq_scan.sv",
    "rtl/umq_sram_256x128.sv",
    "rtl/umq_sram_256x32.sv",
    "rtl/umq_sram_256x64.sv",
    "rtl/umq_sram_64x256.sv",
    "rtl/umq_stash.sv",
    "rtl/umq_status_core.sv",
    "rtl/umq_status_fabric.sv",
    "rtl/umq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "umq_tb",
    "files": [
      "tb/umq_model_pkg.sv",
      "tb/umq_ahb_checker.sv",
      "tb/umq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=registers",
      "+test=resets",
      "+test=apply",
      "+test=random +seed=1",
      "+test=random +seed=3",
      "+test=random +seed=6",
      "+test=random +seed=8"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "UMQ_TOP": "umq_filter_tall"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/umq_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tall.mk",
    "sdc": [
      "constraints/umq_filter.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
