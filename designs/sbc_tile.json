{
  "top": "sbc_tile",
  "files": [
    "rtl/top/sbc_clock_gate.sv",
    "rtl/tile/sbc_plane_csa.sv",
    "rtl/tile/sbc_plane_lzc.sv",
    "rtl/tile/sbc_prefix_adder.sv",
    "rtl/tile/sbc_compare.sv",
    "rtl/tile/sbc_plane.sv",
    "rtl/tile/sbc_interval.sv",
    "rtl/tile/sbc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/sbc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sbc_tile/setup.tcl", "sdc": ["constraints/sbc_tile.func.sdc"]},
  "goal": {"figure": "bench_tests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
