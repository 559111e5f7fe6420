// ===========================================================================
// sram_clock_gate.sv  Clock gate sized for one SRAM clock pin
// ===========================================================================

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // A macro clock pin is 25 fF, which the block's ICGx1 drives with a slew
  // over the macro's transition limit; the x8 gate drives it within it.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
