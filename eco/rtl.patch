diff --git a/rtl/top/term_avg.sv b/rtl/top/term_avg.sv
index 864177a..d1dd4a1 100644
--- a/rtl/top/term_avg.sv
+++ b/rtl/top/term_avg.sv
@@ -121,7 +121,7 @@ module term_avg (
   logic [11:0]  timing_average;
   logic [7:0]   quality_average;
   logic [3:0]   miss_count;
-  logic [2:0]   miss_limit;
+  logic         miss_hold;
   logic [47:0]  updated_word;
 
   logic signed [6:0]  rounded_bin;
@@ -461,7 +461,8 @@ module term_avg (
   assign quality_average   = stored_quality + 8'(quality_delta >>> shift);
 
   assign miss_count = {1'b0, stored_misses} + 4'd1;
-  assign miss_limit = cfg_miss_limit == 3'd0 ? 3'd1 : cfg_miss_limit;
+  // a limit of 0 keeps the terminal, and the count saturates at 7
+  assign miss_hold  = cfg_miss_limit == 3'd0;
 
   always_comb begin
     if (resolved.detect) begin
@@ -471,8 +472,10 @@ module term_avg (
       end else if (stored_bursts != 6'd63) begin
         updated_word[5:0] = stored_bursts + 6'd1;
       end
-    end else if (miss_count >= {1'b0, miss_limit}) begin
+    end else if (!miss_hold && miss_count >= {1'b0, cfg_miss_limit}) begin
       updated_word = {1'b0, 3'd0, stored[43:0]};
+    end else if (miss_count[3]) begin
+      updated_word = {stored_valid, 3'd7, stored[43:0]};
     end else begin
       updated_word = {stored_valid, miss_count[2:0], stored[43:0]};
     end
