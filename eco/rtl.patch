diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -44,8 +44,8 @@
   localparam logic [7:0] ADDR_LINE_ERRORS    = 8'h24;
   localparam logic [7:0] ADDR_SATURATED      = 8'h25;
 
-  // Release 2.0: revision 8'h20, 7:4 the all-layer release and 3:0 the change in metal
-  localparam logic [7:0]  REVISION = 8'h20;
+  // Release 2.1: revision 8'h21, 7:4 the all-layer release and 3:0 the change in metal
+  localparam logic [7:0]  REVISION = 8'h21;
 
   logic [7:0]   revision;
 
diff -ru a/rtl/region_grower.sv b/rtl/region_grower.sv
--- a/rtl/region_grower.sv
+++ b/rtl/region_grower.sv
@@ -21,6 +21,7 @@
   output logic [4:0]  table_line,
   input  logic [8:0]  table_base,
   input  logic [9:0]  table_offset,
+  input  logic [4:0]  table_at,
   output logic [4:0]  line_first,
   output logic [4:0]  line_last,
   output logic [7:0]  col_first,
@@ -30,10 +31,10 @@
   output logic [10:0] radial_max,
   output logic [10:0] depth,
   output logic        has_strong,
-  output logic [7:0]  first_low,
-  output logic [7:0]  first_high,
-  output logic [7:0]  last_low,
-  output logic [7:0]  last_high
+  output logic [7:0]  first_low_index,
+  output logic [7:0]  first_high_index,
+  output logic [7:0]  last_low_index,
+  output logic [7:0]  last_high_index
 );
 
   // neighbours found in the third cycle
@@ -98,6 +99,16 @@
   logic [7:0]  read_high;
   logic [4:0]  first_line;
   logic [4:0]  last_line;
+  logic [7:0]  first_low;
+  logic [7:0]  first_high;
+  logic [7:0]  last_low;
+  logic [7:0]  last_high;
+  logic        base_first_hit;
+  logic        base_last_hit;
+  logic        base_first_load;
+  logic        base_last_load;
+  logic [5:0]  base_first;
+  logic [5:0]  base_last;
   logic        look_valid;
   logic [8:0]  look_base;
   logic [9:0]  look_offset;
@@ -426,6 +437,33 @@
   // Look up one row a cycle in the line table, which answers two cycles later
   assign table_line = row_line[0];
 
+  // Keep the window bases of the first and the last line
+  //
+  // A row's line is in the table's address register (table_at) one cycle after the row
+  // is compared, when the first and last lines already include it. Its base reaches
+  // look_base two cycles after that.
+  always_ff @(posedge clk) begin
+    base_first_hit  <= fetch_valid & (table_at == first_line);
+    base_last_hit   <= fetch_valid & (table_at == last_line);
+    base_first_load <= base_first_hit;
+    base_last_load  <= base_last_hit;
+  end
+
+  always_ff @(posedge clk) begin
+    if (base_first_load) begin
+      base_first <= look_base[5:0];
+    end
+    if (base_last_load) begin
+      base_last <= look_base[5:0];
+    end
+  end
+
+  // Give the ranges on the first and last lines as radial indices, modulo 256
+  assign first_low_index  = {base_first + first_low[7:2], first_low[1:0]};
+  assign first_high_index = {base_first + first_high[7:2], first_high[1:0]};
+  assign last_low_index   = {base_last + last_low[7:2], last_low[1:0]};
+  assign last_high_index  = {base_last + last_high[7:2], last_high[1:0]};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fetch_valid <= 1'b0;
diff -ru a/rtl/strip_proc.sv b/rtl/strip_proc.sv
--- a/rtl/strip_proc.sv
+++ b/rtl/strip_proc.sv
@@ -1047,6 +1047,7 @@
     .table_line   (grow_table_line),
     .table_base   (table_base),
     .table_offset (table_offset),
+    .table_at     (table_index[4:0]),
     .line_first   (grow_line_first),
     .line_last    (grow_line_last),
     .col_first    (grow_col_first),
@@ -1056,10 +1057,10 @@
     .radial_max   (grow_radial_max),
     .depth        (grow_depth),
     .has_strong   (grow_strong),
-    .first_low    (grow_first_low),
-    .first_high   (grow_first_high),
-    .last_low     (grow_last_low),
-    .last_high    (grow_last_high)
+    .first_low_index  (grow_first_low),
+    .first_high_index (grow_first_high),
+    .last_low_index   (grow_last_low),
+    .last_high_index  (grow_last_high)
   );
 
   // Crack follower
