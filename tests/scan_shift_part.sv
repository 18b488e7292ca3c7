// ----------------------------------------------------------------------------
// scan_shift_part.sv   Partition under scan shift
// ----------------------------------------------------------------------------

module scan_dut (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic [7:0] scan_in,
  output wire  [7:0] scan_out
);

  rip_part u_level (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (1'b0),
    .ring_rst_n   (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pt_tdata     (64'd0),
    .pt_tvalid    (1'b0),
    .pt_tlast     (1'b0),
    .im_tready    (1'b0),
    .ring_in_data (16'd0),
    .ring_in_sof  (1'b0),
    .pose_valid   (1'b0),
    .pose_data    (192'd0)
  );

endmodule
