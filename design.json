{
  "top": "pdv",
  "files": [
    "rtl/pdv_apb_bridge.v",
    "rtl/pdv_apb_slave.v",
    "rtl/pdv_bank.v",
    "rtl/pdv_checksum.v",
    "rtl/pdv_clock_gate.v",
    "rtl/pdv_compare.v",
    "rtl/pdv_control.v",
    "rtl/pdv_crc64.v",
    "rtl/pdv_engine.v",
    "rtl/pdv_intake.v",
    "rtl/pdv_ref_path.v",
    "rtl/pdv_regs.v",
    "rtl/pdv_reset_sync.v",
    "rtl/pdv_result_queue.v",
    "rtl/pdv_scatter_combine.v",
    "rtl/pdv_sram_cov.v",
    "rtl/pdv_sram_ref.v",
    "rtl/pdv_sync.v",
    "rtl/pdv.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdv_tb",
    "files": [
      "tb/pdv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=conflicts",
      "+test=flags",
      "+test=checksum",
      "+test=compare",
      "+test=backpressure",
      "+test=sequencing",
      "+test=core_reset",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdv_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pdv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_shots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
