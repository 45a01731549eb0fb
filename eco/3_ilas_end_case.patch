# =============================================================================
# 3_ilas_end_case.patch : ILAS end at F = 3 and odd K in the bench
# =============================================================================
--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -32,6 +32,8 @@
   // ---------------------------------------------------------------------------
   // Sample stream against the reference model
   // ---------------------------------------------------------------------------
+  localparam int EARLY_SETS = 64;
+
   class jrx_scoreboard;
     jrx_link_plan      plan;
     jrx_core_settings  core;
@@ -56,6 +58,10 @@
     longint            mismatches;
     int                marks [LANES];
 
+    // cycle and ILAS mark of the first sets after the last release
+    longint            early_cycle [$];
+    bit                early_ilas [$];
+
     // every set seen, for the capture check
     bit [255:0]        seen_data [$];
     longint            seen_cycle [$];
@@ -204,6 +210,8 @@
         disrupted = 0;
         aligned = find_anchor(data);
         index = 0;
+        early_cycle.delete();
+        early_ilas.delete();
         if (!aligned) return;
         jrx_log::note($sformatf("release at link octet %0d (%s)", anchor, plan.link.describe()));
       end else begin
@@ -218,6 +226,11 @@
         end
       end
 
+      if (index < EARLY_SETS) begin
+        early_cycle.push_back(cycle);
+        early_ilas.push_back(user[5]);
+      end
+
       expected = expect_set(plan, core, anchor, index);
 
       // an apply in flight: the sets change over to the new settings once
--- a/tb/jrx_runs_pkg.sv
+++ b/tb/jrx_runs_pkg.sv
@@ -425,7 +425,7 @@
     endtask
 
     // ---------------------------------------------------------------------------
-    // gearbox: F = 3 and 6, and a 20-word backlog at release
+    // gearbox: F = 3 and 6, a 20-word backlog at release, and the ILAS end
     // ---------------------------------------------------------------------------
     task run_gearbox();
       lane_status_t status;
@@ -466,6 +466,97 @@
         check_clean_lanes();
         end_session();
       end
+
+      run_ilas_end();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // ilas_end: F = 3 with an odd K, where the ILAS ends inside a lane word
+    // ---------------------------------------------------------------------------
+    // The ILAS of 12K octets ends after octet 3 of lane word (3K - 1) / 2, so
+    // set 2K holds that word's upper half and two octets of the next word, and
+    // no ILAS octet. The next word is read in the cycle after, inside a run of
+    // three reads while a backlog lasts, or at the lane rate some cycles
+    // later, with the upper half held in the gearbox meanwhile. The gap
+    // between sets 2K - 1 and 2K tells which, and each K must meet both.
+    int ilas_end_seen [string];
+
+    // The core takes its settings only after every lane holds its anchor,
+    // and the release waits for them, so all four buffers hold a backlog
+    // (about 35 words, inside the window).
+    task backlog_session(string name);
+      status_t status;
+      real start;
+      begin_session(name);
+      settle_resets();
+      write_link(link);
+      write_core(core);
+      apply(APPLY_LANES);
+      start_link();
+      start = now_ns();
+      do begin
+        read_status(status);
+        if (now_ns() - start > 1000.0 * alignment_limit_us()) begin
+          jrx_log::error($sformatf("lanes holding %04b", status.holding));
+          return;
+        end
+      end while (status.holding != 4'b1111);
+      board.core.copy_from(core);
+      apply(APPLY_CORE);
+      wait_release();
+      wait_sets(3 * link.k);
+    endtask
+
+    task ilas_end_session(int k, bit backlog);
+      lane_status_t status [LANES];
+      string phase;
+      int data_set;
+      int gap;
+
+      link = new();
+      link.f = 3;
+      link.k = k;
+      link.scramble = rng.chance(50);
+      core = new();
+      core.shuffle_xbar(rng);
+      common_offset(real'(rng.range(-200, 200)));
+      for (int lane = 0; lane < LANES; lane++) lane_phase_jump_ps[lane] = real'(rng.range(0, 1999));
+      random_skews(4);
+      if (backlog) begin
+        backlog_session($sformatf("ILAS end, K=%0d, backlog", k));
+      end else begin
+        bring_up($sformatf("ILAS end, K=%0d", k), 3 * k);
+      end
+      for (int lane = 0; lane < LANES; lane++) read_lane(lane, status[lane]);
+
+      data_set = 2 * k;
+      if (board.early_cycle.size() <= data_set) begin
+        jrx_log::error($sformatf("only %0d sets after the release", board.early_cycle.size()));
+        end_session();
+        return;
+      end
+      for (int index = 0; index <= data_set; index++) begin
+        if (board.early_ilas[index] != (index < data_set)) jrx_log::error($sformatf("set %0d ILAS mark %0d at K = %0d", index, board.early_ilas[index], k));
+      end
+      gap = int'(board.early_cycle[data_set] - board.early_cycle[data_set - 1]);
+      phase = (gap == 1) ? "read in a run" : "upper half held";
+      ilas_end_seen[$sformatf("%0d %s", k, phase)] = 1;
+      jrx_log::note($sformatf("ILAS end K=%0d: sets %0d and %0d %0d cycles apart, %s; occupancy at release %0d %0d %0d %0d words",
+                    k, data_set - 1, data_set, gap, phase, status[0].occupancy_at_release, status[1].occupancy_at_release,
+                    status[2].occupancy_at_release, status[3].occupancy_at_release));
+      end_session();
+    endtask
+
+    task run_ilas_end();
+      int k_values [2] = '{7, 11};
+      foreach (k_values[i]) begin
+        ilas_end_session(k_values[i], 1'b0);
+        ilas_end_session(k_values[i], 1'b1);
+      end
+      foreach (k_values[i]) begin
+        if (!ilas_end_seen.exists($sformatf("%0d read in a run", k_values[i]))) jrx_log::error($sformatf("K = %0d: the word after the ILAS end never read in a run", k_values[i]));
+        if (!ilas_end_seen.exists($sformatf("%0d upper half held", k_values[i]))) jrx_log::error($sformatf("K = %0d: upper half never held at the ILAS end", k_values[i]));
+      end
     endtask
 
     // ---------------------------------------------------------------------------
@@ -1707,6 +1798,7 @@
         "workload":   run_workload();
         "f8b10b":     run_f8b10b();
         "gearbox":    run_gearbox();
+        "ilas_end":   run_ilas_end();
         "crc":        run_crc();
         "skew":       run_skew();
         "resets":     run_resets();
@@ -1746,7 +1838,8 @@
       case (name)
         "workload":   return 45.0;
         "f8b10b":     return 60.0;
-        "gearbox":    return 30.0;
+        "gearbox":    return 45.0;
+        "ilas_end":   return 20.0;
         "crc":        return 20.0;
         "skew":       return 60.0 + 10.0 * sweep_sessions();
         "resets":     return 30.0;
