{
  "top": "sce",
  "files": [
    "rtl/sce_clock_gate.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_bank.sv",
    "rtl/sce_multiplier.sv",
    "rtl/sce_reducer.sv",
    "rtl/sce_stream_unpack.sv",
    "rtl/sce_bank_seq.sv",
    "rtl/sce_xbar.sv",
    "rtl/sce_lane.sv",
    "rtl/sce_fold_buffer.sv",
    "rtl/sce_sum_tree.sv",
    "rtl/sce_status.sv",
    "rtl/sce_axil_regs.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "cfg_clk", "period_ns": 1.7778, "target_ns": 1.7778}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sce_tb",
    "files": ["tb/sce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=challenge +seed=3",
      "+test=operands +seed=4",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=axil +seed=8",
      "+test=last_beat +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "slice_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Montgomery Multiplication with a Serial to Parallel Multiplier"]}
}
