{
  "top": "nleq",
  "files": [
    "rtl/nleq_clock_gate.v",
    "rtl/nleq_reset.v",
    "rtl/nleq_input_parser.v",
    "rtl/nleq_config_pipe.v",
    "rtl/nleq_flag_pipe.v",
    "rtl/nleq_partial_products.v",
    "rtl/nleq_carry_save_tree.v",
    "rtl/nleq_basis.v",
    "rtl/nleq_window.v",
    "rtl/nleq_history_ram.v",
    "rtl/nleq_history.v",
    "rtl/nleq_coef_copy.v",
    "rtl/nleq_combiner.v",
    "rtl/nleq_slicer.v",
    "rtl/nleq_context_ram.v",
    "rtl/nleq_context_bank.v",
    "rtl/nleq_update.v",
    "rtl/nleq_output.v",
    "rtl/nleq.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "nleq_tb",
    "files": ["tb/nleq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=traffic_idle",
      "+test=partial",
      "+test=modulation",
      "+test=config",
      "+test=context",
      "+test=reset",
      "+test=step_words"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nleq_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/nleq_func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
