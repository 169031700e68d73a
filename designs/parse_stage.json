{
  "top": "parse_stage",
  "files": [
    "rtl/tile/parse_stage_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_select.sv",
    "rtl/common/domain_resets.sv",
    "rtl/common/ring_node.sv",
    "rtl/tile/lookahead_select.sv",
    "rtl/tile/match_priority.sv",
    "rtl/tile/end_gaps.sv",
    "rtl/tile/field_select.sv",
    "rtl/tile/length_setup.sv",
    "rtl/tile/length_unit.sv",
    "rtl/tile/byte_rotator.sv",
    "rtl/tile/transition_table.sv",
    "rtl/tile/stage_ring_node.sv",
    "rtl/tile/parse_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "parse_stage_tb",
    "files": [
      "tb/parse_stage_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=lengths",
      "+test=gre",
      "+test=program",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=entries",
      "+test=workload",
      "+test=commit",
      "+test=commit_reset",
      "+test=resets",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/parser_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/parse_stage/config.mk",
    "sdc": [
      "constraints/parse_stage_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_stage_latency_cycles",
    "claimed": 5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
