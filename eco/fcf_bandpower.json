{
  "top": "fcf",
  "files": [
    "build/bandpower/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcf_tb",
    "files": [
      "build/bandpower/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +bandpower",
      "+test=latency +bandpower",
      "+test=stalls +seed=3 +then=bp_irq",
      "+test=retune +then=bp_change",
      "+test=enable +then=bp_power",
      "+test=reset_clk +seed=5 +then=bp_reset_clk",
      "+test=reset_apb +seed=7 +then=bp_reset_apb +also=reset_apb_access",
      "+test=reset_both +seed=11 +then=bp_reset_both +also=reset_presetn_last",
      "+test=overflow +then=bp_sweep_apb",
      "+test=impulse +bandpower",
      "+test=coef_reset +seed=13 +then=bp_sweep_clk",
      "+test=registers +then=bp_registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcf_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config_bandpower.mk",
    "sdc": [
      "constraints/fcf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
