--- a/model/sfd_model_pkg.sv
+++ b/model/sfd_model_pkg.sv
@@ -355,13 +355,16 @@
     return word;
   endfunction
 
-  function automatic bit [63:0] status_word(int col, int row, int hits, int threshold, int drops, bit overflow);
+  function automatic bit [63:0] status_word(int col, int row, int hits, int threshold, int drops, bit overflow,
+                                            bit clamp_max, bit clamp_min);
     bit [63:0] word;
     word = header(KIND_STATUS, col, row);
     word[45:36] = hits[9:0];
     word[35:20] = threshold[15:0];
     word[19:4]  = drops[15:0];
     word[3]     = overflow;
+    word[2]     = clamp_max;
+    word[1]     = clamp_min;
     return word;
   endfunction
 
@@ -380,9 +383,9 @@
       KIND_DEFECT: return $sformatf("defect col %0d row %0d x %0d..%0d y %0d..%0d count %0d peak %0d",
                                     word[61:59], word[58:46], word[45:41], word[40:36],
                                     word[35:31], word[30:26], word[25:16], word[15:0]);
-      KIND_STATUS: return $sformatf("status col %0d row %0d hits %0d threshold %0d drops %0d overflow %0d",
+      KIND_STATUS: return $sformatf("status col %0d row %0d hits %0d threshold %0d drops %0d overflow %0d clamp_max %0d clamp_min %0d",
                                     word[61:59], word[58:46], word[45:36], word[35:20],
-                                    word[19:4], word[3]);
+                                    word[19:4], word[3], word[2], word[1]);
       KIND_RESIDUAL: return $sformatf("residual col %0d row %0d y %0d x %0d res %0d %0d",
                                       word[61:59], word[58:46], word[45:41], word[40:36],
                                       $signed(word[35:20]), $signed(word[19:4]));
@@ -404,6 +407,8 @@
     bit overflow;
     int threshold_used;
     int threshold_after;
+    bit clamp_max;
+    bit clamp_min;
     bit [63:0] defects [$];
 
     // Cluster table
@@ -424,6 +429,13 @@
       foreach (stepped[c]) stepped[c] = 256;
     endfunction
 
+    // {clamp_max, clamp_min} of the step from threshold with the hit count
+    static function bit [1:0] clamp_flags(int hits, int threshold, sfd_settings settings);
+      if (hits > settings.hit_high()) return {2 * threshold > settings.thr_max(), 1'b0};
+      if (hits < settings.hit_low()) return {1'b0, (threshold >> 1) < settings.thr_min()};
+      return 2'b00;
+    endfunction
+
     function int root(int label);
       while (parent[label] != label) label = parent[label];
       return label;
@@ -522,6 +534,7 @@
       end
       stepped[col] = next;
       threshold_after = next;
+      {clamp_max, clamp_min} = clamp_flags(hits, threshold, settings);
     endfunction
   endclass
 
@@ -541,6 +554,8 @@
     int threshold_after;
     bit written;
     bit overflow;
+    bit clamp_max;
+    bit clamp_min;
     int defect_count;
     int notched_fields;
     int residual [WINDOW][WINDOW];
@@ -898,6 +913,8 @@
       result.threshold_after = detector.threshold_after;
       result.written = written_flag[col];
       result.overflow = detector.overflow;
+      result.clamp_max = detector.clamp_max;
+      result.clamp_min = detector.clamp_min;
       result.defect_count = detector.defects.size();
       result.notched_fields = tracker.notched_fields;
       foreach (engine.res[y, x]) result.residual[y][x] = int'(engine.res[y][x]);
@@ -908,7 +925,7 @@
             result.words.push_back(residual_word(col, row % 8192, y, x, engine.res[y][x], engine.res[y][x+1]));
       foreach (detector.defects[i]) result.words.push_back(detector.defects[i]);
       result.words.push_back(status_word(col, row % 8192, detector.hits, detector.threshold_after, 0,
-                                         detector.overflow));
+                                         detector.overflow, detector.clamp_max, detector.clamp_min));
 
       results.push_back(result);
       next_tile++;
--- a/tb/sfd_tb_pkg.sv
+++ b/tb/sfd_tb_pkg.sv
@@ -207,6 +207,10 @@
     bit no_drops;
     bit [63:0] received [$];
 
+    // clamp flags of the status records dropped since the last one sent
+    bit [2:1] dropped_flags;
+    int lost_flags_seen;
+
     // arrival of each status record
     int status_tile [$];
     longint status_cycle [$];
@@ -224,6 +228,8 @@
       errors = 0;
       max_errors = 8;
       no_drops = 0;
+      dropped_flags = 0;
+      lost_flags_seen = 0;
     endfunction
 
     function void error(string text);
@@ -252,6 +258,12 @@
       return got == want;
     endfunction
 
+    // the same status record apart from its drops and clamp flags
+    static function bit same_status(bit [63:0] got, bit [63:0] want);
+      if (got[63:62] != KIND_STATUS || want[63:62] != KIND_STATUS) return 0;
+      return {got[63:20], got[3], got[0]} == {want[63:20], want[3], want[0]};
+    endfunction
+
     function string tile_name(int tile);
       sfd_tile_result r;
       r = tile_of[tile];
@@ -276,13 +288,21 @@
           return;
         end
         if (same_record(word, expected[j].word)) break;
+        if (same_status(word, expected[j].word)) begin
+          error($sformatf("%s: status carries clamp_max %0d clamp_min %0d, expected %0d %0d",
+                          tile_name(expected[j].tile), word[2], word[1], expected[j].word[2], expected[j].word[1]));
+          break;
+        end
         j++;
       end
       if (j > 0 && no_drops)
         error($sformatf("first mismatch in %s: expected %s, got %s, and the queue cannot have been full",
                         tile_name(expected[0].tile), describe(expected[0].word), describe(word)));
       for (int k = 0; k < j; k++) begin
-        if (expected[0].word[63:62] == KIND_STATUS) status_dropped++;
+        if (expected[0].word[63:62] == KIND_STATUS) begin
+          status_dropped++;
+          dropped_flags |= expected[0].word[2:1];
+        end
         void'(expected.pop_front());
       end
       pending_drops += j;
@@ -296,6 +316,10 @@
           error($sformatf("%s: status carries %0d drops, %0d records are missing", tile_name(expected[0].tile),
                           word[19:4], carried));
         pending_drops = 0;
+
+        // a dropped status record with a flag that this one lacks
+        if (carried > 0 && (dropped_flags & ~expected[0].word[2:1]) != 0) lost_flags_seen++;
+        dropped_flags = 0;
         r = tile_of[expected[0].tile];
         status_seen++;
         status_tile.push_back(expected[0].tile);
@@ -312,6 +336,7 @@
     function void flush();
       expected.delete();
       pending_drops = 0;
+      dropped_flags = 0;
       model.skip_to_last_swath();
     endfunction
 
--- a/tb/sfd_tb.sv
+++ b/tb/sfd_tb.sv
@@ -690,8 +690,16 @@
     pattern = wafer_pattern(seed);
     add_write(REG_CONTROL, 3);
     add_write(REG_DIAG_SELECT, 5'b10101);
-    add_write(REG_HIT_LOW, 1);
-    add_lines(pattern, 0, 80);
+
+    // Every step lowers and alternate tiles clamp at THR_MIN, so that a
+    // status record dropped with its flag can be followed by one without.
+    add_write(REG_HIT_LOW, 1023);
+    add_write(REG_HIT_HIGH, 1023);
+    add_write(REG_THR_MIN, 200);
+    for (int row = 0; row < 3; row++) begin
+      for (int c = 0; c < TILE_COLUMNS; c++) add_write(REG_THRESHOLD + c, ((row + c) % 2 == 0) ? 300 : 1000);
+      add_lines(pattern, WINDOW * row, (row == 2) ? TILE : WINDOW);
+    end
     source_fast = 1;
 
     ready_mode = READY_RANDOM;
@@ -711,12 +719,16 @@
 
     require(board.dropped > 0 && board.status_dropped > 0, "records and status records dropped");
     require(bursts_checked == 2, "two full-queue snapshots checked");
+    require(board.lost_flags_seen > 0,
+            "a status record with clamp_min dropped, and the next one sent without it carries the count");
   endtask
 
   task automatic test_core_reset();
     sfd_pattern pattern;
     real width;
     bit full_at_reset;
+    longint status_at [3];
+    bit pinned;
     pattern = wafer_pattern(seed);
     add_write(REG_HIT_HIGH, 4);
     add_write(REG_DC_GAIN, 16384);
@@ -797,6 +809,42 @@
     wait_records(4 * PERIOD_CYCLES);
     require(first_accesses == 3 && model.swaths[3].lines_complete() >= TILE,
             "the swath after the short core reset is reported");
+
+    // core reset between the step of tile (3,2) and its status record
+    // With thresholds above every residual, each tile of rows 2 and 3 sends
+    // its status record alone, with clamp_min set, at a fixed point of its
+    // tile period. The reset is asserted four edges ahead of the next one.
+    // The port closes at the third edge and the pipeline is cleared at the
+    // fourth, after the step, so that record is never sent.
+    add_write(REG_HIT_LOW, 1);
+    add_write(REG_THR_MIN, 30000);
+    add_write(REG_THR_MAX, 65535);
+    for (int c = 0; c < TILE_COLUMNS; c++) add_write(REG_THRESHOLD + c, 40000);
+    add_lines(pattern, 40, 3 * WINDOW + TILE - model.swaths[3].lines_complete());
+    for (int k = 0; k < 20 * PERIOD_CYCLES && !board.status_received(3, 3, 1); k++) @(negedge clk_core);
+    foreach (board.status_tile[i]) begin
+      if (board.status_swath[i] != 3) continue;
+      if (board.status_row[i] == 2 && board.status_col[i] == 4) status_at[0] = board.status_cycle[i];
+      if (board.status_row[i] == 3 && board.status_col[i] == 0) status_at[1] = board.status_cycle[i];
+      if (board.status_row[i] == 3 && board.status_col[i] == 1) status_at[2] = board.status_cycle[i];
+    end
+    pinned = board.status_received(3, 3, 1);
+    foreach (model.results[i])
+      if (model.results[i].swath == 3 && model.results[i].row >= 2
+          && (model.results[i].hits != 0 || !model.results[i].clamp_min)) pinned = 0;
+    repeat (PERIOD_CYCLES - 4) @(posedge clk_core);
+    assert_reset(1, 1);
+    repeat (8) @(posedge clk_core);
+    stream_pos = stream.size();
+    add_lines(pattern, 0, 32);
+    release_reset(1);
+    wait_records(4 * PERIOD_CYCLES);
+    $display("core_reset: status records %0d and %0d cycles apart, then a core reset %0d cycles after the last",
+             status_at[1] - status_at[0], status_at[2] - status_at[1], PERIOD_CYCLES - 4);
+    require(pinned && status_at[1] - status_at[0] == PERIOD_CYCLES && status_at[2] - status_at[1] == PERIOD_CYCLES,
+            "tiles (2,4) to (3,1) send flagged status records alone, one period apart");
+    require(!board.status_received(3, 3, 2) && first_accesses == 4 && board.status_received(4, 0, 4),
+            "a core reset between the step of tile (3,2) and its status record, which is not sent");
   endtask
 
   task automatic test_pix_reset();
@@ -1128,6 +1176,98 @@
     // The model's spectrum is that of its last tile, (5,4).
     require(model.tracker.gain[8][0] == 16'hFFFF && absolute(model.engine.spectrum_re[0][16]) > 16384 / 3,
             "bin (0,16) of tile (5,4) notched at 65535 and above 5461");
+    require(model.results[8].clamp_max && !model.results[8].clamp_min,
+            "clamp_max on the written threshold of tile (1,3)");
+
+    clamp_rows(image);
+  endtask
+
+  function automatic bit [1:0] clamp_of(sfd_tile_result r);
+    return {r.clamp_max, r.clamp_min};
+  endfunction
+
+  // Lines from 152 on are flat, so every residual pixel of rows 7 to 9 is
+  // the DC level of 6000, and each tile has 576 hits or none. Row 7 sets
+  // each flag and meets both limits exactly. Row 8 has HIT_LOW above
+  // HIT_HIGH, and a written threshold that is clamped where the stepped
+  // one would not be. Row 9 holds every threshold.
+  task automatic clamp_rows(sfd_pattern image);
+    int row7 [TILE_COLUMNS] = '{5000, 7000, 4000, 8001, 2000};
+    sfd_tile_result tiles [$];
+    sfd_settings row8;
+    longint row5_end, row6_start;
+    int stepped, changes;
+    bit holding;
+
+    // empty periods ahead of row 6
+    repeat (3 * PERIOD_CYCLES) @(posedge clk_core);
+    add_lines(image, 152, 16);
+    add_write(REG_CONTROL, 0);
+    add_write(REG_HIT_LOW, 1);
+    add_write(REG_HIT_HIGH, 100);
+    add_write(REG_THR_MIN, 4000);
+    add_write(REG_THR_MAX, 8000);
+    foreach (row7[c]) add_write(REG_THRESHOLD + c, row7[c]);
+    add_lines(image, 168, 24);
+    add_write(REG_HIT_LOW, 600);
+    add_write(REG_THRESHOLD + 0, 5000);
+    add_write(REG_THRESHOLD + 1, 3000);
+    add_write(REG_THRESHOLD + 2, 7000);
+    add_write(REG_THRESHOLD + 4, 4500);
+    add_lines(image, 192, 24);
+    add_write(REG_HIT_LOW, 0);
+    add_write(REG_HIT_HIGH, 600);
+    add_lines(image, 216, 32);
+    wait_records(4 * PERIOD_CYCLES);
+
+    // tile n of the swath is result n
+    tiles = model.results;
+    require(tiles.size() == 50, "rows 6 to 9 reported");
+    if (tiles.size() != 50) return;
+    row5_end = 0;
+    row6_start = 0;
+    foreach (board.status_tile[i]) begin
+      if (board.status_tile[i] == 29) row5_end = board.status_cycle[i];
+      if (board.status_tile[i] == 30) row6_start = board.status_cycle[i];
+    end
+    require(row6_start - row5_end > 3 * PERIOD_CYCLES, "empty periods between rows 5 and 6");
+
+    require(clamp_of(tiles[35]) == 2'b10 && tiles[35].hits == 576 && tiles[35].threshold_after == 8000,
+            "clamp_max set in tile (7,0)");
+    require(clamp_of(tiles[36]) == 2'b01 && tiles[36].hits == 0 && tiles[36].threshold_after == 4000,
+            "clamp_min set in tile (7,1)");
+    require(clamp_of(tiles[37]) == 2'b00 && tiles[37].hits == 576 && 2 * tiles[37].threshold_used == 8000
+            && tiles[37].threshold_after == 8000, "2 T equal to THR_MAX gives no flag in tile (7,2)");
+    require(clamp_of(tiles[38]) == 2'b00 && tiles[38].hits == 0 && (tiles[38].threshold_used >> 1) == 4000
+            && tiles[38].threshold_after == 4000, "T >> 1 equal to THR_MIN gives no flag in tile (7,3)");
+
+    // both conditions hold, and the raise comes first
+    require(clamp_of(tiles[40]) == 2'b10 && tiles[40].hits == 576 && (tiles[40].threshold_used >> 1) < 4000,
+            "HIT_LOW above HIT_HIGH gives clamp_max alone in tile (8,0)");
+    require(clamp_of(tiles[41]) == 2'b00 && tiles[41].hits == 576 && (tiles[41].threshold_used >> 1) < 4000
+            && tiles[41].threshold_after == 6000, "HIT_LOW above HIT_HIGH gives no clamp_min in tile (8,1)");
+
+    row8 = new();
+    void'(row8.write(REG_HIT_LOW, 600));
+    void'(row8.write(REG_HIT_HIGH, 100));
+    void'(row8.write(REG_THR_MIN, 4000));
+    void'(row8.write(REG_THR_MAX, 8000));
+    stepped = tiles[39].threshold_after;
+    require(tiles[44].written && tiles[44].threshold_used == 4500 && clamp_of(tiles[44]) == 2'b10
+            && sfd_detector::clamp_flags(hits_above(tiles[44], stepped), stepped, row8) == 2'b00,
+            "a written threshold clamped in tile (8,4), where the stepped one is not");
+
+    holding = 1;
+    for (int n = 45; n < 50; n++)
+      if (clamp_of(tiles[n]) != 2'b00 || tiles[n].threshold_after != tiles[n].threshold_used) holding = 0;
+    require(holding && 2 * tiles[45].threshold_used > 8000 && tiles[47].hits == 576
+            && (tiles[47].threshold_used >> 1) < 4000, "row 9 holds with no flag");
+
+    changes = 0;
+    for (int n = 35; n < 49; n++)
+      if (clamp_of(tiles[n]) != clamp_of(tiles[n + 1]) && board.status_received(0, tiles[n].row, tiles[n].col)
+          && board.status_received(0, tiles[n + 1].row, tiles[n + 1].col)) changes++;
+    require(changes >= 6, "back-to-back tiles with different flags");
   endtask
 
   // one register with a value drawn over its range, upper bits set at random
