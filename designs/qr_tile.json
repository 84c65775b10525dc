{
  "top": "qr_tile",
  "files": ["rtl/tile/qr_schedule_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "pre_top_tb", "files": ["rtl/top/*.sv", "tb/pre_top_tb.sv"], "inc": [],
            "data": ["tests/cases"], "seconds": 40, "instance": "dut.u_tile_0", "plusargs": ["+test=workload", "+test=small", "+test=edge"]},
  "spec": "doc/specification.rst",
  "model": "model/pre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/qr_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
