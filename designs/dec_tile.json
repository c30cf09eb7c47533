{
  "top": "dec_tile",
  "files": [
    "rtl/dec_pkg.sv",
    "rtl/dec_clock_gate.sv",
    "rtl/dec_align.sv",
    "rtl/dec_prefix_scan.sv",
    "rtl/dec_format.sv",
    "rtl/dec_extract.sv",
    "rtl/dec_tile_ctrl.sv",
    "rtl/dec_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dec_tb",
    "instance": "dut.u_tile_4",
    "files": [
      "rtl/dec_pipe_ctrl.sv",
      "rtl/dec_window_in.sv",
      "rtl/dec_slot_assign.sv",
      "rtl/dec_broadcast.sv",
      "rtl/dec_out_stage.sv",
      "rtl/dec_top.sv",
      "tb/dec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=evex15",
      "+test=idle",
      "+test=random +seed=1",
      "+test=multipass +seed=2",
      "+test=straddle",
      "+test=config +seed=3",
      "+test=prefix",
      "+test=formats",
      "+test=reset +seed=4",
      "+test=order +seed=5",
      "+test=long"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dec_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
