diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 08:31:57.775937024 +0000
+++ b/design.json	2026-12-26 08:31:57.967418886 +0000
@@ -18,6 +18,7 @@
     "rtl/regfile_64x64.sv",
     "rtl/req_build.sv",
     "rtl/requester.sv",
+    "rtl/sram_clock_gate.sv",
     "rtl/reset_sync.sv",
     "rtl/sync_bit.sv",
     "rtl/tag_alloc.sv",
diff -ruN a/rtl/cpl_path.sv b/rtl/cpl_path.sv
--- a/rtl/cpl_path.sv	2026-12-26 08:31:50.461404788 +0000
+++ b/rtl/cpl_path.sv	2026-12-26 08:31:57.966772153 +0000
@@ -112,7 +112,8 @@
     .write_clk     (core_clock),
     .write_enable  (state_write_enable[0]),
     .write_address (state_write_address),
-    .write_data    (state_write_data)
+    .write_data    (state_write_data),
+    .scan_en       (scan_en)
   );
 
   regfile_128x64 u_tag_state_ram_1 (
@@ -123,7 +124,8 @@
     .write_clk     (core_clock),
     .write_enable  (state_write_enable[1]),
     .write_address (state_write_address),
-    .write_data    (state_write_data)
+    .write_data    (state_write_data),
+    .scan_en       (scan_en)
   );
 
   // ---------------------------------------------------------------------------
@@ -363,7 +365,8 @@
     .write_clk     (core_clock),
     .write_enable  (fifo_write_enable),
     .write_address (fifo_write_address),
-    .write_data    (fifo_write_data[63:0])
+    .write_data    (fifo_write_data[63:0]),
+    .scan_en       (scan_en)
   );
 
   regfile_64x64 u_event_fifo_ram_1 (
@@ -374,7 +377,8 @@
     .write_clk     (core_clock),
     .write_enable  (fifo_write_enable),
     .write_address (fifo_write_address),
-    .write_data    (fifo_write_data[127:64])
+    .write_data    (fifo_write_data[127:64]),
+    .scan_en       (scan_en)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/ram_256x128.sv b/rtl/ram_256x128.sv
--- a/rtl/ram_256x128.sv	2026-12-26 08:31:50.462643000 +0000
+++ b/rtl/ram_256x128.sv	2026-12-26 08:32:25.208159763 +0000
@@ -8,14 +8,34 @@
   input  logic         write,
   input  logic [7:0]   address,
   input  logic [127:0] write_data,
-  output logic [127:0] read_data
+  output logic [127:0] read_data,
+  input  logic         scan_en
 );
 
+  logic low_gated_clk;
+  logic high_gated_clk;
+
+  // Each macro is clocked only in the cycles that enable it, through a
+  // gate of its own beside its clock pin
+  sram_clock_gate u_gate_low (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (low_gated_clk)
+  );
+
+  sram_clock_gate u_gate_high (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (high_gated_clk)
+  );
+
   // The kit's 256x128 macro is 84 um tall, above the 76 um core, and turned
   // by 90 degrees its M4 pins can't be reached within the track rules. Two
   // 256x64 macros of half the height stand upright with the same ports.
   fakeram_256x64 u_macro_low (
-    .clk     (clk),
+    .clk     (low_gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -24,7 +44,7 @@
   );
 
   fakeram_256x64 u_macro_high (
-    .clk     (clk),
+    .clk     (high_gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/regfile_128x64.sv b/rtl/regfile_128x64.sv
--- a/rtl/regfile_128x64.sv	2026-12-26 08:31:50.462757435 +0000
+++ b/rtl/regfile_128x64.sv	2026-12-26 08:31:57.963778638 +0000
@@ -10,15 +10,34 @@
   input  logic        write_clk,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
-  input  logic [63:0] write_data
+  input  logic [63:0] write_data,
+  input  logic        scan_en
 );
 
+  logic read_gated_clk;
+  logic write_gated_clk;
+
+  // Each port is clocked only in the cycles that enable it
+  sram_clock_gate u_read_gate (
+    .clk       (read_clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_gated_clk)
+  );
+
+  sram_clock_gate u_write_gate (
+    .clk       (write_clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_gated_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (read_clk),
+    .rclk      (read_gated_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (write_clk),
+    .wclk      (write_gated_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/regfile_64x64.sv b/rtl/regfile_64x64.sv
--- a/rtl/regfile_64x64.sv	2026-12-26 08:31:50.462911364 +0000
+++ b/rtl/regfile_64x64.sv	2026-12-26 08:31:57.964057000 +0000
@@ -10,15 +10,34 @@
   input  logic        write_clk,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
-  input  logic [63:0] write_data
+  input  logic [63:0] write_data,
+  input  logic        scan_en
 );
 
+  logic read_gated_clk;
+  logic write_gated_clk;
+
+  // Each port is clocked only in the cycles that enable it
+  sram_clock_gate u_read_gate (
+    .clk       (read_clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_gated_clk)
+  );
+
+  sram_clock_gate u_write_gate (
+    .clk       (write_clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_gated_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (read_clk),
+    .rclk      (read_gated_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (write_clk),
+    .wclk      (write_gated_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/requester.sv b/rtl/requester.sv
--- a/rtl/requester.sv	2026-12-26 08:31:50.463205856 +0000
+++ b/rtl/requester.sv	2026-12-26 08:31:57.965891882 +0000
@@ -254,7 +254,8 @@
     .write      (desc_ram_write[0]),
     .address    (desc_ram_address[0]),
     .write_data (stage_data[127:0]),
-    .read_data  (desc_ram_read_data[127:0])
+    .read_data  (desc_ram_read_data[127:0]),
+    .scan_en    (scan_en)
   );
 
   ram_256x128 u_desc_ram_1 (
@@ -263,7 +264,8 @@
     .write      (desc_ram_write[1]),
     .address    (desc_ram_address[1]),
     .write_data (stage_data[255:128]),
-    .read_data  (desc_ram_read_data[255:128])
+    .read_data  (desc_ram_read_data[255:128]),
+    .scan_en    (scan_en)
   );
 
   // ---------------------------------------------------------------------------
@@ -457,7 +459,8 @@
     .write_clk     (core_clock),
     .write_enable  (table_write_enable[0]),
     .write_address (table_write_address[0]),
-    .write_data    (table_write_data[0][63:0])
+    .write_data    (table_write_data[0][63:0]),
+    .scan_en       (scan_en)
   );
 
   regfile_128x64 u_tag_table_ram_1 (
@@ -468,7 +471,8 @@
     .write_clk     (core_clock),
     .write_enable  (table_write_enable[0]),
     .write_address (table_write_address[0]),
-    .write_data    (table_write_data[0][127:64])
+    .write_data    (table_write_data[0][127:64]),
+    .scan_en       (scan_en)
   );
 
   regfile_128x64 u_tag_table_ram_2 (
@@ -479,7 +483,8 @@
     .write_clk     (core_clock),
     .write_enable  (table_write_enable[1]),
     .write_address (table_write_address[1]),
-    .write_data    (table_write_data[1][63:0])
+    .write_data    (table_write_data[1][63:0]),
+    .scan_en       (scan_en)
   );
 
   regfile_128x64 u_tag_table_ram_3 (
@@ -490,7 +495,8 @@
     .write_clk     (core_clock),
     .write_enable  (table_write_enable[1]),
     .write_address (table_write_address[1]),
-    .write_data    (table_write_data[1][127:64])
+    .write_data    (table_write_data[1][127:64]),
+    .scan_en       (scan_en)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/sram_clock_gate.sv b/rtl/sram_clock_gate.sv
--- a/rtl/sram_clock_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sram_clock_gate.sv	2026-12-26 08:31:57.783006745 +0000
@@ -0,0 +1,21 @@
+// ===========================================================================
+// sram_clock_gate.sv  Clock gate sized for one SRAM clock pin
+// ===========================================================================
+
+module sram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  // A macro clock pin is 25 fF, which the block's ICGx1 drives with a slew
+  // over the macro's transition limit; the x8 gate drives it within it.
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gated_clk)
+  );
+
+endmodule
