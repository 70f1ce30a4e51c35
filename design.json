{
  "top": "rubicon_sfp",
  "files": [
    "rtl/sfp_sync.sv",
    "rtl/sfp_clock_gate.sv",
    "rtl/sfp_sram_256x32.sv",
    "rtl/sfp_sram_512x32.sv",
    "rtl/sfp_regs.sv",
    "rtl/sfp_input.sv",
    "rtl/sfp_coder.sv",
    "rtl/sfp_vector.sv",
    "rtl/sfp_drain.sv",
    "rtl/sfp_distribute.sv",
    "rtl/sfp_lane.sv",
    "rtl/sfp_bank.sv",
    "rtl/rubicon_sfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.66,
      "target_ns": 12.66
    },
    {
      "port": "ctl_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rubicon_sfp_tb",
    "files": [
      "models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/sfp_reference.sv",
      "tb/rubicon_sfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/code_table.hex",
      "tests/cases/code_table_reload.hex"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=holes +seed=3",
      "+test=vectors +seed=4",
      "+test=table_reload +seed=5",
      "+test=ctl_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=frame_edges +seed=8",
      "+test=resets +seed=9",
      "+test=bank_hazards +seed=10",
      "+test=soak +seed=11",
      "+test=commit_resets +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rubicon_sfp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
