{
  "top": "vsu_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "vsu_tb",
    "files": ["tb/sensor_stimulus_pkg.sv", "model/vsu_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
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
  "macros": ["fakeregfile_64x64", "droop_temp_sensor", "vsu_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/vsu_top.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
