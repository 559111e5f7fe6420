// ===========================================================================
// reset_sync.sv  Two-stage reset synchronizer with test bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage1;
  logic stage2_qn;

  // Set holds Q high, so QN is the active-low output. These are the only
  // registers with an asynchronous reset, and they stay off the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage1_qn)
  );

  assign stage1 = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_qn)
  );

  logic sync_select;

  // Shift mode takes the reset straight from its port. Kit cells keep the
  // select as two plain terms, because an inferred mux gains a consensus
  // term that passes the raw reset whatever test_mode holds.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (sync_select)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage2_qn),
    .A2 (sync_select),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
