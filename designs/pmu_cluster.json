{
  "top": "pmu_cluster",
  "files": [
    "rtl/clock_gate.v",
    "rtl/bank_ram.v",
    "rtl/pmu_conflict.v",
    "rtl/pmu_wr_xbar.v",
    "rtl/pmu_rd_xbar.v",
    "rtl/pmu_wr_ag.v",
    "rtl/pmu_rd_ag.v",
    "rtl/pmu_wr_fifo.v",
    "rtl/pmu_token_ctrl.v",
    "rtl/pmu_regs.v",
    "rtl/pmu.v",
    "rtl/sync_2ff.v",
    "rtl/cl_ahb_slave.v",
    "rtl/cl_cdc.v",
    "rtl/cl_cfg_bus.v",
    "rtl/cl_token_router.v",
    "rtl/cl_spine_slice.v",
    "rtl/cl_switch.v",
    "rtl/pmu_cluster.v"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_cluster",
    "files": [
      "model/ref/pmu_ref.sv",
      "tb/tb_cluster.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=tokens",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric +power_up=fclk_idle",
      "+test=routes",
      "+test=small",
      "+test=status",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "pmu"
  ],
  "flow": {
    "config": "flow/pmu_cluster/config.mk",
    "sdc": [
      "constraints/pmu_cluster.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/ref/pmu_ref.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_min_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
