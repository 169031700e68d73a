{
  "top": "parser",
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
    "rtl/tile/parse_stage.sv",
    "rtl/top/input_stage.sv",
    "rtl/top/result_aligner.sv",
    "rtl/top/exception_counters.sv",
    "rtl/top/ring_controller.sv",
    "rtl/top/parser.sv"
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
    "top": "parser_tb",
    "files": [
      "tb/parser_tb_pkg.sv",
      "tb/parser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=workload +seed=1",
      "+test=counters +seed=3",
      "+test=ring +seed=4",
      "+test=commit_reset +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=7",
      "+test=tables +seed=8",
      "+test=test_mode +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/parser_model.py",
  "macros": [
    "parse_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/parser/config.mk",
    "sdc": [
      "constraints/parser_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpps",
    "claimed": 1.4749
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
