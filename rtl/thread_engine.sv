// ===========================================================================
// thread_engine.sv  Descriptor list walk of one script thread
// ===========================================================================

module thread_engine (
  input  logic          core_clock,
  input  logic          core_reset_n,
  input  logic          scan_en,

  // control
  input  logic          enable,
  input  logic [2:0]    max_payload_code,
  input  logic [2:0]    max_read_code,
  output logic          stop,

  // descriptors
  input  logic          deliver,
  input  logic [255:0]  fetch_data,
  input  logic [11:0]   fetch_range_last,
  output logic          entry_release,

  // request offer
  input  logic          grant,
  input  logic          advance,
  output logic          offer_valid,
  output logic [2:0]    offer_type,
  output logic [63:0]   offer_address,
  output logic [12:0]   offer_bytes,
  output logic [10:0]   offer_dwords,
  output logic [3:0]    offer_first_be,
  output logic [3:0]    offer_last_be,
  output logic [31:0]   offer_seed,
  output logic [7:0]    offer_data_need_m1,
  output logic [6:0]    offer_beats_m1,
  output logic          offer_posted,
  output logic          offer_nonposted_data,
  output logic          offer_multi_beat,
  output logic          offer_data_one,
  output logic          offer_data_two
);

  typedef struct packed {
    logic        skip;
    logic [2:0]  kind;
    logic        stop;
    logic [15:0] repeats;
    logic [12:0] length;
    logic [63:0] address;
    logic [31:0] stride;
    logic [31:0] seed;
    logic [11:0] range_last;
  } descriptor_t;

  localparam logic [2:0] KIND_MRD   = 3'd0;
  localparam logic [2:0] KIND_MWR   = 3'd1;
  localparam logic [2:0] KIND_IOWR  = 3'd3;
  localparam logic [2:0] KIND_CFGWR = 3'd5;

  // ---------------------------------------------------------------------------
  // Incoming descriptor
  // ---------------------------------------------------------------------------

  descriptor_t incoming;

  assign incoming.skip       = (fetch_data[3:0] > 4'd5);
  assign incoming.kind       = fetch_data[2:0];
  assign incoming.stop       = fetch_data[16];
  assign incoming.repeats    = fetch_data[63:48];
  assign incoming.length     = fetch_data[44:32];
  assign incoming.address    = fetch_data[127:64];
  assign incoming.stride     = fetch_data[159:128];
  assign incoming.seed       = fetch_data[191:160];
  assign incoming.range_last = fetch_range_last;

  // next is followed by desc_fetch, and the rest is reserved
  logic unused_fields;

  assign unused_fields = ^{fetch_data[255:192], fetch_data[47:45], fetch_data[31:17], fetch_data[15:4]};

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------

  // Two prefetched descriptors wait here. The current one is copied into the
  // working registers below, so its slot is free as soon as it is taken.
  descriptor_t entry_q [0:1];
  logic        write_slot_q;
  logic        read_slot_q;
  logic [1:0]  held_q;
  descriptor_t head;
  logic        buffer_write;
  logic        buffer_read;

  assign head = entry_q[read_slot_q];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk       (core_clock),
      .enable    (buffer_write && write_slot_q == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    descriptor_t entry;

    always_ff @(posedge entry_clock) begin
      entry <= incoming;
    end

    assign entry_q[e] = entry;
  end

  // ---------------------------------------------------------------------------
  // Working registers of the current descriptor
  // ---------------------------------------------------------------------------

  logic        cur_valid;
  logic        cur_skip;
  logic [2:0]  cur_kind;
  logic        cur_stop;
  logic [15:0] cur_repeats_left;
  logic [12:0] cur_length;
  logic [63:0] cur_address;
  logic [11:0] cur_offset;
  logic [11:0] cur_range_last;
  logic [31:0] cur_stride;
  logic [31:0] cur_seed;
  logic [31:0] next_low_q;
  logic        next_carry_q;
  logic [31:0] next_high_q;
  logic [31:0] next_seed_q;
  logic        halt_q;

  // ---------------------------------------------------------------------------
  // Next request end
  // ---------------------------------------------------------------------------

  // A request ends at the next multiple of the maximum size or at the end of
  // the range. I/O and configuration requests use a block of one dword.
  logic        memory_kind;
  logic [2:0]  size_code;
  logic [11:0] size_mask;
  logic [11:0] block_last;
  logic        block_past_range;
  logic        x_valid;
  logic [11:0] x_last;
  logic        x_repeat_done;
  logic        x_descriptor_done;

  assign memory_kind      = (cur_kind == KIND_MRD) || (cur_kind == KIND_MWR);
  assign size_code        = (cur_kind == KIND_MWR) ? max_payload_code : max_read_code;
  assign size_mask        = memory_kind ? {size_code >= 3'd5, size_code >= 3'd4, size_code >= 3'd3,
                                           size_code >= 3'd2, size_code >= 3'd1, 7'h7F} : 12'h003;
  assign block_last       = cur_offset | size_mask;
  assign block_past_range = (block_last >= cur_range_last);

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic offer_valid_q;
  logic take;
  logic load_offer;
  logic skip_now;
  logic finish_descriptor;
  logic need_descriptor;
  logic cur_load;
  logic cur_change;

  assign take              = grant && advance;
  assign load_offer        = enable && x_valid && (!offer_valid_q || take);
  assign skip_now          = enable && cur_valid && cur_skip;
  assign finish_descriptor = (load_offer && x_descriptor_done) || skip_now;
  assign need_descriptor   = enable && !halt_q && (!cur_valid || (finish_descriptor && !cur_stop));
  assign cur_load          = need_descriptor && (held_q != 2'd0 || deliver);
  assign cur_change        = load_offer || skip_now || cur_load;
  assign buffer_read       = cur_load && held_q != 2'd0;
  assign buffer_write      = deliver && !(cur_load && held_q == 2'd0);
  assign entry_release     = finish_descriptor;

  // ---------------------------------------------------------------------------
  // Request end register
  // ---------------------------------------------------------------------------

  // Recomputed every cycle, and valid only once the working registers have
  // stood for a cycle, which also gives next_low_q its cycle.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      x_valid           <= 1'b0;
      x_last            <= '0;
      x_repeat_done     <= 1'b0;
      x_descriptor_done <= 1'b0;
    end else begin
      x_valid           <= enable && cur_valid && !cur_skip && !cur_change;
      x_last            <= block_past_range ? cur_range_last : block_last;
      x_repeat_done     <= block_past_range || !memory_kind;
      x_descriptor_done <= (block_past_range || !memory_kind) && (cur_repeats_left == 16'h0);
    end
  end

  // ---------------------------------------------------------------------------
  // Working registers
  // ---------------------------------------------------------------------------

  descriptor_t source;
  logic [12:0] length_bytes;
  logic [13:0] repeat_last;
  logic [11:0] repeat_range_last;

  assign source            = (held_q != 2'd0) ? head : incoming;
  assign length_bytes      = (cur_length == 13'h0) ? 13'h1000 : cur_length;
  assign repeat_last       = {2'b00, next_low_q[11:0]} + {1'b0, length_bytes} - 14'd1;
  assign repeat_range_last = (repeat_last > 14'h0FFF) ? 12'hFFF : repeat_last[11:0];

  // The next repeat's address, seed and range are prepared here. The
  // working registers stand for at least two cycles between changes, so
  // these are ready whenever the next repeat is taken.
  always_ff @(posedge core_clock) begin
    {next_carry_q, next_low_q} <= {1'b0, cur_address[31:0]} + {1'b0, cur_stride};
    next_high_q                <= cur_address[63:32] + 32'd1;
    next_seed_q                <= cur_seed + 32'd1;
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      cur_valid        <= 1'b0;
      cur_skip         <= 1'b0;
      cur_kind         <= '0;
      cur_stop         <= 1'b0;
      cur_repeats_left <= '0;
      cur_length       <= '0;
      cur_address      <= '0;
      cur_offset       <= '0;
      cur_range_last   <= '0;
      cur_stride       <= '0;
      cur_seed         <= '0;
      halt_q           <= 1'b0;
    end else if (!enable) begin
      cur_valid <= 1'b0;
      halt_q    <= 1'b0;
    end else begin
      if (load_offer && !x_repeat_done) begin
        cur_offset <= x_last + 12'd1;
      end else if (load_offer && !x_descriptor_done) begin
        // next repeat: the high half takes the carry of the low half
        cur_address      <= {next_carry_q ? next_high_q : cur_address[63:32], next_low_q};
        cur_offset       <= next_low_q[11:0];
        cur_range_last   <= repeat_range_last;
        cur_seed         <= next_seed_q;
        cur_repeats_left <= cur_repeats_left - 16'd1;
      end
      if (finish_descriptor) begin
        cur_valid <= 1'b0;
        if (cur_stop) begin
          halt_q <= 1'b1;
        end
      end
      if (cur_load) begin
        cur_valid        <= 1'b1;
        cur_skip         <= source.skip;
        cur_kind         <= source.kind;
        cur_stop         <= source.stop;
        cur_repeats_left <= source.repeats;
        cur_length       <= source.length;
        cur_address      <= source.address;
        cur_offset       <= source.address[11:0];
        cur_range_last   <= source.range_last;
        cur_stride       <= source.stride;
        cur_seed         <= source.seed;
      end
      if (halt_q && !offer_valid_q) begin
        halt_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (!core_reset_n || !enable) begin
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      held_q       <= '0;
    end else begin
      if (buffer_write) begin
        write_slot_q <= !write_slot_q;
      end
      if (buffer_read) begin
        read_slot_q <= !read_slot_q;
      end
      held_q <= held_q + 2'(buffer_write) - 2'(buffer_read);
    end
  end

  // ---------------------------------------------------------------------------
  // Offer
  // ---------------------------------------------------------------------------

  logic [9:0] word_span;
  logic       single_word;
  logic [3:0] first_mask;
  logic [3:0] last_mask;

  assign word_span   = x_last[11:2] - cur_offset[11:2];
  assign single_word = (word_span == 10'h0);
  assign first_mask  = 4'hF << cur_offset[1:0];
  assign last_mask   = 4'hF >> (2'd3 - x_last[1:0]);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      offer_valid_q <= 1'b0;
    end else if (load_offer) begin
      offer_valid_q <= 1'b1;
    end else if (take || (!enable && !grant)) begin
      // a granted request stays until it is taken, even when disabled
      offer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (load_offer) begin
      offer_type         <= cur_kind;
      offer_address      <= {cur_address[63:12], cur_offset};
      offer_bytes        <= {1'b0, x_last} - {1'b0, cur_offset} + 13'd1;
      offer_dwords       <= {1'b0, word_span} + 11'd1;
      offer_first_be     <= single_word ? (first_mask & last_mask) : first_mask;
      offer_last_be      <= single_word ? 4'h0 : last_mask;
      offer_seed         <= cur_seed;
      offer_data_need_m1 <= word_span[9:2];
      offer_beats_m1     <= (cur_kind == KIND_MWR) ? (x_last[11:5] - cur_offset[11:5]) : 7'h0;
    end
  end

  // Class bits for the arbiter, registered here because a new offer can be
  // granted in its first cycle.
  always_ff @(posedge core_clock) begin
    if (load_offer) begin
      offer_posted         <= (cur_kind == KIND_MWR);
      offer_nonposted_data <= (cur_kind == KIND_IOWR) || (cur_kind == KIND_CFGWR);
      offer_multi_beat     <= (cur_kind == KIND_MWR) && (x_last[11:5] != cur_offset[11:5]);
      offer_data_one       <= (cur_kind == KIND_MWR) && (word_span[9:2] == 8'h00);
      offer_data_two       <= (cur_kind == KIND_MWR) && (word_span[9:2] == 8'h01);
    end
  end

  assign offer_valid = offer_valid_q && enable;

  // ---------------------------------------------------------------------------
  // Stop
  // ---------------------------------------------------------------------------

  // The thread reports its stop once the last request has been taken.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n || !enable) begin
      stop <= 1'b0;
    end else begin
      stop <= halt_q && !offer_valid_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // desc_fetch issues a read only for a free slot
  assert property (@(posedge core_clock) disable iff (!core_reset_n) buffer_write |-> (held_q != 2'd2));
  assert property (@(posedge core_clock) disable iff (!core_reset_n) deliver |-> (cur_valid || held_q == 2'd0 || !enable));

endmodule
