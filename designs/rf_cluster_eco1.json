{
  "top": "rf_cluster",
  "files": [
    "build/rf_cluster_eco1/src/rtl/common/cdc_sync.sv",
    "build/rf_cluster_eco1/src/rtl/common/clock_gate.sv",
    "build/rf_cluster_eco1/src/rtl/part/part_reset.sv",
    "build/rf_cluster_eco1/src/rtl/part/dual_clock_fifo.sv",
    "build/rf_cluster_eco1/src/rtl/part/sram_2p_64x64.sv",
    "build/rf_cluster_eco1/src/rtl/part/sram_1p_256x32.sv",
    "build/rf_cluster_eco1/src/rtl/part/fill_buffer.sv",
    "build/rf_cluster_eco1/src/rtl/part/fill_ingress.sv",
    "build/rf_cluster_eco1/src/rtl/part/operand_read.sv",
    "build/rf_cluster_eco1/src/rtl/part/gpr_file.sv",
    "build/rf_cluster_eco1/src/rtl/part/rtf_file.sv",
    "build/rf_cluster_eco1/src/rtl/part/wtf_pull.sv",
    "build/rf_cluster_eco1/src/rtl/part/wake.sv",
    "build/rf_cluster_eco1/src/rtl/part/mbist_ctrl.sv",
    "build/rf_cluster_eco1/src/rtl/part/rf_part.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/tap_dff.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/reset_ctrl.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/sync_fifo.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/ingress_queue.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/credit_grant.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/credit_delay.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/pipe_delay.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/spine_lane.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/push_spine.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/pull_arbiter.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/cfg_regs.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/event_router.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/mbist_seq.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/jtag_tap.sv",
    "build/rf_cluster_eco1/src/rtl/cluster/rf_cluster.sv"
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
      "build/rf_cluster_eco1/src/tb/model/rf_model_pkg.sv",
      "build/rf_cluster_eco1/src/tb/cluster/rf_cluster_bench_pkg.sv",
      "build/rf_cluster_eco1/src/tb/cluster/rf_cluster_tb.sv"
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
  "model": "build/rf_cluster_eco1/src/tb/model/rf_model_pkg.sv",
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
