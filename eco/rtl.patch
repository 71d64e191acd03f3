--- a/rtl/pftau_cone.sv
+++ b/rtl/pftau_cone.sv
@@ -1,7 +1,8 @@
 // Cone sums for one region. Every candidate slot is read once on a fixed schedule,
 // registered into one broadcast register and passed to six lanes, each holding its
 // own copy of its seed. A lane adds the candidate pT to its signal or isolation sum
-// by distance to its seed, and the six tau words then leave in seed order.
+// by distance to its seed, counts the charged candidates in its signal cone, and the
+// six tau words then leave in seed order.
 module pftau_cone
   import pftau_pkg::*;
 (
@@ -27,7 +28,8 @@
 
   localparam int LAST_LEAD_CYCLE = CONE_FIRST_READ - 1;
   localparam int LAST_SLOT = SLOTS - 1;
-  localparam int TAU_BITS = 53;
+  localparam int TAU_BITS = 56;
+  localparam int COUNT_BITS = 3;
 
   // Region clock
   // The unit's gate opens with the start pulse and holds for a fixed count that ends after
@@ -157,54 +159,67 @@
   logic read_first;
   logic read_last;
   logic read_issued;
+  logic read_charged;
   logic cast_valid;
   logic cast_first;
   logic cast_last;
   logic cast_present;
+  logic cast_charged;
   logic distance_valid;
   logic distance_first;
   logic distance_last;
   logic distance_present;
+  logic distance_charged;
   logic add_valid;
   logic add_first;
   logic add_last;
   logic add_present;
+  logic add_charged;
 
+  // Charged slots come first, so a candidate is charged when its slot is below TRACKS
   always_ff @(posedge region_clk) begin
     if (rst) begin
       read_valid <= 1'b0;
       read_first <= 1'b0;
       read_last <= 1'b0;
       read_issued <= 1'b0;
+      read_charged <= 1'b0;
       cast_valid <= 1'b0;
       cast_first <= 1'b0;
       cast_last <= 1'b0;
       cast_present <= 1'b0;
+      cast_charged <= 1'b0;
       distance_valid <= 1'b0;
       distance_first <= 1'b0;
       distance_last <= 1'b0;
       distance_present <= 1'b0;
+      distance_charged <= 1'b0;
       add_valid <= 1'b0;
       add_first <= 1'b0;
       add_last <= 1'b0;
       add_present <= 1'b0;
+      add_charged <= 1'b0;
     end else begin
       read_valid <= reading;
       read_first <= reading & (read_slot == '0);
       read_last <= reading & (read_slot == 6'(LAST_SLOT));
       read_issued <= rd_en;
+      read_charged <= reading & (read_slot < 6'(TRACKS));
       cast_valid <= read_valid;
       cast_first <= read_first;
       cast_last <= read_last;
       cast_present <= read_issued & rd_data[34];
+      cast_charged <= read_charged;
       distance_valid <= cast_valid;
       distance_first <= cast_first;
       distance_last <= cast_last;
       distance_present <= cast_present;
+      distance_charged <= cast_charged;
       add_valid <= distance_valid;
       add_first <= distance_first;
       add_last <= distance_last;
       add_present <= distance_present;
+      add_charged <= distance_charged;
     end
   end
 
@@ -281,6 +296,7 @@
   logic [SUM_BITS-1:0]   signal_sum  [SEEDS];
   logic [DR2_BITS-1:0]   lane_radius [SEEDS];
   logic [SUM_BITS-1:0]   iso_sum     [SEEDS];
+  logic [COUNT_BITS-1:0] charged_sum [SEEDS];
 
   for (genvar k = 0; k < SEEDS; k++) begin : g_lane
     logic                  seed_clk;
@@ -299,6 +315,8 @@
     logic [SUM_BITS:0]     iso_total;
     logic [SUM_BITS-1:0]   signal;
     logic [SUM_BITS-1:0]   iso;
+    logic                  charged_add;
+    logic [COUNT_BITS-1:0] charged;
 
     // Seed copy, taken in the cycle of the first slot's read data
     // Loading it one cycle after the first read keeps the sixth tau word on this
@@ -387,12 +405,25 @@
       iso <= iso_total[SUM_BITS] ? '1 : iso_total[SUM_BITS-1:0];
     end
 
+    // Charged count of the signal cone, saturating at 7 and loaded on the first slot. It
+    // moves only where the signal sum takes a candidate, so it shares the sum's clock.
+    assign charged_add = add_present & add_charged & in_signal;
+
+    always_ff @(posedge sum_clk) begin
+      if (add_first) begin
+        charged <= COUNT_BITS'(charged_add);
+      end else if (charged_add && charged != '1) begin
+        charged <= charged + 1'b1;
+      end
+    end
+
     assign lane_valid[k] = valid;
     assign lane_eta[k] = eta;
     assign lane_phi[k] = phi;
     assign lane_radius[k] = radius;
     assign signal_sum[k] = signal;
     assign iso_sum[k] = iso;
+    assign charged_sum[k] = charged;
   end
 
   // Tau words in seed order
@@ -433,7 +464,7 @@
     tau_word <= '0;
     for (int k = 0; k < SEEDS; k++) begin
       if (emit_lane == 3'(k) && lane_valid[k]) begin
-        tau_word <= {1'b1, lane_phi[k], lane_eta[k], iso_sum[k], signal_sum[k]};
+        tau_word <= {charged_sum[k], 1'b1, lane_phi[k], lane_eta[k], iso_sum[k], signal_sum[k]};
       end
     end
   end
