{
  "top": "rf_part",
  "files": [
    "rtl/common/cdc_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/part/part_reset.sv",
    "rtl/part/dual_clock_fifo.sv",
    "rtl/part/sram_2p_64x64.sv",
    "rtl/part/sram_1p_256x32.sv",
    "rtl/part/fill_buffer.sv",
    "rtl/part/fill_ingress.sv",
    "rtl/part/operand_read.sv",
    "rtl/part/gpr_file.sv",
    "rtl/part/rtf_file.sv",
    "rtl/part/wtf_pull.sv",
    "rtl/part/wake.sv",
    "rtl/part/mbist_ctrl.sv",
    "rtl/part/rf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "bus_clk",
      "period_ns": 1.5,
      "target_ns": 1.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rf_part_tb",
    "files": [
      "tb/model/rf_model_pkg.sv",
      "tb/part/rf_part_tb.sv"
    ],
    "inc": [
      "tb/part"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=fills",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_rtf_b.u_ram:last",
      "+test=mbist_fault +mbist_fault=u_gpr_b.u_ram",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=case +case=tests/cases/part_murphi_core_reset_push_credit.txt,tests/cases/part_murphi_core_reset_pull_reply.txt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/rf_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rf_part/settings.tcl",
    "sdc": [
      "constraints/rf_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_operand_reads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
