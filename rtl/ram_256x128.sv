// ===========================================================================
// ram_256x128.sv  256x128 single-port RAM from two 256x64 macros
// ===========================================================================

module ram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         scan_en
);

  logic low_gated_clk;
  logic high_gated_clk;

  // Each macro is clocked only in the cycles that enable it, through a
  // gate of its own beside its clock pin
  sram_clock_gate u_gate_low (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (low_gated_clk)
  );

  sram_clock_gate u_gate_high (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (high_gated_clk)
  );

  // The kit's 256x128 macro is 84 um tall, above the 76 um core, and turned
  // by 90 degrees its M4 pins can't be reached within the track rules. Two
  // 256x64 macros of half the height stand upright with the same ports.
  fakeram_256x64 u_macro_low (
    .clk     (low_gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 u_macro_high (
    .clk     (high_gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
