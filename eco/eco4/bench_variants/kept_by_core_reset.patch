--- a/rtl/cfg_axil.sv	2026-12-26 12:59:14.067719831 +0000
+++ b/rtl/cfg_axil.sv	2026-12-26 12:59:14.237618537 +0000
@@ -414,7 +414,7 @@
   // Set at the core half's start of an unlisted access, so a configuration
   // reset that drops the answer still leaves the flag set.
   always_ff @(posedge core_clock) begin
-    if (!core_reset_n) begin
+    if (1'b0) begin
       unmapped_q <= 1'b0;
     end else if (op_start && access_unlisted) begin
       unmapped_q <= 1'b1;
