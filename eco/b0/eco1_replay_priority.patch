--- a/rtl/hlu_bank_arbiter.sv
+++ b/rtl/hlu_bank_arbiter.sv
@@ -4,6 +4,7 @@
   input  logic                                clk,
   input  logic                                rst,
   input  logic [NUM_LANES-1:0]                request,
+  input  logic [NUM_LANES-1:0]                flagged,
   input  logic [NUM_LANES-1:0][NUM_LANES-1:0] row_equal,
   input  logic [NUM_LANES-1:0][ROW_W-1:0]     row,
   input  logic                                reserved,
@@ -38,6 +39,7 @@
   hlu_bank_candidates u_candidates (
     .request   (request),
     .open      (open),
+    .flagged   (flagged),
     .candidate (candidate)
   );
 
--- a/rtl/hlu_bank_candidates.sv
+++ b/rtl/hlu_bank_candidates.sv
@@ -4,9 +4,16 @@
 (
   input  logic [NUM_LANES-1:0] request,
   input  logic                 open,
+  input  logic [NUM_LANES-1:0] flagged,
   output logic [NUM_LANES-1:0] candidate
 );
 
-  assign candidate = request & {NUM_LANES{open}};
+  logic [NUM_LANES-1:0] live;
+  logic [NUM_LANES-1:0] live_flagged;
+
+  // flagged requesters win over the others
+  assign live = request & {NUM_LANES{open}};
+  assign live_flagged = live & flagged;
+  assign candidate = |live_flagged ? live_flagged : live;
 
 endmodule
--- a/rtl/hlu_lookup_core.sv
+++ b/rtl/hlu_lookup_core.sv
@@ -57,6 +57,7 @@
   logic [NUM_LANES-1:0]                  lost_b;
   logic [NUM_LANES-1:0]                  lost_a_q;
   logic [NUM_LANES-1:0]                  lost_b_q;
+  logic [NUM_LANES-1:0]                  flagged;
 
   logic [NUM_LANES-1:0][NUM_LANES-1:0]   equal_a;
   logic [NUM_LANES-1:0][NUM_LANES-1:0]   equal_b;
@@ -126,6 +127,7 @@
       .clk        (clk),
       .rst        (rst),
       .request    (request[bank]),
+      .flagged    (flagged),
       .row_equal  (bank < HALF_BANKS ? equal_a : equal_b),
       .row        (bank < HALF_BANKS ? row_a : row_b),
       .reserved   (reserved[bank]),
@@ -156,6 +158,17 @@
     end
   end
 
+  // lanes replayed in each of their last two passes
+  hlu_replay_flags u_flags (
+    .clk     (clk),
+    .rst     (rst),
+    .won_a   (won_a),
+    .won_b   (won_b),
+    .lost_a  (lost_a),
+    .lost_b  (lost_b),
+    .flagged (flagged)
+  );
+
   // lane done and port status at E3
   always_ff @(posedge clk) begin
     if (rst) begin
--- /dev/null
+++ b/rtl/hlu_replay_flags.sv
@@ -0,0 +1,35 @@
+module hlu_replay_flags
+  import hlu_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 rst,
+  input  logic [NUM_LANES-1:0] won_a,
+  input  logic [NUM_LANES-1:0] won_b,
+  input  logic [NUM_LANES-1:0] lost_a,
+  input  logic [NUM_LANES-1:0] lost_b,
+  output logic [NUM_LANES-1:0] flagged
+);
+
+  logic [NUM_LANES-1:0] lost;
+  logic [NUM_LANES-1:0] requested;
+  logic [NUM_LANES-1:0] replayed;
+
+  // a pass is a cycle in which the lane requests at least one bank
+  assign lost = lost_a | lost_b;
+  assign requested = lost | won_a | won_b;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      replayed <= '0;
+      flagged <= '0;
+    end else begin
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        if (requested[lane]) begin
+          replayed[lane] <= lost[lane];
+          flagged[lane] <= lost[lane] & replayed[lane];
+        end
+      end
+    end
+  end
+
+endmodule
