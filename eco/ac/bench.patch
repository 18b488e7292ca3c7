diff --git a/tb/rip_tb.sv b/tb/rip_tb.sv
index d0f5272..d64c6fe 100644
--- a/tb/rip_tb.sv
+++ b/tb/rip_tb.sv
@@ -3338,7 +3338,9 @@ module rip_tb;
       end
     endtask
 
-    // Vectors of a few LSBs below the horizon.
+    // Vectors below the horizon at the lowest range codes that the cell map
+    // keeps. With ECO c on the ECO-a partition, codes under 8 are dropped, so
+    // the shell from 15 to 24 LSBs is searched, which holds codes 8 to 11.
     function automatic void find_tiny_points();
       logic [5:0]  row;
       logic [6:0]  col;
@@ -3346,10 +3348,13 @@ module rip_tb;
       tiny_beat.delete();
       tiny_cell.delete();
       tiny_code.delete();
-      for (int x = -4; x <= 4; x++)
-        for (int y = -4; y <= 4; y++)
-          for (int z = -4; z <= -1; z++) begin
-            logic [63:0] beat = make_xyz(x, y, z);
+      for (int x = -24; x <= 24; x++)
+        for (int y = -24; y <= 24; y++)
+          for (int z = -24; z <= -1; z++) begin
+            int          length = x * x + y * y + z * z;
+            logic [63:0] beat;
+            if (length < 15 * 15 || length >= 24 * 24) continue;
+            beat = make_xyz(x, y, z);
             if (model_point(aim_pose, beat, cfg_az_origin[0], cfg_el_origin[0], cfg_az_shift[0], cfg_el_shift[0],
                             row, col, rc) && row < 48) begin
               tiny_beat.push_back(beat);
@@ -3379,9 +3384,11 @@ module rip_tb;
     endfunction
 
     // Frame 3 puts an older-sweep point and then a live point into cells at
-    // both ends of the range code. No vector reaches code 0 inside the image.
+    // both ends of the range code that the cell map keeps: from code 8 up,
+    // since ECO c drops the codes under it, with the base's margins of 0, +1
+    // and +2.
     task automatic edge_frame(input int s);
-      int          low [3][2] = '{'{1, 1}, '{2, 3}, '{2, 4}};
+      int          low [3][2] = '{'{8, 8}, '{9, 10}, '{9, 11}};
       int          high [4][2] = '{'{16382, 16382}, '{16380, 16382}, '{16379, 16382}, '{16381, 16380}};
       logic [63:0] first [$];
       logic [63:0] second [$];
