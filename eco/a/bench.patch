diff --git a/designs/rip_part.json b/designs/rip_part.json
index f86ff70..4b2a0f4 100644
--- a/designs/rip_part.json
+++ b/designs/rip_part.json
@@ -78,7 +78,8 @@
       "+test=edges +seed=1",
       "+test=ring +seed=2 +ring_period_ns=2.3",
       "+test=ring +seed=3 +ring_period_ns=0.7",
-      "+test=ring +seed=4 +ring_period_ns=15.7"
+      "+test=ring +seed=4 +ring_period_ns=15.7",
+      "+test=margin +seed=1"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/designs/rip_top.json b/designs/rip_top.json
index f0eaf7c..db41ff8 100644
--- a/designs/rip_top.json
+++ b/designs/rip_top.json
@@ -75,10 +75,10 @@
       "+test=ring +seed=1",
       "+test=resets +seed=1",
       "+test=edges +seed=1",
-      "+test=knot_phases,window +seed=1",
       "+test=ring +seed=2 +ring_period_ns=2.3",
       "+test=ring +seed=3 +ring_period_ns=0.7",
-      "+test=ring +seed=4 +ring_period_ns=15.7"
+      "+test=ring +seed=4 +ring_period_ns=15.7",
+      "+test=margin,knot_phases,window +seed=1"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/rip_model_pkg.sv b/tb/rip_model_pkg.sv
index 75ee82a..d03c528 100644
--- a/tb/rip_model_pkg.sv
+++ b/tb/rip_model_pkg.sv
@@ -358,10 +358,13 @@ package rip_model_pkg;
   // Image
   // ----------------------------------------------------------------------------
 
+  // A live point also replaces an older-sweep cell up to two LSBs farther.
   function automatic logic [15:0] model_merge(input logic [15:0] old_cell, input bit image_parity,
                                               input bit live, input logic [13:0] rc);
     if ((old_cell[15] != image_parity) || (old_cell[13:0] > rc))
       return {image_parity, live, rc};
+    if (live && !old_cell[14] && int'(rc) <= int'(old_cell[13:0]) + 2)
+      return {image_parity, live, rc};
     return old_cell;
   endfunction
 
diff --git a/tb/rip_tb.sv b/tb/rip_tb.sv
index ce82010..571280f 100644
--- a/tb/rip_tb.sv
+++ b/tb/rip_tb.sv
@@ -2955,6 +2955,380 @@ module rip_tb;
       final_checks();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Test: live points over older-sweep cells
+    // ------------------------------------------------------------------------
+
+    localparam int EPISODES = 80;
+
+    // Words of each episode: the word under test in rows 0 to 31, three other
+    // words of its bank in rows 32 to 47, and the range code of each cell.
+    int          episode_bank [4][EPISODES];
+    int          episode_row [4][EPISODES][4];
+    int          episode_k [4][EPISODES][4];
+    int          episode_code [4][EPISODES][4];
+
+    // Outcome of each directed cell as the rule gives it, without the parity.
+    int          plan_cell [4][$];
+    logic [14:0] plan_value [4][$];
+    int          plan_count [5];
+
+    // Tiny vectors, which reach the lowest range codes.
+    logic [63:0] tiny_beat [$];
+    int          tiny_cell [$];
+    int          tiny_code [$];
+
+    // A beat towards a direction at a range, taken back through aim_pose.
+    function automatic logic [63:0] aim_beat(input logic [15:0] az, input logic [15:0] el, input real range_m);
+      real         r = range_m / 0.004;
+      real         target [3];
+      real         sensor [3];
+      logic [31:0] junk = rand32();
+      target[0] = r * $cos(angle_of(el)) * $cos(angle_of(az)) - real'(model_lane(aim_pose, 9));
+      target[1] = r * $cos(angle_of(el)) * $sin(angle_of(az)) - real'(model_lane(aim_pose, 10));
+      target[2] = r * $sin(angle_of(el)) - real'(model_lane(aim_pose, 11));
+      for (int c = 0; c < 3; c++) begin
+        sensor[c] = 0.0;
+        for (int k = 0; k < 3; k++) sensor[c] += real'(model_lane(aim_pose, 3 * k + c)) * target[k] / 16384.0;
+      end
+      return {1'b0, junk[14:0], clamp16(sensor[2]), clamp16(sensor[1]), clamp16(sensor[0])};
+    endfunction
+
+    // A point in one cell with an exact range code. The direction moves within
+    // the cell as well as the range, because the rounding of the transform and
+    // the CORDIC steps skips some codes along any one line of sight.
+    function automatic logic [63:0] range_point(input int s, input int row, input int col, input int code);
+      int          az_bin = 1 << cfg_az_shift[s];
+      int          el_bin = 1 << cfg_el_shift[s];
+      logic [63:0] beat;
+      logic [5:0]  got_row;
+      logic [6:0]  got_col;
+      logic [13:0] rc;
+      for (int tries = 0; tries < 400; tries++) begin
+        logic [15:0] az = cfg_az_origin[s] + 16'(col * az_bin + rand_range(az_bin / 4, 3 * az_bin / 4));
+        logic [15:0] el = cfg_el_origin[s] + 16'(row * el_bin + rand_range(el_bin / 4, 3 * el_bin / 4));
+        beat = aim_beat(az, el, 0.008 * (real'(code) + 0.5) + rand_real(-0.012, 0.012));
+        if (model_point(aim_pose, beat, cfg_az_origin[s], cfg_el_origin[s], cfg_az_shift[s], cfg_el_shift[s],
+                        got_row, got_col, rc) && int'(got_row) == row && int'(got_col) == col && int'(rc) == code)
+          return beat;
+      end
+      fail($sformatf("no point at range code %0d in cell (%0d, %0d)", code, row, col));
+      return beat;
+    endfunction
+
+    // An unused word of a bank within a band of rows.
+    function automatic bit band_word(input int s, input int bank, input int first_row, input int rows,
+                                     output int row, output int k);
+      int start = rand_range(0, 32 * rows - 1);
+      for (int i = 0; i < 32 * rows; i++) begin
+        int w = (start + i) % (32 * rows);
+        row = first_row + w / 32;
+        k = w % 32;
+        if ((row + k) % 8 == bank && !word_used[s][row][k]) begin
+          word_used[s][row][k] = 1;
+          return 1;
+        end
+      end
+      fail($sformatf("no unused word of bank %0d in rows %0d to %0d", bank, first_row, first_row + rows - 1));
+      return 0;
+    endfunction
+
+    // Rows 48 to 63 take every point that is not directed.
+    function automatic logic [63:0] spread_point(input int s);
+      return aim_point(s, rand_range(48, 63), rand_range(0, 127), rand_real(1.5, 40.0));
+    endfunction
+
+    function automatic logic [63:0] spread_point_in_bank(input int s, input int bank);
+      int r = rand_range(48, 63);
+      int k = (bank - r) & 31;
+      return aim_point(s, r, 4 * k + rand_range(0, 3), rand_real(1.5, 40.0));
+    endfunction
+
+    function automatic logic [63:0] spread_point_off_bank(input int s, input int bank);
+      return spread_point_in_bank(s, (bank + rand_range(1, 7)) % 8);
+    endfunction
+
+    // The merge rule for a cell of the current frame.
+    function automatic bit replaces(input bit cell_live, input int cell_code, input bit live, input int code);
+      return code < cell_code || (live && !cell_live && code <= cell_code + 2);
+    endfunction
+
+    function automatic void plan(input int s, input int row, input int col, input bit live, input int code);
+      plan_cell[s].push_back(128 * row + col);
+      plan_value[s].push_back({live, 14'(code)});
+    endfunction
+
+    function automatic void count_case(input bit cell_live, input int cell_code, input bit live, input int code);
+      if (code < cell_code) return;
+      if (live && !cell_live && code - cell_code == 2) plan_count[0]++;
+      if (live && !cell_live && code - cell_code == 3) plan_count[1]++;
+      if (live && !cell_live && code - cell_code < 2) plan_count[2]++;
+      if (live && cell_live) plan_count[3]++;
+      if (!live) plan_count[4]++;
+    endfunction
+
+    function automatic void check_plan(input int s);
+      for (int i = 0; i < plan_cell[s].size(); i++) begin
+        int          row = plan_cell[s][i] / 128;
+        int          col = plan_cell[s][i] % 128;
+        logic [15:0] expected = {image[s].image_parity, plan_value[s][i]};
+        if (image[s].cells[row][col] !== expected)
+          fail($sformatf("partition %0d model cell (%0d, %0d) holds %04h, the merge rule gives %04h", s, row, col,
+                         image[s].cells[row][col], expected));
+      end
+      plan_cell[s].delete();
+      plan_value[s].delete();
+    endfunction
+
+    task automatic wait_taken(input int limit);
+      int waited = 0;
+      bit busy = 1;
+      while (busy && waited < limit) begin
+        busy = 0;
+        for (int s = 0; s < 4; s++)
+          if (pt_queue[s].size() > 0 || pt_tvalid[s] || ing_queue[s].size() > 0) busy = 1;
+        if (busy) begin
+          @(negedge clk);
+          waited++;
+        end
+      end
+      if (busy) fail("point streams were not taken in time");
+    endtask
+
+    // Word 0 is the word under test and words 1 to 3 share its bank.
+    task automatic plan_episodes(input int s);
+      clear_words(s);
+      for (int e = 0; e < EPISODES; e++) begin
+        episode_bank[s][e] = (3 * e + s) % 8;
+        void'(band_word(s, episode_bank[s][e], 0, 32, episode_row[s][e][0], episode_k[s][e][0]));
+        for (int w = 1; w < 4; w++)
+          void'(band_word(s, episode_bank[s][e], 32, 16, episode_row[s][e][w], episode_k[s][e][w]));
+        for (int c = 0; c < 4; c++) episode_code[s][e][c] = rand_range(200, 6000);
+      end
+    endtask
+
+    function automatic logic [63:0] episode_point(input int s, input int e, input int c, input int code);
+      return range_point(s, episode_row[s][e][0], 4 * episode_k[s][e][0] + c, code);
+    endfunction
+
+    // Frame 1 leaves nearer points in every cell under test, half of them from
+    // a live group and half from an older-sweep group.
+    task automatic stale_frame(input int s);
+      for (int g = 0; g < 2; g++) begin
+        for (int e = 0; e < EPISODES; e++)
+          for (int c = 0; c < 4; c++)
+            if ((c + e) % 2 == g) group_points.push_back(episode_point(s, e, c, episode_code[s][e][c] - 40));
+        while (group_points.size() < 200) group_points.push_back(spread_point(s));
+        queue_group(s, stamp(20, 0.5), !g[0]);
+      end
+      queue_eof(s);
+    endtask
+
+    // Sequences on the word under test, one letter a point: a to d are its
+    // cells, X, Y and Z other words of its bank, and o a point to another
+    // bank. Counting from the first point, the points to the word take their
+    // old word from these places:
+    //
+    //   adXooob          bank, merge stage, buffer entry 0
+    //   ZZabZcoodYoooa   bank, merge stage, result register two cycles back,
+    //                    buffer entry 1 with the result register three cycles
+    //                    back over it, buffer entry 1
+    //   aboooc           bank, merge stage, result register four cycles back
+    //   doaoob           bank, result register two cycles back, buffer entry 0
+    //                    with the result register three cycles back over it
+    //   abXooocd         bank, merge stage, buffer entry 0, the entry once more
+    //                    with the merge stage over it
+    //
+    // The entry is still there at the last lookups because X or Y holds the
+    // bank port in the cycle in which it would drain.
+    function automatic string episode_pattern(input int e);
+      string patterns [5] = '{"adXooob", "ZZabZcoodYoooa", "aboooc", "doaoob", "abXooocd"};
+      return patterns[(e / 2) % 5];
+    endfunction
+
+    // Cells 0 and 1 hold points of the previous group, which is of the other
+    // kind, and cell 2 a point of this group. Cell 3 is still stale from frame
+    // 1 and takes a point 40 codes farther. The letters move one cell on every
+    // ten episodes, so each place in a sequence meets each cell, and the range
+    // offsets change after forty.
+    task automatic episode_points(input int s, input int e, input bit live);
+      int    offsets [2][2][2][2] = '{'{'{'{2, 1}, '{0, -1}}, '{'{2, 0}, '{1, -1}}},
+                                      '{'{'{2, 1}, '{-1, 0}}, '{'{2, 3}, '{0, 1}}}};
+      string letters = episode_pattern(e);
+      int    bank = episode_bank[s][e];
+      int    turn = e / 10;
+      int    spare = 0;
+      bit    cell_live [4];
+      int    cell_code [4];
+      bit    cell_stale [4];
+      for (int c = 0; c < 4; c++) begin
+        cell_live[c] = (c == 2) ? live : !live;
+        cell_code[c] = episode_code[s][e][c];
+        cell_stale[c] = c == 3;
+      end
+      for (int i = 0; i < letters.len(); i++) begin
+        byte letter = letters[i];
+        if (letter >= "a" && letter <= "d") begin
+          int c = (letter - "a" + turn) % 4;
+          int code = cell_code[c] + (cell_stale[c] ? 0 : offsets[live][cell_live[c] != live][turn / 4][c % 2]);
+          if (!cell_stale[c]) count_case(cell_live[c], cell_code[c], live, code);
+          if (cell_stale[c] || replaces(cell_live[c], cell_code[c], live, code)) begin
+            cell_live[c] = live;
+            cell_code[c] = code;
+            cell_stale[c] = 0;
+          end
+          group_points.push_back(episode_point(s, e, c, code));
+        end else if (letter == "o") begin
+          group_points.push_back(spread_point_in_bank(s, (bank + 3 + spare % 4) % 8));
+          spare++;
+        end else begin
+          int w = letter - "W";
+          group_points.push_back(aim_point(s, episode_row[s][e][w], 4 * episode_k[s][e][w] + rand_range(0, 3),
+                                           rand_real(1.5, 40.0)));
+        end
+      end
+      for (int c = 0; c < 4; c++)
+        if (!cell_stale[c]) plan(s, episode_row[s][e][0], 4 * episode_k[s][e][0] + c, cell_live[c], cell_code[c]);
+    endtask
+
+    // Group g sets cell 2 of episode g - 1, runs its sequence, and then sets
+    // cells 0 and 1 of episode g. Groups alternate between older-sweep and
+    // live. The points after each set-up keep off its bank, which lets the
+    // word drain to the bank before the sequence starts.
+    task automatic episode_frame(input int s);
+      for (int g = 0; g <= EPISODES; g++) begin
+        bit live = g[0];
+        if (g > 0) begin
+          group_points.push_back(episode_point(s, g - 1, 2, episode_code[s][g - 1][2]));
+          for (int i = 0; i < 8; i++) group_points.push_back(spread_point_off_bank(s, episode_bank[s][g - 1]));
+          episode_points(s, g - 1, live);
+        end
+        if (g < EPISODES) begin
+          while (group_points.size() < 100) group_points.push_back(spread_point(s));
+          for (int c = 0; c < 2; c++) group_points.push_back(episode_point(s, g, c, episode_code[s][g][c]));
+        end
+        while (group_points.size() < 120)
+          group_points.push_back(spread_point_off_bank(s, episode_bank[s][g % EPISODES]));
+        queue_group(s, stamp(20, 0.5), live);
+      end
+    endtask
+
+    // Vectors of a few LSBs below the horizon.
+    function automatic void find_tiny_points();
+      logic [5:0]  row;
+      logic [6:0]  col;
+      logic [13:0] rc;
+      tiny_beat.delete();
+      tiny_cell.delete();
+      tiny_code.delete();
+      for (int x = -4; x <= 4; x++)
+        for (int y = -4; y <= 4; y++)
+          for (int z = -4; z <= -1; z++) begin
+            logic [63:0] beat = make_xyz(x, y, z);
+            if (model_point(aim_pose, beat, cfg_az_origin[0], cfg_el_origin[0], cfg_az_shift[0], cfg_el_shift[0],
+                            row, col, rc) && row < 48) begin
+              tiny_beat.push_back(beat);
+              tiny_cell.push_back(128 * int'(row) + int'(col));
+              tiny_code.push_back(int'(rc));
+            end
+          end
+    endfunction
+
+    // Two tiny points in one unused word, with the given range codes.
+    function automatic bit tiny_pair(input int s, input int first_code, input int second_code,
+                                     output logic [63:0] first, output logic [63:0] second, output int cell_index);
+      for (int i = 0; i < tiny_beat.size(); i++) begin
+        if (tiny_code[i] != first_code || word_used[s][tiny_cell[i] / 128][(tiny_cell[i] % 128) / 4]) continue;
+        for (int j = 0; j < tiny_beat.size(); j++) begin
+          if (tiny_cell[j] == tiny_cell[i] && tiny_code[j] == second_code) begin
+            first = tiny_beat[i];
+            second = tiny_beat[j];
+            cell_index = tiny_cell[i];
+            word_used[s][cell_index / 128][(cell_index % 128) / 4] = 1;
+            return 1;
+          end
+        end
+      end
+      fail($sformatf("no cell that tiny points reach at range codes %0d and %0d", first_code, second_code));
+      return 0;
+    endfunction
+
+    // Frame 3 puts an older-sweep point and then a live point into cells at
+    // both ends of the range code. No vector reaches code 0 inside the image.
+    task automatic edge_frame(input int s);
+      int          low [3][2] = '{'{1, 1}, '{2, 3}, '{2, 4}};
+      int          high [4][2] = '{'{16382, 16382}, '{16380, 16382}, '{16379, 16382}, '{16381, 16380}};
+      logic [63:0] first [$];
+      logic [63:0] second [$];
+      int          row;
+      int          k;
+      int          cell_index;
+      clear_words(s);
+      for (int i = 0; i < 3; i++) begin
+        logic [63:0] older;
+        logic [63:0] live;
+        if (!tiny_pair(s, low[i][0], low[i][1], older, live, cell_index)) continue;
+        first.push_back(older);
+        second.push_back(live);
+        count_case(1'b0, low[i][0], 1'b1, low[i][1]);
+        if (replaces(1'b0, low[i][0], 1'b1, low[i][1]))
+          plan(s, cell_index / 128, cell_index % 128, 1'b1, low[i][1]);
+        else
+          plan(s, cell_index / 128, cell_index % 128, 1'b0, low[i][0]);
+      end
+      for (int i = 0; i < 4; i++) begin
+        void'(band_word(s, i, 8, 24, row, k));
+        first.push_back(range_point(s, row, 4 * k + i, high[i][0]));
+        second.push_back(range_point(s, row, 4 * k + i, high[i][1]));
+        count_case(1'b0, high[i][0], 1'b1, high[i][1]);
+        if (replaces(1'b0, high[i][0], 1'b1, high[i][1]))
+          plan(s, row, 4 * k + i, 1'b1, high[i][1]);
+        else
+          plan(s, row, 4 * k + i, 1'b0, high[i][0]);
+      end
+      for (int g = 0; g < 2; g++) begin
+        for (int i = 0; i < first.size(); i++) group_points.push_back(g == 0 ? first[i] : second[i]);
+        while (group_points.size() < 120) group_points.push_back(spread_point(s));
+        queue_group(s, stamp(20, 0.5), g[0]);
+      end
+    endtask
+
+    task automatic test_margin();
+      bit clamp_old;
+      standard_setup(0.0, 0.0, 0.0);
+      for (int s = 0; s < 4; s++) configure_partition(s, 16'h0000, 16'hE000, 9, 8);
+
+      // Every group has the timestamp of the aiming pose, so the directed
+      // range codes hold exactly.
+      void'(request_pose(0, stamp(20, 0.5), 1'b0, knot_newest, knot_count, aim_pose, clamp_old));
+      find_tiny_points();
+      for (int i = 0; i < 5; i++) plan_count[i] = 0;
+
+      // sequences on one word each
+      for (int s = 0; s < 4; s++) begin
+        plan_episodes(s);
+        stale_frame(s);
+        episode_frame(s);
+      end
+      start_streams();
+      wait_taken(100000);
+      for (int s = 0; s < 4; s++) begin
+        check_plan(s);
+        queue_eof(s);
+      end
+
+      // lowest and highest range codes
+      for (int s = 0; s < 4; s++) edge_frame(s);
+      wait_taken(100000);
+      for (int s = 0; s < 4; s++) begin
+        check_plan(s);
+        queue_eof(s);
+      end
+      $display("margin cases: live over older at +2 %0d, at +3 %0d, at 0 or +1 %0d; live over live %0d; older %0d",
+               plan_count[0], plan_count[1], plan_count[2], plan_count[3], plan_count[4]);
+      final_checks();
+    endtask
+
     // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
@@ -3184,6 +3558,7 @@ module rip_tb;
         "edges":       bench.test_edges();
         "knot_phases": bench.test_knot_phases();
         "window":      bench.test_window();
+        "margin":      bench.test_margin();
         default:       bench.fail($sformatf("unknown test %s", test_names[i]));
       endcase
     end
