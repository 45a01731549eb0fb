# =============================================================================
# 4_unit_half_word.patch : half-word ILAS flags in the unit testbenches
# =============================================================================
--- a/tb/unit/jrx_gearbox_tb.sv
+++ b/tb/unit/jrx_gearbox_tb.sv
@@ -28,6 +28,7 @@
   logic              dp_valid;
   logic              dp_error;
   logic              dp_ilas;
+  logic              dp_ilas_high;
   logic [WORD_W-1:0] gb_data;
   logic              gb_valid;
   logic              gb_error;
@@ -43,13 +44,14 @@
     .dp_data  (dp_data),
     .dp_valid (dp_valid),
     .dp_error (dp_error),
-    .dp_ilas  (dp_ilas),
-    .gb_data  (gb_data),
-    .gb_valid (gb_valid),
-    .gb_error (gb_error),
-    .gb_ilas  (gb_ilas),
-    .gb_first (gb_first),
-    .gb_last  (gb_last)
+    .dp_ilas      (dp_ilas),
+    .dp_ilas_high (dp_ilas_high),
+    .gb_data      (gb_data),
+    .gb_valid     (gb_valid),
+    .gb_error     (gb_error),
+    .gb_ilas      (gb_ilas),
+    .gb_first     (gb_first),
+    .gb_last      (gb_last)
   );
 
   // ---------------------------------------------------------------------------
@@ -57,7 +59,8 @@
   // ---------------------------------------------------------------------------
   // A word read under run in cycle c reaches the gearbox in cycle c+3. The
   // reference keeps the octets received since the release, with their flags,
-  // and expects a beat in every cycle in which enough octets are held.
+  // and expects a beat in every cycle in which enough octets are held. The
+  // ILAS flag of octets 0 to 3 is dp_ilas, of octets 4 to 7 dp_ilas_high.
   logic [9:0] octets [$];
   bit         read_pipe [3];
   bit         run_pipe [3];
@@ -76,8 +79,9 @@
   int beats_checked;
   int last_count;
   int released_words;
+  int ilas_beats;
 
-  task automatic model_step(bit word_in, logic [WORD_W-1:0] data, bit error, bit ilas);
+  task automatic model_step(bit word_in, logic [WORD_W-1:0] data, bit error, bit ilas, bit ilas_high);
     int width;
     width        = geared ? 6 : 8;
     expect_valid = 1'b0;
@@ -89,7 +93,7 @@
     end
     if (word_in) begin
       for (int j = 0; j < 8; j++) begin
-        octets.push_back({ilas, error, data[8*j +: 8]});
+        octets.push_back({(j < 4) ? ilas : ilas_high, error, data[8*j +: 8]});
       end
       released_words++;
     end
@@ -132,6 +136,7 @@
       end
       beats_checked++;
       last_count += int'(gb_last);
+      ilas_beats += int'(gb_ilas);
     end else if ({gb_error, gb_ilas, gb_first, gb_last} !== '0) begin
       $error("flags set without gb_valid");
       $finish;
@@ -141,22 +146,43 @@
   // ---------------------------------------------------------------------------
   // Read side
   // ---------------------------------------------------------------------------
+  // With ilas_length set, the words carry an ILAS of that many octets, and
+  // end_fill keeps the pairs held when the word that ends it arrives.
+  int ilas_length;
+  int word_number;
+  bit [7:0] end_fill;
+
   task automatic tick(bit read);
     bit                word_in;
     logic [WORD_W-1:0] data;
     bit                error;
     bit                ilas;
+    bit                ilas_high;
 
-    word_in = read_pipe[2];
-    data    = {$urandom(), $urandom()};
-    error   = ($urandom_range(0, 15) == 0);
-    ilas    = ($urandom_range(0, 7) == 0);
-
-    dp_valid = word_in;
-    dp_data  = data;
-    dp_error = error;
-    dp_ilas  = ilas;
-    model_step(word_in, data, error, ilas);
+    word_in   = read_pipe[2];
+    data      = {$urandom(), $urandom()};
+    error     = ($urandom_range(0, 15) == 0);
+    ilas      = ($urandom_range(0, 7) == 0);
+    // the upper half holds ILAS octets only when the lower half does too
+    ilas_high = ilas && ($urandom_range(0, 1) == 0);
+
+    // an ILAS from the first word of the release, flags by half word
+    if (ilas_length > 0) begin
+      error     = 1'b0;
+      ilas      = 8 * word_number < ilas_length;
+      ilas_high = 8 * word_number + 4 < ilas_length;
+      if (word_in && ilas && !ilas_high) begin
+        end_fill[dut.held_pairs] = 1;
+      end
+    end
+    word_number += int'(word_in);
+
+    dp_valid     = word_in;
+    dp_data      = data;
+    dp_error     = error;
+    dp_ilas      = ilas;
+    dp_ilas_high = ilas_high;
+    model_step(word_in, data, error, ilas, ilas_high);
 
     read_pipe[2] = read_pipe[1];
     read_pipe[1] = read_pipe[0];
@@ -171,7 +197,8 @@
   endtask
 
   // Patterns: every cycle, throttled to three reads in four, half rate,
-  // the longest backlog the throttle allows, and random under the throttle.
+  // the longest backlog the throttle allows, random under the throttle, and
+  // throttled after one cycle without a read at cycle 2.
   int  pattern_count;
   int  consecutive;
   bit  backlog [7] = '{1, 1, 0, 1, 1, 1, 0};
@@ -183,6 +210,7 @@
       1:       read = 1'b1;
       2:       read = (pattern_count % 2) == 0;
       3:       read = backlog[pattern_count % 7];
+      5:       read = pattern_count != 2;
       default: read = $urandom_range(0, 4) != 0;
     endcase
     if (pattern != 0 && consecutive == 3) begin
@@ -201,6 +229,7 @@
     end
     pattern_count = 0;
     consecutive   = 0;
+    word_number   = 0;
     run           = 1'b1;
     tick(1'b1);
     consecutive   = 1;
@@ -241,6 +270,8 @@
   // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
+  int odd_k [2] = '{7, 11};
+
   initial begin
     rst       = 1'b1;
     run       = 1'b0;
@@ -265,6 +296,29 @@
     release_for(600, 2);
     $display("F = 3 and 6: %0d beats, %0d ends of period", beats_checked, last_count);
 
+    // F = 3 with an odd K: the ILAS of 12K octets ends after octet 3 of a
+    // word, which arrives with one pair held under the plain throttle and
+    // four after the skip at cycle 2, and exactly 2K beats are marked
+    foreach (odd_k[i]) begin
+      configure(1'b0, 3, odd_k[i], 1, 1'b0);
+      end_fill = '0;
+      ilas_length = 12 * odd_k[i];
+      for (int pattern = 1; pattern <= 5; pattern += 4) begin
+        ilas_beats = 0;
+        release_for(4 * odd_k[i], pattern);
+        if (ilas_beats != 2 * odd_k[i]) begin
+          $error("K = %0d, pattern %0d: %0d beats marked ILAS, expected %0d", odd_k[i], pattern, ilas_beats, 2 * odd_k[i]);
+          $finish;
+        end
+      end
+      ilas_length = 0;
+      if (!end_fill[1] || !end_fill[4]) begin
+        $error("K = %0d: ILAS end met with fills %b, expected 1 and 4", odd_k[i], end_fill);
+        $finish;
+      end
+      $display("K = %0d: ILAS end met with 1 and 4 pairs held, %0d beats marked each time", odd_k[i], 2 * odd_k[i]);
+    end
+
     // other frame sizes pass through
     configure(1'b0, 1, 32, 1, 1'b1);
     release_for(200, 0);
--- a/tb/unit/jrx_lane_dp_tb.sv
+++ b/tb/unit/jrx_lane_dp_tb.sv
@@ -33,6 +33,7 @@
   logic              dp_valid;
   logic              dp_error;
   logic              dp_ilas;
+  logic              dp_ilas_high;
   logic [15:0]       code_error_count;
   logic [15:0]       crc_error_count;
   logic [111:0]      ilas_octets;
@@ -53,6 +54,7 @@
     .dp_valid         (dp_valid),
     .dp_error         (dp_error),
     .dp_ilas          (dp_ilas),
+    .dp_ilas_high     (dp_ilas_high),
     .code_error_count (code_error_count),
     .crc_error_count  (crc_error_count),
     .ilas_octets      (ilas_octets),
@@ -68,6 +70,7 @@
   logic [FLAG_W-1:0] word_flags [$];
   logic [WORD_W-1:0] word_plain [$];
   bit                word_ilas  [$];
+  bit                word_ilas_high [$];
   bit                word_crc_bad [$];
   int                word_crc_from [$];
 
@@ -81,12 +84,14 @@
 
   int words_built;
   int errors_injected;
+  int half_ilas_words;
 
   task automatic clear_stream();
     word_sent.delete();
     word_flags.delete();
     word_plain.delete();
     word_ilas.delete();
+    word_ilas_high.delete();
     word_crc_bad.delete();
     word_crc_from.delete();
     ilas_config.delete();
@@ -95,11 +100,12 @@
   endtask
 
   task automatic push_word(logic [WORD_W-1:0] sent, logic [FLAG_W-1:0] flags,
-                           logic [WORD_W-1:0] plain, bit ilas);
+                           logic [WORD_W-1:0] plain, bit ilas, bit ilas_high);
     word_sent.push_back(sent);
     word_flags.push_back(flags);
     word_plain.push_back(plain);
     word_ilas.push_back(ilas);
+    word_ilas_high.push_back(ilas_high);
     word_crc_bad.push_back(1'b0);
     word_crc_from.push_back(-1);
   endtask
@@ -123,18 +129,24 @@
       logic [WORD_W-1:0] sent;
       logic [WORD_W-1:0] plain;
       bit                ilas;
+      bit                ilas_high;
       logic [FLAG_W-1:0] flags;
-      ilas = 1'b0;
+      ilas      = 1'b0;
+      ilas_high = 1'b0;
       for (int j = 0; j < 8; j++) begin
         sent[8*j +: 8]  = octet_sent.pop_front();
         plain[8*j +: 8] = octet_plain.pop_front();
-        ilas |= octet_ilas.pop_front();
+        if (j < 4) begin
+          ilas |= octet_ilas.pop_front();
+        end else begin
+          ilas_high |= octet_ilas.pop_front();
+        end
       end
       flags = '0;
       flags[FLAG_ANCHOR] = (word_sent.size() == anchor_word);
       flags[FLAG_ERROR]  = ($urandom_range(0, 31) == 0);
       flags[FLAG_SHBIT]  = !ilas && ($urandom_range(0, 31) == 0);
-      push_word(sent, flags, plain, ilas);
+      push_word(sent, flags, plain, ilas, ilas_high);
     end
   endtask
 
@@ -229,7 +241,7 @@
         flags[FLAG_ANCHOR]  = (block == 0) && (m % extended == 0);
         flags[FLAG_ERROR]   = ($urandom_range(0, 63) == 0);
         if (m > 0 || block >= first_block) begin
-          push_word(sent, flags, plain, 1'b0);
+          push_word(sent, flags, plain, 1'b0, 1'b0);
         end
       end
       crc_previous = crc;
@@ -379,10 +391,12 @@
         $error("word %0d: dp_data %h, expected %h", expect_index, dp_data, word_plain[expect_index]);
         $finish;
       end
-      if (dp_ilas !== word_ilas[expect_index]) begin
-        $error("word %0d: dp_ilas %b, expected %b", expect_index, dp_ilas, word_ilas[expect_index]);
+      if ({dp_ilas, dp_ilas_high} !== {word_ilas[expect_index], word_ilas_high[expect_index]}) begin
+        $error("word %0d: dp_ilas and dp_ilas_high %b%b, expected %b%b", expect_index, dp_ilas, dp_ilas_high,
+               word_ilas[expect_index], word_ilas_high[expect_index]);
         $finish;
       end
+      half_ilas_words += int'(dp_ilas && !dp_ilas_high);
       if (dp_error !== expect_error) begin
         $error("word %0d: dp_error %b, expected %b", expect_index, dp_error, expect_error);
         $finish;
@@ -392,8 +406,8 @@
         $finish;
       end
       words_checked++;
-    end else if (dp_error !== 1'b0 || dp_ilas !== 1'b0) begin
-      $error("dp_error or dp_ilas set without dp_valid");
+    end else if (dp_error !== 1'b0 || dp_ilas !== 1'b0 || dp_ilas_high !== 1'b0) begin
+      $error("dp_error or an ILAS flag set without dp_valid");
       $finish;
     end
     if (code_error_count !== 16'(expect_code_errors) || crc_error_count !== 16'(expect_crc_errors)) begin
@@ -460,7 +474,7 @@
     pipe[1]  = '0;
     repeat (4) @(posedge clk);
     #1;
-    if (dp_valid !== 1'b0 || dp_error !== 1'b0 || dp_ilas !== 1'b0 || ilas_captured !== 1'b0 ||
+    if (dp_valid !== 1'b0 || dp_error !== 1'b0 || dp_ilas !== 1'b0 || dp_ilas_high !== 1'b0 || ilas_captured !== 1'b0 ||
         code_error_count !== '0 || crc_error_count !== '0 || ilas_octets !== '0) begin
       $error("outputs not clear in reset");
       $finish;
@@ -519,6 +533,10 @@
         f = 8;
         k = 32;
       end
+      if (round == 1) begin
+        f = 3;
+        k = 7;
+      end
       restart(link_setting(1'b0, round % 3 != 1, f, k, 1));
       add_8b10b_link($urandom_range(0, 4), $urandom_range(2, 10), $urandom_range(20, 60));
       follow_to(ilas_anchor[0]);
@@ -584,7 +602,13 @@
       $finish;
     end
 
-    $display("%0d words checked, %0d payload errors injected", words_checked, errors_injected);
+    // the F = 1, K = 17 and F = 3, K = 7 links end their ILAS in a lower half
+    if (half_ilas_words < 2) begin
+      $error("%0d words with ILAS octets in the lower half alone", half_ilas_words);
+      $finish;
+    end
+    $display("%0d words checked, %0d payload errors injected, %0d ILAS ends in a lower half", words_checked,
+             errors_injected, half_ilas_words);
     $display("UNIT PASS");
     $finish;
   end
