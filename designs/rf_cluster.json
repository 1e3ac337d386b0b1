{
  "top": "rf_cluster",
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
    "rtl/part/rf_part.sv",
    "rtl/cluster/tap_dff.sv",
    "rtl/cluster/reset_ctrl.sv",
    "rtl/cluster/sync_fifo.sv",
    "rtl/cluster/ingress_queue.sv",
    "rtl/cluster/credit_grant.sv",
    "rtl/cluster/credit_delay.sv",
    "rtl/cluster/pipe_delay.sv",
    "rtl/cluster/spine_lane.sv",
    "rtl/cluster/push_spine.sv",
    "rtl/cluster/pull_arbiter.sv",
    "rtl/cluster/cfg_regs.sv",
    "rtl/cluster/event_router.sv",
    "rtl/cluster/mbist_seq.sv",
    "rtl/cluster/jtag_tap.sv",
    "rtl/cluster/rf_cluster.sv"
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
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rf_cluster_tb",
    "files": [
      "tb/model/rf_model_pkg.sv",
      "tb/cluster/rf_cluster_bench_pkg.sv",
      "tb/cluster/rf_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=core_reset +seed=6",
      "+test=bus_reset",
      "+test=pull_order",
      "+test=config_events",
      "+test=hazards",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_part5.u_rtf_b.u_ram",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=credit_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/rf_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "rf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rf_cluster/settings.tcl",
    "sdc": [
      "constraints/rf_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_push_beats_per_bus_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
