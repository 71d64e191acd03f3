--- a/tb/pftau_tb.sv
+++ b/tb/pftau_tb.sv
@@ -254,6 +254,7 @@
 
   logic [63:0] tau_buffer [$];
   int first_tau_edge = 0;
+  logic [63:0] tau_data_idle = '0;
 
 
   // Regions that must start at their later last word, with latency 78 + CLUSTERS
@@ -346,7 +347,7 @@
     for (int v = 0; v < version_config.size(); v++) begin
       bit later_possible = (v == version_config.size() - 1) || (version_sure[v + 1] > region_ref[id]);
       if (version_from[v] <= region_ref[id] && later_possible) begin
-        taus_t model_taus = region_taus(region_content[id], version_config[v]);
+        taus_t model_taus = region_taus(region_content[id], version_config[v], 1'b1);
         candidates++;
         expected = model_taus;
         if (model_taus == got) matched = 1'b1;
@@ -496,6 +497,16 @@
       end
     end
 
+    // Between words tau_data holds the last one, and from E4 it is zero until the first word after the reset
+    if (cycle > fall_e3 && cycle < rise_e3) begin
+      tau_data_idle = '0;
+    end else if (tau_valid === 1'b1) begin
+      tau_data_idle = tau_data;
+    end
+    if (cycle > fall_e3 && tau_valid !== 1'b1 && tau_data !== tau_data_idle) begin
+      fail($sformatf("tau_data %016h without tau_valid, expected %016h", tau_data, tau_data_idle));
+    end
+
     // Latency bound as a watchdog
     if (out_region < next_region && region_complete[out_region] && !region_overdue[out_region]
         && edge_index > region_ref[out_region] + LATENCY_BOUND) begin
@@ -535,6 +546,7 @@
   bit cfg_judged_before = 1'b0;
   logic previous_ack = 1'b0;
   logic [15:0] previous_rdata = '0;
+  logic [15:0] rdata_expected = '0;
 
   // Handshake timing and read data of an access that no reset disturbed
   int raise_cfg_cycle = 0;
@@ -574,6 +586,16 @@
       if (cfg_ack === 1'b0 && previous_ack === 1'b1 && requester == CFG_HOLD) fail("cfg_ack fell while cfg_req was held");
       if (cfg_ack === 1'b1 && previous_ack === 1'b1 && cfg_rdata !== previous_rdata) fail("cfg_rdata changed while cfg_ack was high");
     end
+
+    // cfg_rdata moves only at a read's acknowledge, and a port reset clears it at F4
+    if (cfg_cycle > cfg_fall_e3 && cfg_cycle < cfg_rise_e3) begin
+      rdata_expected = '0;
+    end else if (cfg_ack === 1'b1 && previous_ack === 1'b0 && requester == CFG_WAIT && !post_write) begin
+      rdata_expected = cfg_rdata;
+    end
+    if (cfg_cycle > cfg_fall_e3 && cfg_rdata !== rdata_expected) begin
+      fail($sformatf("cfg_rdata 0x%04h, expected 0x%04h until the next read is acknowledged", cfg_rdata, rdata_expected));
+    end
     cfg_judged_before = judged;
     if (!request_seen && cfg_cycle >= cfg_fall_e3 && cfg_ack !== 1'b0) fail("cfg_ack high before the first request");
     previous_ack = cfg_ack;
@@ -985,8 +1007,9 @@
     if (regions_checked != 0) fail("tau words while idle");
   endtask
 
-  // R1 and R9: seeds jump across the region from one region to the next, back to back
+  // Charged counts, then R1 and R9: seeds jump across the region from one region to the next, back to back
   task automatic test_seeds();
+    charged_counts();
     schedule_start(40);
     for (int r = 0; r < 30; r++) begin
       int eta = (r % 2 == 0) ? -300 + random_range(-100, 100) : 300 + random_range(-100, 100);
@@ -997,6 +1020,73 @@
     drain(30 * PERIOD + 400);
   endtask
 
+  // Charged counts of 1, 3, 7, 8 and 24 in a cone, clusters inside cones, and lanes without a
+  // seed. The default cone table gives a radius of 64 to seed pT 384 to 447, 81 to pT 288 to 319
+  // and 121 to pT 192 to 223. Every other track is below SEED_PT_MIN.
+  task automatic charged_counts();
+    int inside_eta [8] = '{0, 8, 0, -1, 0, 2, -3, 5};
+    int inside_phi [8] = '{0, 0, -8, 0, 1, -2, 3, -6};
+    int tracks_in_cone [SEEDS] = '{8, 7, 3, 1, 2, 2};
+    int lane_eta [SEEDS];
+    int first;
+
+    write_config(default_config());
+    first = next_region;
+    schedule_start(40);
+
+    // Six seeds, each cone holding the seed and tracks_in_cone - 1 softer tracks. The seeds take
+    // the last six slots and one track of lane 3 lies just outside its radius (d = 65), in slot 0.
+    for (int k = 0; k < SEEDS; k++) lane_eta[k] = -375 + 150 * k;
+    gen_trk.push_back(object_word(5, lane_eta[3] + 8, -200 + 1));
+    for (int m = 7; m >= 0; m--) begin
+      for (int k = 0; k < SEEDS; k++) begin
+        if (m < tracks_in_cone[k]) gen_trk.push_back(object_word((m == 0) ? 440 - 10 * k : 3 + m, lane_eta[k] + inside_eta[m], -200 + inside_phi[m]));
+      end
+    end
+    gen_clu.push_back(object_word(1000, lane_eta[2] + 1, -200 - 1));
+    gen_clu.push_back(object_word(1000, lane_eta[3], -200 + 2));
+    gen_clu.push_back(object_word(1000, lane_eta[0] - 2, -200));
+    gen_clu.push_back(object_word(1000, lane_eta[5] - 4, -200 + 4));
+    queue_paced();
+
+    // One seed with all 24 tracks and two clusters in its cone, five lanes without a seed
+    for (int i = 0; i < TRACKS - 1; i++) begin
+      if (i == 12) gen_trk.push_back(object_word(300, 100, 300));
+      gen_trk.push_back(object_word(1 + i % 15, 100 + i % 5 - 2, 300 + i / 5 - 2));
+    end
+    gen_clu.push_back(object_word(1000, 103, 303));
+    gen_clu.push_back(object_word(1000, 97, 297));
+    queue_paced();
+
+    // No seed at all
+    for (int i = 0; i < 10; i++) gen_trk.push_back(object_word(2 + i, -200 + i, 300));
+    for (int j = 0; j < 3; j++) gen_clu.push_back(object_word(400, -200 + j, 300));
+    queue_paced();
+
+    // Short region in the same candidate bank as the 24-track one, seeded on its old slots
+    gen_trk.push_back(object_word(9, 101, 299));
+    gen_trk.push_back(object_word(410, 100, 300));
+    gen_trk.push_back(object_word(200, -300, 300));
+    gen_trk.push_back(object_word(12, 99, 302));
+    gen_clu.push_back(object_word(800, -302, 305));
+    queue_paced();
+
+    // The cases must be what they were built for, so the model is held to the counts too
+    begin
+      int expected [4][SEEDS] = '{'{7, 7, 3, 1, 2, 2}, '{7, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0}, '{3, 1, 0, 0, 0, 0}};
+      int seeds [4] = '{6, 1, 0, 2};
+      for (int r = 0; r < 4; r++) begin
+        taus_t model_taus = region_taus(region_content[first + r], live_config, 1'b1);
+        for (int k = 0; k < SEEDS; k++) begin
+          if (int'(model_taus[k][55:53]) != expected[r][k] || model_taus[k][52] != (k < seeds[r])) begin
+            fail($sformatf("charged-count region %0d, lane %0d: model word %016h, built for count %0d", r, k, model_taus[k], expected[r][k]));
+          end
+        end
+      end
+    end
+    drain(4 * PERIOD + 400);
+  endtask
+
   // R2: one or two tracks with every cluster, among full regions
   task automatic test_sparse();
     schedule_start(40);
@@ -1023,6 +1113,40 @@
       queue_paced();
     end
     drain(16 * PERIOD + 400);
+
+    unpaired_tracks();
+  endtask
+
+  // Odd track counts, with the unpaired even track linked to cluster c, one region for each c.
+  // That track and the previous region's track at its odd partner's index both sit on cluster c
+  // and both fit its pT window, so the neutral of c in the signal sum shows a missed link and a
+  // link of the absent partner alike. Clusters lie 50 apart in eta, beyond the link limit of each
+  // other's tracks, and the soft tracks are below the window and the seed threshold.
+  task automatic unpaired_tracks();
+    int pairs [CLUSTERS];
+    int first = next_region;
+
+    for (int c = 0; c < CLUSTERS; c++) pairs[c] = TRACKS / 2 - 1 - c % (TRACKS / 2);
+    schedule_start(40);
+    for (int c = 0; c < CLUSTERS; c++) begin
+      int partner = (c + 1 < CLUSTERS) ? 2 * pairs[c + 1] + 1 : -1;
+      for (int i = 0; i < 2 * pairs[c]; i++) begin
+        if (i == partner) gen_trk.push_back(object_word(100, -475 + 50 * (c + 1), -300));
+        else gen_trk.push_back(object_word(2, -400 + 30 * i, 300));
+      end
+      gen_trk.push_back(object_word(100, -475 + 50 * c, -300));
+      for (int j = 0; j < CLUSTERS; j++) gen_clu.push_back(object_word(150, -475 + 50 * j, -300));
+      queue_paced();
+    end
+
+    // Every seed cone must hold its track and the linked remainder of its cluster
+    for (int c = 0; c < CLUSTERS; c++) begin
+      taus_t model_taus = region_taus(region_content[first + c], live_config, 1'b1);
+      if (model_taus[0][52] != 1'b1 || model_taus[0][15:0] != 16'd150 || model_taus[1][15:0] != (model_taus[1][52] ? 16'd150 : 16'd0)) begin
+        fail($sformatf("unpaired-track region %0d: model words %016h %016h, built for signal sums of 150", c, model_taus[0], model_taus[1]));
+      end
+    end
+    drain(CLUSTERS * PERIOD + 400);
   endtask
 
   // R3: core reset in mid-traffic, and short core resets during register accesses
