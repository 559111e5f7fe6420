--- a/rtl/cpl_check.sv
+++ b/rtl/cpl_check.sv
@@ -10,7 +10,7 @@
   input  logic          rc_valid,
   input  logic          rc_sop,
   input  logic          rc_eop,
-  // reserved bits and the completer ID are not checked
+  // reserved bits and the completer ID are not checked, bit 76 is poisoned
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [95:0]   rc_hdr,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -97,6 +97,7 @@
   logic [10:0]  s0_dwords;
   logic [2:0]   s0_status;
   logic [15:0]  s0_req_id;
+  logic         s0_poisoned;
 
   assign header_start = reset_n & rc_valid & rc_sop;
   assign lookup_grant = reset_n & lookup_request & ~(rc_valid & rc_sop);
@@ -133,6 +134,7 @@
     s0_dwords     <= rc_hdr[31:21];
     s0_status     <= rc_hdr[34:32];
     s0_req_id     <= rc_hdr[51:36];
+    s0_poisoned   <= rc_hdr[76];
   end
 
   assign table_read_address = s0_read_tag[6:0];
@@ -191,6 +193,7 @@
   logic [12:0]  s1_excess;
   logic         s1_req_id_bad;
   logic         s1_status_bad;
+  logic         s1_poisoned;
   logic         s1_sent_late;
 
   always_ff @(posedge clk) begin
@@ -214,6 +217,7 @@
     s1_excess       <= s0_excess[12:0];
     s1_req_id_bad   <= (s0_req_id != requester_id);
     s1_status_bad   <= (s0_status != 3'd0);
+    s1_poisoned     <= s0_poisoned;
   end
 
   // A header is checked only if its request's first beat was accepted before
@@ -247,6 +251,7 @@
   logic [12:0]  s2_excess;
   logic         s2_req_id_bad;
   logic         s2_status_bad;
+  logic         s2_poisoned;
   logic         s2_busy;
   logic         s2_first;
   logic         s2_match_s3;
@@ -287,6 +292,7 @@
     s2_excess           <= s1_excess;
     s2_req_id_bad       <= s1_req_id_bad;
     s2_status_bad       <= s1_status_bad;
+    s2_poisoned         <= s1_poisoned;
     s2_busy             <= tag_busy[s1_tag] & tag_sent[s1_tag] & ~s1_sent_late;
     s2_first            <= tag_first[s1_tag];
     s2_match_s3         <= (s1_tag == s2_tag);
@@ -452,7 +458,7 @@
   logic        s3_valid;
   logic        s3_commit;
   logic        s3_unexpected;
-  logic [4:0]  s3_flags;
+  logic [5:0]  s3_flags;
   logic [3:0]  s3_thread;
   logic [31:0] s3_start;
 
@@ -464,7 +470,7 @@
       s3_release         <= 1'b0;
       s3_unexpected      <= 1'b0;
       s3_compare         <= 1'b0;
-      s3_flags           <= 5'd0;
+      s3_flags           <= 6'd0;
       state_write_enable <= 2'b00;
     end else begin
       s3_valid           <= s2_valid;
@@ -473,7 +479,7 @@
       s3_release         <= live & request_end;
       s3_unexpected      <= unexpected;
       s3_compare         <= beat_compare;
-      s3_flags           <= {5{live}} & {overrun, lower_addr_bad, byte_count_bad, s2_status_bad, s2_req_id_bad};
+      s3_flags           <= {6{live}} & {s2_poisoned, overrun, lower_addr_bad, byte_count_bad, s2_status_bad, s2_req_id_bad};
       state_write_enable <= {live & ~request_end & s2_tag[7], live & ~request_end & ~s2_tag[7]};
     end
   end
@@ -535,13 +541,13 @@
   // ---------------------------------------------------------------------------
 
   logic        d4_unexpected;
-  logic [4:0]  d4_flags;
+  logic [5:0]  d4_flags;
   logic [7:0]  d4_tag;
   logic [3:0]  d4_thread;
   logic [31:0] d4_start;
   logic [6:0]  d4_block;
   logic        d5_unexpected;
-  logic [4:0]  d5_flags;
+  logic [5:0]  d5_flags;
   logic [7:0]  d5_tag;
   logic [3:0]  d5_thread;
   logic [31:0] d5_start;
@@ -550,9 +556,9 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       d4_unexpected <= 1'b0;
-      d4_flags      <= 5'd0;
+      d4_flags      <= 6'd0;
       d5_unexpected <= 1'b0;
-      d5_flags      <= 5'd0;
+      d5_flags      <= 6'd0;
     end else begin
       d4_unexpected <= s3_unexpected;
       d4_flags      <= s3_flags;
@@ -596,7 +602,8 @@
   assign event_record = {
     event_address,
     mismatch,
-    10'd0,
+    9'd0,
+    d5_flags[5],
     d5_flags[4],
     payload_bad,
     d5_flags[3:0],
