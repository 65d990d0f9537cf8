{
  "top": "jurmala_shp",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.2214, "target_ns": 1.2214},
    {"port": "pkt_clk", "period_ns": 1.1111, "target_ns": 1.1111},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pkt_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
