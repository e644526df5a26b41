{
  "top": "iwc_slice",
  "files": [
    "rtl/iwc_clock_gate.v",
    "rtl/iwc_slice.v",
    "rtl/iwc_slice_claim.v",
    "rtl/iwc_slice_clean.v",
    "rtl/iwc_slice_ctrl.v",
    "rtl/iwc_slice_data.v",
    "rtl/iwc_slice_lru.v",
    "rtl/iwc_slice_pending.v",
    "rtl/iwc_slice_queue.v",
    "rtl/iwc_slice_recall.v",
    "rtl/iwc_sram_256x128.v",
    "rtl/iwc_sram_256x64.v",
    "rtl/iwc_sram_32x46.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iwc_tb",
    "files": [
      "rtl/iwc.v",
      "rtl/iwc_commit.v",
      "rtl/iwc_crossing.v",
      "rtl/iwc_egress.v",
      "rtl/iwc_hash.v",
      "rtl/iwc_ingress.v",
      "rtl/iwc_regs.v",
      "rtl/iwc_reset_sync.v",
      "rtl/iwc_ring.v",
      "rtl/iwc_sync.v",
      "tb/iwc_model.sv",
      "tb/iwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=slice",
      "+test=random +seed=1",
      "+test=starve +seed=2",
      "+test=recall +seed=3",
      "+test=oneway +seed=4",
      "+test=config +seed=5",
      "+test=errors +seed=6",
      "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing +seed=8",
      "+test=slices +seed=10",
      "+test=replay +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/iwc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iwc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
