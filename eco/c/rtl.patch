diff --git a/rtl/rip_cellmap.sv b/rtl/rip_cellmap.sv
index 4aa89d2..e1cccfa 100644
--- a/rtl/rip_cellmap.sv
+++ b/rtl/rip_cellmap.sv
@@ -78,6 +78,7 @@ module rip_cellmap (
   logic [15:0] column;
   logic [15:0] row;
   logic        in_image;
+  logic        near;
   logic        keep;
   logic        cell_load;
   logic        cell_clk;
@@ -85,7 +86,10 @@ module rip_cellmap (
   assign column = offset_az >> offset_az_shift;
   assign row = offset_el >> offset_el_shift;
   assign in_image = column[15:7] == 9'd0 && row[15:6] == 10'd0;
-  assign keep = offset_marker || (offset_range_ok && in_image);
+  // ECO c: a return from inside the sensor's cover window (range code below
+  // 8, under 64 mm) is dropped and counted as a point outside the image.
+  assign near = offset_range[13:3] == 11'd0;
+  assign keep = offset_marker || (offset_range_ok && !near && in_image);
   assign cell_load = offset_valid && !stall;
 
   rip_clock_gate u_cell_gate (
