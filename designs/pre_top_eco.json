{
  "top": "pre_top",
  "files": ["build/pre_top_eco/src/rtl/tile/qr_schedule_pkg.sv", "build/pre_top_eco/src/rtl/common/*.sv", "build/pre_top_eco/src/rtl/tile/*.sv", "build/pre_top_eco/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "pre_top_tb", "files": ["build/pre_top_eco/src/tb/pre_top_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 17, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=reproj", "+test=stalls +seed=1", "+test=stalls +seed=2",
                         "+test=resets", "+test=resets +seed=2", "+test=loads", "+test=regs", "+test=extremes", "+test=scales", "+test=edge",
                         "+test=scaled"]},
  "spec": "doc/specification.rst",
  "model": "build/pre_top_eco/src/model/pre_model.py",
  "macros": ["fakeram_256x128", "qr_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pre_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
