{
  "top": "roach_tsc",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/prefix_adder.sv",
    "rtl/compressor_tree.sv",
    "rtl/farrow_tile.sv",
    "rtl/sample_distribution.sv",
    "rtl/output_register.sv",
    "rtl/capture_memory.sv",
    "rtl/capture_unit.sv",
    "rtl/correlator.sv",
    "rtl/lms_update.sv",
    "rtl/config_sequencer.sv",
    "rtl/cdc_handshake.sv",
    "rtl/ahb_slave.sv",
    "rtl/roach_tsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dac_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "dac_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "roach_tsc_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/adc_model.sv",
      "tb/roach_tsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=ahb",
      "+test=reset_random",
      "+test=loop",
      "+test=reset_dac",
      "+test=reset_ahb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsc_model.py",
  "macros": [
    "fakeram_256x64",
    "farrow_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/roach_tsc.func.sdc"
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
