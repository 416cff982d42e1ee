{
  "top": "falcon_sbc",
  "files": [
    "rtl/top/sbc_clock_gate.sv",
    "rtl/top/sbc_sync.sv",
    "rtl/top/sbc_reset_sync.sv",
    "rtl/top/sbc_sram_64x256.sv",
    "rtl/top/sbc_rf_128x64.sv",
    "rtl/tile/sbc_plane_csa.sv",
    "rtl/tile/sbc_plane_lzc.sv",
    "rtl/tile/sbc_prefix_adder.sv",
    "rtl/tile/sbc_compare.sv",
    "rtl/tile/sbc_plane.sv",
    "rtl/tile/sbc_interval.sv",
    "rtl/tile/sbc_tile.sv",
    "rtl/top/sbc_job_in.sv",
    "rtl/top/sbc_fill.sv",
    "rtl/top/sbc_dist.sv",
    "rtl/top/sbc_sort_popcount.sv",
    "rtl/top/sbc_sort.sv",
    "rtl/top/sbc_stack.sv",
    "rtl/top/sbc_counters.sv",
    "rtl/top/sbc_ring.sv",
    "rtl/top/falcon_sbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "mem_clk",
      "period_ns": 7.1104,
      "target_ns": 7.1104
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "falcon_sbc_tb",
    "files": [
      "tb/falcon_sbc_tb_pkg.sv",
      "tb/falcon_sbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/job_vectors.hex",
      "tests/cases/plane_vectors.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=sustained",
      "+test=newslot",
      "+test=idle",
      "+test=fill_phase",
      "+test=stack",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=ring",
      "+test=fp",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "sbc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/falcon_sbc/setup.tcl",
    "sdc": [
      "constraints/falcon_sbc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
