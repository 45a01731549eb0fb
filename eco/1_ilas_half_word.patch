# =============================================================================
# 1_ilas_half_word.patch : ILAS flag per half word into the gearbox
# =============================================================================
--- a/rtl/astragal_jrx.sv
+++ b/rtl/astragal_jrx.sv
@@ -249,6 +249,7 @@
   logic [LANES-1:0]             dp_valid;
   logic [LANES-1:0]             dp_error;
   logic [LANES-1:0]             dp_ilas;
+  logic [LANES-1:0]             dp_ilas_high;
   logic [LANES-1:0][15:0]       code_error_count;
   logic [LANES-1:0][15:0]       crc_error_count;
   logic [LANES-1:0][111:0]      ilas_octets;
@@ -278,6 +279,7 @@
       .dp_valid         (dp_valid[lane]),
       .dp_error         (dp_error[lane]),
       .dp_ilas          (dp_ilas[lane]),
+      .dp_ilas_high     (dp_ilas_high[lane]),
       .code_error_count (code_error_count[lane]),
       .crc_error_count  (crc_error_count[lane]),
       .ilas_octets      (ilas_octets[lane]),
@@ -285,20 +287,21 @@
     );
 
     jrx_gearbox u_gearbox (
-      .clk      (core_clk),
-      .rst      (core_rst),
-      .cfg      (core_cfg),
-      .run      (run),
-      .dp_data  (dp_data[lane]),
-      .dp_valid (dp_valid[lane]),
-      .dp_error (dp_error[lane]),
-      .dp_ilas  (dp_ilas[lane]),
-      .gb_data  (gb_data[lane]),
-      .gb_valid (gb_valid[lane]),
-      .gb_error (gb_error[lane]),
-      .gb_ilas  (gb_ilas[lane]),
-      .gb_first (gb_first[lane]),
-      .gb_last  (gb_last[lane])
+      .clk          (core_clk),
+      .rst          (core_rst),
+      .cfg          (core_cfg),
+      .run          (run),
+      .dp_data      (dp_data[lane]),
+      .dp_valid     (dp_valid[lane]),
+      .dp_error     (dp_error[lane]),
+      .dp_ilas      (dp_ilas[lane]),
+      .dp_ilas_high (dp_ilas_high[lane]),
+      .gb_data      (gb_data[lane]),
+      .gb_valid     (gb_valid[lane]),
+      .gb_error     (gb_error[lane]),
+      .gb_ilas      (gb_ilas[lane]),
+      .gb_first     (gb_first[lane]),
+      .gb_last      (gb_last[lane])
     );
 
   end
--- a/rtl/jrx_gearbox.sv
+++ b/rtl/jrx_gearbox.sv
@@ -13,6 +13,7 @@
   input  logic              dp_valid,
   input  logic              dp_error,
   input  logic              dp_ilas,
+  input  logic              dp_ilas_high,
   output logic [WORD_W-1:0] gb_data,
   output logic              gb_valid,
   output logic              gb_error,
@@ -68,8 +69,8 @@
   // ---------------------------------------------------------------------------
   // Octet store
   // ---------------------------------------------------------------------------
-  // Octets are held in pairs, which never split a word, so the word flags are
-  // kept a pair. The read side upstream reads no more than three words in four
+  // Octets are held in pairs, which never split a word or a half word, so the
+  // error flag of the word and the ILAS flag of the half word are kept a pair. The read side upstream reads no more than three words in four
   // cycles for these frame sizes, which bounds the store at five pairs before
   // a word is added.
   logic [79:0]  held;
@@ -90,7 +91,7 @@
     if (dp_valid) begin
       avail       = avail | (128'(dp_data) << (16 * held_pairs));
       avail_error = avail_error | (8'({4{dp_error}}) << held_pairs);
-      avail_ilas  = avail_ilas | (8'({4{dp_ilas}}) << held_pairs);
+      avail_ilas  = avail_ilas | (8'({{2{dp_ilas_high}}, {2{dp_ilas}}}) << held_pairs);
       avail_pairs = avail_pairs + 4'd4;
     end
     emit = (avail_pairs >= 4'd3);
--- a/rtl/jrx_lane_dp.sv
+++ b/rtl/jrx_lane_dp.sv
@@ -19,6 +19,7 @@
   output logic              dp_valid,
   output logic              dp_error,
   output logic              dp_ilas,
+  output logic              dp_ilas_high,
   output logic [15:0]       code_error_count,
   output logic [15:0]       crc_error_count,
   output logic [111:0]      ilas_octets,
@@ -196,21 +197,25 @@
   // Output word
   // ---------------------------------------------------------------------------
   // An unexpected control character in 8b/10b data counts as a code error.
+  // The ILAS flags mark the lower and the upper half word, because at F = 3
+  // with an odd K the ILAS ends after octet 3 of its last word.
   logic code_error;
 
   assign code_error = rd_flags[FLAG_ERROR] | (rd_flags[FLAG_SHBIT] & ~cfg.mode_64b66b);
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      dp_data  <= '0;
-      dp_valid <= 1'b0;
-      dp_error <= 1'b0;
-      dp_ilas  <= 1'b0;
+      dp_data      <= '0;
+      dp_valid     <= 1'b0;
+      dp_error     <= 1'b0;
+      dp_ilas      <= 1'b0;
+      dp_ilas_high <= 1'b0;
     end else begin
-      dp_data  <= plain;
-      dp_valid <= rd_valid;
-      dp_error <= rd_valid & (code_error | crc_mismatch);
-      dp_ilas  <= rd_valid & (ilas_left != '0);
+      dp_data      <= plain;
+      dp_valid     <= rd_valid;
+      dp_error     <= rd_valid & (code_error | crc_mismatch);
+      dp_ilas      <= rd_valid & (ilas_left != '0);
+      dp_ilas_high <= rd_valid & (ilas_left > 11'd4);
     end
   end
 
