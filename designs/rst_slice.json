{
  "top": "rst_slice",
  "files": [
    "rtl/rst_pkg.sv",
    "rtl/rst_slice.sv",
    "rtl/rst_slice_input_queue.sv",
    "rtl/rst_slice_sequencer.sv",
    "rtl/rst_ray_table.sv",
    "rtl/rst_vertex_cache.sv",
    "rtl/rst_miss_queue.sv",
    "rtl/rst_transform.sv",
    "rtl/rst_skid_buffer.sv",
    "rtl/rst_sram_sp_256x128.sv",
    "rtl/rst_sram_1r1w_64x64.sv",
    "rtl/rst_clock_gate.sv",
    "rtl/rst_fp32_add.sv",
    "rtl/rst_fp32_mul.sv"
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
      "rtl/rst_dispatcher.sv",
      "rtl/rst_dominant_axis.sv",
      "rtl/rst_egress.sv",
      "rtl/rst_fill_broadcast.sv",
      "rtl/rst_fp32_recip.sv",
      "rtl/rst_fp32_recip_step.sv",
      "rtl/rst_ingress.sv",
      "rtl/rst_miss_merge.sv",
      "rtl/rst_parking_buffer.sv",
      "rtl/rst_reset_pipeline.sv",
      "rtl/rst_scoreboard.sv",
      "rtl/rst_setup.sv",
      "rtl/rst_strap.sv",
      "rtl/rst_unit.sv",
      "model/rst_ref_pkg.sv",
      "model/sram/fakeram_256x128.sv",
      "model/sram/fakeregfile_64x64.sv",
      "tb/rst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.slices[0].u_slice",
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
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rst_slice.tcl",
    "sdc": [
      "constraints/rst_slice.sdc"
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
