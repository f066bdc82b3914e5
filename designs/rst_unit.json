{
  "top": "rst_unit",
  "files": [
    "rtl/rst_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rst_tb",
    "files": [
      "model/rst_ref_pkg.sv",
      "model/sram/fakeram_256x128.sv",
      "model/sram/fakeregfile_64x64.sv",
      "tb/rst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=misses +seed=2",
      "+test=backpressure +seed=3",
      "+test=order +seed=4",
      "+test=config +seed=5",
      "+test=reset +seed=6",
      "+test=latency +seed=7",
      "+test=wrap +seed=8",
      "+test=corner +seed=9",
      "+test=corner +seed=12",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rst_ref_pkg.sv",
  "macros": [
    "rst_slice",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rst_unit.tcl",
    "sdc": [
      "constraints/rst_unit.sdc"
    ]
  },
  "goal": {
    "figure": "vertices_per_slice_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
