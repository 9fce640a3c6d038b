{
  "top": "pqd_top",
  "files": [
    "build/revision_b/rtl/pqd_clock_gate.sv",
    "build/revision_b/rtl/pqd_scale_lane.sv",
    "build/revision_b/rtl/pqd_permute.sv",
    "build/revision_b/rtl/pqd_layout_table.sv",
    "build/revision_b/rtl/pqd_bank.sv",
    "build/revision_b/rtl/pqd_bist.sv",
    "build/revision_b/rtl/pqd_issue.sv",
    "build/revision_b/rtl/pqd_slice.sv",
    "build/revision_b/rtl/pqd_sync.sv",
    "build/revision_b/rtl/pqd_tie.sv",
    "build/revision_b/rtl/pqd_reset_sync.sv",
    "build/revision_b/rtl/pqd_lane_queue.sv",
    "build/revision_b/rtl/pqd_config_decoder.sv",
    "build/revision_b/rtl/pqd_status_snapshot.sv",
    "build/revision_b/rtl/pqd_bist_ctrl.sv",
    "build/revision_b/rtl/pqd_tap.sv",
    "build/revision_b/rtl/pqd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83334,
      "target_ns": 0.83334
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqd_tb",
    "files": [
      "build/revision_b/tb/pqd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=decode",
      "+test=workload",
      "+test=starve",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=resets",
      "+test=bist",
      "+test=malformed",
      "+test=decode +seed=2",
      "+test=decode +seed=3",
      "+test=bist_fault +bank_fault=6,3,156,4,0",
      "+test=credit_share +then=config_behind_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pqd_model.py",
  "macros": [
    "fakeram_256x64",
    "pqd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pqd_top.func-1200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
