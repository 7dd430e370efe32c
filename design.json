{
  "top": "uqa",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "reg_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uqa_tb",
    "files": [
      "tb/uqa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_reg",
      "+test=same_modem",
      "+test=long_short_long",
      "+test=errors",
      "+test=reassign",
      "+test=regport",
      "+test=channels",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uqa.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/uqa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_msym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The DSP48 Primitive - Complex multipliers (The Art of FPGA Design)",
      "K. Satoh, J. Tada, K. Yamaguchi, Y. Tamura, Complex Multiplier suited for FPGA structure"
    ]
  }
}
