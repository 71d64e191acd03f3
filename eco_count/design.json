{
  "top": "pftau",
  "files": [
    "build/pftau_count/src/rtl/pftau_pkg.sv",
    "build/pftau_count/src/rtl/pftau_sync.sv",
    "build/pftau_count/src/rtl/pftau_clock_gate.sv",
    "build/pftau_count/src/rtl/pftau_sram_64x64.sv",
    "build/pftau_count/src/rtl/pftau_in_buf.sv",
    "build/pftau_count/src/rtl/pftau_sequencer.sv",
    "build/pftau_count/src/rtl/pftau_link.sv",
    "build/pftau_count/src/rtl/pftau_cand.sv",
    "build/pftau_count/src/rtl/pftau_seed.sv",
    "build/pftau_count/src/rtl/pftau_cone.sv",
    "build/pftau_count/src/rtl/pftau_tau_out.sv",
    "build/pftau_count/src/rtl/pftau_regs.sv",
    "build/pftau_count/src/rtl/pftau_cfg_port.sv",
    "build/pftau_count/src/rtl/pftau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pftau_tb",
    "files": [
      "build/pftau_count/src/model/pftau_model.sv",
      "build/pftau_count/src/tb/pftau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturated",
      "+test=partial",
      "+test=idle",
      "+test=seeds",
      "+test=sparse",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=config_writes",
      "+test=limits",
      "+test=operands",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/pftau_count/src/model/pftau_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pftau_func.sdc"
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
