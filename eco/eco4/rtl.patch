--- a/rtl/cfg_axil.sv
+++ b/rtl/cfg_axil.sv
@@ -113,6 +113,10 @@
   logic        core_ack;
   logic [31:0] core_rdata;
   logic        bus_open;
+  logic        access_unlisted;
+  logic        unlisted_q;
+  logic        error_word_q;
+  logic        error_read;
 
   // a new access waits until the core half has dropped its last answer
   assign bus_open = (bus_state == BUS_IDLE) && core_alive && !core_ack;
@@ -167,8 +171,8 @@
         BUS_WAIT: begin
           if (core_ack) begin
             access_request <= 1'b0;
-            resp_q         <= RESP_OKAY;
-            rdata_q        <= core_rdata;
+            resp_q         <= unlisted_q ? RESP_SLVERR : RESP_OKAY;
+            rdata_q        <= core_rdata | 32'(error_read);
             bvalid_q       <= access_write;
             rvalid_q       <= !access_write;
             bus_state      <= BUS_RESPOND;
@@ -220,6 +224,7 @@
   localparam logic [13:0] WORD_EVENT_COUNT   = 14'h000B;
   localparam logic [13:0] WORD_TAGS_BUSY     = 14'h000C;
   localparam logic [13:0] WORD_CYCLES        = 14'h000D;
+  localparam logic [13:0] WORD_ERROR_STATUS  = 14'h000E;
   localparam logic [13:0] WORD_DESC_INDEX    = 14'h0040;
   localparam logic [13:0] WORD_DESC_COMMIT   = 14'h0050;
   localparam logic [31:0] ID_VALUE           = 32'h52455131;
@@ -233,6 +238,8 @@
   logic                    hit_thread_first;
   logic                    hit_stage;
   logic                    hit_memory;
+  logic                    hit_register;
+  logic                    unmapped_q;
   logic                    read_first;
   logic                    read_stage;
   logic [3:0]              thread_select;
@@ -270,12 +277,28 @@
   assign hit_thread_first = (access_word[13:4] == 10'h001) && (access_word[3:0] < 4'(THREADS));
   assign hit_stage        = (access_word[13:3] == 11'h009);
   assign hit_memory       = (access_word[13:11] == 3'b001);
+  assign hit_register     = (access_word[13:4] == 10'h000) && (access_word[3:0] <= WORD_ERROR_STATUS[3:0]);
   assign thread_select    = access_word[3:0];
   assign stage_select     = access_word[2:0];
   assign read_first       = (op_word[13:4] == 10'h001) && (op_word[3:0] < 4'(THREADS));
   assign read_stage       = (op_word[13:3] == 11'h009);
   assign write_now        = op_start && access_write;
 
+  // the bus half answers from the same decode when the core half acks
+  assign access_unlisted  = !(hit_register || hit_thread_first || hit_stage || hit_memory
+                              || access_word == WORD_DESC_INDEX || access_word == WORD_DESC_COMMIT);
+
+  // The decode is registered a cfg cycle after the address is taken, with
+  // access_request, so it is ready at the core half's start and holds to the
+  // answer. ERROR_STATUS reads as zero in the core half and is merged into
+  // the answer, so the core half's read multiplexer stays as it was.
+  always_ff @(posedge cfg_clock) begin
+    unlisted_q   <= access_unlisted;
+    error_word_q <= access_word == WORD_ERROR_STATUS;
+  end
+
+  assign error_read       = error_word_q && unmapped_q;
+
   // ---------------------------------------------------------------------------
   // Read multiplexer
   // ---------------------------------------------------------------------------
@@ -393,6 +416,22 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Error status
+  // ---------------------------------------------------------------------------
+
+  // Set at the core half's start of an unlisted access, so a configuration
+  // reset that drops the answer still leaves the flag set.
+  always_ff @(posedge core_clock) begin
+    if (!core_reset_n) begin
+      unmapped_q <= 1'b0;
+    end else if (op_start && unlisted_q) begin
+      unmapped_q <= 1'b1;
+    end else if (write_now && error_word_q && access_wstrb[0] && access_wdata[0]) begin
+      unmapped_q <= 1'b0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Thread enable, start and done
   // ---------------------------------------------------------------------------
