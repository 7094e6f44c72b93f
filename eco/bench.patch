diff --git a/design.json b/design.json
index b88bf20..11c4ab9 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
   "plusargs": [
    "+test=workload",
    "+test=idle",
-   "+test=stress +stress_case=strips,split_crack,cross_cracks,many_parts",
+   "+test=stress +stress_case=strips,split_crack,cross_cracks,many_parts,split_chips",
    "+test=queue",
    "+test=saturate",
    "+test=rescan",
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index e061dbb..efb7cc6 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -75,6 +75,7 @@ package bench_pkg;
     int           chip_parts_first;
     int           chip_parts_last;
     int           chips_weak_only;
+    int           chip_ranges_wrapped;
     int           cracks_by_lane [4];
     int           crack_orientations [8];
     int           scans_tracked;
@@ -149,6 +150,7 @@ package bench_pkg;
       chip_parts_first = 0;
       chip_parts_last = 0;
       chips_weak_only = 0;
+      chip_ranges_wrapped = 0;
       for (int i = 0; i < 4; i++)
         cracks_by_lane[i] = 0;
       for (int i = 0; i < 8; i++)
@@ -303,6 +305,9 @@ package bench_pkg;
             chip_parts_last++;
           if (!record[1])
             chips_weak_only++;
+          if (record[95:88] < record[124:117] || record[87:80] < record[124:117]
+              || record[79:72] < record[124:117] || record[71:64] < record[124:117])
+            chip_ranges_wrapped++;
         end
         4'd2: begin
           cracks_by_lane[record[18:17]]++;
@@ -414,6 +419,8 @@ package bench_pkg;
       $display("bench: %0d strip records left after the end record of their scan", after_scan_end);
       $display("bench: expected chip parts %0d open at the top and %0d at the bottom, %0d without a strong pixel",
                chip_parts_first, chip_parts_last, chips_weak_only);
+      $display("bench: expected chip parts %0d with a range field below the low byte of the smallest radial index",
+               chip_ranges_wrapped);
       $display("bench: expected crack tips by radial index mod 4: %0d %0d %0d %0d; by orientation: %0d %0d %0d %0d %0d %0d %0d %0d",
                cracks_by_lane[0], cracks_by_lane[1], cracks_by_lane[2], cracks_by_lane[3], crack_orientations[0],
                crack_orientations[1], crack_orientations[2], crack_orientations[3], crack_orientations[4],
diff --git a/tb/edc_tb.sv b/tb/edc_tb.sv
index 35426dc..c3f02c3 100644
--- a/tb/edc_tb.sv
+++ b/tb/edc_tb.sv
@@ -13,7 +13,7 @@ module edc_tb;
   localparam logic [7:0] ADDR_RIDGE       = 8'h18;
   localparam logic [7:0] ADDR_LINES       = 8'h20;
   localparam logic [7:0] ADDR_SATURATED   = 8'h25;
-  localparam logic [31:0] ID_VALUE        = 32'h4544_4320;
+  localparam logic [31:0] ID_VALUE        = 32'h4544_4321;
 
   // status bits
   localparam int COMMIT_PENDING   = 0;
@@ -990,6 +990,14 @@ module edc_tb;
                     "scan end records both with and without a tracked line");
   endtask
 
+  // the chip case covers parts joined across a step of the window base
+  task automatic check_chip_content();
+    if (case_name != "split_chips")
+      return;
+    require_content(records.chip_parts_first > 0 && records.chip_parts_last > 0, "chip parts at open lines");
+    require_content(records.chip_ranges_wrapped > 0, "chip range field past a multiple of 256");
+  endtask
+
   // the crack cases cover the parts of walks cut by a strip boundary
   task automatic check_crack_content();
     if (case_name == "many_parts")
@@ -1015,6 +1023,7 @@ module edc_tb;
     records.final_check();
     check_deadline_marks();
     check_strips_content();
+    check_chip_content();
     check_crack_content();
     check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
   endtask
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index b41597f..d05453f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -15,7 +15,9 @@ lines and records per case, and it fails if a case other than ``saturate`` and
 model warns, if the first scan of ``strips`` gives the same records on the reset
 settings, if a commit during the traffic of ``closing`` or ``waiting`` misses the
 place that the case is built for, if the crack parts of ``split_crack`` or
-``cross_cracks`` do not join as the case is built for, if a deadline mark does not
+``cross_cracks`` do not join as the case is built for, if the chip parts of
+``split_chips`` do not join as built, both by radial index and by release 2.0's
+columns, if a deadline mark does not
 lie where a cut strip's buffer is needed again, if the cut strip of
 ``many_parts`` holds fewer than 512 parts of one pixel, chip and crack parts
 together, or is cut even without them, or if ``long_walk`` has no walk of 150
@@ -195,6 +197,14 @@ Case              Lines  Content
                          holds a crack of 8 pixels down from line 40 and a crack
                          along line 40 whose tip lies four words to the right,
                          walked as 196 pixels.
+``split_chips``   96     One scan at ``PREDICT_K`` = 1 whose edge moves out by a
+                         quarter pixel a line up to line 44, so that the window
+                         base steps from 976 to 980 between lines 31 and 32 and
+                         stays at 980 between lines 63 and 64. Across the step lie
+                         a chip whose neck on the boundary is two pixels wide
+                         (lines 18 to 37) and two chips three radial indices apart
+                         (lines 24 to 31 and 32 to 39). A chip on lines 58 to 69
+                         crosses the second boundary over radial index 1024.
 ================  =====  =========================================================
 
 Strips take 32 consecutive rows across scans, so the strip boundaries of a case
@@ -272,6 +282,32 @@ scan start. Only the bound checks of ``tb/run_checks.py`` can see that these
 stay on their side of the mark, because the first row of a scan is never
 tracked and its strip line is always 0.
 
+Chips across a step of the window base
+--------------------------------------
+
+From release 2.1 the four range fields of a chip record hold the low eight bits
+of radial indices instead of columns, and the host joins chip parts by the rule
+in the section "Chips across strips" of Chimborazo-EDC interface. The chip
+records of the earlier cases change in those fields alone, and not at all where
+the window base is a multiple of 256 (``many_parts``). ``--join`` now also lists
+the chips after the cracks, and says which of them the host keeps::
+
+   python3 model/edc_model.py --join tests/cases/split_chips
+
+In ``split_chips`` the rule joins the neck's two parts and keeps the two chips
+beside it apart. Release 2.0's columns, taken from the line's own window base,
+do the opposite at the step, because the second line's columns lie four lower.
+Both rules join the chip at the boundary without a step. ``generate.py`` joins
+the case's records both ways and fails unless each gives the chips that the case
+is built for. It also joins a made-up part that spans 300 radial indices, whose
+fields alone would miss the part below it, and fails unless the join takes the
+part's whole span.
+
+The stress run takes ``split_chips`` after ``many_parts``. The bench fails unless
+the case holds chip parts at both open lines and a range field whose radial index
+lies past the next multiple of 256 above the part's smallest one (a field below
+the low byte of the smallest radial index).
+
 Parts near the deadline
 -----------------------
 
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index eeba601..d8e90a2 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -717,6 +717,30 @@ def case_long_walk():
     return case
 
 
+def case_split_chips():
+    case = Case("split_chips")
+    case.settings(scan_length=96, predict_k=1)
+
+    # The edge moves out by a quarter pixel a line up to line 44 and then stands
+    # still. The window base steps from 976 to 980 between lines 31 and 32, and
+    # stays at 980 across the boundary of lines 63 and 64.
+    scene = Scene(96, lambda line: 1100.0 + 0.25 * min(line, 44), seed=1701)
+
+    # chip whose neck of two pixels crosses the step, which columns do not join
+    scene.stain(18, 9, 38.0, 8.0, level=0)
+    scene.stain(26, 12, 40.0, 2.5, level=0)
+
+    # two chips on either side of the step, three radial indices apart, which columns join
+    scene.stain(24, 8, 90.0, 6.0, level=0)
+    scene.stain(32, 8, 82.5, 6.0, level=0)
+
+    # chip across the boundary without a step, over radial index 1024
+    scene.stain(58, 12, 84.0, 6.0, level=0)
+    case.scan(scene, tuser=True)
+    case.idle(4000)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "idle": case_idle,
@@ -734,6 +758,7 @@ CASES = {
     "cross_cracks": case_cross_cracks,
     "many_parts": case_many_parts,
     "long_walk": case_long_walk,
+    "split_chips": case_split_chips,
 }
 
 
@@ -751,6 +776,16 @@ MARK_CASES = ("closing",)
 # cases whose crack parts must join as the case is built for
 JOIN_CASES = ("split_crack", "cross_cracks")
 
+# cases whose chip parts must join by radial index and not by column
+CHIP_JOIN_CASES = ("split_chips",)
+
+# chips of split_chips as the lines of their parts, joined by release 2.1's rule
+# and by release 2.0's on its columns
+SPLIT_CHIPS = {
+    "2.1": [((18, 31), (32, 37)), ((24, 31),), ((32, 39),), ((58, 63), (64, 69))],
+    "2.0": [((18, 31),), ((24, 31), (32, 39)), ((32, 37),), ((58, 63), (64, 69))],
+}
+
 # cases whose cut strip holds this many parts of one pixel, chip and crack, and
 # finishes without them
 PARTS_CASES = {"many_parts": 512}
@@ -978,6 +1013,56 @@ def check_cross(cracks):
     return "; ".join(problems) if problems else None
 
 
+def chip_shapes(chips):
+    return sorted(tuple((part["line"], part["line"] + part["count"] - 1) for part in chip["parts"])
+                  for chip in chips)
+
+
+def release_20_records(result):
+    """Records of a case with release 2.0's columns in the chip range fields."""
+    records = []
+    for record in result["records"]:
+        beat1 = record.beat1
+        if record.kind == edc_model.REC_CHIP:
+            beat1 = (beat1 & ~0xFFFFFFFF) | record.columns
+        records.append((record.beat0, beat1))
+    return records
+
+
+def check_wide_join():
+    """Join a part that spans 300 radial indices, whose fields alone miss the next part."""
+    def chip(line, count, open_bits, smallest, largest, fields):
+        beat0 = ((edc_model.REC_CHIP << 60) | (line << 28) | (count << 22) | (20 << 8)
+                 | (open_bits << 2) | 2)
+        beat1 = ((smallest << 53) | (largest << 42) | (fields[0] << 24) | (fields[1] << 16)
+                 | (fields[2] << 8) | fields[3])
+        return beat0, beat1
+
+    wide = chip(0, 32, 2, 100, 400, (100, 110, 16, 32))
+    inside = chip(32, 4, 1, 380, 390, (124, 134, 124, 134))
+    beyond = chip(32, 4, 1, 402, 410, (146, 154, 146, 154))
+    shapes = chip_shapes(edc_model.join_chips([wide, inside, beyond], {0: 4}))
+    if shapes != [((0, 31), (32, 35)), ((32, 35),)]:
+        return "a part of 300 radial indices joins as %s" % shapes
+    return None
+
+
+def check_chips(folder, result):
+    """Join the chip parts by release 2.1's rule and by 2.0's, and compare with the case."""
+    strips = result["strips"]
+    steps = [strips[number].bases[-1] != strips[number + 1].bases[0] for number in range(2)]
+    if steps != [True, False]:
+        return "window base steps at the two boundaries: %s, expected a step at the first only" % steps
+    minimums = edc_model.chip_minimums(folder)
+    joined = chip_shapes(edc_model.join_chip_case(folder))
+    columns = chip_shapes(edc_model.join_chips(release_20_records(result), minimums, release="2.0"))
+    if joined != SPLIT_CHIPS["2.1"]:
+        return "parts join as %s, expected %s" % (joined, SPLIT_CHIPS["2.1"])
+    if columns != SPLIT_CHIPS["2.0"]:
+        return "release 2.0's columns join the parts as %s, expected %s" % (columns, SPLIT_CHIPS["2.0"])
+    return check_wide_join()
+
+
 def main():
     parser = argparse.ArgumentParser(description="Chimborazo-EDC test case generator")
     parser.add_argument("names", nargs="*", help="cases to make (default all)")
@@ -1062,6 +1147,15 @@ def main():
                     name, sum(1 for crack in cracks if crack["kept"]),
                     sum(1 for crack in cracks if not crack["kept"])))
 
+        # check that the chip parts join by radial index and not by column
+        if name in CHIP_JOIN_CASES:
+            problem = check_chips(folder, result)
+            if problem:
+                failures.append("%s: %s" % (name, problem))
+            else:
+                report("%s: chip parts join as built, and release 2.0's columns join them otherwise"
+                       % name)
+
     # print the case table
     report("%-12s %6s %6s %6s %6s  %s" % ("case", "lines", "good", "scans", "strips", "records"))
     total = 0
