--- a/rtl/slice/tmu_extractor.sv
+++ b/rtl/slice/tmu_extractor.sv
@@ -37,6 +37,8 @@
   logic [FIELD_BITS-1:0]          width_mask;
   logic [FIELD_BITS-1:0]          masked;
   logic                           masked_field_valid;
+  logic                           field_top_bit;
+  logic                           masked_extend;
   logic                           window_clk;
   logic                           aligned_clk;
   logic                           masked_clk;
@@ -78,9 +80,15 @@
     .gated_clk   (masked_clk)
   );
 
+  // Top bit of a 1-, 2- or 4-byte field
+  assign field_top_bit = (width == 3'd0 && aligned[7])
+                      || (width == 3'd1 && aligned[15])
+                      || (width == 3'd3 && aligned[31]);
+
   always_ff @(posedge masked_clk) begin
     masked             <= aligned & width_mask;
     masked_field_valid <= field_valid;
+    masked_extend      <= sign && field_top_bit;
   end
 
   // Output register
@@ -91,8 +99,11 @@
     .gated_clk   (output_clk)
   );
 
+  // The width mask is read again one stage later. The descriptor holds
+  // still while a row is in flight, so the width needs no copy here.
   always_ff @(posedge output_clk) begin
-    value       <= masked & {FIELD_BITS{masked_field_valid}};
+    value       <= (masked | (~width_mask & {FIELD_BITS{masked_extend}}))
+                 & {FIELD_BITS{masked_field_valid}};
     value_valid <= masked_field_valid;
     value_sign  <= sign;
   end
