// ----------------------------------------------------------------------------
// scan_shift_top.sv   Top under scan shift
// ----------------------------------------------------------------------------

module scan_dut (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic [7:0] scan_in,
  output wire  [7:0] scan_out
);

  rip_top u_level (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (1'b0),
    .ring_rst_n   (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .kn_tdata     (64'd0),
    .kn_tvalid    (1'b0),
    .kn_tlast     (1'b0),
    .ring_in_data (16'd0),
    .ring_in_sof  (1'b0),
    .pt0_tdata    (64'd0),
    .pt0_tvalid   (1'b0),
    .pt0_tlast    (1'b0),
    .pt1_tdata    (64'd0),
    .pt1_tvalid   (1'b0),
    .pt1_tlast    (1'b0),
    .pt2_tdata    (64'd0),
    .pt2_tvalid   (1'b0),
    .pt2_tlast    (1'b0),
    .pt3_tdata    (64'd0),
    .pt3_tvalid   (1'b0),
    .pt3_tlast    (1'b0),
    .im0_tready   (1'b0),
    .im1_tready   (1'b0),
    .im2_tready   (1'b0),
    .im3_tready   (1'b0)
  );

endmodule
