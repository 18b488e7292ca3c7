diff --git a/tb/rip_model_pkg.sv b/tb/rip_model_pkg.sv
index 75ee82a..e406afe 100644
--- a/tb/rip_model_pkg.sv
+++ b/tb/rip_model_pkg.sv
@@ -322,11 +322,11 @@ package rip_model_pkg;
     rc = 17'(model_remove_gain(vx) >>> 3);
   endfunction
 
-  function automatic bit model_point(input pose_t pose, input logic [63:0] beat,
-                                     input logic [15:0] az_origin, el_origin,
-                                     input logic [3:0] az_shift, el_shift,
-                                     output logic [5:0] row, output logic [6:0] col,
-                                     output logic [13:0] rc);
+  function automatic bit model_project(input pose_t pose, input logic [63:0] beat,
+                                       input logic [15:0] az_origin, el_origin,
+                                       input logic [3:0] az_shift, el_shift,
+                                       output logic [5:0] row, output logic [6:0] col,
+                                       output logic [13:0] rc);
     logic signed [17:0] tx;
     logic signed [17:0] ty;
     logic signed [17:0] tz;
@@ -354,6 +354,20 @@ package rip_model_pkg;
     return (az_bin < 16'd128) && (el_bin < 16'd64) && (range_code < 17'h03FFF);
   endfunction
 
+  // ECO c drops a point with a range code below 8 as a return from the
+  // sensor's cover window. The testbench clears this for the base rule.
+  bit model_drop_near = 1'b1;
+
+  function automatic bit model_point(input pose_t pose, input logic [63:0] beat,
+                                     input logic [15:0] az_origin, el_origin,
+                                     input logic [3:0] az_shift, el_shift,
+                                     output logic [5:0] row, output logic [6:0] col,
+                                     output logic [13:0] rc);
+    bit mapped;
+    mapped = model_project(pose, beat, az_origin, el_origin, az_shift, el_shift, row, col, rc);
+    return mapped && !(model_drop_near && rc < 14'd8);
+  endfunction
+
   // ----------------------------------------------------------------------------
   // Image
   // ----------------------------------------------------------------------------
diff --git a/tb/rip_tb.sv b/tb/rip_tb.sv
index ce82010..1703351 100644
--- a/tb/rip_tb.sv
+++ b/tb/rip_tb.sv
@@ -174,6 +174,7 @@ module rip_tb;
   int          error_limit = ERROR_LIMIT;
   longint      cycle = 0;
   longint      ring_cycle = 0;
+  string       drop_rule = "eco_c";
 
   // ----------------------------------------------------------------------------
   // Reset windows
@@ -2872,6 +2873,129 @@ module rip_tb;
       end
     endtask
 
+    // ------------------------------------------------------------------------
+    // Points under 64 mm
+    // ------------------------------------------------------------------------
+
+    // A vector of a few LSBs that the base cell map places in the image at an
+    // exact range code, in a word of its own. The rounding of the transform and
+    // the CORDIC steps skips some codes along a line of sight, so the whole
+    // shell of the code is searched.
+    function automatic logic [63:0] near_point(input int s, input pose_t pose, input int code,
+                                               output int cell_index);
+      int          limit = 2 * code + 3;
+      logic [5:0]  row;
+      logic [6:0]  col;
+      logic [13:0] rc;
+      for (int x = -limit; x <= limit; x++)
+        for (int y = -limit; y <= limit; y++)
+          for (int z = -limit; z <= limit; z++) begin
+            int          length = x * x + y * y + z * z;
+            logic [63:0] beat = {16'h0, 16'(z), 16'(y), 16'(x)};
+            if (length == 0 || length < (2 * code - 1) * (2 * code - 1) || length >= limit * limit) continue;
+            if (!model_project(pose, beat, cfg_az_origin[s], cfg_el_origin[s], cfg_az_shift[s], cfg_el_shift[s],
+                               row, col, rc) || int'(rc) != code || word_used[s][row][col / 4])
+              continue;
+            word_used[s][row][col / 4] = 1;
+            cell_index = 128 * int'(row) + int'(col);
+            if (s == 0)
+              $display("range code %0d: vector (%0d, %0d, %0d) in cell (%0d, %0d)", code, x, y, z, row, col);
+            return beat;
+          end
+      fail($sformatf("no vector in the image at range code %0d", code));
+      cell_index = -1;
+      return 64'h0;
+    endfunction
+
+    // Case cells and the range code that each must hold after its frame.
+    int near_cell [4][$];
+    int near_code [4][$];
+    int near_drops [4];
+
+    function automatic void near_case(input int s, input pose_t pose, input int code);
+      int cell_index;
+      bit dropped = model_drop_near && code < 8;
+      group_points.push_back(near_point(s, pose, code, cell_index));
+      if (dropped) near_drops[s]++;
+      near_cell[s].push_back(cell_index);
+      near_code[s].push_back(dropped ? 'h3FFF : code);
+    endfunction
+
+    function automatic void check_near_frame();
+      for (int s = 0; s < 4; s++) begin
+        if (dropped_points[s] != near_drops[s])
+          fail($sformatf("partition %0d model dropped %0d points under 64 mm, the %s rule drops %0d", s,
+                         dropped_points[s], drop_rule, near_drops[s]));
+        for (int i = 0; i < near_cell[s].size(); i++) begin
+          int row = near_cell[s][i] / 128;
+          int col = near_cell[s][i] % 128;
+          if (int'(image[s].cells[row][col][13:0]) != near_code[s][i])
+            fail($sformatf("partition %0d model cell (%0d, %0d) holds range code %0d, the %s rule gives %0d", s, row,
+                           col, image[s].cells[row][col][13:0], drop_rule, near_code[s][i]));
+        end
+        near_cell[s].delete();
+        near_code[s].delete();
+      end
+    endfunction
+
+    // Two frames in the full-sphere window, so that the frame parity of the
+    // later cases is unchanged. The random sequence is restored afterwards, so
+    // that they also send the same stimulus as before. Code 0 is reached only
+    // where the transformed vector is (0, 0, 0) or (0, 0, 1), both at 99.9
+    // degrees of elevation, because the arithmetic shift of a small negative y
+    // adds to x in every CORDIC step.
+    task automatic near_frames();
+      logic [31:0] random_state = rng_state;
+      logic [31:0] t = stamp(20, 0.5);
+      logic [63:0] marker = {1'b1, 29'h0, 1'b1, 1'b0, 32'h0000_0001};
+      pose_t       pose;
+      bit          clamp_old;
+      int          cell_index;
+      logic [5:0]  row;
+      logic [6:0]  col;
+      logic [13:0] rc;
+      int          dropped_before = dropped_points[0];
+
+      // live group that starts and ends with a dropped point
+      for (int s = 0; s < 4; s++) begin
+        clear_words(s);
+        near_drops[s] = dropped_points[s];
+        void'(request_pose(s, t, ing_parity[s], knot_newest, knot_count, pose, clamp_old));
+        near_case(s, pose, 0);
+        near_case(s, pose, 8);
+        near_case(s, pose, 7);
+        queue_group(s, t, 1'b1);
+        queue_eof(s);
+      end
+      start_streams();
+      wait_idle(20000);
+      check_near_frame();
+
+      // A far point follows a dropped point into its cell. The end marker
+      // carries x = 1, y = 0, z = 2 in its header, a range code below 8.
+      for (int s = 0; s < 4; s++) begin
+        void'(request_pose(s, t, ing_parity[s], knot_newest, knot_count, pose, clamp_old));
+        near_case(s, pose, 7);
+        aim_pose = pose;
+        cell_index = near_cell[s][0];
+        group_points.push_back(aim_point(s, cell_index / 128, cell_index % 128, 5.0));
+        void'(model_point(pose, group_points[1], cfg_az_origin[s], cfg_el_origin[s], cfg_az_shift[s],
+                          cfg_el_shift[s], row, col, rc));
+        if (near_code[s][0] == 'h3FFF) near_code[s][0] = int'(rc);
+        queue_group(s, t, 1'b0);
+        void'(model_project(pose, marker, cfg_az_origin[s], cfg_el_origin[s], cfg_az_shift[s], cfg_el_shift[s],
+                            row, col, rc));
+        if (rc >= 14'd8) fail($sformatf("end marker carries range code %0d", rc));
+        pt_queue[s].push_back({1'b1, marker});
+      end
+      wait_idle(20000);
+      check_near_frame();
+      check_partition_registers();
+      $display("near cases: %0d of 4 points dropped in each partition under the %s rule", near_drops[0] - dropped_before,
+               drop_rule);
+      rng_state = random_state;
+    endtask
+
     task automatic test_edges();
       pose_t       saturating;
       logic [15:0] tie_u [32];
@@ -2879,6 +3003,7 @@ module rip_tb;
 
       // full sphere under an identity pose
       for (int s = 0; s < 4; s++) configure_partition(s, 16'h0000, 16'h8000, 9, 10);
+      near_frames();
       for (int s = 0; s < 4; s++) begin
         edge_points();
         queue_group(s, stamp(10, 0.5), 1'b1);
@@ -3130,6 +3255,10 @@ module rip_tb;
     void'($value$plusargs("error_limit=%d", error_limit));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
+    void'($value$plusargs("drop_rule=%s", drop_rule));
+    if (drop_rule != "eco_c" && drop_rule != "base") bench.fail($sformatf("unknown drop rule %s", drop_rule));
+    model_drop_near = drop_rule != "base";
+    $display("drop rule %s", drop_rule);
     rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
     if (rng_state == 0) rng_state = 32'h1;
     ring_phase_ns = ring_period_ns * bench.rand_real(0.05, 0.95);
