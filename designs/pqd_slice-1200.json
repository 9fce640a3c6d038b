{
  "top": "pqd_slice",
  "files": [
    "rtl/pqd_clock_gate.sv",
    "rtl/pqd_scale_lane.sv",
    "rtl/pqd_permute.sv",
    "rtl/pqd_layout_table.sv",
    "rtl/pqd_bank.sv",
    "rtl/pqd_bist.sv",
    "rtl/pqd_issue.sv",
    "rtl/pqd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83334,
      "target_ns": 0.83334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pqd_tb",
    "files": [
      "rtl/pqd_sync.sv",
      "rtl/pqd_tie.sv",
      "rtl/pqd_reset_sync.sv",
      "rtl/pqd_lane_queue.sv",
      "rtl/pqd_config_decoder.sv",
      "rtl/pqd_status_snapshot.sv",
      "rtl/pqd_bist_ctrl.sv",
      "rtl/pqd_tap.sv",
      "rtl/pqd_top.sv",
      "tb/pqd_tb.sv"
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
      "+test=bist_fault +bank_fault=6,3,156,4,0"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/pqd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pqd_slice.func-1200.sdc"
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
