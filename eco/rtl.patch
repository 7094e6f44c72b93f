diff --git a/rtl/crack_follower.sv b/rtl/crack_follower.sv
index 59eb8be..7f51f7b 100644
--- a/rtl/crack_follower.sv
+++ b/rtl/crack_follower.sv
@@ -14,6 +14,8 @@ module crack_follower (
   input  logic [7:0]  step_col,
   input  logic [63:0] nbr_byte,
   input  logic [7:0]  nbr_inside,
+  input  logic        open_first,
+  input  logic        open_last,
   output logic        next_valid,
   output logic [4:0]  next_line,
   output logic [7:0]  next_col,
@@ -23,7 +25,12 @@ module crack_follower (
   output logic [7:0]  end_col,
   output logic [13:0] length,
   output logic [2:0]  strength,
-  output logic [2:0]  orient
+  output logic [2:0]  orient,
+  output logic        reach_first,
+  output logic        reach_last,
+  output logic [7:0]  first_high,
+  output logic [7:0]  last_low,
+  output logic [7:0]  last_high
 );
 
   logic [7:0]  candidate;
@@ -33,6 +40,8 @@ module crack_follower (
   logic [7:0]  chosen;
   logic [2:0]  chosen_level;
   logic [13:0] length_next;
+  logic        end_first;
+  logic        end_last;
 
   // Find the ridge neighbours in the third cycle
   always_comb begin
@@ -114,4 +123,37 @@ module crack_follower (
     length_next <= length + 14'd1;
   end
 
+  // Follow the walk on the open lines, one cycle behind its end
+  //
+  // A length of 1 means that the end still holds the tip, so the walk starts over there.
+  // Only line 31 can be an open last line, because a strip closed early has none.
+  assign end_first = open_first && (end_line == 5'd0);
+  assign end_last  = open_last && (end_line == 5'd31);
+
+  always_ff @(posedge clk) begin
+    if (length == 14'd1) begin
+      reach_first <= end_first;
+      reach_last  <= end_last;
+      first_high  <= end_col;
+      last_low    <= end_col;
+      last_high   <= end_col;
+    end else begin
+      if (end_first) begin
+        reach_first <= 1'b1;
+        if (!reach_first || end_col > first_high) begin
+          first_high <= end_col;
+        end
+      end
+      if (end_last) begin
+        reach_last <= 1'b1;
+        if (!reach_last || end_col < last_low) begin
+          last_low <= end_col;
+        end
+        if (!reach_last || end_col > last_high) begin
+          last_high <= end_col;
+        end
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 99dc4a1..3f7313e 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -44,7 +44,7 @@ module reg_file
   localparam logic [7:0] ADDR_LINE_ERRORS    = 8'h24;
   localparam logic [7:0] ADDR_SATURATED      = 8'h25;
 
-  localparam logic [31:0] ID_VALUE = 32'h4544_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4544_4302;
 
   logic         req_q;
   logic         req_prev;
diff --git a/rtl/strip_proc.sv b/rtl/strip_proc.sv
index 973c99f..4302327 100644
--- a/rtl/strip_proc.sv
+++ b/rtl/strip_proc.sv
@@ -291,6 +291,15 @@ module strip_proc
   logic         crack_wanted;
   logic [2:0]   walk_strength;
   logic [2:0]   walk_orient;
+  logic         walk_reach_first;
+  logic         walk_reach_last;
+  logic [7:0]   walk_first_high;
+  logic [7:0]   walk_last_low;
+  logic [7:0]   walk_last_high;
+  logic [7:0]   first_reach;
+  logic [8:0]   last_base;
+  logic [7:0]   last_span;
+  logic [7:0]   crack_limit;
 
   // records
   logic         record_valid;
@@ -523,7 +532,14 @@ module strip_proc
 
   // Report a region or a walk at once when the record register is free
   assign chip_done    = (state == ST_CHIP_WAIT) & ~grow_busy & ~map_busy;
-  assign crack_wanted = walk_length >= 14'(crack_length);
+  assign crack_wanted = walk_length >= 14'(crack_limit);
+
+  // Drop the length limit for a walk that reaches an open line, a cycle after the
+  // follower sees it. A walk is judged at the end of its last step, four cycles after
+  // that step took its end, so the limit is in place by then.
+  always_ff @(posedge gclk) begin
+    crack_limit <= (walk_reach_first || walk_reach_last) ? 8'd0 : crack_length;
+  end
 
   // Judge the region a cycle late, which is safe because its bounds and count
   // settle at least two cycles before the grower goes idle
@@ -1064,6 +1080,8 @@ module strip_proc
     .step_col       (step_col),
     .nbr_byte       (nbr_byte),
     .nbr_inside     (nbr_inside),
+    .open_first     (open_first),
+    .open_last      (open_last),
     .next_valid     (walk_next_valid),
     .next_line      (walk_next_line),
     .next_col       (walk_next_col),
@@ -1073,7 +1091,12 @@ module strip_proc
     .end_col        (walk_end_col),
     .length         (walk_length),
     .strength       (walk_strength),
-    .orient         (walk_orient)
+    .orient         (walk_orient),
+    .reach_first    (walk_reach_first),
+    .reach_last     (walk_reach_last),
+    .first_high     (walk_first_high),
+    .last_low       (walk_last_low),
+    .last_high      (walk_last_high)
   );
 
   // Look up the base of every walk pixel, the first one being the tip
@@ -1172,6 +1195,11 @@ module strip_proc
     chip_record[71:64]   = grow_last_high;
   end
 
+  // Give a walk's reach on the open lines, the last line's as radial indices
+  assign first_reach = walk_first_high - walk_tip_col;
+  assign last_base   = line_table[{proc_strip, 5'd31}][18:10];
+  assign last_span   = walk_last_high - walk_last_low;
+
   always_comb begin
     crack_record          = '0;
     crack_record[63:60]   = REC_CRACK;
@@ -1183,6 +1211,15 @@ module strip_proc
     crack_record[127:108] = end_mapped;
     crack_record[107:97]  = {end_base, 2'b00} + 11'(walk_end_col);
     crack_record[96:84]   = walk_length[12:0];
+    if (walk_reach_first) begin
+      crack_record[10:4]  = first_reach[7] ? 7'h7f : first_reach[6:0];
+      crack_record[2]     = 1'b1;
+    end
+    if (walk_reach_last) begin
+      crack_record[82:72] = {last_base, 2'b00} + 11'(walk_last_low);
+      crack_record[71:64] = last_span;
+      crack_record[3]     = 1'b1;
+    end
   end
 
   always_comb begin
