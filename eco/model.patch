diff --git a/model/edc_model.py b/model/edc_model.py
index 0e42a47..333dd0b 100644
--- a/model/edc_model.py
+++ b/model/edc_model.py
@@ -257,14 +257,21 @@ def chip_record(scan, first, region, time):
 
 
 def crack_record(scan, tip_line, tip_index, strength, orientation, end_line, end_index, length,
-                 time):
+                 time, reach=None):
+    reach = reach or {"open_first": 0, "open_last": 0, "first_reach": 0, "last_low": 0,
+                      "last_span": 0}
     return Record(REC_CRACK, scan, time,
                   [("line", tip_line), ("index", tip_index), ("strength", strength),
                    ("orientation", orientation), ("end_line", end_line),
-                   ("end_index", end_index), ("length", length)],
+                   ("end_index", end_index), ("length", length),
+                   ("open_last", reach["open_last"]), ("open_first", reach["open_first"]),
+                   ("first_reach", reach["first_reach"]), ("last_low", reach["last_low"]),
+                   ("last_span", reach["last_span"])],
                   ((tip_line & 0xFFFFF) << 28) | (tip_index << 17) | (strength << 14)
-                  | (orientation << 11),
-                  ((end_line & 0xFFFFF) << 44) | (end_index << 33) | ((length & 0x1FFF) << 20))
+                  | (orientation << 11) | (reach["first_reach"] << 4)
+                  | (reach["open_last"] << 3) | (reach["open_first"] << 2),
+                  ((end_line & 0xFFFFF) << 44) | (end_index << 33) | ((length & 0x1FFF) << 20)
+                  | (reach["last_low"] << 8) | reach["last_span"])
 
 
 def saturated_record(scan, first, rows, time):
@@ -963,8 +970,11 @@ class StripProcessor:
             for column in range(WINDOW_PIXELS):
                 if self.ridge(line, column):
                     walk = self.follow(line, column)
+                    self.reach(walk)
                     self.strip.walks.append(walk)
-                    if walk["length"] >= self.settings.crack_min_length:
+                    walk["reported"] = (walk["length"] >= self.settings.crack_min_length
+                                        or walk["open_first"] or walk["open_last"])
+                    if walk["reported"]:
                         records.append(self.crack(walk))
         return records
 
@@ -973,6 +983,7 @@ class StripProcessor:
         strongest = self.grid[line][column] & 7
         length = 1
         here = (line, column)
+        pixels = [here]
         while True:
             self.cycles += STEP_CYCLES
             best = None
@@ -989,8 +1000,41 @@ class StripProcessor:
             strongest = max(strongest, best_strength)
             length += 1
             here = best
+            pixels.append(here)
         return {"tip": (line, column), "end": here, "length": length, "strength": strongest,
-                "orientation": (self.grid[line][column] >> 3) & 7}
+                "orientation": (self.grid[line][column] >> 3) & 7, "pixels": pixels}
+
+    def reach(self, walk):
+        """Open lines that a walk has pixels on, and its radial span there."""
+        strip = self.strip
+        last = self.count - 1
+        tip_line, tip_column = walk["tip"]
+        first_columns = [c for l, c in walk["pixels"] if l == 0] if strip.open_first else []
+        last_columns = [c for l, c in walk["pixels"] if l == last] if strip.open_last else []
+        walk["open_first"] = int(bool(first_columns))
+        walk["open_last"] = int(bool(last_columns))
+        walk["first_reach"] = 0
+        walk["last_low"] = 0
+        walk["last_span"] = 0
+
+        # The record can only give the first line's reach to the right of the tip,
+        # so stop on a walk that breaks the raster-order rule behind it.
+        if first_columns:
+            if tip_line != 0:
+                raise ModelError("strip %d: walk from line %d column %d reaches the open first line"
+                                 % (strip.number, tip_line, tip_column))
+            if min(first_columns) < tip_column:
+                raise ModelError("strip %d: walk from column %d has column %d on the open first line"
+                                 % (strip.number, tip_column, min(first_columns)))
+            walk["first_reach"] = min(max(first_columns) - tip_column, 127)
+
+        if last_columns:
+            if self.count != STRIP_LINES:
+                raise ModelError("strip %d has an open last line but %d lines"
+                                 % (strip.number, self.count))
+            low = strip.bases[last] + min(last_columns)
+            walk["last_low"] = low
+            walk["last_span"] = strip.bases[last] + max(last_columns) - low
 
     def crack(self, walk):
         strip = self.strip
@@ -1002,7 +1046,7 @@ class StripProcessor:
             raise ModelError("walk crosses from scan %d into scan %d" % (scan, end_scan))
         return crack_record(scan, tip, strip.bases[tip_line] + tip_column, walk["strength"],
                             walk["orientation"], end, strip.bases[end_line] + end_column,
-                            walk["length"], strip.handover + self.cycles)
+                            walk["length"], strip.handover + self.cycles, walk)
 
     def run(self):
         records = self.grow_all()
@@ -1010,6 +1054,124 @@ class StripProcessor:
         return records
 
 
+# Crack parts joined by the host
+
+def read_records(path):
+    """Records of an expect.hex, or of a file of received records in its format."""
+    records = []
+    with open(path) as handle:
+        for number, text in enumerate(handle, 1):
+            text = text.strip()
+            if not text or text.startswith("//"):
+                continue
+            if len(text) != 32:
+                raise ModelError("%s:%d: expected 32 hex digits" % (path, number))
+            try:
+                word = int(text, 16)
+            except ValueError:
+                raise ModelError("%s:%d: not a hex number" % (path, number)) from None
+            if word == (1 << 128) - 1:
+                break
+            records.append((word & ((1 << 64) - 1), word >> 64))
+    return records
+
+
+def crack_part(beat0, beat1):
+    return {"scan": (beat0 >> 48) & 0xFFF, "line": (beat0 >> 28) & 0xFFFFF,
+            "index": (beat0 >> 17) & 0x7FF, "strength": (beat0 >> 14) & 7,
+            "orientation": (beat0 >> 11) & 7, "first_reach": (beat0 >> 4) & 0x7F,
+            "open_last": (beat0 >> 3) & 1, "open_first": (beat0 >> 2) & 1,
+            "end_line": (beat1 >> 44) & 0xFFFFF, "end_index": (beat1 >> 33) & 0x7FF,
+            "length": (beat1 >> 20) & 0x1FFF, "last_low": (beat1 >> 8) & 0x7FF,
+            "last_span": beat1 & 0xFF}
+
+
+def crack_minimums(case):
+    """CRACK_MIN_LENGTH committed for each scan of a case."""
+    committed = read_config(os.path.join(case, "config.hex"))
+    items = read_beats(os.path.join(case, "beats.hex"))
+    scans = sequence_lines(items, committed, [])[1]
+    return {scan.number: scan.settings.crack_min_length for scan in scans}
+
+
+def parts_touch(upper, lower):
+    """Whether part upper (open last line) joins part lower (open first line)."""
+    if not (upper["open_last"] and lower["open_first"] and upper["scan"] == lower["scan"]):
+        return False
+    if not lower["line"] - STRIP_LINES <= upper["line"] <= lower["line"] - 1:
+        return False
+    r = lower["index"]
+    w = 255 if lower["first_reach"] == 127 else lower["first_reach"]
+    s = upper["last_low"]
+    v = upper["last_span"]
+    return s <= r + w + 1 and r <= s + v + 1
+
+
+def join_cracks(records, minimums):
+    """Group crack records into cracks and decide which the host keeps."""
+    parts = [crack_part(*record) for record in records if record[0] >> 60 == REC_CRACK]
+    owner = list(range(len(parts)))
+
+    def root(number):
+        while owner[number] != number:
+            owner[number] = owner[owner[number]]
+            number = owner[number]
+        return number
+
+    # join every touching pair, directly or through other parts
+    for upper_number, upper in enumerate(parts):
+        for lower_number, lower in enumerate(parts):
+            if parts_touch(upper, lower):
+                owner[root(upper_number)] = root(lower_number)
+
+    groups = {}
+    for number in range(len(parts)):
+        groups.setdefault(root(number), []).append(parts[number])
+    cracks = []
+    for members in sorted(groups.values(), key=lambda members: parts.index(members[0])):
+        scan = members[0]["scan"]
+        if scan not in minimums:
+            raise ModelError("crack record of scan %d, which the case does not have" % scan)
+        length = sum(part["length"] for part in members)
+
+        # A part on the scan's first 31 lines may come from a strip that began in the scan
+        # before and was processed on its settings, so the smaller minimum holds then.
+        minimum = minimums[scan]
+        if scan - 1 in minimums and any(part["line"] < STRIP_LINES - 1 for part in members):
+            minimum = min(minimum, minimums[scan - 1])
+        cracks.append({"scan": scan, "parts": members, "length": length,
+                       "strength": max(part["strength"] for part in members),
+                       "kept": length >= minimum, "minimum": minimum})
+    return cracks
+
+
+def join_case(case, path=None):
+    records = read_records(path or os.path.join(case, "expect.hex"))
+    return join_cracks(records, crack_minimums(case))
+
+
+def part_text(part):
+    text = "line %d index %d to line %d index %d, %d pixels, strength %d" % (
+        part["line"], part["index"], part["end_line"], part["end_index"], part["length"],
+        part["strength"])
+    if part["open_first"]:
+        text += ", first line %d+%d" % (part["index"], part["first_reach"])
+    if part["open_last"]:
+        text += ", last line %d+%d" % (part["last_low"], part["last_span"])
+    return text
+
+
+def print_join(cracks):
+    kept = [crack for crack in cracks if crack["kept"]]
+    for crack in cracks:
+        print("join: scan %d %s crack of %d pixels from %d part(s), strength %d (minimum %d)" % (
+            crack["scan"], "kept" if crack["kept"] else "dropped", crack["length"],
+            len(crack["parts"]), crack["strength"], crack["minimum"]))
+        for part in crack["parts"]:
+            print("join:   " + part_text(part))
+    print("join: %d crack(s) kept, %d dropped" % (len(kept), len(cracks) - len(kept)))
+
+
 # Dumps
 
 def write_dumps(folder, committed, lines, rows, row_bytes, strength, orientation, centre,
@@ -1104,6 +1266,9 @@ def write_dumps(folder, committed, lines, rows, row_bytes, strength, orientation
             "#   region seed_line seed_column pixels first last visits searches deepest overflow\n"
             "#       strong open_first open_last reported\n"
             "#   walk tip_line tip_column end_line end_column length strength orientation\n"
+            "#       open_first open_last first_reach last_low last_span reported\n"
+            "#       first_reach, last_low and last_span are the record fields, radial indices\n"
+            "#       (walks.txt lists the pixels of every walk)\n"
             "# strip_bytes.hex and strip_after.hex hold 64 words per strip line, strip after\n"
             "# strip: word w of line l has column 4w+j in bits 8j+7:8j, before and after\n"
             "# processing (marks set)\n")
@@ -1126,9 +1291,26 @@ def write_dumps(folder, committed, lines, rows, row_bytes, strength, orientation
                     region["flagged"], region["strong"], region["open_first"], region["open_last"],
                     int(region.get("reported", False))))
             for walk in strip.walks:
-                handle.write("  walk %d %d %d %d %d %d %d\n" % (
+                handle.write("  walk %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                     walk["tip"][0], walk["tip"][1], walk["end"][0], walk["end"][1],
-                    walk["length"], walk["strength"], walk["orientation"]))
+                    walk["length"], walk["strength"], walk["orientation"], walk["open_first"],
+                    walk["open_last"], walk["first_reach"], walk["last_low"], walk["last_span"],
+                    int(walk["reported"])))
+
+    with open(os.path.join(folder, "walks.txt"), "w") as handle:
+        handle.write(
+            "# one line per walk, strip after strip, in the order that walks are made\n"
+            "# strip N scan S first F tip L:C end L:C length N open_first 0|1 open_last 0|1\n"
+            "#       reported 0|1 path L:C ...\n"
+            "#   strip coordinates, path from the tip to the end\n")
+        for strip in strips:
+            for walk in strip.walks:
+                handle.write("strip %d scan %d first %d tip %d:%d end %d:%d length %d open_first %d "
+                             "open_last %d reported %d path %s\n" % (
+                                 strip.number, strip.scan.number, strip.first, walk["tip"][0],
+                                 walk["tip"][1], walk["end"][0], walk["end"][1], walk["length"],
+                                 walk["open_first"], walk["open_last"], int(walk["reported"]),
+                                 " ".join("%d:%d" % pixel for pixel in walk["pixels"])))
 
     for name, attribute in (("strip_bytes.hex", "bytes"), ("strip_after.hex", "after")):
         with open(os.path.join(folder, name), "w") as handle:
@@ -1288,8 +1470,22 @@ def main():
                         "(default build/model/NAME beside the model's repository)")
     parser.add_argument("--no-dump", action="store_true", help="write no dumps")
     parser.add_argument("--responses", action="store_true", help="also dump Rxx, Rxy and Ryy")
+    parser.add_argument("--join", action="store_true",
+                        help="join the crack records of the case instead of running it")
+    parser.add_argument("--records", help="with --join, a file of received records in the "
+                        "format of expect.hex (default the case's expect.hex)")
     arguments = parser.parse_args()
 
+    if arguments.join or arguments.records:
+        if not arguments.join:
+            parser.error("--records needs --join")
+        try:
+            print_join(join_case(arguments.case, arguments.records))
+        except (ModelError, OSError) as error:
+            print("model: error: %s" % error, file=sys.stderr)
+            return 1
+        return 0
+
     dump = None
     if not arguments.no_dump:
         dump = arguments.dump
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 8e02ba2..c66ac8a 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -12,11 +12,13 @@ this from the top of the repository::
 You can also name single cases on the command line. The script prints a table of
 lines and records per case, and it fails if a case other than ``saturate`` has a
 strip that the model expects to miss its deadline, if the model warns, if the
-first scan of ``strips`` gives the same records on the reset settings, or if a
+first scan of ``strips`` gives the same records on the reset settings, if a
 commit during the traffic of ``closing`` or ``waiting`` misses the place that
-the case is built for (see below). The model also writes intermediate values
-(lines, rows, strips and records per source) to ``build/model/NAME/``, which is
-not part of the repository.
+the case is built for, or if the crack parts of ``split_crack`` or
+``cross_cracks`` do not join as the case is built for (see below). The model
+also writes intermediate values (lines, rows, strips, walks with their pixels
+and records per source) to ``build/model/NAME/``, which is not part of the
+repository.
 
 Files of a case
 ---------------
@@ -59,88 +61,106 @@ Lost records (type 5) never appear in ``expect.hex``.
 Cases
 -----
 
-===============  =====  =========================================================
-Case             Lines  Content
-===============  =====  =========================================================
-``workload``     160    One scan of back-to-back lines with an eccentric edge near
-                        pixel 1000, noise, a chip of 32 lines by 40 pixels that
-                        fills strip 2 and reaches both its open lines, a serpentine
-                        stain that overflows the grower's stack, small chips, a
-                        two-pixel weak spot on the open last line of strip 1, three
-                        cracks and the notch (``PREDICT_K`` = 3).
-``idle``         48     A short scan that the idle timer ends (``IDLE_CYCLES`` =
-                        2048), then 40,000 idle cycles.
-``scans``        292    Eight scans at ``PREDICT_K`` = 1 with ``SCAN_LENGTH`` = 57:
-                        ends by length, by a short line, by a long line, by
-                        ``tuser``, by a ``tuser`` line of the wrong length and by the
-                        idle timer, a step of the edge between wafers, a sloping
-                        edge, the notch, and a gated run of 28 lines that is held
-                        after ``NOTCH_MAX_LENGTH`` = 24 lines and forces a new
-                        acquisition after ``REACQUIRE_LENGTH`` = 26.
-``predict``      384    One scan at ``PREDICT_K`` = 6: lines without an edge before
-                        the first edge, an outlier that restarts the acquisition of
-                        256 lines, a sloping edge, a chip, a crack, the notch and a
-                        gated run of 45 lines that forces a new acquisition
-                        (``REACQUIRE_LENGTH`` written as 0 acts as 41).
-``queue``        64     Many small stains, about 75 records within two strips.
-``saturate``     168    A strip that is one region over the whole window. The idle
-                        gap after its scan closes the next strip after 12 rows, and
-                        the following scan needs the large strip's buffer about 17
-                        slots after it was closed, so the processor cuts it. Then a
-                        scan of 68 lines whose strip 5 holds four bands that each
-                        overflow the stack, finished in about 8,100 of the 11,298
-                        cycles that the 9,250-cycle gap after it leaves.
-``short``        23     Scans of 4 lines back to back (``SCAN_LENGTH`` = 2 acts as
-                        4), scans of 1 to 3 lines ended by a short line, a long
-                        line, ``tuser`` and the idle timer, and two lines of the
-                        wrong length in a row. All of them share one strip.
-``rescan``       68     One scan of 64 lines at ``PREDICT_K`` = 1 with a gated run
-                        of 10 lines without an edge, reported because
-                        ``NOTCH_MIN_DEPTH`` = 0, and a U-shaped stain that
-                        overflows the grower's stack around a separate stain,
-                        then 15,000 idle cycles and a scan of 4 lines. The bench
-                        commits in the idle gap while the closing strip is still
-                        processed.
-``strips``       174    Scans of 33, 65, 6 and 70 lines at ``PREDICT_K`` = 1, the
-                        first three back to back. Chips of about 200 pixels lie in
-                        the 32 lines before the last line of the first two scans.
-                        Stains cross strip boundaries inside a scan with the strong
-                        part above and the weak part below, and the other way
-                        round, and a band runs through a whole strip. The scan of 6
-                        lines has no tracked line, and the idle gap after it closes
-                        its strip after 8 rows. A reflection beyond the edge lies
-                        outside the search window (600 to 1400).
-``hold``         384    One scan at ``PREDICT_K`` = 4 with ``NOTCH_MAX_LENGTH`` =
-                        40 and ``REACQUIRE_LENGTH`` = 110: a chip of 100 lines,
-                        deeper than the gate, over a sloping edge, 116 lines without
-                        an edge that force a new acquisition, and a small chip
-                        after it.
-``closing``      88     A scan of 48 lines at ``PREDICT_K`` = 1 and the next scan
-                        of 40 lines back to back. A commit ten lines before the
-                        end of the first scan sets ``STRONG_LEVEL`` from 40 to 25
-                        and ``NOTCH_MIN_DEPTH`` from 60 to 200, and waits for the
-                        second scan. A stain of grey level 32 lies in the three
-                        closing rows of the first scan, and a notch run of depth
-                        114 ends at its last line, so both are reported only on
-                        the first settings. A region that overflows the stack and
-                        a crack end on the strip line above the second scan's
-                        start.
-``waiting``      80     Two scans of 40 lines (``SCAN_LENGTH`` = 40,
-                        ``IDLE_CYCLES`` = 6000) with a gap of 12,000 cycles. A
-                        commit 2,500 cycles into the gap, after the closing rows
-                        and before the idle close, sets ``CHIP_MIN_PIXELS`` from 4
-                        to 50 and ``CRACK_MIN_LENGTH`` from 6 to 12 while the
-                        strip with the first scan's last eight rows waits. That
-                        strip holds a chip of 13 pixels and a crack of 10 pixels,
-                        which are reported only on the first settings.
-``split_crack``  96     One scan at ``PREDICT_K`` = 1 with ``CRACK_MIN_LENGTH`` =
-                        8 over an edge that stands still. A crack of 14 pixels on
-                        lines 25 to 38 crosses the boundary of strips 0 and 1 with
-                        seven pixels in each, and a crack of the same length lies
-                        on lines 70 to 83 inside strip 2. Only the second is
-                        reported, because a crack record has no open-line flag
-                        and each part of the first is too short.
-===============  =====  =========================================================
+================  =====  =========================================================
+Case              Lines  Content
+================  =====  =========================================================
+``workload``      160    One scan of back-to-back lines with an eccentric edge near
+                         pixel 1000, noise, a chip of 32 lines by 40 pixels that
+                         fills strip 2 and reaches both its open lines, a serpentine
+                         stain that overflows the grower's stack, small chips, a
+                         two-pixel weak spot on the open last line of strip 1, three
+                         cracks and the notch (``PREDICT_K`` = 3).
+``idle``          48     A short scan that the idle timer ends (``IDLE_CYCLES`` =
+                         2048), then 40,000 idle cycles.
+``scans``         292    Eight scans at ``PREDICT_K`` = 1 with ``SCAN_LENGTH`` = 57:
+                         ends by length, by a short line, by a long line, by
+                         ``tuser``, by a ``tuser`` line of the wrong length and by the
+                         idle timer, a step of the edge between wafers, a sloping
+                         edge, the notch, and a gated run of 28 lines that is held
+                         after ``NOTCH_MAX_LENGTH`` = 24 lines and forces a new
+                         acquisition after ``REACQUIRE_LENGTH`` = 26.
+``predict``       384    One scan at ``PREDICT_K`` = 6: lines without an edge before
+                         the first edge, an outlier that restarts the acquisition of
+                         256 lines, a sloping edge, a chip, a crack, the notch and a
+                         gated run of 45 lines that forces a new acquisition
+                         (``REACQUIRE_LENGTH`` written as 0 acts as 41).
+``queue``         64     Many small stains, about 75 records within two strips.
+``saturate``      168    A strip that is one region over the whole window. The idle
+                         gap after its scan closes the next strip after 12 rows, and
+                         the following scan needs the large strip's buffer about 17
+                         slots after it was closed, so the processor cuts it. Then a
+                         scan of 68 lines whose strip 5 holds four bands that each
+                         overflow the stack, finished in about 8,100 of the 11,298
+                         cycles that the 9,250-cycle gap after it leaves.
+``short``         23     Scans of 4 lines back to back (``SCAN_LENGTH`` = 2 acts as
+                         4), scans of 1 to 3 lines ended by a short line, a long
+                         line, ``tuser`` and the idle timer, and two lines of the
+                         wrong length in a row. All of them share one strip.
+``rescan``        68     One scan of 64 lines at ``PREDICT_K`` = 1 with a gated run
+                         of 10 lines without an edge, reported because
+                         ``NOTCH_MIN_DEPTH`` = 0, and a U-shaped stain that
+                         overflows the grower's stack around a separate stain,
+                         then 15,000 idle cycles and a scan of 4 lines. The bench
+                         commits in the idle gap while the closing strip is still
+                         processed.
+``strips``        174    Scans of 33, 65, 6 and 70 lines at ``PREDICT_K`` = 1, the
+                         first three back to back. Chips of about 200 pixels lie in
+                         the 32 lines before the last line of the first two scans.
+                         Stains cross strip boundaries inside a scan with the strong
+                         part above and the weak part below, and the other way
+                         round, and a band runs through a whole strip. The scan of 6
+                         lines has no tracked line, and the idle gap after it closes
+                         its strip after 8 rows. A reflection beyond the edge lies
+                         outside the search window (600 to 1400).
+``hold``          384    One scan at ``PREDICT_K`` = 4 with ``NOTCH_MAX_LENGTH`` =
+                         40 and ``REACQUIRE_LENGTH`` = 110: a chip of 100 lines,
+                         deeper than the gate, over a sloping edge, 116 lines without
+                         an edge that force a new acquisition, and a small chip
+                         after it.
+``closing``       88     A scan of 48 lines at ``PREDICT_K`` = 1 and the next scan
+                         of 40 lines back to back. A commit ten lines before the
+                         end of the first scan sets ``STRONG_LEVEL`` from 40 to 25
+                         and ``NOTCH_MIN_DEPTH`` from 60 to 200, and waits for the
+                         second scan. A stain of grey level 32 lies in the three
+                         closing rows of the first scan, and a notch run of depth
+                         114 ends at its last line, so both are reported only on
+                         the first settings. A region that overflows the stack and
+                         a crack end on the strip line above the second scan's
+                         start.
+``waiting``       80     Two scans of 40 lines (``SCAN_LENGTH`` = 40,
+                         ``IDLE_CYCLES`` = 6000) with a gap of 12,000 cycles. A
+                         commit 2,500 cycles into the gap, after the closing rows
+                         and before the idle close, sets ``CHIP_MIN_PIXELS`` from 4
+                         to 50 and ``CRACK_MIN_LENGTH`` from 6 to 12 while the
+                         strip with the first scan's last eight rows waits. That
+                         strip holds a chip of 13 pixels and a crack of 10 pixels,
+                         which are reported only on the first settings.
+``split_crack``   96     One scan at ``PREDICT_K`` = 1 with ``CRACK_MIN_LENGTH`` =
+                         8 over an edge that stands still. A crack of 14 pixels on
+                         lines 25 to 38 crosses the boundary of strips 0 and 1
+                         with seven pixels in each, and a control crack of the
+                         same length lies on lines 70 to 83 inside strip 2. The
+                         first arrives as two parts, lines 25 to 31 with bit 0.3
+                         and lines 32 to 38 with bit 0.2, which join into one
+                         crack of 14 pixels. The control crack is one record as in
+                         release 1.1.
+``cross_cracks``  96     The scan and edge of ``split_crack`` with other cracks. A
+                         diagonal crack on lines 20 to 68 is walked in parts of
+                         12, 34 and 5 pixels and a leftover of 2 on line 64. The
+                         part in strip 1 runs from its first line to its last and
+                         has both bits set. A V whose point lies on line 31 is
+                         walked down its right arm, through two pixels of line 31
+                         and up its left arm, so it meets the open last line away
+                         from its tip and its end. Three small parts at the point
+                         join it. A crack runs along line 63 for eight pixels
+                         (last-line range 962 + 8) and then into strip 2, where
+                         its part starts with a first-line reach of 2. A crack of
+                         5 pixels ends on line 63 alone, and a control crack of 14
+                         pixels lies on lines 74 to 87. The host keeps cracks of
+                         53, 23, 36 and 14 pixels and drops the short one. Two
+                         single weak pixels at the corners of the crack along line
+                         63 give chip parts without a strong pixel.
+================  =====  =========================================================
 
 Strips take 32 consecutive rows across scans, so the strip boundaries of a case
 follow from its rows alone, and an idle gap of at least ``IDLE_CYCLES`` closes a
@@ -148,6 +168,65 @@ strip early. A region that reaches an open line is reported as a part, whatever
 its size. The chip records of ``hold``, ``workload`` and ``strips`` therefore
 hold parts that the host would join.
 
+From release 1.2 a walk that has a pixel on an open line is also reported as a
+part, with bits 0.3 and 0.2 and its reach on those lines, whatever its length.
+The cases of release 1.1 gain these crack parts:
+
+================  =============  ===========  ===================================
+Case              Flagged parts  New records  After the join
+================  =============  ===========  ===================================
+``workload``      2              2            both dropped (2 and 1 pixels on
+                                              the weak spot of line 63)
+``scans``         5              3            a crack of 7 pixels from parts of
+                                              2 and 5 in scan 2, which release
+                                              1.1 loses, a crack of 45 pixels
+                                              from parts of 7 and 38 in scan 7,
+                                              and one part of 2 dropped
+``saturate``      2              2            both dropped (2 pixels each, in
+                                              the strip that is cut)
+``waiting``       2              2            both dropped (4 and 2 pixels, below
+                                              the second scan's
+                                              ``CRACK_MIN_LENGTH`` of 12)
+``split_crack``   2              2            one crack of 14 pixels
+================  =============  ===========  ===================================
+
+A flagged part of at least ``CRACK_MIN_LENGTH`` pixels was a crack record in
+release 1.1 too and only gains its bits and fields. The new records are the
+shorter parts. Every other record of these cases, and every record of the other
+cases, is the same bit for bit as in release 1.1. ``cross_cracks`` is new in
+release 1.2.
+
+The host joins the parts by the rule in the section "Cracks across strips" of
+Chimborazo-EDC interface. The model applies that rule to the records of a case and prints the cracks
+that the host keeps, each with its parts::
+
+   python3 model/edc_model.py --join tests/cases/split_crack
+
+Add ``--records FILE`` to join the records that a simulation received instead of
+``expect.hex``. The file has the format of ``expect.hex``, and lines that begin
+with ``//`` are skipped. The case folder still gives ``CRACK_MIN_LENGTH`` for
+each scan. ``generate.py`` joins the records of ``split_crack`` and
+``cross_cracks`` in the same way. It fails unless ``split_crack`` gives the two
+parts and the control crack of its table row and nothing else, and unless
+``cross_cracks`` gives exactly one crack over three strips whose middle part
+runs from its strip's first line to its last, one with a part that meets line 31
+away from its tip and its end, one with a part that covers at least five pixels
+of line 63 and goes on in strip 2, the control crack, and the short part as the
+only crack that is dropped.
+
+To compare the records of every case with those of release 1.1, run the
+comparison in ``checks/eco`` on a copy of release 1.1's case folder::
+
+   python3 checks/eco/cases.py --before OLD/tests/cases --after tests/cases \
+       --gains workload scans saturate waiting split_crack
+
+It reads back the 1.2 fields of every flagged crack record, prints the unchanged
+records, the 1.1 records that gained bits and the new records of each case, and
+fails if any other record differs, if a case gains records without being named
+by ``--gains``, or if a named case gains none. ``--selftest`` runs it on a
+temporary copy of the 1.2 folder with one bad edit at a time, each of which must
+fail.
+
 In ``strips`` the first scan gives other records on the reset settings (the
 reset search window takes the reflection as the edge, and ``PREDICT_K`` = 3
 tracks no line of a 33-line scan). ``generate.py`` checks this, so a run in
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index f057f7b..d99603d 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -622,6 +622,36 @@ def case_split_crack():
     return case
 
 
+def case_cross_cracks():
+    case = Case("cross_cracks")
+    case.settings(scan_length=96, predict_k=1, crack_min_length=8)
+
+    # The edge stands still at pixel 1002 as in split_crack, so that the window
+    # base stays at 872 and strip column c lies at inset 130 - c.
+    scene = Scene(96, eccentric(1002.0, 0.0, 96.0), seed=1401)
+
+    # diagonal crack through the whole of strip 1, five lines into strip 2
+    scene.crack((20, 118.0), (68, 70.0))
+
+    # V whose point lies on the open last line of strip 0
+    scene.crack((22, 46.0), (31.5, 36.5))
+    scene.crack((31.5, 36.5), (22, 27.0))
+
+    # crack along the open last line of strip 1 for eight pixels, then into strip 2
+    scene.crack((54, 50.0), (63, 41.0))
+    scene.crack((63, 41.0), (63, 33.0))
+    scene.crack((63, 33.0), (72, 24.0))
+
+    # short crack that ends on the open last line of strip 1
+    scene.crack((59, 100.0), (63, 100.0))
+
+    # control crack inside strip 2
+    scene.crack((74, 110.0), (87, 110.0))
+    case.scan(scene, tuser=True)
+    case.idle(4000)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "idle": case_idle,
@@ -636,6 +666,7 @@ CASES = {
     "closing": case_closing,
     "waiting": case_waiting,
     "split_crack": case_split_crack,
+    "cross_cracks": case_cross_cracks,
 }
 
 
@@ -650,6 +681,9 @@ RESET_CASES = ("strips",)
 COMMIT_CASES = {"closing": "scan", "waiting": "strip"}
 MARK_CASES = ("closing",)
 
+# cases whose crack parts must join as the case is built for
+JOIN_CASES = ("split_crack", "cross_cracks")
+
 # cycles from a row's slot end until it has left the classifier, with margin
 ROW_LATENCY = 256
 
@@ -749,6 +783,70 @@ def check_marks(result):
     return ("no %s on the line above a scan start" % " or ".join(missing)) if missing else None
 
 
+def part_shape(part):
+    return (part["line"], part["end_line"], part["length"], part["open_first"], part["open_last"])
+
+
+def check_split(cracks):
+    """One crack of two parts across the boundary, and the control crack whole."""
+    kept = sorted(tuple(part_shape(part) for part in crack["parts"])
+                  for crack in cracks if crack["kept"])
+    dropped = [crack for crack in cracks if not crack["kept"]]
+    expected = [((25, 31, 7, 0, 1), (32, 38, 7, 1, 0)), ((70, 83, 14, 0, 0),)]
+    if kept != expected or dropped:
+        return "kept %s and dropped %d crack(s), expected %s" % (kept, len(dropped), expected)
+    return None
+
+
+def check_cross(cracks):
+    """Find each crack of the case in the joined list.
+
+    The scan starts on line 0 and has no scan start inside a strip, so line l is
+    strip line l mod 32 of strip l div 32.
+    """
+    kept = [crack for crack in cracks if crack["kept"]]
+    dropped = [crack for crack in cracks if not crack["kept"]]
+    problems = []
+
+    # crack over three strips whose middle part reaches both open lines
+    def crosses_two(crack):
+        strips = {part["line"] // 32 for part in crack["parts"]}
+        return len(strips) == 3 and any(
+            part["open_first"] and part["open_last"] and part["line"] % 32 == 0
+            and part["end_line"] % 32 == 31 for part in crack["parts"])
+
+    # part that meets the open last line between its tip and its end
+    def meets_last(crack):
+        return any(part["open_last"] and not part["open_first"] and part["line"] % 32 != 31
+                   and part["end_line"] % 32 != 31 for part in crack["parts"])
+
+    # part that runs along the open last line and goes on in the next strip
+    def runs_along(crack):
+        return (any(part["open_last"] and part["last_span"] >= 4 for part in crack["parts"])
+                and any(part["open_first"] for part in crack["parts"]))
+
+    for what, test in (("crack over three strips", crosses_two),
+                       ("crack that meets the last line away from its tip and end", meets_last),
+                       ("crack along the last line", runs_along)):
+        found = sum(1 for crack in kept if test(crack))
+        if found != 1:
+            problems.append("%s: %d kept, expected 1" % (what, found))
+
+    # control crack, and the short part that the host drops
+    control = [crack for crack in kept if len(crack["parts"]) == 1
+               and part_shape(crack["parts"][0]) == (74, 87, 14, 0, 0)]
+    if len(control) != 1:
+        problems.append("no control crack of 14 pixels on lines 74 to 87")
+    short = [crack for crack in dropped if [part_shape(part) for part in crack["parts"]]
+             == [(59, 63, 5, 0, 1)]]
+    if len(short) != 1 or len(dropped) != 1:
+        problems.append("%d crack(s) dropped, expected only the short part on lines 59 to 63"
+                        % len(dropped))
+    if len(kept) != 4:
+        problems.append("%d crack(s) kept, expected 4" % len(kept))
+    return "; ".join(problems) if problems else None
+
+
 def main():
     parser = argparse.ArgumentParser(description="Chimborazo-EDC test case generator")
     parser.add_argument("names", nargs="*", help="cases to make (default all)")
@@ -804,13 +902,24 @@ def main():
             if problem:
                 failures.append("%s: %s" % (name, problem))
 
+        # check that the crack parts join as the case is built for
+        if name in JOIN_CASES:
+            cracks = edc_model.join_case(folder)
+            problem = (check_split if name == "split_crack" else check_cross)(cracks)
+            if problem:
+                failures.append("%s: %s" % (name, problem))
+            else:
+                report("%s: %d crack(s) kept after the join, %d dropped, as built" % (
+                    name, sum(1 for crack in cracks if crack["kept"]),
+                    sum(1 for crack in cracks if not crack["kept"])))
+
     # print the case table
-    report("%-10s %6s %6s %6s %6s  %s" % ("case", "lines", "good", "scans", "strips", "records"))
+    report("%-12s %6s %6s %6s %6s  %s" % ("case", "lines", "good", "scans", "strips", "records"))
     total = 0
     for name, result in summary:
         counts = ", ".join("%s %d" % (TYPE_NAMES[kind], result["counts"][kind])
                            for kind in sorted(result["counts"]))
-        report("%-10s %6d %6d %6d %6d  %s" % (name, result["lines"], result["good"], result["scans"],
+        report("%-12s %6d %6d %6d %6d  %s" % (name, result["lines"], result["good"], result["scans"],
                                              len(result["strips"]), counts))
         total += result["lines"]
     report("%d lines in all" % total)
