// ===========================================================================
// requester.sv  Cranbrook-REQ programmable PCIe requester, top level
// ===========================================================================

module requester #(
  parameter int THREADS = 4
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
  output logic          rq_credit_init,
  input  logic          rq_credit_init_ack,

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

  // ---------------------------------------------------------------------------
  // Registers and AXI4-Lite slave
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0]        thread_enable;
  logic [THREADS-1:0]        thread_start;
  logic [THREADS-1:0][7:0]   thread_first;
  logic [THREADS-1:0]        thread_stop;
  logic [15:0]               requester_id;
  logic [2:0]                max_payload_code;
  logic [2:0]                max_read_code;
  logic [15:0]               timeout_divider;
  logic [2:0]                timeout_limit;
  logic [31:0]               cycle_count;
  logic                      port_request;
  logic                      port_write;
  logic [7:0]                port_index;
  logic                      port_accept;
  logic                      port_read_valid;
  logic [255:0]              fetch_data;
  logic [255:0]              stage_data;
  logic                      request_issued;
  logic [31:0]               cpl_beats;
  logic [31:0]               reads_done;
  logic [31:0]               event_count;
  logic [31:0]               event_drops;
  logic [8:0]                tags_busy;

  cfg_axil #(
    .THREADS (THREADS)
  ) u_cfg_axil (
    .cfg_clock        (cfg_clock),
    .cfg_reset_n      (cfg_reset_n),
    .core_clock       (core_clock),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .thread_enable    (thread_enable),
    .thread_start     (thread_start),
    .thread_first     (thread_first),
    .thread_stop      (thread_stop),
    .requester_id     (requester_id),
    .max_payload_code (max_payload_code),
    .max_read_code    (max_read_code),
    .timeout_divider  (timeout_divider),
    .timeout_limit    (timeout_limit),
    .cycle_count      (cycle_count),
    .port_request     (port_request),
    .port_write       (port_write),
    .port_index       (port_index),
    .port_accept      (port_accept),
    .port_read_valid  (port_read_valid),
    .fetch_data       (fetch_data),
    .stage_data       (stage_data),
    .request_issued   (request_issued),
    .cpl_beats        (cpl_beats),
    .reads_done       (reads_done),
    .event_count      (event_count),
    .event_drops      (event_drops),
    .tags_busy        (tags_busy)
  );

  // the protection bits carry nothing this slave uses
  logic unused_prot;

  assign unused_prot = ^{s_axil_awprot, s_axil_arprot};

  // ---------------------------------------------------------------------------
  // Descriptor memory and fetch
  // ---------------------------------------------------------------------------

  logic [1:0]                desc_ram_enable;
  logic [1:0]                desc_ram_write;
  logic [1:0][7:0]           desc_ram_address;
  logic [255:0]              desc_ram_read_data;
  logic [THREADS-1:0]        entry_release;
  logic [THREADS-1:0]        fetch_deliver;
  logic [11:0]               fetch_range_last;

  desc_fetch #(
    .THREADS (THREADS)
  ) u_desc_fetch (
    .core_clock       (core_clock),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .thread_enable    (thread_enable),
    .thread_start     (thread_start),
    .thread_first     (thread_first),
    .entry_release    (entry_release),
    .port_request     (port_request),
    .port_write       (port_write),
    .port_index       (port_index),
    .port_accept      (port_accept),
    .port_read_valid  (port_read_valid),
    .ram_enable       (desc_ram_enable),
    .ram_write        (desc_ram_write),
    .ram_address      (desc_ram_address),
    .ram_read_data    (desc_ram_read_data),
    .fetch_data       (fetch_data),
    .fetch_deliver    (fetch_deliver),
    .fetch_range_last (fetch_range_last)
  );

  // dwords 0 to 3 in the low half, 4 to 7 in the high half
  ram_256x128 u_desc_ram_0 (
    .clk        (core_clock),
    .enable     (desc_ram_enable[0]),
    .write      (desc_ram_write[0]),
    .address    (desc_ram_address[0]),
    .write_data (stage_data[127:0]),
    .read_data  (desc_ram_read_data[127:0]),
    .scan_en    (scan_en)
  );

  ram_256x128 u_desc_ram_1 (
    .clk        (core_clock),
    .enable     (desc_ram_enable[1]),
    .write      (desc_ram_write[1]),
    .address    (desc_ram_address[1]),
    .write_data (stage_data[255:128]),
    .read_data  (desc_ram_read_data[255:128]),
    .scan_en    (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Threads
  // ---------------------------------------------------------------------------

  logic                      issue_advance;
  logic [THREADS-1:0]        grant;
  logic [7:0]                grant_tag;
  logic [THREADS-1:0]        offer_valid;
  logic [THREADS-1:0][2:0]   offer_type;
  logic [THREADS-1:0][63:0]  offer_address;
  logic [THREADS-1:0][12:0]  offer_bytes;
  logic [THREADS-1:0][10:0]  offer_dwords;
  logic [THREADS-1:0][3:0]   offer_first_be;
  logic [THREADS-1:0][3:0]   offer_last_be;
  logic [THREADS-1:0][31:0]  offer_seed;
  logic [THREADS-1:0][7:0]   offer_data_need_m1;
  logic [THREADS-1:0][6:0]   offer_beats_m1;
  logic [THREADS-1:0]        offer_posted;
  logic [THREADS-1:0]        offer_nonposted_data;
  logic [THREADS-1:0]        offer_multi_beat;
  logic [THREADS-1:0]        offer_data_one;
  logic [THREADS-1:0]        offer_data_two;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    thread_engine u_thread_engine (
      .core_clock           (core_clock),
      .core_reset_n         (core_reset_n),
      .scan_en              (scan_en),
      .enable               (thread_enable[t]),
      .max_payload_code     (max_payload_code),
      .max_read_code        (max_read_code),
      .stop                 (thread_stop[t]),
      .deliver              (fetch_deliver[t]),
      .fetch_data           (fetch_data),
      .fetch_range_last     (fetch_range_last),
      .entry_release        (entry_release[t]),
      .grant                (grant[t]),
      .advance              (issue_advance),
      .offer_valid          (offer_valid[t]),
      .offer_type           (offer_type[t]),
      .offer_address        (offer_address[t]),
      .offer_bytes          (offer_bytes[t]),
      .offer_dwords         (offer_dwords[t]),
      .offer_first_be       (offer_first_be[t]),
      .offer_last_be        (offer_last_be[t]),
      .offer_seed           (offer_seed[t]),
      .offer_data_need_m1   (offer_data_need_m1[t]),
      .offer_beats_m1       (offer_beats_m1[t]),
      .offer_posted         (offer_posted[t]),
      .offer_nonposted_data (offer_nonposted_data[t]),
      .offer_multi_beat     (offer_multi_beat[t]),
      .offer_data_one       (offer_data_one[t]),
      .offer_data_two       (offer_data_two[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic                      alloc_valid;
  logic [7:0]                alloc_tag;
  logic                      alloc_take;

  issue_arbiter #(
    .THREADS (THREADS)
  ) u_issue_arbiter (
    .core_clock           (core_clock),
    .core_reset_n         (core_reset_n),
    .rq_credit_ph         (rq_credit_ph),
    .rq_credit_pd         (rq_credit_pd),
    .rq_credit_nph        (rq_credit_nph),
    .rq_credit_npd        (rq_credit_npd),
    .rq_credit_init       (rq_credit_init),
    .rq_credit_init_ack   (rq_credit_init_ack),
    .offer_valid          (offer_valid),
    .offer_data_need_m1   (offer_data_need_m1),
    .offer_beats_m1       (offer_beats_m1),
    .offer_posted         (offer_posted),
    .offer_nonposted_data (offer_nonposted_data),
    .offer_multi_beat     (offer_multi_beat),
    .offer_data_one       (offer_data_one),
    .offer_data_two       (offer_data_two),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_take           (alloc_take),
    .advance              (issue_advance),
    .grant                (grant),
    .grant_tag            (grant_tag)
  );

  // ---------------------------------------------------------------------------
  // Request build and write payload
  // ---------------------------------------------------------------------------

  logic                      payload_enable;
  logic [31:0]               payload_seed;
  logic [63:0]               payload_address;
  logic [2:0]                rotate_amount;
  logic [255:0]              payload_pattern;
  logic [255:0]              payload_rotated;
  logic [1:0]                table_write_enable;
  logic [1:0][6:0]           table_write_address;
  logic [1:0][127:0]         table_write_data;

  req_build #(
    .THREADS (THREADS)
  ) u_req_build (
    .core_clock          (core_clock),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .grant               (grant),
    .grant_tag           (grant_tag),
    .issue_advance       (issue_advance),
    .offer_type          (offer_type),
    .offer_address       (offer_address),
    .offer_bytes         (offer_bytes),
    .offer_dwords        (offer_dwords),
    .offer_first_be      (offer_first_be),
    .offer_last_be       (offer_last_be),
    .offer_seed          (offer_seed),
    .offer_beats_m1      (offer_beats_m1),
    .requester_id        (requester_id),
    .payload_enable      (payload_enable),
    .payload_seed        (payload_seed),
    .payload_address     (payload_address),
    .rotate_amount       (rotate_amount),
    .payload_rotated     (payload_rotated),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_sop              (rq_sop),
    .rq_eop              (rq_eop),
    .rq_hdr              (rq_hdr),
    .rq_data             (rq_data),
    .rq_dw_en            (rq_dw_en),
    .request_issued      (request_issued)
  );

  // First beat of each tagged request, registered at the output stage before
  // it travels to the timeout scan. MWr carries no tag.
  logic                      issue_valid;
  logic [7:0]                issue_tag;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= rq_valid & rq_ready & rq_sop & (rq_hdr[78:75] != 4'd1);
    end
  end

  always_ff @(posedge core_clock) begin
    issue_tag <= rq_hdr[103:96];
  end

  pattern_gen u_payload_pattern (
    .clk     (core_clock),
    .enable  (payload_enable),
    .seed    (payload_seed),
    .address (payload_address),
    .pattern (payload_pattern)
  );

  dword_rotator u_payload_rotator (
    .clk      (core_clock),
    .enable   (payload_enable),
    .data_in  (payload_pattern),
    .amount   (rotate_amount),
    .data_out (payload_rotated)
  );

  // ---------------------------------------------------------------------------
  // Static tag table
  // ---------------------------------------------------------------------------

  // Bank by tag[7], RAMs 0 and 2 hold bits 63:0 and RAMs 1 and 3 bits 127:64.
  logic                      table_read_enable;
  logic [6:0]                table_read_address;
  logic [3:0][63:0]          table_read_data;

  regfile_128x64 u_tag_table_ram_0 (
    .read_clk      (core_clock),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data[0]),
    .write_clk     (core_clock),
    .write_enable  (table_write_enable[0]),
    .write_address (table_write_address[0]),
    .write_data    (table_write_data[0][63:0]),
    .scan_en       (scan_en)
  );

  regfile_128x64 u_tag_table_ram_1 (
    .read_clk      (core_clock),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data[1]),
    .write_clk     (core_clock),
    .write_enable  (table_write_enable[0]),
    .write_address (table_write_address[0]),
    .write_data    (table_write_data[0][127:64]),
    .scan_en       (scan_en)
  );

  regfile_128x64 u_tag_table_ram_2 (
    .read_clk      (core_clock),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data[2]),
    .write_clk     (core_clock),
    .write_enable  (table_write_enable[1]),
    .write_address (table_write_address[1]),
    .write_data    (table_write_data[1][63:0]),
    .scan_en       (scan_en)
  );

  regfile_128x64 u_tag_table_ram_3 (
    .read_clk      (core_clock),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data[3]),
    .write_clk     (core_clock),
    .write_enable  (table_write_enable[1]),
    .write_address (table_write_address[1]),
    .write_data    (table_write_data[1][127:64]),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Completion path
  // ---------------------------------------------------------------------------

  cpl_path u_cpl_path (
    .core_clock            (core_clock),
    .trc_clock             (trc_clock),
    .core_reset_n          (core_reset_n),
    .trc_reset_n           (trc_reset_n),
    .scan_en               (scan_en),
    .rc_valid              (rc_valid),
    .rc_sop                (rc_sop),
    .rc_eop                (rc_eop),
    .rc_hdr                (rc_hdr),
    .rc_data               (rc_data),
    .rc_dw_en              (rc_dw_en),
    .ev_valid              (ev_valid),
    .ev_ready              (ev_ready),
    .ev_data               (ev_data),
    .alloc_valid           (alloc_valid),
    .alloc_tag             (alloc_tag),
    .alloc_take            (alloc_take),
    .issue_valid           (issue_valid),
    .issue_tag             (issue_tag),
    .table_read_enable     (table_read_enable),
    .table_read_address    (table_read_address),
    .table_read_data_bank0 ({table_read_data[1], table_read_data[0]}),
    .table_read_data_bank1 ({table_read_data[3], table_read_data[2]}),
    .requester_id          (requester_id),
    .timeout_divider       (timeout_divider),
    .timeout_limit         (timeout_limit),
    .cycle_count           (cycle_count),
    .cpl_beats             (cpl_beats),
    .reads_done            (reads_done),
    .event_count           (event_count),
    .event_drops           (event_drops),
    .tags_busy             (tags_busy)
  );

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
