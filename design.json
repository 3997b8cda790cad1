{
  "top": "spgemm_engine",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "s_axil_aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "spgemm_engine_tb",
    "files": ["tb/spgemm_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=basic", "+test=workload", "+test=arith", "+test=errors", "+test=random +seed=1",
                 "+test=backpressure +seed=2", "+test=flow", "+test=dims", "+test=reset_main", "+test=reset_axil",
                 "+test=registers +seed=3"]
  },
  "spec": "doc/specification.rst",
  "model": "model/spgemm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x21", "fakeram7_256x32", "spgemm_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/engine/config.mk", "sdc": ["constraints/spgemm_engine_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
