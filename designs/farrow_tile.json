{
  "top": "farrow_tile",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/compressor_tree.sv",
    "rtl/prefix_adder.sv",
    "rtl/farrow_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dac_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "farrow_tile_tb",
    "files": [
      "tb/farrow_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=latency",
      "+test=random",
      "+test=ties",
      "+test=saturate",
      "+test=swap",
      "+test=config",
      "+test=reset",
      "+test=run",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/farrow_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
