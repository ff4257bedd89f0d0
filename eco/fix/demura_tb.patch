--- a/tb/demura_tb.sv
+++ b/tb/demura_tb.sv
@@ -811,6 +811,7 @@
   bit line_valid [4];
   int line_rows [4];
   bit line_decided = 0;
+  int line_missing = 0;
 
   // configuration model
   config_t shadow_cand [$];
@@ -842,6 +843,8 @@
   int hist_y [HIST];
   int hist_edge [HIST];
   bit hist_free [HIST];
+  int hist_line [HIST];
+  int hist_missing [HIST];
 
   // pairs after a mark inside a table, up to the next HSYNC, may take either table's knots
   bit line_free = 0;
@@ -869,6 +872,11 @@
   int words_accepted = 0;
   int words_discarded = 0;
 
+  // each line at the output, by the source's line index
+  int missing_by_line [int];
+  int pairs_by_line [int];
+  int changed_by_line [int];
+
   // model cross-check frame
   int sample_r [int];
   int sample_g [int];
@@ -1177,15 +1185,20 @@
     int y;
     y = vs_same ? 0 : de_lines;
     interval = y >> 3;
+    line_missing = 0;
     for (int t = 0; t < 4; t++) begin
       line_rows[t] = clamp((y >> 3) - 1 + t, 0, KNOT_ROWS - 1);
       line_valid[t] = !vs_same && row_valid(line_rows[t]);
+      if (!line_valid[t]) begin
+        line_missing++;
+      end
       for (int c = 0; c < KNOT_COLS; c++) begin
         rows[t][c] = bank_word[line_rows[t] % 5][c];
       end
     end
     build_vtab(y, rows, line_valid);
     line_decided = 1'b1;
+    missing_by_line[lines_started - 1] = line_missing;
   endfunction
 
   function automatic void first_de_of_line(input int at_edge);
@@ -1287,6 +1300,8 @@
     hist_free[h] = line_free;
     hist_x[h] = -1;
     hist_y[h] = -1;
+    hist_line[h] = lines_started - 1;
+    hist_missing[h] = line_decided ? line_missing : 0;
     for (int i = 0; i < MAX_CAND; i++) begin
       hist_exp[h][i] = next_data;
     end
@@ -1307,7 +1322,7 @@
         plane_offsets(2 * line_pairs + 1, 1);
         for (int i = 0; i < slot_ncand[slot]; i++) begin
           cfg = slot_cand[slot][i];
-          if (cfg.enable && !cfg.bypass) begin
+          if (cfg.enable && !cfg.bypass && line_missing == 0) begin
             p0 = correct_pixel(next_data[29:0], cfg, 0);
             p1 = correct_pixel(next_data[59:30], cfg, 1);
             hist_exp[h][i] = {p1, p0};
@@ -1370,6 +1385,17 @@
       out_prev_de = pix_out_de;
       return;
     end
+    if (hist_de[h]) begin
+      pairs_by_line[hist_line[h]]++;
+      if (pix_out_data !== hist_din[h]) begin
+        changed_by_line[hist_line[h]]++;
+        if (hist_missing[h] > 0) begin
+          fail($sformatf("pair x %0d y %0d: out %h_%h, input %h_%h, on a line with %0d rows not valid",
+                         hist_x[h], hist_y[h], pix_out_data[59:30], pix_out_data[29:0],
+                         hist_din[h][59:30], hist_din[h][29:0], hist_missing[h]));
+        end
+      end
+    end
     s = hist_slot[h];
     match = '0;
     corrected = 1'b0;
@@ -1965,10 +1991,10 @@
     return found;
   endfunction
 
-  // short frame: one active line of 32 pairs that needs row 0 only
+  // short frame: rows 0..2 loaded in the vertical blanking, then one active line of 32 pairs
   function automatic frame_t short_frame(input int version);
     frame_t f;
-    f = frame_geometry(32, 4, 1, 1);
+    f = frame_geometry(32, 11, 1, 1);
     f.data_ver = version;
     return f;
   endfunction
@@ -2283,8 +2309,38 @@
     check_status(1, "vblank_load");
   endtask
 
+  // Lines at the output: a line with a row that is not valid must pass
+  // unchanged, and with correction on every other line must change. The
+  // result has bit n set for each line with n rows not valid.
+  function automatic int check_lines(input int first, input int count, input bit correct, input string where);
+    int seen;
+    int changed;
+    string counts;
+    seen = 0;
+    counts = "";
+    for (int l = first; l < first + count; l++) begin
+      if (!missing_by_line.exists(l) || !pairs_by_line.exists(l)) begin
+        fail($sformatf("%s: line %0d not seen at the output", where, l - first));
+        continue;
+      end
+      seen |= 1 << missing_by_line[l];
+      counts = {counts, $sformatf("%0d", missing_by_line[l])};
+      changed = changed_by_line.exists(l) ? changed_by_line[l] : 0;
+      if ((missing_by_line[l] > 0 || !correct) && changed != 0) begin
+        fail($sformatf("%s: line %0d with %0d rows not valid changed %0d of %0d pairs", where, l - first,
+                       missing_by_line[l], changed, pairs_by_line[l]));
+      end else if (missing_by_line[l] == 0 && correct && changed == 0) begin
+        fail($sformatf("%s: line %0d with every row valid passed unchanged", where, l - first));
+      end
+    end
+    $display("%s: rows not valid in lines %0d to %0d: %s", where, first, first + count - 1, counts);
+    return seen;
+  endfunction
+
   task automatic test_late_row();
     int late_before;
+    int seen;
+    config_t cfg;
     frame_t f;
     int vs_index;
     int first_active;
@@ -2310,6 +2366,9 @@
     if (!row_done_edge.exists(2) || row_done_edge[2] != hs_edge[first_active + 2]) begin
       fail("late_row: the last word of row 2 was not accepted at the HSYNC edge of line 2");
     end
+    if (check_lines(first_active, 3, 1'b1, "late_row frame 2") != 'b11 || missing_by_line[first_active + 2] != 0) begin
+      fail("late_row: line 2 of frame 2 had a row that is not valid");
+    end
     check_status(1, "late_row frame 2");
     clear_status();
 
@@ -2323,6 +2382,9 @@
     if (!row_done_edge.exists(2) || row_done_edge[2] != hs_edge[first_active + 2] + 1) begin
       fail("late_row: the last word of row 2 was not accepted one edge after the HSYNC of line 2");
     end
+    if (check_lines(first_active, 4, 1'b1, "late_row frame 3") != 'b11 || missing_by_line[first_active + 2] != 1) begin
+      fail("late_row: line 2 of frame 3 did not have one row not valid");
+    end
     check_status(1, "late_row frame 3");
     clear_status();
 
@@ -2340,7 +2402,54 @@
     if (late_events - late_before != 1) begin
       fail($sformatf("late_row: %0d late lines in frame 4, expected 1 (line 8)", late_events - late_before));
     end
+    if (check_lines(first_active, 10, 1'b1, "late_row frame 4") != 'b11 || missing_by_line[first_active + 8] != 1) begin
+      fail("late_row: line 8 of frame 4 was not the only line with one row not valid");
+    end
     check_status(1, "late_row frame 4");
+    clear_status();
+
+    // Rows 0 to 3 start in line 2 at full rate: lines with all four rows not
+    // valid, then two at the frame start, then three, two and one in mid-frame.
+    f = frame_geometry(32, 6, 16, 1);
+    f.data_ver = 15;
+    queue_frame(f, vs_index, first_active);
+    knot_rows(25, 0, 0, 3, KNOT_COLS - 1, G_HS, first_active + 2, 60);
+    wait_video_idle();
+    seen = check_lines(first_active, 8, 1'b1, "late_row frame 5");
+    if ((seen & 'b10100) != 'b10100) begin
+      fail($sformatf("late_row: lines 0 to 7 of frame 5 had rows not valid in the counts %b, expected 4 and 2", seen));
+    end
+    seen = check_lines(first_active + 8, 8, 1'b1, "late_row frame 5");
+    if ((seen & 'b01111) != 'b01111) begin
+      fail($sformatf("late_row: lines 8 to 15 of frame 5 had rows not valid in the counts %b, expected 3 to 0", seen));
+    end
+    check_status(1, "late_row frame 5");
+    clear_status();
+
+    // the same with bypass 1, so every line passes and refill_late is still set
+    cfg = random_config();
+    cfg.bypass = 1'b1;
+    commit_config(cfg);
+    f.data_ver = 16;
+    queue_frame(f, vs_index, first_active);
+    knot_rows(26, 0, 0, 3, KNOT_COLS - 1, G_HS, first_active + 2, 60);
+    wait_video_idle();
+    if (check_lines(first_active, 16, 1'b0, "late_row frame 6") != 'b11111) begin
+      fail("late_row: frame 6 did not have lines with every count of rows not valid");
+    end
+    check_status(1, "late_row frame 6");
+    clear_status();
+
+    // enable 0 loads nothing, so every line passes with all four rows not valid and refill_late stays clear
+    cfg.enable = 1'b0;
+    commit_config(cfg);
+    f.data_ver = 17;
+    queue_frame(f, vs_index, first_active);
+    wait_video_idle();
+    if (check_lines(first_active, 16, 1'b0, "late_row frame 7") != 'b10000) begin
+      fail("late_row: a line of frame 7 had a valid row with enable 0");
+    end
+    check_status(1, "late_row frame 7");
   endtask
 
   // a reset of clk alone at each point of a commit, then the next frame
@@ -2353,8 +2462,9 @@
     int s;
     bit err;
     real delay_ns;
-    bench_start(60000);
+    bench_start(80000);
     blank_data_random = 1'b1;
+    expect_rows_valid = 1'b1;
     // the stream drops valid in one cycle of ten
     knot_rate(1, 1, 10);
     cfg = random_config();
@@ -2369,7 +2479,7 @@
     knot_queue.delete();
     wait_video_idle();
     wait_clk(RELOAD_BOUND);
-    run_frame(short_frame(32), 42, 0, vs_index, first_active);
+    run_frame(short_frame(32), 42, 2, vs_index, first_active);
     wait_video_idle();
     s = restart_slot[vs_index];
     if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
@@ -2388,7 +2498,7 @@
       end
     join
     wait_clk(RELOAD_BOUND);
-    run_frame(short_frame(33), 43, 0, vs_index, first_active);
+    run_frame(short_frame(33), 43, 2, vs_index, first_active);
     wait_video_idle();
     s = restart_slot[vs_index];
     if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg) begin
@@ -2452,7 +2562,7 @@
       wait_commit_idle("after a reset in a commit");
       commit_open = 1'b0;
       wait_clk(RELOAD_BOUND + 4);
-      run_frame(short_frame(50 + k), 60 + k, 0, vs_index, first_active);
+      run_frame(short_frame(50 + k), 60 + k, 2, vs_index, first_active);
       wait_video_idle();
       s = restart_slot[vs_index];
       if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg || slot_outcome(s) != 0) begin
@@ -2685,7 +2795,7 @@
       apb_check(ADDR_CTRL);
       apb_check(ADDR_LEVEL);
       apb_check(ADDR_GAP + 12'd12);
-      run_frame(short_frame(300 + k), 400 + k, 0, vs_index, first_active);
+      run_frame(short_frame(300 + k), 400 + k, 2, vs_index, first_active);
       wait_video_idle();
       s = restart_slot[vs_index];
       outcome = slot_outcome(s);
@@ -2739,7 +2849,7 @@
     cfg1 = random_config();
     cfg2 = random_config();
     commit_config(cfg0);
-    run_frame(small_frame(501, 2), 601, 2, vs_index, first_active);
+    run_frame(small_frame(501, 2), 601, 3, vs_index, first_active);
     wait_video_idle();
     s = restart_slot[vs_index];
     if (slot_ncand[s] != 1 || slot_cand[s][0] != cfg0) begin
