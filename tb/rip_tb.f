rtl/rip_spline_pkg.sv
rtl/rip_sync2.sv
rtl/rip_clock_gate.sv
rtl/rip_sram_256x64.sv
rtl/rip_fifo_128x64.sv
rtl/rip_ring_bridge.sv
rtl/rip_ring_node.sv
rtl/rip_part_regs.sv
rtl/rip_ingress.sv
rtl/rip_part_slots.sv
rtl/rip_part_reader.sv
rtl/rip_transform.sv
rtl/rip_cordic.sv
rtl/rip_cellmap.sv
rtl/rip_image_merge.sv
rtl/rip_image_buffer.sv
rtl/rip_image_output.sv
rtl/rip_image.sv
rtl/rip_backend.sv
rtl/rip_part.sv
rtl/rip_knot_ingress.sv
rtl/rip_knot_store.sv
rtl/rip_arbiter.sv
rtl/rip_spline_basis.sv
rtl/rip_spline_mul.sv
rtl/rip_spline_schedule.sv
rtl/rip_spline.sv
rtl/rip_pose_out.sv
rtl/rip_top_regs.sv
rtl/rip_top.sv
rtl/models/ICGx1_ASAP7_75t_L.v
rtl/models/fakeram_256x64.v
rtl/models/fakeregfile_128x64.v
tb/rip_model_pkg.sv
tb/rip_tb.sv
