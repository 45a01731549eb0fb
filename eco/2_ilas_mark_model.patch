# =============================================================================
# 2_ilas_mark_model.patch : ILAS mark by octet in the reference model
# =============================================================================
--- a/model/jrx_ref_pkg.sv
+++ b/model/jrx_ref_pkg.sv
@@ -573,9 +573,10 @@
     result.care = crossbar(core.sel, lane_care);
     result.last = ((index * step + step) / period) != ((index * step) / period);
     result.user = '0;
-    // The ILAS mark follows the lane word. With F = 3 and an odd K the ILAS
-    // ends in the middle of a word, so the set after it is marked too.
-    result.user[5] = !plan.link.mode_64b66b && ((index * step) / 8 * 8 < plan.link.ilas_octets());
+    // A set is marked ILAS when it holds an ILAS octet. With F = 3 and an odd
+    // K the ILAS ends in the middle of a lane word, and the set built from
+    // that word's upper half holds data only.
+    result.user[5] = !plan.link.mode_64b66b && (index * step < plan.link.ilas_octets());
     result.user[4] = (index == 0);
     return result;
   endfunction
--- a/tb/jrx_model_tb.sv
+++ b/tb/jrx_model_tb.sv
@@ -435,6 +435,21 @@
     end
     if (lasts != 6) fail("last marks");
 
+    // F = 3, K = 7: the ILAS of 84 octets ends after octet 3 of word 10
+    begin
+      jrx_link_settings odd_link;
+      jrx_link_plan odd_plan;
+      odd_link = new();
+      odd_link.f = 3;
+      odd_link.k = 7;
+      odd_plan = new(odd_link, 64'h37);
+      odd_plan.add_init(0, 64);
+      for (int index = 0; index < 20; index++) begin
+        set = expect_set(odd_plan, core, 64, index);
+        if (set.user[5] != (index < 14)) fail($sformatf("ILAS mark of beat %0d at K = 7", index));
+      end
+    end
+
     // trigger sequence of two stages on later sets
     begin
       jrx_trigger_ref trigger;
