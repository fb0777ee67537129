{
  "top": "ssi",
  "files": [
    "rtl/ssi_pkg.sv",
    "rtl/ssi_clock_gate.sv",
    "rtl/ssi_sram_2p64x64.sv",
    "rtl/ssi_bank.sv",
    "rtl/ssi_transpose_buffer.sv",
    "rtl/ssi_crossbar.sv",
    "rtl/ssi_sequencer.sv",
    "rtl/ssi_line_drain.sv",
    "rtl/ssi_sq_port.sv",
    "rtl/ssi_reg_port.sv",
    "rtl/ssi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssi_tb",
    "files": [
      "tb/ssi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=faults",
      "+test=credits",
      "+test=masks",
      "+test=ring",
      "+test=regs",
      "+test=reset",
      "+test=model",
      "+test=mixed",
      "+test=review",
      "+test=unaligned"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ssi_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
