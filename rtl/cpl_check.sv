// ===========================================================================
// cpl_check.sv  Completion header checks and running-state pipeline
// ===========================================================================

module cpl_check (
  input  logic          clk,
  input  logic          reset_n,

  // completion port
  input  logic          rc_valid,
  input  logic          rc_sop,
  input  logic          rc_eop,
  // reserved bits and the completer ID are not checked, bit 76 is poisoned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]   rc_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]   requester_id,

  // static tag table, reserved bits unused
  output logic          table_read_enable,
  output logic [6:0]    table_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  table_read_data_bank0,
  input  logic [127:0]  table_read_data_bank1,
  /* verilator lint_on UNUSEDSIGNAL */

  // tag-state memory, upper bits unused
  output logic [1:0]    state_read_enable,
  output logic [6:0]    state_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   state_read_data_bank0,
  input  logic [63:0]   state_read_data_bank1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    state_write_enable,
  output logic [6:0]    state_write_address,
  output logic [63:0]   state_write_data,

  // per-tag state
  input  logic [255:0]  tag_busy,
  input  logic [255:0]  tag_first,
  input  logic [255:0]  tag_sent,
  input  logic          issue_valid,
  input  logic [7:0]    issue_tag,
  output logic          commit_valid,
  output logic          commit_end,
  output logic [7:0]    commit_tag,

  // timeout lookups
  input  logic          lookup_request,
  input  logic [7:0]    lookup_tag,
  output logic          lookup_grant,
  output logic          lookup_done,
  output logic [3:0]    lookup_thread,
  output logic [31:0]   lookup_address,

  // tags in flight
  output logic [5:0]    held_valid,
  output logic [47:0]   held_tag,

  // payload compare
  output logic          s0_beat,
  output logic          s1_beat,
  output logic          s2_beat,
  output logic          s3_compare,
  output logic          pattern_enable,
  output logic [31:0]   pattern_seed,
  output logic [63:0]   pattern_address,
  output logic [6:0]    s3_block,
  output logic          s3_block_in_page,
  output logic [9:0]    s3_first_dword,
  output logic [9:0]    s3_last_dword,
  output logic [3:0]    s3_first_be,
  output logic [3:0]    s3_last_be,
  input  logic [31:0]   mismatch,

  // events
  output logic          event_valid,
  output logic [95:0]   event_record,

  // counters
  output logic [31:0]   cpl_beats,
  output logic [31:0]   reads_done
);

  // ---------------------------------------------------------------------------
  // S0 port registers
  // ---------------------------------------------------------------------------

  logic         header_start;
  logic         s0_valid;
  logic         s0_sop;
  logic         s0_eop;
  logic [7:0]   s0_read_tag;
  logic         s0_lookup;
  logic [6:0]   s0_lower_addr;
  logic [12:0]  s0_byte_count;
  logic [10:0]  s0_dwords;
  logic [2:0]   s0_status;
  logic [15:0]  s0_req_id;
  logic         s0_poisoned;

  assign header_start = reset_n & rc_valid & rc_sop;
  assign lookup_grant = reset_n & lookup_request & ~(rc_valid & rc_sop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid          <= 1'b0;
      s0_lookup         <= 1'b0;
      table_read_enable <= 1'b0;
      state_read_enable <= 2'b00;
    end else begin
      s0_valid          <= rc_valid;
      s0_lookup         <= lookup_grant;
      table_read_enable <= header_start | lookup_grant;
      state_read_enable <= {header_start & rc_hdr[59], header_start & ~rc_hdr[59]};
    end
  end

  // The tag register drives the memory read addresses directly. Cycles
  // without a completion header lend it to the timeout scan.
  always_ff @(posedge clk) begin
    if (header_start) begin
      s0_read_tag <= rc_hdr[59:52];
    end else begin
      s0_read_tag <= lookup_tag;
    end
  end

  always_ff @(posedge clk) begin
    s0_sop        <= rc_sop;
    s0_eop        <= rc_eop;
    s0_lower_addr <= rc_hdr[6:0];
    s0_byte_count <= rc_hdr[20:8];
    s0_dwords     <= rc_hdr[31:21];
    s0_status     <= rc_hdr[34:32];
    s0_req_id     <= rc_hdr[51:36];
    s0_poisoned   <= rc_hdr[76];
  end

  assign table_read_address = s0_read_tag[6:0];
  assign state_read_address = s0_read_tag[6:0];

  // ---------------------------------------------------------------------------
  // Completion framing
  // ---------------------------------------------------------------------------

  logic       open;
  logic [7:0] open_tag;
  logic [7:0] s0_tag;

  // beats that follow no header are ignored
  assign s0_beat = s0_valid & (s0_sop | open);
  assign s0_tag  = s0_sop ? s0_read_tag : open_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
    end else if (s0_valid) begin
      open <= (s0_sop | open) & ~s0_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid && s0_sop) begin
      open_tag <= s0_read_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Header arithmetic
  // ---------------------------------------------------------------------------

  logic [13:0] s0_returned;
  logic [13:0] s0_excess;

  // bytes this completion returns, and the same less one dword for overrun
  assign s0_returned = {1'b0, s0_dwords, 2'b00} - {12'd0, s0_lower_addr[1:0]};
  assign s0_excess   = s0_returned - 14'd4;

  // ---------------------------------------------------------------------------
  // S1
  // ---------------------------------------------------------------------------

  logic         s1_valid;
  logic         s1_sop;
  logic         s1_lookup;
  logic [7:0]   s1_tag;
  logic         s1_read_bank;
  logic [6:0]   s1_lower_addr;
  logic [12:0]  s1_byte_count;
  logic [12:0]  s1_offered;
  logic         s1_excess_valid;
  logic [12:0]  s1_excess;
  logic         s1_req_id_bad;
  logic         s1_status_bad;
  logic         s1_poisoned;
  logic         s1_sent_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid  <= 1'b0;
      s1_lookup <= 1'b0;
    end else begin
      s1_valid  <= s0_beat;
      s1_lookup <= s0_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s1_sop          <= s0_sop;
    s1_tag          <= s0_tag;
    s1_read_bank    <= s0_read_tag[7];
    s1_lower_addr   <= s0_lower_addr;
    s1_byte_count   <= (s0_byte_count == 13'd0) ? 13'd4096 : s0_byte_count;
    s1_offered      <= s0_returned[13] ? 13'd0 : s0_returned[12:0];
    s1_excess_valid <= ~s0_excess[13];
    s1_excess       <= s0_excess[12:0];
    s1_req_id_bad   <= (s0_req_id != requester_id);
    s1_status_bad   <= (s0_status != 3'd0);
    s1_poisoned     <= s0_poisoned;
  end

  // A header is checked only if its request's first beat was accepted before
  // the edge that captured it, since a completer answers a cycle after it
  // takes the request at the earliest. The sent flag read in S1 also holds a
  // first beat accepted at that edge, which shows as issue_valid in S0, so
  // that one is marked here and taken out in S1.
  always_ff @(posedge clk) begin
    s1_sent_late <= issue_valid & (issue_tag == s0_read_tag);
  end

  assign s1_beat = s1_valid;

  // ---------------------------------------------------------------------------
  // S2 registers
  // ---------------------------------------------------------------------------

  logic [124:0] table_data;
  logic [24:0]  state_data;

  assign table_data = s1_read_bank ? table_read_data_bank1[124:0] : table_read_data_bank0[124:0];
  assign state_data = s1_read_bank ? state_read_data_bank1[24:0] : state_read_data_bank0[24:0];

  logic         s2_valid;
  logic         s2_sop;
  logic [7:0]   s2_tag;
  logic [6:0]   s2_lower_addr;
  logic [12:0]  s2_byte_count;
  logic [12:0]  s2_offered;
  logic         s2_excess_valid;
  logic [12:0]  s2_excess;
  logic         s2_req_id_bad;
  logic         s2_status_bad;
  logic         s2_poisoned;
  logic         s2_busy;
  logic         s2_first;
  logic         s2_match_s3;
  logic         s2_match_w;
  logic         s2_match_h;
  logic [12:0]  s2_memory_remaining;
  logic [11:0]  s2_memory_next;
  logic [63:0]  s2_address;
  logic [12:0]  s2_length;
  logic [3:0]   s2_type;
  logic [3:0]   s2_thread;
  logic [31:0]  s2_seed;
  logic [3:0]   s2_first_be;
  logic [3:0]   s2_last_be;

  logic [7:0]   s3_tag;
  logic [7:0]   w_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid    <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      s2_valid    <= s1_valid;
      lookup_done <= s1_lookup;
    end
  end

  // Tag matches against the commits that will sit in S3, W and H when this
  // header reaches S2 are taken one cycle early.
  always_ff @(posedge clk) begin
    s2_sop              <= s1_sop;
    s2_tag              <= s1_tag;
    s2_lower_addr       <= s1_lower_addr;
    s2_byte_count       <= s1_byte_count;
    s2_offered          <= s1_offered;
    s2_excess_valid     <= s1_excess_valid;
    s2_excess           <= s1_excess;
    s2_req_id_bad       <= s1_req_id_bad;
    s2_status_bad       <= s1_status_bad;
    s2_poisoned         <= s1_poisoned;
    s2_busy             <= tag_busy[s1_tag] & tag_sent[s1_tag] & ~s1_sent_late;
    s2_first            <= tag_first[s1_tag];
    s2_match_s3         <= (s1_tag == s2_tag);
    s2_match_w          <= (s1_tag == s3_tag);
    s2_match_h          <= (s1_tag == w_tag);
    s2_memory_remaining <= state_data[24:12];
    s2_memory_next      <= state_data[11:0];
  end

  // static entry, kept for the later beats of the completion
  always_ff @(posedge clk) begin
    if (s1_valid && s1_sop) begin
      s2_address  <= table_data[63:0];
      s2_length   <= table_data[76:64];
      s2_type     <= table_data[80:77];
      s2_thread   <= table_data[84:81];
      s2_seed     <= table_data[116:85];
      s2_first_be <= table_data[120:117];
      s2_last_be  <= table_data[124:121];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_lookup) begin
      lookup_thread  <= table_data[84:81];
      lookup_address <= table_data[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // S2 merge
  // ---------------------------------------------------------------------------

  logic         s3_forward;
  logic         s3_release;
  logic [12:0]  s3_remaining;
  logic [11:0]  s3_next;
  logic         w_forward;
  logic         w_release;
  logic [12:0]  w_remaining;
  logic [11:0]  w_next;
  logic         h_forward;
  logic [12:0]  h_remaining;
  logic [11:0]  h_next;

  logic         is_read;
  logic         is_io_read;
  logic [12:0]  initial_remaining;
  logic         use_s3;
  logic         use_w;
  logic         use_h;
  logic [12:0]  remaining;
  logic [11:0]  next;
  logic         busy_now;

  assign is_read           = (s2_type == 4'd0);
  assign is_io_read        = (s2_type == 4'd2);
  assign initial_remaining = is_read ? s2_length : 13'd4;

  assign use_s3 = s2_match_s3 & s3_forward;
  assign use_w  = s2_match_w & w_forward;
  assign use_h  = s2_match_h & h_forward;

  // newest commit first, then the initial state, then the memory
  always_comb begin
    if (use_s3) begin
      remaining = s3_remaining;
      next      = s3_next;
    end else if (use_w) begin
      remaining = w_remaining;
      next      = w_next;
    end else if (use_h) begin
      remaining = h_remaining;
      next      = h_next;
    end else if (s2_first) begin
      remaining = initial_remaining;
      next      = s2_address[11:0];
    end else begin
      remaining = s2_memory_remaining;
      next      = s2_memory_next;
    end
  end

  // The tag state is written one edge after S3, so a release still in S3 or
  // W is not yet seen in the sampled busy flag.
  assign busy_now = s2_busy & ~(s2_match_s3 & s3_release) & ~(s2_match_w & w_release);

  // ---------------------------------------------------------------------------
  // S2 checks
  // ---------------------------------------------------------------------------

  logic         header;
  logic         live;
  logic         unexpected;
  logic         byte_count_bad;
  logic         lower_addr_bad;
  logic         overrun;
  logic         request_end;
  logic [12:0]  new_remaining;
  logic [11:0]  new_next;
  logic         completion_compare;
  logic         compare_open;
  logic         beat_compare;

  assign header     = s2_valid & s2_sop;
  assign live       = header & busy_now;
  assign unexpected = header & ~busy_now;

  assign byte_count_bad = (s2_byte_count != remaining);
  assign lower_addr_bad = (s2_lower_addr != (is_read ? next[6:0] : 7'd0));
  assign overrun        = is_read & s2_excess_valid & (s2_excess >= remaining);
  assign request_end    = s2_status_bad | ~is_read | (s2_offered >= remaining);
  assign new_remaining  = remaining - s2_offered;
  assign new_next       = next + s2_offered[11:0];

  assign completion_compare = live & ~s2_status_bad & (is_read | is_io_read);
  assign beat_compare       = s2_valid & (s2_sop ? completion_compare : compare_open);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_open <= 1'b0;
    end else if (header) begin
      compare_open <= completion_compare;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat address
  // ---------------------------------------------------------------------------

  logic [6:0]  block;
  logic        block_in_page;
  logic [6:0]  next_block;
  logic        next_block_in_page;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] last_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  // 32-byte block of the beat inside the request's 4 KB page
  assign block         = s2_sop ? next[11:5] : next_block;
  assign block_in_page = s2_sop | next_block_in_page;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      next_block         <= block + 7'd1;
      next_block_in_page <= block_in_page & (block != 7'h7F);
    end
  end

  assign pattern_enable  = beat_compare | s3_compare;
  assign pattern_seed    = s2_seed;
  assign pattern_address = {s2_address[63:12], block, 5'd0};

  // a request never crosses 4 KB, so twelve bits give its last byte
  assign last_byte = s2_address[11:0] + s2_length[11:0] - 12'd1;

  assign s2_beat = s2_valid;

  // ---------------------------------------------------------------------------
  // S3
  // ---------------------------------------------------------------------------

  logic        s3_valid;
  logic        s3_commit;
  logic        s3_unexpected;
  logic [5:0]  s3_flags;
  logic [3:0]  s3_thread;
  logic [31:0] s3_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid           <= 1'b0;
      s3_commit          <= 1'b0;
      s3_forward         <= 1'b0;
      s3_release         <= 1'b0;
      s3_unexpected      <= 1'b0;
      s3_compare         <= 1'b0;
      s3_flags           <= 6'd0;
      state_write_enable <= 2'b00;
    end else begin
      s3_valid           <= s2_valid;
      s3_commit          <= live;
      s3_forward         <= live & ~request_end;
      s3_release         <= live & request_end;
      s3_unexpected      <= unexpected;
      s3_compare         <= beat_compare;
      s3_flags           <= {6{live}} & {s2_poisoned, overrun, lower_addr_bad, byte_count_bad, s2_status_bad, s2_req_id_bad};
      state_write_enable <= {live & ~request_end & s2_tag[7], live & ~request_end & ~s2_tag[7]};
    end
  end

  always_ff @(posedge clk) begin
    s3_tag           <= s2_tag;
    s3_remaining     <= new_remaining;
    s3_next          <= new_next;
    s3_block         <= block;
    s3_block_in_page <= block_in_page;
    s3_first_dword   <= s2_address[11:2];
    s3_last_dword    <= is_read ? last_byte[11:2] : s2_address[11:2];
    s3_first_be      <= s2_first_be;
    s3_last_be       <= s2_last_be;
    s3_thread        <= s2_thread;
    s3_start         <= s2_address[31:0];
  end

  assign state_write_address = s3_tag[6:0];
  assign state_write_data    = {39'd0, s3_remaining, s3_next};

  assign commit_valid = s3_commit;
  assign commit_end   = s3_release;
  assign commit_tag   = s3_tag;

  // ---------------------------------------------------------------------------
  // Write and write-hold registers
  // ---------------------------------------------------------------------------

  logic w_commit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_commit  <= 1'b0;
      w_forward <= 1'b0;
      w_release <= 1'b0;
      h_forward <= 1'b0;
    end else begin
      w_commit  <= s3_commit;
      w_forward <= s3_forward;
      w_release <= s3_release;
      h_forward <= w_forward;
    end
  end

  always_ff @(posedge clk) begin
    w_tag       <= s3_tag;
    w_remaining <= s3_remaining;
    w_next      <= s3_next;
    h_remaining <= w_remaining;
    h_next      <= w_next;
  end

  assign held_valid = {w_commit, s3_valid, s2_valid, s1_valid, open, s0_valid & s0_sop};
  assign held_tag   = {w_tag, s3_tag, s2_tag, s1_tag, open_tag, s0_read_tag};

  // ---------------------------------------------------------------------------
  // Compare stages
  // ---------------------------------------------------------------------------

  logic        d4_unexpected;
  logic [5:0]  d4_flags;
  logic [7:0]  d4_tag;
  logic [3:0]  d4_thread;
  logic [31:0] d4_start;
  logic [6:0]  d4_block;
  logic        d5_unexpected;
  logic [5:0]  d5_flags;
  logic [7:0]  d5_tag;
  logic [3:0]  d5_thread;
  logic [31:0] d5_start;
  logic [6:0]  d5_block;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d4_unexpected <= 1'b0;
      d4_flags      <= 6'd0;
      d5_unexpected <= 1'b0;
      d5_flags      <= 6'd0;
    end else begin
      d4_unexpected <= s3_unexpected;
      d4_flags      <= s3_flags;
      d5_unexpected <= d4_unexpected;
      d5_flags      <= d4_flags;
    end
  end

  always_ff @(posedge clk) begin
    d4_tag    <= s3_tag;
    d4_thread <= s3_thread;
    d4_start  <= s3_start;
    d4_block  <= s3_block;
    d5_tag    <= d4_tag;
    d5_thread <= d4_thread;
    d5_start  <= d4_start;
    d5_block  <= d4_block;
  end

  // ---------------------------------------------------------------------------
  // Event record
  // ---------------------------------------------------------------------------

  logic        payload_bad;
  logic [31:0] event_address;

  assign payload_bad = |mismatch;
  assign event_valid = d5_unexpected | (|d5_flags) | payload_bad;

  always_comb begin
    if (payload_bad) begin
      event_address = {d5_start[31:12], d5_block, 5'd0};
    end else if (d5_unexpected) begin
      event_address = 32'd0;
    end else begin
      event_address = d5_start;
    end
  end

  // bits 127:64 and 31:0 of the record, the event log adds the time
  assign event_record = {
    event_address,
    mismatch,
    9'd0,
    d5_flags[5],
    d5_flags[4],
    payload_bad,
    d5_flags[3:0],
    d5_unexpected ? 4'd0 : d5_thread,
    d5_tag,
    d5_unexpected ? 4'd3 : 4'd1
  };

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_beats  <= 32'd0;
      reads_done <= 32'd0;
    end else begin
      cpl_beats  <= cpl_beats + 32'(s3_compare);
      reads_done <= reads_done + 32'(s3_release);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // a commit in S3 belongs to a tag that is still busy
  commit_of_busy: assert property (@(posedge clk) disable iff (!reset_n)
    s3_commit |-> tag_busy[s3_tag]);

  // the newest of several matching commits is taken
  forward_newest: assert property (@(posedge clk) disable iff (!reset_n)
    header && use_s3 && (use_w || use_h) |-> remaining == s3_remaining && next == s3_next);

  // a lookup takes the table port only in a cycle without a header
  lookup_alone: assert property (@(posedge clk) disable iff (!reset_n)
    s0_lookup |-> !(s0_valid && s0_sop));

endmodule
