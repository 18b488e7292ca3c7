// ----------------------------------------------------------------------------
// rip_backend.sv   Cell map, image update and readout
// ----------------------------------------------------------------------------
module rip_backend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pt_valid,
  input  logic        pt_marker,
  input  logic [15:0] pt_az,
  input  logic [15:0] pt_el,
  input  logic [16:0] pt_rc,
  input  logic        pt_live,
  output logic        stall,
  output logic        frame_done,

  input  logic [15:0] cfg_az_origin,
  input  logic [15:0] cfg_el_origin,
  input  logic [3:0]  cfg_az_shift,
  input  logic [3:0]  cfg_el_shift,

  output logic        init_done,
  output logic        readout_active,
  output logic        image_parity,
  output logic        dropped_inc,
  output logic        stall_inc,

  output logic [63:0] im_tdata,
  output logic        im_tvalid,
  output logic        im_tlast,
  output logic        im_tuser,
  input  logic        im_tready
);

  logic        cell_valid;
  logic        cell_marker;
  logic [2:0]  cell_bank;
  logic [7:0]  cell_addr;
  logic [3:0]  cell_hit;
  logic [13:0] cell_range;
  logic        cell_live;

  rip_cellmap u_cellmap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .pt_valid      (pt_valid),
    .pt_marker     (pt_marker),
    .pt_az         (pt_az),
    .pt_el         (pt_el),
    .pt_rc         (pt_rc),
    .pt_live       (pt_live),
    .cfg_az_origin (cfg_az_origin),
    .cfg_el_origin (cfg_el_origin),
    .cfg_az_shift  (cfg_az_shift),
    .cfg_el_shift  (cfg_el_shift),
    .cell_valid    (cell_valid),
    .cell_marker   (cell_marker),
    .cell_bank     (cell_bank),
    .cell_addr     (cell_addr),
    .cell_hit      (cell_hit),
    .cell_range    (cell_range),
    .cell_live     (cell_live),
    .dropped_inc   (dropped_inc)
  );

  rip_image u_image (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cell_valid     (cell_valid),
    .cell_marker    (cell_marker),
    .cell_bank      (cell_bank),
    .cell_addr      (cell_addr),
    .cell_hit       (cell_hit),
    .cell_range     (cell_range),
    .cell_live      (cell_live),
    .stall          (stall),
    .init_done      (init_done),
    .readout_active (readout_active),
    .image_parity   (image_parity),
    .frame_done     (frame_done),
    .im_tdata       (im_tdata),
    .im_tvalid      (im_tvalid),
    .im_tlast       (im_tlast),
    .im_tuser       (im_tuser),
    .im_tready      (im_tready)
  );

  assign stall_inc = stall;

endmodule
