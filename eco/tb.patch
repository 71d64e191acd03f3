--- a/tb/pftau_tb.sv
+++ b/tb/pftau_tb.sv
@@ -346,7 +346,7 @@
     for (int v = 0; v < version_config.size(); v++) begin
       bit later_possible = (v == version_config.size() - 1) || (version_sure[v + 1] > region_ref[id]);
       if (version_from[v] <= region_ref[id] && later_possible) begin
-        taus_t model_taus = region_taus(region_content[id], version_config[v]);
+        taus_t model_taus = region_taus(region_content[id], version_config[v], 1'b1);
         candidates++;
         expected = model_taus;
         if (model_taus == got) matched = 1'b1;
@@ -985,8 +985,9 @@
     if (regions_checked != 0) fail("tau words while idle");
   endtask
 
-  // R1 and R9: seeds jump across the region from one region to the next, back to back
+  // Charged counts, then R1 and R9: seeds jump across the region from one region to the next, back to back
   task automatic test_seeds();
+    charged_counts();
     schedule_start(40);
     for (int r = 0; r < 30; r++) begin
       int eta = (r % 2 == 0) ? -300 + random_range(-100, 100) : 300 + random_range(-100, 100);
@@ -997,6 +998,73 @@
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
