--- a/rtl/hlu_tid_match.sv
+++ b/rtl/hlu_tid_match.sv
@@ -4,9 +4,11 @@
 (
   input  logic [TID_W-1:0] lane_table,
   input  logic [TID_W-1:0] stored_table,
+  input  logic lane_wildcard,
   output logic equal
 );
 
-  assign equal = &(lane_table ~^ stored_table);
+  // an all-ones lane table ID matches a stored entry of any table
+  assign equal = lane_wildcard | &(lane_table ~^ stored_table);
 
 endmodule
--- a/rtl/hlu_way_match.sv
+++ b/rtl/hlu_way_match.sv
@@ -3,6 +3,7 @@
   import hlu_pkg::*;
 (
   input  logic [KEY_W-1:0] lane_key,
+  input  logic lane_wildcard,
   input  logic [KEY_W-1:0] stored_key,
   input  logic stored_valid,
   input  logic [KEY_W/8:0] check_pass,
@@ -21,6 +22,7 @@
   hlu_tid_match u_table (
     .lane_table(lane_key[KEY_W-1:TUPLE_W]),
     .stored_table(stored_key[KEY_W-1:TUPLE_W]),
+    .lane_wildcard(lane_wildcard),
     .equal(table_equal)
   );
 
--- a/rtl/hlu_bank.sv
+++ b/rtl/hlu_bank.sv
@@ -171,6 +171,7 @@
   for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
     logic key_clk;
     logic [KEY_W-1:0] key_q;
+    logic table_wildcard;
     logic [NUM_WAYS-1:0] match;
 
     hlu_icg u_key_icg (
@@ -185,9 +186,13 @@
       key_q <= key_lane[KEY_W*i +: KEY_W];
     end
 
+    // one table-ID wildcard per lane, shared by its four ways
+    assign table_wildcard = &key_q[KEY_W-1:TUPLE_W];
+
     for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
       hlu_way_match u_match (
         .lane_key(key_q),
+        .lane_wildcard(table_wildcard),
         .stored_key(key_data[w][KEY_W-1:0]),
         .stored_valid(key_data[w][VALID_BIT]),
         .check_pass(check_pass[w]),
