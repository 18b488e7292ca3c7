diff --git a/designs/rip_top.json b/designs/rip_top.json
index 28318b0..dbdff9e 100644
--- a/designs/rip_top.json
+++ b/designs/rip_top.json
@@ -78,7 +78,7 @@
       "+test=ring +seed=2 +ring_period_ns=2.3",
       "+test=ring +seed=3 +ring_period_ns=0.7",
       "+test=ring +seed=4 +ring_period_ns=15.7",
-      "+test=margin,knot_phases,window +seed=1"
+      "+test=margin,knot_wait,commit_wait,wait_margin,knot_phases,window,wait_k31,header_k31 +seed=1"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/rip_model_pkg.sv b/tb/rip_model_pkg.sv
index 06adb9e..5da20aa 100644
--- a/tb/rip_model_pkg.sv
+++ b/tb/rip_model_pkg.sv
@@ -128,6 +128,10 @@ package rip_model_pkg;
     seg = placed;
     u = model_u(t, k_shift);
 
+    if (wait_knots)
+      return;
+
+    wait_knots = model_placed_wait(t, k_shift, placed, newest);
     if (wait_knots)
       return;
 
diff --git a/tb/rip_tb.sv b/tb/rip_tb.sv
index 815f369..16f9e69 100644
--- a/tb/rip_tb.sv
+++ b/tb/rip_tb.sv
@@ -63,6 +63,7 @@ module rip_tb;
   localparam logic [3:0] FLAG_CLAMP_OLD      = 4'b0001;
   localparam logic [3:0] FLAG_KNOT_GAP       = 4'b0010;
   localparam logic [3:0] FLAG_KNOT_DISCARDED = 4'b0100;
+  localparam logic [3:0] FLAG_KNOT_WAIT      = 4'b1000;
 
   // ----------------------------------------------------------------------------
   // Device under test
@@ -210,6 +211,9 @@ module rip_tb;
   bit          knot_discarding = 0;
   logic [63:0] knot_beats [3];
 
+  // requests that have started to wait for a knot
+  bit          knot_waiting [4];
+
   // reference poses
   pose_t       ref_pose [4][2];
   pose_t       ref_stage;
@@ -458,6 +462,7 @@ module rip_tb;
         cfg_az_shift[s] = 0;
         cfg_el_shift[s] = 0;
         enable_allowed[s] = 0;
+        knot_waiting[s] = 0;
       end
     endfunction
 
@@ -589,6 +594,14 @@ module rip_tb;
       ing_parity[s] = !ing_parity[s];
     endfunction
 
+    // Below four knots the request waits for the base reason and its wait
+    // state is kept as it is.
+    function automatic void note_knot_wait(input int s);
+      if (knot_count < 4) return;
+      if (!knot_waiting[s]) flags = flags | FLAG_KNOT_WAIT;
+      knot_waiting[s] = 1;
+    endfunction
+
     function automatic void start_group(input int s, input logic [63:0] header, input pose_t pose);
       grp_pose[s] = pose;
       grp_live[s] = header[32];
@@ -611,7 +624,11 @@ module rip_tb;
             bit    clamp_old;
             if (late_armed[s] && beat[31:0] == late_stamp[s]) break;
             if (!request_placed(s, beat[31:0], beat[96:65], ing_parity[s], knot_newest, knot_count, pose,
-                                clamp_old)) break;
+                                clamp_old)) begin
+              note_knot_wait(s);
+              break;
+            end
+            knot_waiting[s] = 0;
             if (clamp_old) flags = flags | FLAG_CLAMP_OLD;
             start_group(s, beat[63:0], pose);
             if (race_armed[s]) begin
@@ -1609,6 +1626,27 @@ module rip_tb;
       wait_idle(60000);
     endtask
 
+    // every beat sent and taken by the model
+    function automatic bit streams_done(input logic [3:0] mask);
+      for (int s = 0; s < 4; s++)
+        if (mask[s] && (pt_queue[s].size() > 0 || pt_tvalid[s] || ing_queue[s].size() > 0)) return 0;
+      return 1;
+    endfunction
+
+    task automatic wait_streams(input logic [3:0] mask, input int limit);
+      for (int waited = 0; waited < limit && !streams_done(mask); waited++) @(negedge clk);
+      if (!streams_done(mask)) fail($sformatf("streams %b did not finish", mask));
+    endtask
+
+    task automatic check_flags(input logic [3:0] expected, input string what);
+      check_register(TOP_NODE, T_FLAGS, {12'h0, expected}, 16'h000F, what);
+    endtask
+
+    task automatic check_waiting(input int s, input string what);
+      check_register(node_of(s), P_STATUS, 16'h0020, 16'h0020, what);
+      if (ing_queue[s].size() == 0) fail($sformatf("partition %0d: model has no waiting group (%s)", s, what));
+    endtask
+
     task automatic read_sensor_status(output logic [15:0] value);
       ring_read(TOP_NODE, T_SENSOR_STATUS, value);
     endtask
@@ -1644,6 +1682,7 @@ module rip_tb;
     task automatic test_knots();
       logic [15:0] value;
       logic [31:0] newest;
+      logic [31:0] random_state;
 
       // segments 4090 onwards with K = 20 cross the 12-bit segment wrap
       traj_yaw_rate = 0.03;
@@ -1679,6 +1718,30 @@ module rip_tb;
       knot_case_group(3, 4096, 0.01);
       knot_case_group(0, 4105 - 2100, 0.5);
       knot_case_group(1, 4089, 0.9);
+
+      // 4108.6 and the wrapped segment wait for their knots in this revision.
+      // The random sequence is restored after the knots below, so that the
+      // later cases send the same stimulus as in the base revision.
+      random_state = rng_state;
+      wait_cycles(300);
+      check_waiting(0, "wrapped request 1996.5 intervals past knot 4105");
+      check_waiting(1, "request 3.6 intervals past knot 4105");
+      queue_knots(4106, 3);
+      wait_knots_sent(400);
+      wait_streams(4'b1110, 2000);
+      wait_cycles(100);
+
+      // A gap to knot 6100 brings the wrapped segment into the span. The store
+      // is then loaded again up to knot 4105, which the cases below expect.
+      queue_knots(6100, 4);
+      wait_knots_sent(400);
+      wait_streams(4'b0001, 2000);
+      wait_cycles(100);
+      top_write(T_KNOT_BASE_LO, 16'd4090);
+      top_write(T_KNOT_BASE_HI, 16'd0);
+      queue_knots(4090, 16);
+      wait_knots_sent(1000);
+      rng_state = random_state;
       all_eof_and_wait();
       check_top_registers();
       top_write(T_FLAGS, 16'h000F);
@@ -3550,6 +3613,559 @@ module rip_tb;
       final_checks();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Test: requests past the newest knot
+    // ------------------------------------------------------------------------
+
+    task automatic test_knot_wait();
+      logic [31:0] over;
+      logic [1:0]  status;
+      logic [15:0] rdata;
+      bit          lost;
+      traj_yaw_rate = 0.02;
+      traj_tilt = 0.02;
+      traj_move = 10.0;
+      traj_origin = 0;
+      bring_up();
+      start_streams();
+
+      // core reset during a wait and beside traffic, with the knot stream
+      // and a ring read offered in the first cycle after it
+      part_write(0, P_CTRL, 16'h0001);
+      part_write(1, P_CTRL, 16'h0001);
+      load_knots(0, 4);
+      knot_case_group(1, 47, 0.5);
+      for (int g = 0; g < 3; g++) begin
+        firing_points(0, GROUP_POINTS, 0.0);
+        queue_group(0, stamp(32'(20 + 4 * g), 0.3), 1'b1);
+      end
+      queue_eof(0);
+      wait_cycles(100);
+      check_waiting(1, "request before the core reset");
+      check_flags(FLAG_KNOT_WAIT, "FLAGS before the core reset");
+      assert_core_reset();
+      flush_streams();
+      wait_cycles(10);
+      queue_knots(0, 3);
+      repeat (core_reset_cycles() - 12) @(negedge clk);
+      release_core_reset();
+      check_flags(4'h0, "FLAGS in the first ring access after a core reset");
+      if (kn_first_after_reset < 0 || kn_first_after_reset > core_high_at + 6)
+        fail($sformatf("knot stream not accepted in the first cycle after the reset ended (cycle %0d, reset ended %0d)",
+                       kn_first_after_reset, core_high_at));
+      wait_init_done();
+      configure_all(16'hEC00, 7);
+
+      // below four knots a request far ahead waits without the flag, and the
+      // fourth knot starts its knot wait
+      knot_case_group(1, 10, 0.5);
+      wait_cycles(100);
+      check_waiting(1, "request below four knots");
+      check_flags(4'h0, "FLAGS while a request waits below four knots");
+      queue_knot(3);
+      wait_knots_sent(400);
+      check_waiting(1, "request 7.5 intervals past knot 3");
+      check_flags(FLAG_KNOT_WAIT, "FLAGS after the fourth knot");
+      knot_case_group(0, 1, 0.5);
+      queue_knots(4, 7);
+      wait_knots_sent(1000);
+      wait_streams(4'b0011, 2000);
+      wait_cycles(100);
+      queue_knots(11, 29);
+      wait_knots_sent(2000);
+      top_write(T_FLAGS, 16'h0008);
+
+      // up to one interval past knot 39 clamps and is evaluated
+      knot_case_group(0, 39, 0.5);
+      knot_case_group(1, 40, 0.0);
+      knot_case_group(2, 39, 0.999);
+      knot_case_group(3, 38, 0.25);
+      wait_streams(4'b1111, 2000);
+      check_flags(4'h0, "FLAGS after requests up to one interval past the newest knot");
+
+      // one tick over an interval waits, and u alone does not show the tick
+      over = stamp(40, 0.0) + 32'd1;
+      view_points(300, 1.0, 40.0);
+      queue_group(1, over, 1'b1);
+      wait_cycles(300);
+      check_waiting(1, "request one tick over an interval past the newest knot");
+      check_flags(FLAG_KNOT_WAIT, "FLAGS while partition 1 waits");
+
+      // the other streams keep one beat per cycle
+      clear_statistics();
+      for (int s = 0; s < 4; s++) begin
+        if (s == 1) continue;
+        for (int g = 0; g < 2; g++) begin
+          firing_points(s, GROUP_POINTS, 0.05 * s);
+          queue_group(s, stamp(32'(10 + 5 * g), 0.25 * s), 1'b1);
+        end
+        queue_eof(s);
+        rate_window[s] = 1;
+      end
+      wait_streams(4'b1101, 4000);
+      for (int s = 0; s < 4; s++) begin
+        if (s == 1) continue;
+        if (rate_first[s] < 0 || rate_last[s] < 0) begin
+          fail($sformatf("partition %0d throughput window did not close", s));
+          continue;
+        end
+        $display("partition %0d: %0d beats in %0d cycles beside the waiting request", s, rate_beats[s],
+                 rate_last[s] - rate_first[s] + 1);
+        if (rate_beats[s] != rate_last[s] - rate_first[s] + 1)
+          fail($sformatf("partition %0d fell below one beat per cycle beside a waiting request", s));
+      end
+      check_waiting(1, "request after the other streams finished");
+
+      // knot 40 covers the request, which is then clamped at the new span
+      queue_knot(40);
+      wait_knots_sent(400);
+      wait_streams(4'b0010, 2000);
+      check_flags(FLAG_KNOT_WAIT, "FLAGS after the wait ended");
+
+      // only a one written to bit 3 clears the flag
+      top_write(T_FLAGS, 16'h0007);
+      check_flags(FLAG_KNOT_WAIT, "FLAGS after clearing the other flags");
+      top_write(T_FLAGS, 16'h0000);
+      check_flags(FLAG_KNOT_WAIT, "FLAGS after writing zero");
+      top_write(T_FLAGS, 16'h0008);
+      check_flags(4'h0, "FLAGS after clearing KNOT_WAIT");
+
+      // two waits across knots that do not cover them set the flag once
+      knot_case_group(2, 43, 0.5);
+      knot_case_group(3, 44, 0.2);
+      wait_cycles(100);
+      check_flags(FLAG_KNOT_WAIT, "FLAGS while partitions 2 and 3 wait");
+
+      // ring reset during the waits, with a read in the first ring cycle after it
+      pulse_ring_reset();
+      wait_ring_cycles(3);
+      ring_probe(CMD_READ, TOP_NODE, T_FLAGS, 16'h0, status, rdata, lost);
+      if (lost || status != ST_DONE)
+        fail($sformatf("FLAGS read in the first ring cycle after a ring reset: status %0d lost %b", status, lost));
+      for (int tries = 0; tries < RETRY_LIMIT; tries++) begin
+        ring_probe(CMD_FETCH, TOP_NODE, T_FLAGS, 16'h0, status, rdata, lost);
+        if (lost || status != ST_RETRY) break;
+      end
+      if (lost || status != ST_DONE || rdata[3:0] !== FLAG_KNOT_WAIT)
+        fail($sformatf("FLAGS fetch after a ring reset: status %0d lost %b value %h", status, lost, rdata));
+      check_waiting(2, "request after a ring reset");
+
+      top_write(T_FLAGS, 16'h0008);
+      queue_knots(41, 2);
+      wait_knots_sent(400);
+      check_flags(4'h0, "FLAGS cleared during waits that outlast two knots");
+      check_waiting(2, "request 3.5 intervals past knot 40, after knot 42");
+      queue_knot(43);
+      wait_knots_sent(400);
+      wait_streams(4'b0100, 2000);
+      check_waiting(3, "request 4.2 intervals past knot 40, after knot 43");
+      queue_knot(44);
+      wait_knots_sent(400);
+      all_eof_and_wait();
+      final_checks();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Test: reference pose commit behind a waiting request
+    // ------------------------------------------------------------------------
+
+    task automatic test_commit_wait();
+      pose_t       frame_pose = make_ref(0.06, 0.01, -0.02, 0.4, -0.3, 0.1);
+      pose_t       next_pose = make_ref(-0.09, -0.02, 0.015, -0.5, 0.25, -0.1);
+      logic [15:0] commit_word = 16'h0001;
+      logic [15:0] held_read;
+      logic [1:0]  status;
+      logic [15:0] rdata;
+      bit          lost;
+      real         covered_ns = 0.0;
+      real         node_ns = 0.0;
+      traj_yaw_rate = 0.02;
+      traj_tilt = 0.02;
+      traj_move = 6.0;
+      traj_origin = 0;
+      bring_up();
+      configure_all(16'hEC00, 7);
+      stage_pose(frame_pose);
+      commit_pose(1, 0);
+      load_knots(0, 8);
+
+      // frame 0 of partition 1 ends with a request 3.5 intervals past knot 7
+      knot_case_group(1, 5, 0.5);
+      knot_case_group(1, 10, 0.5);
+      queue_eof(1);
+      start_streams();
+      wait_cycles(150);
+      check_register(node_of(1), P_STATUS, 16'h0021, 16'h0021, "STATUS with frame 0 ended behind a waiting request");
+      if (ing_queue[1].size() == 0) fail("partition 1: model has no waiting group");
+      check_flags(FLAG_KNOT_WAIT, "FLAGS once the wait started");
+
+      // a zero in bit 3 keeps the flag, and the wait does not set it again
+      top_write(T_FLAGS, 16'h0007);
+      check_flags(FLAG_KNOT_WAIT, "FLAGS after writing ones to the other flags");
+      top_write(T_FLAGS, 16'h0008);
+      queue_knot(8);
+      wait_knots_sent(400);
+      check_waiting(1, "request 2.5 intervals past knot 8");
+      check_flags(4'h0, "FLAGS after a knot that does not end the wait");
+
+      // The host stages the pose of frame 2 and commits it to parity 0, which
+      // the ingress has left but the waiting request still holds.
+      stage_pose(next_pose);
+      ring_read(TOP_NODE, T_SENSOR_STATUS, held_read);
+      if (held_read[6] !== 1'b1)
+        fail($sformatf("SENSOR_STATUS %h does not show sensor 1 parity 0 in use by the waiting request", held_read));
+      commit_held = 1;
+      commit_pose(1, 0);
+      commit_held = 0;
+
+      // node 2 retries while the request waits, across a knot that does not cover it
+      knot_case_group(3, 6, 0.25);
+      queue_eof(3);
+      for (int round = 0; round < 2; round++) begin
+        expect_status(CMD_WRITE, TOP_NODE, T_REF_STAGE, ~next_pose[15:0], ST_RETRY,
+                      "REF_STAGE0 write behind a held commit");
+        expect_status(CMD_READ, TOP_NODE, T_FLAGS, 16'h0, ST_RETRY, "FLAGS read behind a held commit");
+        expect_status(CMD_WRITE, TOP_NODE, T_REF_COMMIT, commit_word, ST_RETRY,
+                      "REF_COMMIT repeated behind a held commit");
+        ring_probe(CMD_FETCH, TOP_NODE, T_SENSOR_STATUS, 16'h0, status, rdata, lost);
+        if (lost || status != ST_DONE || rdata !== held_read)
+          fail($sformatf("fetch behind a held commit: status %0d lost %b data %h, expected done with %h", status, lost,
+                         rdata, held_read));
+        check_waiting(1, "request behind a held commit");
+        if (round == 0) begin
+          queue_knot(9);
+          wait_knots_sent(400);
+        end
+      end
+      check_register(node_of(3), P_STATUS, 16'h0000, 16'h0020, "partition 3 request served behind a held commit");
+
+      // Knot 10 ends the wait. The repeated commit can be taken only once the
+      // pose is out, at least 42 cycles after the knot, and must be taken
+      // within 64 cycles plus 20 ring_clk cycles for the handshake and the
+      // host's next frame.
+      fork
+        begin
+          queue_knot(10);
+          while (kn_queue.size() > 0 || kn_tvalid) @(negedge clk);
+          covered_ns = $realtime;
+        end
+        begin
+          status = ST_RETRY;
+          for (int tries = 0; tries < 40 && status == ST_RETRY; tries++) begin
+            ring_probe(CMD_WRITE, TOP_NODE, T_REF_COMMIT, commit_word, status, rdata, lost);
+            node_ns = tx_time[0] + 2.0 * ring_period_ns;
+          end
+        end
+      join
+      ref_pose[1][0] = ref_stage;
+      if (status != ST_DONE)
+        fail($sformatf("REF_COMMIT repeated after the covering knot ended with status %0d", status));
+      else if (node_ns < covered_ns + 42.0 * period_ns)
+        fail($sformatf("REF_COMMIT taken %0.1f ns after the covering knot, before the pose was delivered",
+                       node_ns - covered_ns));
+      else if (node_ns > covered_ns + 64.0 * period_ns + 20.0 * ring_period_ns)
+        fail($sformatf("REF_COMMIT still retried %0.1f ns after the covering knot", node_ns - covered_ns));
+      $display("held REF_COMMIT: repeated frame taken %0.1f ns after the covering knot", node_ns - covered_ns);
+
+      // the copy holds the staging set as it was when the commit was written
+      check_register(TOP_NODE, T_REF_STAGE, next_pose[15:0], 16'hFFFF, "REF_STAGE0 after writes behind a held commit");
+      for (int i = 0; i < 12; i++)
+        check_register(TOP_NODE, T_REF_POSE + 8'(16 * 2 + i), next_pose[16*i +: 16], 16'hFFFF,
+                       $sformatf("REF_POSE sensor 1 parity 0 value %0d after the held commit", i));
+      check_register(TOP_NODE, T_SENSOR_STATUS, 16'h0000, 16'h0040, "SENSOR_STATUS after the held commit");
+      check_flags(4'h0, "FLAGS after the wait ended");
+      final_checks();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Test: live points of a group held by a knot wait
+    // ------------------------------------------------------------------------
+
+    localparam int HELD_WORDS = 8;
+
+    // Words under test, older-sweep range codes, and the two knots that end
+    // the wait.
+    int          held_row [4][HELD_WORDS];
+    int          held_k [4][HELD_WORDS];
+    int          held_code [4][HELD_WORDS][4];
+    int          held_count [4];
+    knot_t       held_knots [2];
+
+    task automatic send_knot(input knot_t knot);
+      kn_queue.push_back({1'b0, knot.quat});
+      kn_queue.push_back({1'b0, knot.delta});
+      kn_queue.push_back({1'b1, knot.pos});
+    endtask
+
+    // The pose that a request at t gets once both held knots are stored.
+    function automatic pose_t pose_after_knots(input int s, input logic [31:0] t);
+      knot_t saved [2];
+      pose_t pose;
+      bit    clamp_old;
+      for (int i = 0; i < 2; i++) begin
+        saved[i] = knot_store[8'(knot_newest + 32'(1 + i))];
+        knot_store[8'(knot_newest + 32'(1 + i))] = held_knots[i];
+      end
+      if (!request_pose(s, t, ing_parity[s], knot_newest + 2, knot_count + 2, pose, clamp_old))
+        fail($sformatf("partition %0d: request at %h still waits after two more knots", s, t));
+      for (int i = 0; i < 2; i++) knot_store[8'(knot_newest + 32'(1 + i))] = saved[i];
+      return pose;
+    endfunction
+
+    // The four cells of a word back to back, from a different first cell every
+    // two words. Cell c of word w takes a live point (c + w) mod 4 codes
+    // farther than its older-sweep point.
+    function automatic void held_word(input int s, input int w);
+      for (int j = 0; j < 4; j++) begin
+        int c = (j + w / 2) % 4;
+        int margin = (c + w) % 4;
+        int row = held_row[s][w];
+        int col = 4 * held_k[s][w] + c;
+        int code = held_code[s][w][c] + margin;
+        group_points.push_back(range_point(s, row, col, code));
+        held_count[margin]++;
+        if (replaces(1'b0, held_code[s][w][c], 1'b1, code))
+          plan(s, row, col, 1'b1, code);
+        else
+          plan(s, row, col, 1'b0, held_code[s][w][c]);
+      end
+    endfunction
+
+    task automatic wait_all_held(input int limit);
+      bit held = 0;
+      for (int waited = 0; waited < limit && !held; waited++) begin
+        @(negedge clk);
+        held = knot_waiting[0] && knot_waiting[1] && knot_waiting[2] && knot_waiting[3];
+      end
+      if (!held) fail("live groups were not held by the knot wait");
+    endtask
+
+    task automatic test_wait_margin();
+      logic [31:0] older_time;
+      logic [31:0] held_time;
+      pose_t       older_pose [4];
+      pose_t       held_pose [4];
+      bit          clamp_old;
+
+      // The knots turn by 0.02 rad an interval, so a group that was not held
+      // would be clamped at knot 39 and land in other cells.
+      standard_setup(0.02, 0.02, 0.0);
+      for (int s = 0; s < 4; s++) configure_partition(s, 16'h0000, 16'hE000, 9, 8);
+      older_time = stamp(20, 0.5);
+      held_time = stamp(41, 0.5);
+      held_knots[0] = make_knot(40);
+      held_knots[1] = make_knot(41);
+      for (int i = 0; i < 4; i++) held_count[i] = 0;
+
+      // poses, words and older-sweep codes
+      for (int s = 0; s < 4; s++) begin
+        void'(request_pose(s, older_time, ing_parity[s], knot_newest, knot_count, older_pose[s], clamp_old));
+        held_pose[s] = pose_after_knots(s, held_time);
+        clear_words(s);
+        for (int w = 0; w < HELD_WORDS; w++) begin
+          void'(band_word(s, (w + s) % 8, 0, 48, held_row[s][w], held_k[s][w]));
+          for (int c = 0; c < 4; c++) held_code[s][w][c] = rand_range(200, 6000);
+        end
+      end
+
+      // An older-sweep group sets every cell under test. The live group
+      // behind it is 2.5 intervals past knot 39 and fills the FIFO while held.
+      for (int s = 0; s < 4; s++) begin
+        aim_pose = older_pose[s];
+        for (int w = 0; w < HELD_WORDS; w++)
+          for (int c = 0; c < 4; c++)
+            group_points.push_back(range_point(s, held_row[s][w], 4 * held_k[s][w] + c, held_code[s][w][c]));
+        while (group_points.size() < 130) group_points.push_back(spread_point(s));
+        queue_group(s, older_time, 1'b0);
+
+        aim_pose = held_pose[s];
+        for (int w = 0; w < HELD_WORDS; w++) begin
+          if (w == HELD_WORDS / 2)
+            while (group_points.size() < 140) group_points.push_back(spread_point(s));
+          held_word(s, w);
+        end
+        queue_group(s, held_time, 1'b1);
+      end
+
+      // held across knot 40, resumed by knot 41
+      start_streams();
+      wait_all_held(4000);
+      wait_cycles(200);
+      for (int s = 0; s < 4; s++) check_waiting(s, "live group 2.5 intervals past knot 39");
+      check_flags(FLAG_KNOT_WAIT, "FLAGS while the live groups are held");
+      send_knot(held_knots[0]);
+      wait_knots_sent(400);
+      for (int s = 0; s < 4; s++) check_waiting(s, "live group 1.5 intervals past knot 40");
+      send_knot(held_knots[1]);
+      wait_knots_sent(400);
+      wait_streams(4'hF, 4000);
+
+      for (int s = 0; s < 4; s++) begin
+        if (grp_pose[s] != held_pose[s]) fail($sformatf("partition %0d: model pose of the resumed group differs", s));
+        check_plan(s);
+        queue_eof(s);
+      end
+      check_flags(FLAG_KNOT_WAIT, "FLAGS after the live groups resumed");
+      top_write(T_FLAGS, 16'h0008);
+      $display("held margin cases: live over older at +0 %0d, at +1 %0d, at +2 %0d, at +3 %0d", held_count[0],
+               held_count[1], held_count[2], held_count[3]);
+      final_checks();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Test: knot wait at K = 31
+    // ------------------------------------------------------------------------
+
+    // At K = 31 the window is NEWEST + 1 to NEWEST + 2 and never holds
+    // NEWEST, so the knot of a waiting request's own segment must release it.
+    // The request lies ahead segments past NEWEST with one tick of fraction,
+    // and the knots up to its own segment follow one at a time.
+    task automatic k31_request(input int s, input int ahead);
+      logic [31:0] newest = knot_newest;
+      logic [31:0] t = ((newest + 32'(ahead)) << 31) | 32'd1;
+      string       what = $sformatf("K 31, NEWEST + %0d and one tick", ahead);
+      bit          wait_knots;
+      logic [31:0] segment;
+      logic [15:0] u;
+      bit          clamp_old;
+
+      configure_partition(s, 16'h0000, 16'hEC00, 9, 7);
+      part_write(s, P_CTRL, 16'h0001);
+      view_points(12, 1.0, 40.0);
+      queue_group(s, t, 1'b1);
+      queue_eof(s);
+      frame_labels[s].push_back($sformatf("%s, t %h", what, t));
+      wait_cycles(200);
+      check_waiting(s, what);
+      check_flags(FLAG_KNOT_WAIT, $sformatf("FLAGS once %s waits", what));
+      top_write(T_FLAGS, 16'h0008);
+
+      for (int k = 1; k <= ahead; k++) begin
+        queue_knot(newest + 32'(k));
+        wait_knots_sent(400);
+        wait_cycles(100);
+        if (k < ahead) begin
+          check_waiting(s, $sformatf("%s after knot NEWEST + %0d", what, k));
+          check_flags(4'h0, $sformatf("FLAGS after knot NEWEST + %0d, which leaves %s waiting", k, what));
+        end
+      end
+      check_register(node_of(s), P_STATUS, 16'h0000, 16'h0020,
+                     $sformatf("STATUS of %s after knot NEWEST + %0d", what, ahead));
+      wait_streams(4'(1 << s), 2000);
+
+      // resumed under the base rules, clamped to NEWEST - 2 with u = 0xFFFF
+      model_span(t, k_shift, newest + 32'(ahead), knot_newest, knot_count, wait_knots, segment, u, clamp_old);
+      if (wait_knots || segment != knot_newest - 32'd2 || u != 16'hFFFF || clamp_old)
+        fail($sformatf("model takes %s to segment %h u %h, wait %b CLAMP_OLD %b", what, segment, u, wait_knots,
+                       clamp_old));
+
+      // a full group one interval past NEWEST is taken again
+      view_points(200, 1.0, 40.0);
+      queue_group(s, (knot_newest + 32'd1) << 31, 1'b1);
+      queue_eof(s);
+      frame_labels[s].push_back($sformatf("K 31, NEWEST + 1 exactly after %s", what));
+      wait_streams(4'(1 << s), 2000);
+      wait_idle(20000);
+    endtask
+
+    task automatic test_wait_k31();
+      logic [31:0] base = 32'hFFFF_FED3;
+      traj_yaw_rate = 0.03;
+      traj_tilt = 0.02;
+      traj_move = 10.0;
+      traj_origin = base;
+      bring_up();
+      start_streams();
+
+      // 300 knots up to NEWEST = 0xFFFF_FFFE, so the numbering wraps between the requests
+      top_write(T_CTRL, 16'd31);
+      top_write(T_KNOT_BASE_LO, base[15:0]);
+      top_write(T_KNOT_BASE_HI, base[31:16]);
+      queue_knots(base, 300);
+      wait_knots_sent(4000);
+      k31_request(0, 1);
+
+      // One more knot gives the second request's segment the other low bit.
+      // It runs in partition 1, so that it is judged apart from the first.
+      queue_knot(knot_newest + 32'd1);
+      wait_knots_sent(400);
+      k31_request(1, 2);
+      final_checks();
+      for (int s = 0; s < 2; s++)
+        if (frame_labels[s].size() != 0)
+          fail($sformatf("partition %0d: %0d labelled frames were not read out", s, frame_labels[s].size()));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Test: K = 31 requests placed at their headers
+    // ------------------------------------------------------------------------
+
+    function automatic logic [31:0] k31_stamp(input logic [31:0] segment);
+      return (segment << 31) | (rand32() & 32'h7FFF_FFFF) | 32'd1;
+    endfunction
+
+    task automatic test_header_k31();
+      logic [31:0] base = 32'hFFFF_FFF0;
+      logic [31:0] newest;
+      longint      landing;
+      string       what;
+
+      traj_yaw_rate = 0.03;
+      traj_tilt = 0.02;
+      traj_move = 10.0;
+      traj_origin = base;
+      bring_up();
+      start_streams();
+      top_write(T_CTRL, 16'd31);
+      load_knots(base, 21);
+      configure_partition(0, 16'h0000, 16'hEC00, 9, 7);
+      part_write(0, P_CTRL, 16'h0001);
+
+      // Two groups in segment NEWEST + 1 with a fraction. The first waits and
+      // the second header is deferred behind it, and knot NEWEST + 1 must
+      // serve both without a second wait.
+      newest = knot_newest;
+      what = "K 31, two groups at NEWEST + 1 with a fraction";
+      for (int g = 0; g < 2; g++) begin
+        view_points(rand_range(3, 6), 1.0, 40.0);
+        queue_group(0, k31_stamp(newest + 32'd1), 1'b1);
+      end
+      queue_eof(0);
+      frame_labels[0].push_back(what);
+      wait_cycles(200);
+      check_register(node_of(0), P_STATUS, 16'h0030, 16'h0030, $sformatf("STATUS of %s", what));
+      check_flags(FLAG_KNOT_WAIT, $sformatf("FLAGS once the first of %s waits", what));
+      top_write(T_FLAGS, 16'h0008);
+      queue_knot(newest + 32'd1);
+      wait_knots_sent(400);
+      wait_idle(6000);
+      check_flags(4'h0, $sformatf("FLAGS after knot NEWEST + 1 served %s", what));
+
+      // One group whose header is taken with the last beat of knot
+      // NEWEST + 1, so it is placed before NEWEST moves.
+      newest = knot_newest;
+      what = "K 31, header at NEWEST + 1 with the last beat of that knot";
+      pt_go[0] = 0;
+      view_points(rand_range(3, 6), 1.0, 40.0);
+      queue_group(0, k31_stamp(newest + 32'd1), 1'b1);
+      queue_eof(0);
+      frame_labels[0].push_back(what);
+      wait_for_cycle(cycle + 1);
+      landing = cycle + 3;
+      queue_knot(newest + 32'd1);
+      wait_for_cycle(landing - 1);
+      pt_go[0] = 1;
+      wait_for_cycle(landing);
+      if (header_cycle[0] != landing || kn_last_beat_cycle != landing)
+        fail($sformatf("%s: header in cycle %0d and last knot beat in cycle %0d, expected %0d", what, header_cycle[0],
+                       kn_last_beat_cycle, landing));
+      wait_idle(6000);
+      check_flags(4'h0, $sformatf("FLAGS after %s", what));
+      final_checks();
+      if (frame_labels[0].size() != 0)
+        fail($sformatf("partition 0: %0d labelled frames were not read out", frame_labels[0].size()));
+    endtask
+
     // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
@@ -3783,6 +4399,11 @@ module rip_tb;
         "knot_phases": bench.test_knot_phases();
         "window":      bench.test_window();
         "margin":      bench.test_margin();
+        "knot_wait":   bench.test_knot_wait();
+        "commit_wait": bench.test_commit_wait();
+        "wait_margin": bench.test_wait_margin();
+        "wait_k31":    bench.test_wait_k31();
+        "header_k31":  bench.test_header_k31();
         default:       bench.fail($sformatf("unknown test %s", test_names[i]));
       endcase
     end
