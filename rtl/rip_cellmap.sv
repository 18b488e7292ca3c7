// ----------------------------------------------------------------------------
// rip_cellmap.sv   Image cell and bank from angles and range
// ----------------------------------------------------------------------------
module rip_cellmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        pt_valid,
  input  logic        pt_marker,
  input  logic [15:0] pt_az,
  input  logic [15:0] pt_el,
  input  logic [16:0] pt_rc,
  input  logic        pt_live,

  input  logic [15:0] cfg_az_origin,
  input  logic [15:0] cfg_el_origin,
  input  logic [3:0]  cfg_az_shift,
  input  logic [3:0]  cfg_el_shift,

  output logic        cell_valid,
  output logic        cell_marker,
  output logic [2:0]  cell_bank,
  output logic [7:0]  cell_addr,
  output logic [3:0]  cell_hit,
  output logic [13:0] cell_range,
  output logic        cell_live,
  output logic        dropped_inc
);

  // ---------------------------------------------------------------------------
  // Offset stage
  // ---------------------------------------------------------------------------
  logic        offset_valid;
  logic        offset_marker;
  logic [15:0] offset_az;
  logic [15:0] offset_el;
  logic [3:0]  offset_az_shift;
  logic [3:0]  offset_el_shift;
  logic [13:0] offset_range;
  logic        offset_range_ok;
  logic        offset_live;
  logic        offset_load;
  logic        offset_clk;

  assign offset_load = pt_valid && !stall;

  rip_clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (offset_load),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      offset_valid <= 1'b0;
    else if (!stall)
      offset_valid <= pt_valid;
  end

  // The shifts travel with the point, so a point never mixes two settings.
  always_ff @(posedge offset_clk) begin
    offset_marker   <= pt_marker;
    offset_az       <= pt_az - cfg_az_origin;
    offset_el       <= pt_el - cfg_el_origin;
    offset_az_shift <= cfg_az_shift;
    offset_el_shift <= cfg_el_shift;
    offset_range    <= pt_rc[13:0];
    offset_range_ok <= pt_rc < 17'h03FFF;
    offset_live     <= pt_live;
  end

  // ---------------------------------------------------------------------------
  // Cell stage
  // ---------------------------------------------------------------------------
  logic [15:0] column;
  logic [15:0] row;
  logic        in_image;
  logic        keep;
  logic        cell_load;
  logic        cell_clk;

  assign column = offset_az >> offset_az_shift;
  assign row = offset_el >> offset_el_shift;
  assign in_image = column[15:7] == 9'd0 && row[15:6] == 10'd0;
  assign keep = offset_marker || (offset_range_ok && in_image);
  assign cell_load = offset_valid && !stall;

  rip_clock_gate u_cell_gate (
    .clk     (clk),
    .enable  (cell_load),
    .scan_en (scan_en),
    .gclk    (cell_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid  <= 1'b0;
      dropped_inc <= 1'b0;
    end else begin
      if (!stall)
        cell_valid <= offset_valid && keep;
      dropped_inc <= cell_load && !keep;
    end
  end

  // word (row, column / 4) sits in bank (row + column / 4) mod 8
  always_ff @(posedge cell_clk) begin
    cell_marker <= offset_marker;
    cell_bank   <= row[2:0] + column[4:2];
    cell_addr   <= {row[5:0], column[6:5]};
    cell_hit    <= 4'b0001 << column[1:0];
    cell_range  <= offset_range;
    cell_live   <= offset_live;
  end

endmodule
