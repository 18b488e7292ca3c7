diff --git a/rtl/rip_arbiter.sv b/rtl/rip_arbiter.sv
index 950d83b..d04603d 100644
--- a/rtl/rip_arbiter.sv
+++ b/rtl/rip_arbiter.sv
@@ -33,6 +33,7 @@ module rip_arbiter (
     output logic [15:0]      req_u,
 
     output logic             clamp_old_set,
+    output logic             knot_wait_set,
     output logic [7:0]       request_in_use,
     output logic [3:0]       sensor_frame
 );
@@ -147,6 +148,10 @@ module rip_arbiter (
     logic [3:0][31:0] pend_seg;
     logic [3:0][15:0] pend_u;
     logic [3:0]       pend_frame;
+    logic [3:0]       pend_fraction;
+    logic [3:0]       far_ahead;
+    logic [3:0]       wait_past;
+    logic [3:0]       wait_clear;
     logic [1:0]       grant;
     logic             issue;
 
@@ -167,6 +172,7 @@ module rip_arbiter (
         logic [31:0] seg_value;
         logic [15:0] u_value;
         logic        frame_value;
+        logic        fraction_value;
 
         // A request placed from a stale header base is placed again from the
         // base taken in the first cycle with a knot. Its segment keeps the
@@ -209,9 +215,15 @@ module rip_arbiter (
             frame_value <= input_frame[sensor];
         end
 
-        assign pend_seg[sensor]   = seg_value;
-        assign pend_u[sensor]     = u_value;
-        assign pend_frame[sensor] = frame_value;
+        // Any of the K low timestamp bits, which u drops for K above 16
+        always_ff @(posedge pend_clk) begin
+            fraction_value <= |(input_time[sensor] & ~(32'hFFFF_FFFF << knot_shift));
+        end
+
+        assign pend_seg[sensor]      = seg_value;
+        assign pend_u[sensor]        = u_value;
+        assign pend_frame[sensor]    = frame_value;
+        assign pend_fraction[sensor] = fraction_value;
 
         always_ff @(posedge clk) begin
             if (!rst_n) begin
@@ -256,12 +268,16 @@ module rip_arbiter (
     // Round robin
     // ------------------------------------------------------------------------
 
+    // A request waiting for its knot is passed over
     logic [1:0] last_served;
+    logic [3:0] eligible;
+
+    assign eligible = pend_ready & ~far_ahead;
 
     always_comb begin
         grant = last_served;
         for (int step = 3; step >= 0; step--) begin
-            if (pend_ready[last_served + 2'(step) + 2'd1]) begin
+            if (eligible[last_served + 2'(step) + 2'd1]) begin
                 grant = last_served + 2'(step) + 2'd1;
             end
         end
@@ -320,6 +336,13 @@ module rip_arbiter (
     assign oldest_limit      = 33'sd2 - 33'(usable);
     assign oldest_limit_next = 33'sd3 - 33'(usable_next);
 
+    // The wait's limits NEWEST - 1 to NEWEST + 2
+    logic [3:0][31:0] limit_segment;
+
+    for (genvar limit = 0; limit < 4; limit++) begin : g_limit
+        assign limit_segment[limit] = newest + 32'(limit) - 32'd1;
+    end
+
     for (genvar sensor = 0; sensor < 4; sensor++) begin : g_check
         logic [31:0]        distance;
         logic signed [32:0] distance_signed;
@@ -327,6 +350,10 @@ module rip_arbiter (
         logic               past_next;
         logic               before_now;
         logic               before_next;
+        logic [3:0]         at_limit;
+        logic               eq_low;
+        logic               eq_mid;
+        logic               eq_high;
 
         assign distance        = pend_seg[sensor] - newest;
         assign distance_signed = 33'($signed(distance));
@@ -336,18 +363,35 @@ module rip_arbiter (
         assign before_now  = distance_signed < oldest_limit;
         assign before_next = distance_signed < oldest_limit_next;
 
+        // t more than one interval past NEWEST is d >= 2, or d = 1 with a
+        // nonzero fraction, each one higher after a write. That is the span
+        // check's compare less the three distances just above its limit, the
+        // third only without a fraction. The compare is registered again as
+        // wait_past, and wait_clear holds that d is none of the three, each
+        // found by an equal compare of n' with NEWEST - 1 + i.
+        for (genvar limit = 0; limit < 4; limit++) begin : g_equal
+            assign at_limit[limit] = pend_seg[sensor] == limit_segment[limit];
+        end
+
+        assign eq_low  = knot_write ? at_limit[1] : at_limit[0];
+        assign eq_mid  = knot_write ? at_limit[2] : at_limit[1];
+        assign eq_high = knot_write ? at_limit[3] : at_limit[2];
+
         always_ff @(posedge clk) begin
             past_newest[sensor]   <= knot_write ? past_next : past_now;
             before_oldest[sensor] <= knot_write ? before_next : before_now;
+            wait_past[sensor]     <= knot_write ? past_next : past_now;
+            wait_clear[sensor]    <= !(eq_low | eq_mid | (eq_high & !pend_fraction[sensor]));
         end
     end
 
+    assign far_ahead = wait_past & wait_clear;
+
     // ------------------------------------------------------------------------
     // Issue
     // ------------------------------------------------------------------------
 
-    // A request past the newest knot is clamped without a flag in this revision
-    assign req_valid  = |pend_ready & span_ready;
+    assign req_valid  = |eligible & span_ready;
     assign req_sensor = grant;
     assign req_frame  = pend_frame[grant];
 
@@ -372,4 +416,27 @@ module rip_arbiter (
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Knot wait flag
+    // ------------------------------------------------------------------------
+
+    // The check is meaningless below four knots, so waiting holds its value
+    // then. A wait that lasts across several knot writes sets the flag once.
+    logic       check_settled;
+    logic [3:0] waiting;
+    logic [3:0] wait_start;
+
+    assign check_settled = span_ready;
+    assign wait_start    = pend_ready & far_ahead & ~waiting & {4{check_settled}};
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            waiting       <= 4'd0;
+            knot_wait_set <= 1'b0;
+        end else begin
+            waiting       <= pend_ready & (check_settled ? far_ahead : waiting);
+            knot_wait_set <= |wait_start;
+        end
+    end
+
 endmodule
diff --git a/rtl/rip_top.sv b/rtl/rip_top.sv
index c5c11e3..e496958 100644
--- a/rtl/rip_top.sv
+++ b/rtl/rip_top.sv
@@ -284,6 +284,7 @@ module rip_top (
     logic [8:0]   knot_count;
     logic [31:0]  newest;
     logic         clamp_old_set;
+    logic         knot_wait_set;
     logic         knot_gap_set;
     logic         knot_discard_set;
     logic [3:0]   sensor_frame;
@@ -310,6 +311,7 @@ module rip_top (
         .clamp_old_set    (clamp_old_set),
         .knot_gap_set     (knot_gap_set),
         .knot_discard_set (knot_discard_set),
+        .knot_wait_set    (knot_wait_set),
         .sensor_frame     (sensor_frame),
         .pose_in_use      (request_in_use | spline_in_use),
         .ref_sel          (ref_sel),
@@ -429,6 +431,7 @@ module rip_top (
         .req_seg        (req_seg),
         .req_u          (req_u),
         .clamp_old_set  (clamp_old_set),
+        .knot_wait_set  (knot_wait_set),
         .request_in_use (request_in_use),
         .sensor_frame   (sensor_frame)
     );
diff --git a/rtl/rip_top_regs.sv b/rtl/rip_top_regs.sv
index 8dbb69a..15a8f27 100644
--- a/rtl/rip_top_regs.sv
+++ b/rtl/rip_top_regs.sv
@@ -23,6 +23,7 @@ module rip_top_regs (
     input  logic         clamp_old_set,
     input  logic         knot_gap_set,
     input  logic         knot_discard_set,
+    input  logic         knot_wait_set,
     input  logic [3:0]   sensor_frame,
     input  logic [7:0]   pose_in_use,
 
@@ -92,17 +93,17 @@ module rip_top_regs (
     // ------------------------------------------------------------------------
 
     // An event in the cycle of a clearing write keeps its flag set
-    logic [2:0]  status_flags;
-    logic [2:0]  flag_set;
-    logic [2:0]  flag_clear;
+    logic [3:0]  status_flags;
+    logic [3:0]  flag_set;
+    logic [3:0]  flag_clear;
     logic [15:0] discarded_knots;
 
-    assign flag_set   = {knot_discard_set, knot_gap_set, clamp_old_set};
-    assign flag_clear = (write && reg_addr == ADDR_FLAGS) ? reg_wdata[2:0] : 3'd0;
+    assign flag_set   = {knot_wait_set, knot_discard_set, knot_gap_set, clamp_old_set};
+    assign flag_clear = (write && reg_addr == ADDR_FLAGS) ? reg_wdata[3:0] : 4'd0;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            status_flags    <= 3'd0;
+            status_flags    <= 4'd0;
             discarded_knots <= 16'd0;
         end else begin
             status_flags <= (status_flags & ~flag_clear) | flag_set;
@@ -198,7 +199,7 @@ module rip_top_regs (
                 ADDR_CTRL:            read_value = {11'd0, knot_shift};
                 ADDR_KNOT_BASE_LO:    read_value = knot_base[15:0];
                 ADDR_KNOT_BASE_HI:    read_value = knot_base[31:16];
-                ADDR_FLAGS:           read_value = {13'd0, status_flags};
+                ADDR_FLAGS:           read_value = {12'd0, status_flags};
                 ADDR_KNOT_COUNT:      read_value = {7'd0, knot_count};
                 ADDR_NEWEST_LO:       read_value = newest[15:0];
                 ADDR_NEWEST_HI:       read_value = newest[31:16];
