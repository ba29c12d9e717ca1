Release 1.1 RTL: link fault exclusion and version 2

--- a/rtl/fcu_pkg.sv
+++ b/rtl/fcu_pkg.sv
@@ -49,7 +49,7 @@
   localparam logic [15:0] ADDR_ERROR_COUNT = 16'h00A0;
   localparam logic [15:0] ADDR_BITMAP = 16'h0100;
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [15:0] ID_CODE = 16'h4643;
   localparam logic [15:0] AGE_INTERVAL_RESET = 16'h0400;
 
--- a/rtl/tile/fcu_cell_receive.sv
+++ b/rtl/tile/fcu_cell_receive.sv
@@ -11,6 +11,7 @@
   output logic [NUM_LINKS-1:0][NUM_BASES-1:0]           base_hit,
   output logic [NUM_LINKS-1:0][2*GROUPS_PER_BASE-1:0]   codes,
   output logic [NUM_LINKS-1:0][NUM_PRIOS-1:0]           peer_congested,
+  output logic [NUM_LINKS-1:0]                          fault,
   output logic [COUNT_W-1:0]                            st_rx_error
 );
 
@@ -27,7 +28,8 @@
       .base_hit       (base_hit[l]),
       .codes          (codes[l]),
       .peer_congested (peer_congested[l]),
-      .error          (error[l])
+      .error          (error[l]),
+      .fault          (fault[l])
     );
   end
 
--- a/rtl/tile/fcu_lookup.sv
+++ b/rtl/tile/fcu_lookup.sv
@@ -11,6 +11,7 @@
   input  logic [NUM_LINKS-1:0][NUM_GROUPS-1:0] reachable,
   input  logic [STATUS_W-1:0]                  level,
   input  logic [NUM_LINKS-1:0][NUM_PRIOS-1:0]  peer_congested,
+  input  logic [NUM_LINKS-1:0]                 fault,
   output logic [NUM_LOOKUPS-1:0]               lk_rsp_valid,
   output logic [NUM_LOOKUPS-1:0][NUM_LINKS-1:0] lk_rsp_mask
 );
@@ -50,7 +51,8 @@
           bits[p] <= request_valid[p]
                   && row[request_group[p]]
                   && !level[2*(NUM_PRIOS*l + int'(request_prio[p])) + 1]
-                  && !peer_congested[l][request_prio[p]];
+                  && !peer_congested[l][request_prio[p]]
+                  && !fault[l];
         end
       end
     end
--- a/rtl/tile/fcu_rx_link.sv
+++ b/rtl/tile/fcu_rx_link.sv
@@ -11,7 +11,8 @@
   output logic [NUM_BASES-1:0]         base_hit,
   output logic [2*GROUPS_PER_BASE-1:0] codes,
   output logic [NUM_PRIOS-1:0]         peer_congested,
-  output logic                         error
+  output logic                         error,
+  output logic                         fault
 );
 
   logic              beat_valid;
@@ -29,6 +30,8 @@
   logic              type_flow;
   logic              type_reach;
   logic              check_match;
+  logic              framing;
+  logic              framing_error;
 
   // Input registers
   always_ff @(posedge clk) begin
@@ -51,6 +54,11 @@
   assign type_reach = beat[31:28] == TYPE_REACH;
   assign check_match = beat[BEAT_W-1:8] == fold_check(check, beat[7:0]);
 
+  // Stray beat, new start inside an open cell, or unknown type
+  assign framing = (beat_valid && !beat_sop && !open)
+                || (first && open)
+                || (first && !type_flow && !type_reach);
+
   // Cell framing
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -79,6 +87,7 @@
       codes <= '0;
       summary_write <= 1'b0;
       error <= 1'b0;
+      framing_error <= 1'b0;
     end else begin
       for (int b = 0; b < NUM_BASES; b++) begin
         base_hit[b] <= middle && reach_cell && int'(beat[31:29]) == b;
@@ -86,11 +95,21 @@
       codes <= beat[2*GROUPS_PER_BASE-1:0];
       summary_write <= final_beat && flow_cell && check_match;
 
-      // Flag a stray beat, an abandoned cell, an unknown type or a failed check
-      error <= (beat_valid && !beat_sop && !open)
-            || (first && open)
-            || (first && !type_flow && !type_reach)
-            || (final_beat && flow_cell && !check_match);
+      // Count a framing error or a failed check
+      error <= framing || (final_beat && flow_cell && !check_match);
+      framing_error <= framing;
+    end
+  end
+
+  // Fault flag, set by a framing error and cleared by a flow-status cell whose check matches
+  // The set takes precedence, although the two come from different beats and never meet.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fault <= 1'b0;
+    end else if (framing_error) begin
+      fault <= 1'b1;
+    end else if (summary_write) begin
+      fault <= 1'b0;
     end
   end
 
--- a/rtl/tile/fcu_tile.sv
+++ b/rtl/tile/fcu_tile.sv
@@ -40,6 +40,7 @@
   logic [NUM_LINKS-1:0][NUM_BASES-1:0]          base_hit;
   logic [NUM_LINKS-1:0][2*GROUPS_PER_BASE-1:0]  codes;
   logic [NUM_LINKS-1:0][NUM_PRIOS-1:0]          peer_congested;
+  logic [NUM_LINKS-1:0]                         fault;
   logic [NUM_LINKS-1:0][NUM_GROUPS-1:0]         reachable;
 
   // Chains are stitched after placement
@@ -78,6 +79,7 @@
     .base_hit       (base_hit),
     .codes          (codes),
     .peer_congested (peer_congested),
+    .fault          (fault),
     .st_rx_error    (st_rx_error)
   );
 
@@ -100,6 +102,7 @@
     .reachable      (reachable),
     .level          (level),
     .peer_congested (peer_congested),
+    .fault          (fault),
     .lk_rsp_valid   (lk_rsp_valid),
     .lk_rsp_mask    (lk_rsp_mask)
   );
