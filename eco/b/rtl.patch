diff --git a/rtl/rip_arbiter.sv b/rtl/rip_arbiter.sv
index 70ae7f4..6cb73b2 100644
--- a/rtl/rip_arbiter.sv
+++ b/rtl/rip_arbiter.sv
@@ -16,6 +16,7 @@ module rip_arbiter (
     input  logic [7:0]       span_last,
     input  logic [7:0]       span_first,
     input  logic [31:0]      newest_next,
+    input  logic [31:0]      newest,
     input  logic [8:0]       count,
     input  logic             knot_write,
 
@@ -27,6 +28,7 @@ module rip_arbiter (
     output logic [15:0]      req_u,
 
     output logic             clamp_old_set,
+    output logic             knot_wait_set,
     output logic [7:0]       request_in_use,
     output logic [3:0]       sensor_frame
 );
@@ -66,6 +68,11 @@ module rip_arbiter (
     logic [3:0][31:0] pend_seg;
     logic [3:0][15:0] pend_u;
     logic [3:0]       pend_frame;
+    logic [3:0]       pend_fraction;
+    logic [3:0]       far_ahead;
+    logic [3:0]       wait_past;
+    logic [3:0]       wait_clear;
+    logic [3:0]       below_window;
     logic [1:0]       grant;
     logic             issue;
 
@@ -77,6 +84,7 @@ module rip_arbiter (
         logic [31:0] seg_value;
         logic [15:0] u_value;
         logic        frame_value;
+        logic        fraction_value;
 
         rip_clock_gate u_pend_gate (
             .clk     (clk),
@@ -91,9 +99,15 @@ module rip_arbiter (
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
@@ -138,12 +152,16 @@ module rip_arbiter (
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
@@ -183,6 +201,19 @@ module rip_arbiter (
         window_base <= newest_next - 32'(window_back);
     end
 
+    // The wait's limits back - 1 to back + 2 as segments. window_base is
+    // NEWEST - back, so offset back - 1 + i is segment NEWEST - 1 + i, except
+    // in the cycle after CTRL changes K, while no request may be pending.
+    // Only back - 1 and back can lie outside the window: at K = 31, where back
+    // is -1.
+    logic [3:0][31:0] limit_segment;
+    logic [3:0]       limit_inside;
+
+    for (genvar limit = 0; limit < 4; limit++) begin : g_limit
+        assign limit_segment[limit] = newest + 32'(limit) - 32'd1;
+        assign limit_inside[limit]  = (limit >= 2) | !window_back[32];
+    end
+
     // Offset limits. The second of each pair holds after the knot in the
     // holding register is written, when NEWEST is one higher, the offset one
     // lower and a request at offset 0 moves to the top of the window.
@@ -218,6 +249,12 @@ module rip_arbiter (
         logic               past_next;
         logic               before_now;
         logic               before_next;
+        logic [3:0]         at_limit;
+        logic               at_zero;
+        logic               eq_low;
+        logic               eq_mid;
+        logic               eq_high;
+        logic               wrap;
 
         assign offset        = (pend_seg[sensor] - window_base) & window_mask;
         assign offset_signed = $signed({1'b0, offset});
@@ -228,19 +265,57 @@ module rip_arbiter (
         assign before_now  = offset_signed < oldest_limit;
         assign before_next = !at_bottom & (offset_signed < oldest_limit_next);
 
+        // t more than one interval past NEWEST is n' - NEWEST >= 2, or
+        // n' - NEWEST = 1 with a nonzero fraction: offset >= back + 2, or
+        // offset = back + 1 with a fraction, each one higher after a write.
+        // That is the span check's compare (offset >= back - 1, or >= back
+        // after a write) less the three offsets just above its limit, the
+        // third only without a fraction. The compare is registered again as
+        // wait_past, beside past_newest, and wait_clear holds that the offset
+        // is none of the three. Offset back - 1 + i is the segment
+        // NEWEST - 1 + i, so each equal compare takes the low 32 - K bits of
+        // the request's segment against that segment, with no subtraction.
+        //
+        // A knot written while the request is at offset 0 leaves its segment
+        // below the window, and the request waits no more while it is
+        // pending. At K = 31 the window starts at NEWEST + 1, so that knot is
+        // the request's own segment, which the window cannot reach.
+        for (genvar limit = 0; limit < 4; limit++) begin : g_equal
+            assign at_limit[limit] = limit_inside[limit]
+                                   & ~|((pend_seg[sensor] ^ limit_segment[limit]) & window_mask);
+        end
+        assign at_zero = ~|((pend_seg[sensor] ^ window_base) & window_mask);
+
+        assign eq_low  = knot_write ? at_limit[1] : at_limit[0];
+        assign eq_mid  = knot_write ? at_limit[2] : at_limit[1];
+        assign eq_high = knot_write ? at_limit[3] : at_limit[2];
+        assign wrap    = knot_write & at_zero;
+
         always_ff @(posedge clk) begin
             past_newest[sensor]   <= knot_write ? past_next : past_now;
             before_oldest[sensor] <= knot_write ? before_next : before_now;
+            wait_past[sensor]     <= knot_write ? past_next : past_now;
+            wait_clear[sensor]    <= !wrap & !below_window[sensor]
+                                   & !(eq_low | eq_mid | (eq_high & !pend_fraction[sensor]));
             place_slot[sensor]    <= window_base[7:0] + offset[7:0];
         end
+
+        always_ff @(posedge clk) begin
+            if (!rst_n || input_valid[sensor]) begin
+                below_window[sensor] <= 1'b0;
+            end else if (wrap) begin
+                below_window[sensor] <= 1'b1;
+            end
+        end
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
 
@@ -265,4 +340,27 @@ module rip_arbiter (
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
index 06cdc78..a1ab985 100644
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
@@ -415,6 +417,7 @@ module rip_top (
         .span_last      (span_last),
         .span_first     (span_first),
         .newest_next    (newest_next),
+        .newest         (newest),
         .count          (knot_count),
         .knot_write     (knot_write),
         .req_valid      (req_valid),
@@ -424,6 +427,7 @@ module rip_top (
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
