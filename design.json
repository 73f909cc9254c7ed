{
  "top": "scad_wbe",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "div_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scad_wbe_tb",
    "files": [
      "tb/scad_wbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/interleaved.hex",
      "tests/cases/strided.hex",
      "tests/cases/xlate.hex",
      "tests/cases/faults.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/mgmt_reset.hex",
      "tests/cases/regs.hex",
      "tests/cases/contract.hex",
      "tests/cases/random_1.hex",
      "tests/cases/random_2.hex",
      "tests/cases/test_mode.hex"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleaved",
      "+test=strided",
      "+test=xlate",
      "+test=faults",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=regs",
      "+test=contract",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scad_wbe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_chunk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
