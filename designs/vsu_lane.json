{
  "top": "vsu_lane",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vsu_tb",
    "files": ["rtl/top/*.sv", "tb/sensor_stimulus_pkg.sv", "model/vsu_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane1",
    "plusargs": [
      "+test=seg8_workload",
      "+test=unit_stream",
      "+test=bank_conflict",
      "+test=short_vl",
      "+test=read_done",
      "+test=main_reset",
      "+test=droop_sticky",
      "+test=credit_starve",
      "+test=rate_mix",
      "+test=apb_regs",
      "+test=apb_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vsu_model_pkg.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/settings.tcl", "sdc": ["constraints/vsu_lane.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
