diff --git a/model/edc_model.py b/model/edc_model.py
index 333dd0b..13109cb 100644
--- a/model/edc_model.py
+++ b/model/edc_model.py
@@ -204,6 +204,7 @@ class Record:
         self.beat0 = (kind << 60) | ((scan & 0xFFF) << 48) | beat0
         self.beat1 = beat1
         self.source = SOURCE_OF_TYPE[kind]
+        self.columns = None
 
     def hex(self):
         return "%016x%016x" % (self.beat1, self.beat0)
@@ -247,13 +248,20 @@ def chip_record(scan, first, region, time):
               ("strong", region["strong"]), ("overflow", region["flagged"]),
               ("smallest", region["smallest"]), ("largest", region["largest"]),
               ("depth", region["depth"]), ("first_columns", "%d-%d" % region["first_columns"]),
-              ("last_columns", "%d-%d" % region["last_columns"])]
-    return Record(REC_CHIP, scan, time, fields,
-                  ((first & 0xFFFFF) << 28) | (region["count"] << 22)
-                  | ((region["pixels"] & 0x3FFF) << 8) | flags,
-                  (region["smallest"] << 53) | (region["largest"] << 42) | (region["depth"] << 32)
-                  | (region["first_columns"][0] << 24) | (region["first_columns"][1] << 16)
-                  | (region["last_columns"][0] << 8) | region["last_columns"][1])
+              ("last_columns", "%d-%d" % region["last_columns"]),
+              ("first_range", "%d-%d" % region["first_range"]),
+              ("last_range", "%d-%d" % region["last_range"])]
+    record = Record(REC_CHIP, scan, time, fields,
+                    ((first & 0xFFFFF) << 28) | (region["count"] << 22)
+                    | ((region["pixels"] & 0x3FFF) << 8) | flags,
+                    (region["smallest"] << 53) | (region["largest"] << 42) | (region["depth"] << 32)
+                    | (region["first_range"][0] << 24) | (region["first_range"][1] << 16)
+                    | (region["last_range"][0] << 8) | region["last_range"][1])
+
+    # keep release 2.0's column fields, so that its join can be checked on a case
+    record.columns = ((region["first_columns"][0] << 24) | (region["first_columns"][1] << 16)
+                      | (region["last_columns"][0] << 8) | region["last_columns"][1])
+    return record
 
 
 def crack_record(scan, tip_line, tip_index, strength, orientation, end_line, end_index, length,
@@ -956,6 +964,12 @@ class StripProcessor:
             raise ModelError("chip depth %d outside 10 bits" % depth)
         if region["pixels"] >= (1 << 14):
             raise ModelError("chip of %d pixels outside 14 bits" % region["pixels"])
+
+        # range fields: low eight bits of the radial index on the first and last line
+        for name in ("first", "last"):
+            base = strip.bases[region[name]]
+            low, high = region[name + "_columns"]
+            region[name + "_range"] = ((base + low) & 0xFF, (base + high) & 0xFF)
         scan, first = strip.place(region["first"])
         return chip_record(scan, first, region, strip.handover + self.cycles)
 
@@ -1150,6 +1164,98 @@ def join_case(case, path=None):
     return join_cracks(records, crack_minimums(case))
 
 
+# Chip parts joined by the host
+
+def chip_part(beat0, beat1):
+    return {"scan": (beat0 >> 48) & 0xFFF, "line": (beat0 >> 28) & 0xFFFFF,
+            "count": (beat0 >> 22) & 0x3F, "pixels": (beat0 >> 8) & 0x3FFF,
+            "open_last": (beat0 >> 3) & 1, "open_first": (beat0 >> 2) & 1,
+            "strong": (beat0 >> 1) & 1, "overflow": beat0 & 1,
+            "smallest": (beat1 >> 53) & 0x7FF, "largest": (beat1 >> 42) & 0x7FF,
+            "depth": (beat1 >> 32) & 0x3FF,
+            "fields": ((beat1 >> 24) & 0xFF, (beat1 >> 16) & 0xFF, (beat1 >> 8) & 0xFF, beat1 & 0xFF)}
+
+
+def chip_ranges(part, release="2.1"):
+    """Ranges of a part on its first and on its last line.
+
+    Release 2.0's fields are columns and are compared as they stand. A 2.1 field is
+    the low byte of a radial index, taken from the part's smallest index upwards,
+    unless the part spans 256 indices or more, when its whole span stands in.
+    """
+    fields = part["fields"]
+    if release == "2.0":
+        return (fields[0], fields[1]), (fields[2], fields[3])
+    low = part["smallest"]
+    if part["largest"] - low >= 256:
+        span = (low, part["largest"])
+        return span, span
+    index = [low + ((field - low) & 0xFF) for field in fields]
+    return (index[0], index[1]), (index[2], index[3])
+
+
+def chips_touch(upper, lower, release="2.1"):
+    """Whether chip part upper (open last line) joins part lower (open first line)."""
+    if not (upper["open_last"] and lower["open_first"] and upper["scan"] == lower["scan"]):
+        return False
+    if lower["line"] != upper["line"] + upper["count"]:
+        return False
+    a1, a2 = chip_ranges(upper, release)[1]
+    b1, b2 = chip_ranges(lower, release)[0]
+    return b1 <= a2 + 1 and a1 <= b2 + 1
+
+
+def chip_minimums(case):
+    """CHIP_MIN_PIXELS committed for each scan of a case."""
+    committed = read_config(os.path.join(case, "config.hex"))
+    items = read_beats(os.path.join(case, "beats.hex"))
+    scans = sequence_lines(items, committed, [])[1]
+    return {scan.number: scan.settings.chip_min_pixels for scan in scans}
+
+
+def join_chips(records, minimums, release="2.1"):
+    """Group chip records into chips and decide which the host keeps."""
+    parts = [chip_part(*record) for record in records if record[0] >> 60 == REC_CHIP]
+    owner = list(range(len(parts)))
+
+    def root(number):
+        while owner[number] != number:
+            owner[number] = owner[owner[number]]
+            number = owner[number]
+        return number
+
+    for upper_number, upper in enumerate(parts):
+        for lower_number, lower in enumerate(parts):
+            if chips_touch(upper, lower, release):
+                owner[root(upper_number)] = root(lower_number)
+
+    groups = {}
+    for number in range(len(parts)):
+        groups.setdefault(root(number), []).append(parts[number])
+    chips = []
+    for members in sorted(groups.values(), key=lambda members: parts.index(members[0])):
+        scan = members[0]["scan"]
+        if scan not in minimums:
+            raise ModelError("chip record of scan %d, which the case does not have" % scan)
+        pixels = sum(part["pixels"] for part in members)
+        strong = any(part["strong"] for part in members)
+        minimum = minimums[scan]
+        chips.append({"scan": scan, "parts": members, "pixels": pixels, "strong": int(strong),
+                      "line": min(part["line"] for part in members),
+                      "end_line": max(part["line"] + part["count"] - 1 for part in members),
+                      "smallest": min(part["smallest"] for part in members),
+                      "largest": max(part["largest"] for part in members),
+                      "depth": max(part["depth"] for part in members),
+                      "overflow": int(any(part["overflow"] for part in members)),
+                      "kept": strong and pixels >= minimum, "minimum": minimum})
+    return chips
+
+
+def join_chip_case(case, path=None, release="2.1"):
+    records = read_records(path or os.path.join(case, "expect.hex"))
+    return join_chips(records, chip_minimums(case), release)
+
+
 def part_text(part):
     text = "line %d index %d to line %d index %d, %d pixels, strength %d" % (
         part["line"], part["index"], part["end_line"], part["end_index"], part["length"],
@@ -1172,6 +1278,22 @@ def print_join(cracks):
     print("join: %d crack(s) kept, %d dropped" % (len(kept), len(cracks) - len(kept)))
 
 
+def print_chip_join(chips):
+    kept = [chip for chip in chips if chip["kept"]]
+    for chip in chips:
+        print("join: scan %d %s chip of %d pixels on lines %d to %d from %d part(s), "
+              "radial index %d to %d%s (minimum %d)" % (
+                  chip["scan"], "kept" if chip["kept"] else "dropped", chip["pixels"], chip["line"],
+                  chip["end_line"], len(chip["parts"]), chip["smallest"], chip["largest"],
+                  ", strong" if chip["strong"] else "", chip["minimum"]))
+        for part in chip["parts"]:
+            first, last = chip_ranges(part)
+            print("join:   lines %d to %d, %d pixels, first line %d-%d, last line %d-%d" % (
+                part["line"], part["line"] + part["count"] - 1, part["pixels"], first[0], first[1],
+                last[0], last[1]))
+    print("join: %d chip(s) kept, %d dropped" % (len(kept), len(chips) - len(kept)))
+
+
 # Dumps
 
 def write_dumps(folder, committed, lines, rows, row_bytes, strength, orientation, centre,
@@ -1471,7 +1593,7 @@ def main():
     parser.add_argument("--no-dump", action="store_true", help="write no dumps")
     parser.add_argument("--responses", action="store_true", help="also dump Rxx, Rxy and Ryy")
     parser.add_argument("--join", action="store_true",
-                        help="join the crack records of the case instead of running it")
+                        help="join the crack and chip records of the case instead of running it")
     parser.add_argument("--records", help="with --join, a file of received records in the "
                         "format of expect.hex (default the case's expect.hex)")
     arguments = parser.parse_args()
@@ -1481,6 +1603,7 @@ def main():
             parser.error("--records needs --join")
         try:
             print_join(join_case(arguments.case, arguments.records))
+            print_chip_join(join_chip_case(arguments.case, arguments.records))
         except (ModelError, OSError) as error:
             print("model: error: %s" % error, file=sys.stderr)
             return 1
