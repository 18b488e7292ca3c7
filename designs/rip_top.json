{
  "top": "rip_top",
  "files": [
    "rtl/rip_spline_pkg.sv",
    "rtl/rip_sync2.sv",
    "rtl/rip_clock_gate.sv",
    "rtl/rip_sram_256x64.sv",
    "rtl/rip_fifo_128x64.sv",
    "rtl/rip_ring_bridge.sv",
    "rtl/rip_ring_node.sv",
    "rtl/rip_part_regs.sv",
    "rtl/rip_ingress.sv",
    "rtl/rip_part_slots.sv",
    "rtl/rip_part_reader.sv",
    "rtl/rip_transform.sv",
    "rtl/rip_cordic.sv",
    "rtl/rip_cellmap.sv",
    "rtl/rip_image_merge.sv",
    "rtl/rip_image_buffer.sv",
    "rtl/rip_image_output.sv",
    "rtl/rip_image.sv",
    "rtl/rip_backend.sv",
    "rtl/rip_part.sv",
    "rtl/rip_knot_ingress.sv",
    "rtl/rip_knot_store.sv",
    "rtl/rip_arbiter.sv",
    "rtl/rip_spline_basis.sv",
    "rtl/rip_spline_mul.sv",
    "rtl/rip_spline_schedule.sv",
    "rtl/rip_spline.sv",
    "rtl/rip_pose_out.sv",
    "rtl/rip_top_regs.sv",
    "rtl/rip_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rip_tb",
    "files": [
      "tb/rip_model_pkg.sv",
      "tb/rip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=frames +seed=1",
      "+test=knots,deferred,held,base_stale,newest_sign,base_rewrite +seed=1",
      "+test=banks +seed=1",
      "+test=contention +seed=1",
      "+test=ring +seed=1",
      "+test=resets +seed=1",
      "+test=edges +seed=1",
      "+test=knot_phases,window +seed=1",
      "+test=ring +seed=2 +ring_period_ns=2.3",
      "+test=ring +seed=3 +ring_period_ns=0.7",
      "+test=ring +seed=4 +ring_period_ns=15.7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rip_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "rip_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rip_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
