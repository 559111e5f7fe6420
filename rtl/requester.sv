// ===========================================================================
// requester.sv  Cranbrook-REQ programmable PCIe requester, top level
// ===========================================================================

module requester #(
  parameter int THREADS = 8
) (
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          trc_clk,
  input  logic          trc_rst_n,

  // request out
  output logic          rq_valid,
  input  logic          rq_ready,
  output logic          rq_sop,
  output logic          rq_eop,
  output logic [127:0]  rq_hdr,
  output logic [255:0]  rq_data,
  output logic [7:0]    rq_dw_en,
  input  logic [3:0]    rq_credit_ph,
  input  logic [3:0]    rq_credit_pd,
  input  logic [3:0]    rq_credit_nph,
  input  logic [3:0]    rq_credit_npd,

  // completion in
  input  logic          rc_valid,
  input  logic          rc_sop,
  input  logic          rc_eop,
  input  logic [95:0]   rc_hdr,
  input  logic [255:0]  rc_data,
  input  logic [7:0]    rc_dw_en,

  // AXI4-Lite
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [15:0]   s_axil_awaddr,
  input  logic [2:0]    s_axil_awprot,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [15:0]   s_axil_araddr,
  input  logic [2:0]    s_axil_arprot,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  // event stream
  output logic          ev_valid,
  input  logic          ev_ready,
  output logic [127:0]  ev_data,

  // test
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clock;
  logic cfg_clock;
  logic trc_clock;

  clock_mux u_clock_mux_core (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_clock_mux_cfg (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  clock_mux u_clock_mux_trc (
    .clk_func  (trc_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (trc_clock)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic cfg_reset_n;
  logic trc_reset_n;

  reset_sync u_reset_sync_core (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reset_sync_cfg (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  reset_sync u_reset_sync_trc (
    .clk       (trc_clock),
    .rst_n_in  (trc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (trc_reset_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
