{
  "top": "vpu_cluster",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_rf_128x64.sv",
    "rtl/lane_activity.sv",
    "rtl/lane_alu.sv",
    "rtl/lane_cmac.sv",
    "rtl/lane_exp.sv",
    "rtl/lane_iq.sv",
    "rtl/lane_ldq.sv",
    "rtl/lane_rxbar.sv",
    "rtl/lane_seq.sv",
    "rtl/lane_stq.sv",
    "rtl/lane_wxbar.sv",
    "rtl/vpu_lane.sv",
    "rtl/sync_reset.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_fifo.sv",
    "rtl/mem_rf_64x64.sv",
    "rtl/mem_sp_256x64.sv",
    "rtl/mem_sp_256x128.sv",
    "rtl/reset_ctrl.sv",
    "rtl/cmd_queue.sv",
    "rtl/vfu.sv",
    "rtl/bcast.sv",
    "rtl/cmp_unit.sv",
    "rtl/ring_node.sv",
    "rtl/cluster_regs.sv",
    "rtl/mem_range.sv",
    "rtl/mem_hold.sv",
    "rtl/mem_request_queue.sv",
    "rtl/vlu_staging.sv",
    "rtl/vlu.sv",
    "rtl/vsu.sv",
    "rtl/vpu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpu_cluster_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/cmd_driver.sv",
      "tb/cmp_monitor.sv",
      "tb/ring_master.sv",
      "tb/ring_node_model.sv",
      "tb/vpu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stride,far_ahead",
      "+test=chain",
      "+test=barrier",
      "+test=axi,axi_wfirst",
      "+test=tail,zero_length",
      "+test=reset_core",
      "+test=reset_ring,ring_reset_race",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "vpu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpu_cluster/setup.tcl",
    "sdc": [
      "constraints/vpu_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vmac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hwacha V4: Decoupled Data Parallel Custom Extension (Schmidt, Ou, Asanovic, UC Berkeley)"
    ]
  }
}