diff --git a/design.json b/design.json
index 5de7033..1a2dc5c 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
   "plusargs": [
    "+test=workload",
    "+test=idle",
-   "+test=stress",
+   "+test=stress +stress_case=strips,split_crack,cross_cracks",
    "+test=queue",
    "+test=saturate",
    "+test=rescan",
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index b92580b..897e18d 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -76,6 +76,16 @@ package bench_pkg;
     int           crack_orientations [8];
     int           scans_tracked;
     int           scans_untracked;
+    int           crack_parts_first;
+    int           crack_parts_last;
+    int           crack_parts_both;
+    int           crack_parts_short;
+    int           crack_reach_first;
+    int           crack_range_last;
+
+    // smallest CRACK_MIN_LENGTH that the case commits, 0 where unknown
+    int           crack_min_length;
+    int           crack_parts_received;
 
     function new();
       clear();
@@ -139,6 +149,14 @@ package bench_pkg;
         crack_orientations[i] = 0;
       scans_tracked = 0;
       scans_untracked = 0;
+      crack_parts_first = 0;
+      crack_parts_last = 0;
+      crack_parts_both = 0;
+      crack_parts_short = 0;
+      crack_reach_first = 0;
+      crack_range_last = 0;
+      crack_min_length = 0;
+      crack_parts_received = 0;
     endfunction
 
     function int total();
@@ -280,6 +298,18 @@ package bench_pkg;
         4'd2: begin
           cracks_by_lane[record[18:17]]++;
           crack_orientations[record[13:11]]++;
+          if (record[2])
+            crack_parts_first++;
+          if (record[3])
+            crack_parts_last++;
+          if (record[3] && record[2])
+            crack_parts_both++;
+          if (record[3:2] != 2'b00 && int'(record[96:84]) < crack_min_length)
+            crack_parts_short++;
+          if (record[10:4] != 0)
+            crack_reach_first++;
+          if (record[71:64] != 0)
+            crack_range_last++;
         end
         4'd7: begin
           if (record[127:108] == 20'hFFFFF)
@@ -291,6 +321,22 @@ package bench_pkg;
       endcase
     endfunction
 
+    // A walk shorter than CRACK_MIN_LENGTH is sent only as a part at an open
+    // line, and the reach fields of a clear bit stay 0.
+    function void check_crack(logic [127:0] record);
+      if (record[1:0] != 2'b00 || record[83] != 1'b0)
+        bench_log::error($sformatf("crack record with bits set outside its fields: %s", record_text(record)));
+      if (!record[2] && record[10:4] != 0)
+        bench_log::error($sformatf("crack record with a first-line reach but no bit 0.2: %s", record_text(record)));
+      if (!record[3] && record[82:64] != 0)
+        bench_log::error($sformatf("crack record with a last-line range but no bit 0.3: %s", record_text(record)));
+      if (record[3:2] == 2'b00 && int'(record[96:84]) < crack_min_length)
+        bench_log::error($sformatf("crack record of %0d pixels, below CRACK_MIN_LENGTH %0d, at no open line: %s",
+                                   record[96:84], crack_min_length, record_text(record)));
+      if (record[3:2] != 2'b00)
+        crack_parts_received++;
+    endfunction
+
     function void check(logic [127:0] record);
       int source;
       int found;
@@ -308,6 +354,8 @@ package bench_pkg;
         check_cut(record);
         return;
       end
+      if (record[63:60] == 4'd2)
+        check_crack(record);
 
       // match in order, skipping dropped records where drops are allowed
       if (allow_drops) begin
@@ -358,6 +406,11 @@ package bench_pkg;
                crack_orientations[1], crack_orientations[2], crack_orientations[3], crack_orientations[4],
                crack_orientations[5], crack_orientations[6], crack_orientations[7]);
       $display("bench: expected scan ends with a tracked line %0d, without %0d", scans_tracked, scans_untracked);
+      $display("bench: expected crack parts %0d open at the top and %0d at the bottom, %0d both, %0d below %0d pixels",
+               crack_parts_first, crack_parts_last, crack_parts_both, crack_parts_short, crack_min_length);
+      $display("bench: expected crack parts %0d with a first-line reach, %0d with a last-line range", crack_reach_first,
+               crack_range_last);
+      $display("bench: %0d crack parts received", crack_parts_received);
       if (prefix_only)
         return;
       tail = 0;
diff --git a/tb/edc_tb.sv b/tb/edc_tb.sv
index 3c30c9d..7bd1b34 100644
--- a/tb/edc_tb.sv
+++ b/tb/edc_tb.sv
@@ -10,9 +10,10 @@ module edc_tb;
   localparam logic [7:0] ADDR_STATUS      = 8'h02;
   localparam logic [7:0] ADDR_SCAN_LENGTH = 8'h10;
   localparam logic [7:0] ADDR_IDLE_CYCLES = 8'h11;
+  localparam logic [7:0] ADDR_RIDGE       = 8'h18;
   localparam logic [7:0] ADDR_LINES       = 8'h20;
   localparam logic [7:0] ADDR_SATURATED   = 8'h25;
-  localparam logic [31:0] ID_VALUE        = 32'h4544_4301;
+  localparam logic [31:0] ID_VALUE        = 32'h4544_4302;
 
   // status bits
   localparam int COMMIT_PENDING   = 0;
@@ -294,7 +295,23 @@ module edc_tb;
              name, beat_count, case_lines, case_good_lines, config_count, expect_count);
   endtask
 
+  // smallest CRACK_MIN_LENGTH over the commits of config.hex
+  function automatic int smallest_crack_min_length();
+    logic [31:0] ridge;
+    int smallest;
+    ridge = 32'h0006_0314;
+    smallest = 255;
+    for (int i = 0; i < config_count; i++) begin
+      if (case_config[i][39:32] == ADDR_RIDGE)
+        ridge = case_config[i][31:0];
+      if (case_config[i][39:32] == ADDR_CONTROL && case_config[i][0] && int'(ridge[23:16]) < smallest)
+        smallest = int'(ridge[23:16]);
+    end
+    return smallest;
+  endfunction
+
   task automatic expect_case();
+    records.crack_min_length = smallest_crack_min_length();
     for (int i = 0; i < expect_count; i++)
       records.expect_record(case_expect[i]);
   endtask
@@ -852,6 +869,19 @@ module edc_tb;
                     "scan end records both with and without a tracked line");
   endtask
 
+  // the crack cases cover the parts of walks cut by a strip boundary
+  task automatic check_crack_content();
+    if (case_name != "split_crack" && case_name != "cross_cracks")
+      return;
+    require_content(records.crack_parts_first > 0 && records.crack_parts_last > 0, "crack parts at open lines");
+    require_content(records.crack_parts_short > 0, "crack part below CRACK_MIN_LENGTH");
+    if (case_name != "cross_cracks")
+      return;
+    require_content(records.crack_parts_both > 0, "crack part at both open lines");
+    require_content(records.crack_reach_first > 0 && records.crack_range_last > 0,
+                    "crack parts with a first-line reach and a last-line range");
+  endtask
+
   task automatic run_case(string name);
     load_case(name);
     records.clear();
@@ -861,6 +891,7 @@ module edc_tb;
     drain();
     records.final_check();
     check_strips_content();
+    check_crack_content();
     check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
   endtask
 
@@ -929,14 +960,33 @@ module edc_tb;
     check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
   endtask
 
+  // split a comma-separated list of case names
+  function automatic void split_names(string text, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   task automatic test_stress();
+    string names [$];
     source_gaps = 1;
     source_gap_percent = 20;
     sink_mode = READY_RANDOM;
     sink_ready_percent = $urandom_range(70, 30);
     $display("bench: random gaps after %0d%% of beats, rec_tready high %0d%% of cycles", source_gap_percent,
              sink_ready_percent);
-    run_case(stress_case);
+    split_names(stress_case, names);
+    for (int i = 0; i < names.size(); i++) begin
+      if (i > 0) begin
+        reset_both();
+        wait_reload();
+      end
+      run_case(names[i]);
+    end
   endtask
 
   task automatic test_queue();
diff --git a/tb/run_checks.py b/tb/run_checks.py
index 8ae64e9..a5dce21 100644
--- a/tb/run_checks.py
+++ b/tb/run_checks.py
@@ -38,6 +38,8 @@ FAULTS = [
      "+test=idle", "gated clock runs in the idle window"),
     ("strip_proc.sv", "proc_wdata0[32*b +: 32] = bank_side[32*b +: 32] | VISITED;",
      "proc_wdata0[32*b +: 32] = bank_word[32*b +: 32] | VISITED;", "+test=workload", "changes its other bits"),
+    ("strip_proc.sv", "crack_record[2]     = 1'b1;", "crack_record[2]     = 1'b0;",
+     "+test=stress +stress_case=strips,split_crack,cross_cracks", "below CRACK_MIN_LENGTH"),
 ]
 
 
