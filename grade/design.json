{
  "top": "salamis_dlm",
  "files": ["build/fast/source/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "dfe_clk", "period_ns": 2.79, "target_ns": 2.79},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "dfe_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "salamis_dlm_tb",
    "files": ["build/fast/source/tb/salamis_dlm_tb.sv"],
    "inc": ["build/fast/source/tb"],
    "data": ["build/fast/source/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fast_workload",
      "+test=fast_carriers",
      "+test=fast_sizes",
      "+test=fast_back_to_back",
      "+test=fast_config",
      "+test=fast_malformed",
      "+test=fast_gating",
      "+test=fast_uplink",
      "+test=fast_resets",
      "+test=fast_bfp",
      "+test=fast_symbols",
      "+test=fast_conjugate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/source/model/dlm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/salamis_dlm_fast.sdc"]},
  "goal": {"figure": "bench_output_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
