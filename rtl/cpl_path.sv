// ===========================================================================
// cpl_path.sv  Completion checking, tag state and event path
// ===========================================================================

module cpl_path (
  input  logic          core_clock,
  input  logic          trc_clock,
  input  logic          core_reset_n,
  input  logic          trc_reset_n,
  input  logic          scan_en,

  // completion in
  input  logic          rc_valid,
  input  logic          rc_sop,
  input  logic          rc_eop,
  input  logic [95:0]   rc_hdr,
  input  logic [255:0]  rc_data,
  input  logic [7:0]    rc_dw_en,

  // event stream
  output logic          ev_valid,
  input  logic          ev_ready,
  output logic [127:0]  ev_data,

  // tag allocation
  output logic          alloc_valid,
  output logic [7:0]    alloc_tag,
  input  logic          alloc_take,

  // first beats of tagged requests
  input  logic          issue_valid,
  input  logic [7:0]    issue_tag,

  // static tag table
  output logic          table_read_enable,
  output logic [6:0]    table_read_address,
  input  logic [127:0]  table_read_data_bank0,
  input  logic [127:0]  table_read_data_bank1,

  // registers
  input  logic [15:0]   requester_id,
  input  logic [15:0]   timeout_divider,
  input  logic [2:0]    timeout_limit,
  input  logic [31:0]   cycle_count,
  output logic [31:0]   cpl_beats,
  output logic [31:0]   reads_done,
  output logic [31:0]   event_count,
  output logic [31:0]   event_drops,
  output logic [8:0]    tags_busy
);

  // ---------------------------------------------------------------------------
  // Tag state
  // ---------------------------------------------------------------------------

  logic         alloc_take_valid;
  logic         commit_valid;
  logic         commit_end;
  logic [7:0]   commit_tag;
  logic         quarantine_valid;
  logic [7:0]   quarantine_tag;
  logic         expire_valid;
  logic [7:0]   expire_tag;
  logic [255:0] tag_busy;
  logic [255:0] tag_quarantined;
  logic [255:0] tag_first;
  logic [255:0] tag_sent;
  logic         alloc_done;
  logic [7:0]   alloc_done_tag;
  logic         offer_valid;

  assign alloc_take_valid = alloc_take & alloc_valid;

  tag_alloc u_tag_alloc (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .alloc_valid      (offer_valid),
    .alloc_tag        (alloc_tag),
    .alloc_take       (alloc_take),
    .commit_valid     (commit_valid),
    .commit_end       (commit_end),
    .commit_tag       (commit_tag),
    .quarantine_valid (quarantine_valid),
    .quarantine_tag   (quarantine_tag),
    .expire_valid     (expire_valid),
    .expire_tag       (expire_tag),
    .busy             (tag_busy),
    .quarantined      (tag_quarantined),
    .first            (tag_first),
    .alloc_done       (alloc_done),
    .alloc_done_tag   (alloc_done_tag),
    .tags_busy        (tags_busy)
  );

  // ---------------------------------------------------------------------------
  // Tag-state memory
  // ---------------------------------------------------------------------------

  logic [1:0]  state_read_enable;
  logic [6:0]  state_read_address;
  logic [63:0] state_read_data_bank0;
  logic [63:0] state_read_data_bank1;
  logic [1:0]  state_write_enable;
  logic [6:0]  state_write_address;
  logic [63:0] state_write_data;

  regfile_128x64 u_tag_state_ram_0 (
    .read_clk      (core_clock),
    .read_enable   (state_read_enable[0]),
    .read_address  (state_read_address),
    .read_data     (state_read_data_bank0),
    .write_clk     (core_clock),
    .write_enable  (state_write_enable[0]),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .scan_en       (scan_en)
  );

  regfile_128x64 u_tag_state_ram_1 (
    .read_clk      (core_clock),
    .read_enable   (state_read_enable[1]),
    .read_address  (state_read_address),
    .read_data     (state_read_data_bank1),
    .write_clk     (core_clock),
    .write_enable  (state_write_enable[1]),
    .write_address (state_write_address),
    .write_data    (state_write_data),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------

  logic          lookup_request;
  logic [7:0]    lookup_tag;
  logic          lookup_grant;
  logic          lookup_done;
  logic [3:0]    lookup_thread;
  logic [31:0]   lookup_address;
  logic [5:0]    held_valid;
  logic [47:0]   held_tag;
  logic          s0_beat;
  logic          s1_beat;
  logic          s2_beat;
  logic          s3_compare;
  logic          pattern_enable;
  logic [31:0]   pattern_seed;
  logic [63:0]   pattern_address;
  logic [255:0]  expected;
  logic [6:0]    s3_block;
  logic          s3_block_in_page;
  logic [9:0]    s3_first_dword;
  logic [9:0]    s3_last_dword;
  logic [3:0]    s3_first_be;
  logic [3:0]    s3_last_be;
  logic [31:0]   mismatch;
  logic          check_valid;
  logic [95:0]   check_record;

  cpl_check u_cpl_check (
    .clk                   (core_clock),
    .reset_n               (core_reset_n),
    .rc_valid              (rc_valid),
    .rc_sop                (rc_sop),
    .rc_eop                (rc_eop),
    .rc_hdr                (rc_hdr),
    .requester_id          (requester_id),
    .table_read_enable     (table_read_enable),
    .table_read_address    (table_read_address),
    .table_read_data_bank0 (table_read_data_bank0),
    .table_read_data_bank1 (table_read_data_bank1),
    .state_read_enable     (state_read_enable),
    .state_read_address    (state_read_address),
    .state_read_data_bank0 (state_read_data_bank0),
    .state_read_data_bank1 (state_read_data_bank1),
    .state_write_enable    (state_write_enable),
    .state_write_address   (state_write_address),
    .state_write_data      (state_write_data),
    .tag_busy              (tag_busy),
    .tag_first             (tag_first),
    .tag_sent              (tag_sent),
    .issue_valid           (issue_valid),
    .issue_tag             (issue_tag),
    .commit_valid          (commit_valid),
    .commit_end            (commit_end),
    .commit_tag            (commit_tag),
    .lookup_request        (lookup_request),
    .lookup_tag            (lookup_tag),
    .lookup_grant          (lookup_grant),
    .lookup_done           (lookup_done),
    .lookup_thread         (lookup_thread),
    .lookup_address        (lookup_address),
    .held_valid            (held_valid),
    .held_tag              (held_tag),
    .s0_beat               (s0_beat),
    .s1_beat               (s1_beat),
    .s2_beat               (s2_beat),
    .s3_compare            (s3_compare),
    .pattern_enable        (pattern_enable),
    .pattern_seed          (pattern_seed),
    .pattern_address       (pattern_address),
    .s3_block              (s3_block),
    .s3_block_in_page      (s3_block_in_page),
    .s3_first_dword        (s3_first_dword),
    .s3_last_dword         (s3_last_dword),
    .s3_first_be           (s3_first_be),
    .s3_last_be            (s3_last_be),
    .mismatch              (mismatch),
    .event_valid           (check_valid),
    .event_record          (check_record),
    .cpl_beats             (cpl_beats),
    .reads_done            (reads_done)
  );

  // ---------------------------------------------------------------------------
  // Tag offer
  // ---------------------------------------------------------------------------

  // The offer is held back while a completion header to the offered tag sits
  // in S0, S1 or S2. The hold is registered a cycle ahead, from the rc_* port
  // and S0 and S1, so it stays off the late take from the arbiter. A new
  // offer is not covered in its first cycle, and after a take the flag still
  // names the previous offer for one cycle, which at most delays the next.
  logic offer_held;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      offer_held <= 1'b0;
    end else begin
      offer_held <= (rc_valid & rc_sop & (rc_hdr[59:52] == alloc_tag))
                  | (held_valid[0] & (held_tag[7:0] == alloc_tag))
                  | (held_valid[2] & (held_tag[23:16] == alloc_tag));
    end
  end

  assign alloc_valid = offer_valid & ~offer_held;

  // ---------------------------------------------------------------------------
  // Payload
  // ---------------------------------------------------------------------------

  // Expected data is generated at the 32-byte aligned address of each beat,
  // so every lane is already in place and needs no rotation.
  pattern_gen u_expected_pattern (
    .clk     (core_clock),
    .enable  (pattern_enable),
    .seed    (pattern_seed),
    .address (pattern_address),
    .pattern (expected)
  );

  payload_compare u_payload_compare (
    .clk              (core_clock),
    .scan_en          (scan_en),
    .rc_data          (rc_data),
    .rc_dw_en         (rc_dw_en),
    .s0_beat          (s0_beat),
    .s1_beat          (s1_beat),
    .s2_beat          (s2_beat),
    .s3_compare       (s3_compare),
    .s3_block         (s3_block),
    .s3_block_in_page (s3_block_in_page),
    .s3_first_dword   (s3_first_dword),
    .s3_last_dword    (s3_last_dword),
    .s3_first_be      (s3_first_be),
    .s3_last_be       (s3_last_be),
    .expected         (expected),
    .mismatch         (mismatch)
  );

  // ---------------------------------------------------------------------------
  // Timeout scan
  // ---------------------------------------------------------------------------

  logic        timeout_valid;
  logic [7:0]  timeout_tag;
  logic        timeout_taken;

  // A tag starts to age when its request's first beat is accepted, not when
  // it is handed out, so the scan's take input is the first beat.
  timeout_scan u_timeout_scan (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .divider          (timeout_divider),
    .limit            (timeout_limit),
    .busy             (tag_busy),
    .quarantined      (tag_quarantined),
    .alloc_take       (issue_valid),
    .alloc_tag        (issue_tag),
    .alloc_done       (alloc_done),
    .alloc_done_tag   (alloc_done_tag),
    .held_valid       (held_valid),
    .held_tag         (held_tag),
    .quarantine_valid (quarantine_valid),
    .quarantine_tag   (quarantine_tag),
    .expire_valid     (expire_valid),
    .expire_tag       (expire_tag),
    .sent             (tag_sent),
    .lookup_request   (lookup_request),
    .lookup_tag       (lookup_tag),
    .lookup_grant     (lookup_grant),
    .lookup_done      (lookup_done),
    .timeout_valid    (timeout_valid),
    .timeout_tag      (timeout_tag),
    .timeout_taken    (timeout_taken)
  );

  // ---------------------------------------------------------------------------
  // Event path
  // ---------------------------------------------------------------------------

  logic         push_valid;
  logic [127:0] push_data;
  logic         push_ready;
  logic         fifo_write_enable;
  logic [5:0]   fifo_write_address;
  logic [127:0] fifo_write_data;
  logic         fifo_read_enable;
  logic [5:0]   fifo_read_address;
  logic [127:0] fifo_read_data;

  event_log u_event_log (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .cycle_count     (cycle_count),
    .check_valid     (check_valid),
    .check_record    (check_record),
    .timeout_valid   (timeout_valid),
    .timeout_tag     (timeout_tag),
    .timeout_thread  (lookup_thread),
    .timeout_address (lookup_address),
    .timeout_taken   (timeout_taken),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_ready      (push_ready),
    .event_count     (event_count),
    .event_drops     (event_drops)
  );

  event_fifo u_event_fifo (
    .core_clock    (core_clock),
    .trc_clock     (trc_clock),
    .core_reset_n  (core_reset_n),
    .trc_reset_n   (trc_reset_n),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_ready    (push_ready),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data)
  );

  regfile_64x64 u_event_fifo_ram_0 (
    .read_clk      (trc_clock),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[63:0]),
    .write_clk     (core_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[63:0]),
    .scan_en       (scan_en)
  );

  regfile_64x64 u_event_fifo_ram_1 (
    .read_clk      (trc_clock),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[127:64]),
    .write_clk     (core_clock),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[127:64]),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // an offer that stood in the last cycle is not taken while a header to it
  // waits for its check
  held_offer_kept: assert property (@(posedge core_clock) disable iff (!core_reset_n)
    alloc_take_valid && $past(offer_valid && !alloc_take_valid) |->
      !(u_cpl_check.s0_valid && u_cpl_check.s0_sop && u_cpl_check.s0_read_tag == alloc_tag) &&
      !(u_cpl_check.s1_valid && u_cpl_check.s1_sop && u_cpl_check.s1_tag == alloc_tag) &&
      !(u_cpl_check.s2_valid && u_cpl_check.s2_tag == alloc_tag));

  // a stray header in S0 when its tag is handed out is unexpected in S2
  stray_before_take: assert property (@(posedge core_clock) disable iff (!core_reset_n)
    $past(alloc_take_valid && u_cpl_check.s0_valid && u_cpl_check.s0_sop && u_cpl_check.s0_read_tag == alloc_tag, 2)
      |-> u_cpl_check.unexpected);

  // a header captured at the edge after its request's first beat is accepted
  // is checked, one captured at that edge is unexpected
  sent_before_capture: assert property (@(posedge core_clock) disable iff (!core_reset_n)
    $past(issue_valid && rc_valid && rc_sop && rc_hdr[59:52] == issue_tag, 3)
      |-> u_cpl_check.live);

  sent_at_capture: assert property (@(posedge core_clock) disable iff (!core_reset_n)
    $past(issue_valid && u_cpl_check.s0_valid && u_cpl_check.s0_sop && u_cpl_check.s0_read_tag == issue_tag, 2)
      |-> u_cpl_check.unexpected);

  // no tag is handed out while a commit to it can still be forwarded
  no_alloc_in_forward: assert property (@(posedge core_clock) disable iff (!core_reset_n)
    alloc_take_valid |->
      !(u_cpl_check.s3_forward && u_cpl_check.s3_tag == alloc_tag) &&
      !(u_cpl_check.w_forward && u_cpl_check.w_tag == alloc_tag));

endmodule
