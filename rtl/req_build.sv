// ===========================================================================
// req_build.sv  Request beats, tag table write and output stage
// ===========================================================================

module req_build #(
  parameter int THREADS = 8
) (
  input  logic                      core_clock,
  input  logic                      core_reset_n,
  input  logic                      scan_en,

  // grant
  input  logic [THREADS-1:0]        grant,
  input  logic [7:0]                grant_tag,
  output logic                      issue_advance,

  // offers
  input  logic [THREADS-1:0][2:0]   offer_type,
  input  logic [THREADS-1:0][63:0]  offer_address,
  input  logic [THREADS-1:0][12:0]  offer_bytes,
  input  logic [THREADS-1:0][10:0]  offer_dwords,
  input  logic [THREADS-1:0][3:0]   offer_first_be,
  input  logic [THREADS-1:0][3:0]   offer_last_be,
  input  logic [THREADS-1:0][31:0]  offer_seed,
  input  logic [THREADS-1:0][6:0]   offer_beats_m1,
  input  logic [15:0]               requester_id,

  // payload generator and rotator
  output logic                      payload_enable,
  output logic [31:0]               payload_seed,
  output logic [63:0]               payload_address,
  output logic [2:0]                rotate_amount,
  input  logic [255:0]              payload_rotated,

  // tag table, bank 0 and bank 1
  output logic [1:0]                table_write_enable,
  output logic [1:0][6:0]           table_write_address,
  output logic [1:0][127:0]         table_write_data,

  // request out
  output logic                      rq_valid,
  input  logic                      rq_ready,
  output logic                      rq_sop,
  output logic                      rq_eop,
  output logic [127:0]              rq_hdr,
  output logic [255:0]              rq_data,
  output logic [7:0]                rq_dw_en,
  output logic                      request_issued
);

  localparam logic [2:0] KIND_MWR   = 3'd1;
  localparam logic [2:0] KIND_IORD  = 3'd2;
  localparam logic [2:0] KIND_CFGRD = 3'd4;
  localparam logic [2:0] KIND_MRD   = 3'd0;

  // header fields that change: address[63:2], dwords, type, tag, first and
  // last byte enables, thread
  typedef struct packed {
    logic [3:0]  thread;
    logic [3:0]  last_be;
    logic [3:0]  first_be;
    logic [7:0]  tag;
    logic [2:0]  kind;
    logic [10:0] dwords;
    logic [61:0] address;
  } header_t;

  // ---------------------------------------------------------------------------
  // Granted offer
  // ---------------------------------------------------------------------------

  logic        advance;
  logic        take;
  logic [2:0]  pick_type;
  logic [63:0] pick_address;
  logic [12:0] pick_bytes;
  logic [10:0] pick_dwords;
  logic [3:0]  pick_first_be;
  logic [3:0]  pick_last_be;
  logic [31:0] pick_seed;
  logic [6:0]  pick_beats_m1;
  logic [3:0]  pick_thread;
  logic        pick_tagged;
  logic        pick_has_data;

  assign take = advance && (grant != '0);

  always_comb begin
    pick_type     = '0;
    pick_address  = '0;
    pick_bytes    = '0;
    pick_dwords   = '0;
    pick_first_be = '0;
    pick_last_be  = '0;
    pick_seed     = '0;
    pick_beats_m1 = '0;
    pick_thread   = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (grant[t]) begin
        pick_type     = pick_type | offer_type[t];
        pick_address  = pick_address | offer_address[t];
        pick_bytes    = pick_bytes | offer_bytes[t];
        pick_dwords   = pick_dwords | offer_dwords[t];
        pick_first_be = pick_first_be | offer_first_be[t];
        pick_last_be  = pick_last_be | offer_last_be[t];
        pick_seed     = pick_seed | offer_seed[t];
        pick_beats_m1 = pick_beats_m1 | offer_beats_m1[t];
        pick_thread   = pick_thread | 4'(t);
      end
    end
  end

  assign pick_tagged   = (pick_type != KIND_MWR);
  assign pick_has_data = !(pick_type == KIND_MRD || pick_type == KIND_IORD || pick_type == KIND_CFGRD);

  // ---------------------------------------------------------------------------
  // Tag table write
  // ---------------------------------------------------------------------------

  // The entry is written by the register next to its bank's pins, which
  // loads when the granted request is taken.
  for (genvar bank = 0; bank < 2; bank++) begin : g_table
    logic table_clock;
    logic table_load;

    assign table_load = take && pick_tagged && (grant_tag[7] == 1'(bank));

    clock_gate u_table_gate (
      .clk       (core_clock),
      .enable    (table_load),
      .scan_en   (scan_en),
      .gated_clk (table_clock)
    );

    logic [6:0]   entry_address;
    logic [127:0] entry_data;

    always_ff @(posedge table_clock) begin
      entry_address <= grant_tag[6:0];
      entry_data    <= {3'b000, pick_last_be, pick_first_be, pick_seed, pick_thread,
                        1'b0, pick_type, pick_bytes, pick_address};
    end

    assign table_write_address[bank] = entry_address;
    assign table_write_data[bank]    = entry_data;

    always_ff @(posedge core_clock) begin
      if (!core_reset_n) begin
        table_write_enable[bank] <= 1'b0;
      end else begin
        table_write_enable[bank] <= table_load;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register and beat sequencer
  // ---------------------------------------------------------------------------

  logic        r_valid;
  logic        r_first;
  logic [6:0]  r_left;
  logic [11:0] r_offset;
  logic [51:0] r_page;
  logic [31:0] r_seed;
  logic [2:0]  r_start_lane;
  logic [2:0]  r_end_lane;
  logic        r_has_data;
  header_t     r_header;
  logic        emit_last;
  logic [7:0]  emit_dw_en;
  logic [7:0]  low_lanes;
  logic [7:0]  high_lanes;

  assign emit_last  = (r_left == 7'h0);
  assign low_lanes  = r_first ? (8'hFF << r_start_lane) : 8'hFF;
  assign high_lanes = emit_last ? (8'hFF >> (3'd7 - r_end_lane)) : 8'hFF;
  assign emit_dw_en = r_has_data ? (low_lanes & high_lanes) : 8'h00;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      r_valid <= 1'b0;
      r_first <= 1'b0;
      r_left  <= '0;
    end else if (advance) begin
      if (take) begin
        r_valid <= 1'b1;
        r_first <= 1'b1;
        r_left  <= pick_beats_m1;
      end else if (r_valid) begin
        r_valid <= !emit_last;
        r_first <= 1'b0;
        r_left  <= r_left - 7'd1;
      end
    end
  end

  // the generator walks the request's dwords from its start in 32-byte steps
  always_ff @(posedge core_clock) begin
    if (advance) begin
      if (take) begin
        r_offset     <= {pick_address[11:2], 2'b00};
        r_page       <= pick_address[63:12];
        r_seed       <= pick_seed;
        r_start_lane <= pick_address[4:2];
        r_end_lane   <= pick_address[4:2] + pick_dwords[2:0] - 3'd1;
        r_has_data   <= pick_has_data;
        r_header     <= '{thread:   pick_thread,
                          last_be:  pick_last_be,
                          first_be: pick_first_be,
                          tag:      pick_tagged ? grant_tag : 8'h00,
                          kind:     pick_type,
                          dwords:   pick_dwords,
                          address:  pick_address[63:2]};
      end else begin
        r_offset <= r_offset + 12'd32;
      end
    end
  end

  assign payload_enable  = advance;
  assign payload_seed    = r_seed;
  assign payload_address = {r_page, r_offset};

  // ---------------------------------------------------------------------------
  // Beat pipeline beside the generator and rotator
  // ---------------------------------------------------------------------------

  // Stage 1 and 2 run with the generator's two registers, stage 3 with the
  // rotator's output register.
  logic [3:1]       c_valid;
  logic [3:1]       c_sop;
  logic [3:1]       c_eop;
  logic [3:1][7:0]  c_dw_en;
  logic [3:1][2:0]  c_lane;
  header_t          h_stage [1:3];
  logic [3:1]       h_load;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      c_valid <= '0;
      c_sop   <= '0;
      c_eop   <= '0;
      c_dw_en <= '0;
      c_lane  <= '0;
    end else if (advance) begin
      c_valid[1] <= r_valid;
      c_sop[1]   <= r_valid && r_first;
      c_eop[1]   <= r_valid && emit_last;
      c_dw_en[1] <= r_valid ? emit_dw_en : 8'h00;
      c_lane[1]  <= r_start_lane;
      c_valid[3:2] <= c_valid[2:1];
      c_sop[3:2]   <= c_sop[2:1];
      c_eop[3:2]   <= c_eop[2:1];
      c_dw_en[3:2] <= c_dw_en[2:1];
      c_lane[3:2]  <= c_lane[2:1];
    end
  end

  // The header travels only with first beats, so its stages load rarely.
  assign h_load[1] = advance && r_valid && r_first;
  assign h_load[2] = advance && c_sop[1];
  assign h_load[3] = advance && c_sop[2];

  for (genvar s = 1; s <= 3; s++) begin : g_header
    logic header_clock;

    clock_gate u_header_gate (
      .clk       (core_clock),
      .enable    (h_load[s]),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    header_t header;

    if (s == 1) begin : g_first
      always_ff @(posedge header_clock) begin
        header <= r_header;
      end
    end else begin : g_next
      always_ff @(posedge header_clock) begin
        header <= h_stage[s-1];
      end
    end

    assign h_stage[s] = header;
  end

  assign rotate_amount = c_lane[2];

  // ---------------------------------------------------------------------------
  // Lane merge
  // ---------------------------------------------------------------------------

  // The rotated pattern holds the request's dwords from its start lane up.
  // Lanes below the start lane belong to the previous 32-byte step, which is
  // the rotator output of the beat before.
  logic [255:0] previous_q;
  logic [255:0] merged;

  always_ff @(posedge core_clock) begin
    if (advance) begin
      previous_q <= payload_rotated;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!c_dw_en[3][lane]) begin
        merged[32*lane +: 32] = 32'h0;
      end else if (3'(lane) < c_lane[3]) begin
        merged[32*lane +: 32] = previous_q[32*lane +: 32];
      end else begin
        merged[32*lane +: 32] = payload_rotated[32*lane +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // Two entries: out drives the ports and skid catches the beat that was
  // already on its way when rq_ready fell. rq_ready moves out directly, and
  // everything upstream stalls on the registered fill level in advance.
  // issue_advance is the same register for the arbiter and the threads,
  // kept apart from the wide data enables to spare its path their buffers.
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [7:0]   dw_en;
    logic [255:0] data;
    logic [15:0]  requester_id;
    header_t      header;
  } beat_t;

  beat_t  incoming;
  beat_t  out_q;
  beat_t  skid_q;
  logic   out_valid_q;
  logic   skid_valid_q;
  logic   push;
  logic   pop;
  logic   load_out;
  logic [1:0] fill_next;

  assign incoming = '{sop:          c_sop[3],
                      eop:          c_eop[3],
                      dw_en:        c_dw_en[3],
                      data:         merged,
                      requester_id: requester_id,
                      header:       h_stage[3]};

  assign push      = advance && c_valid[3];
  assign pop       = out_valid_q && rq_ready;
  assign load_out  = !out_valid_q || pop;
  assign fill_next = 2'(out_valid_q) + 2'(skid_valid_q) + 2'(push) - 2'(pop);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      out_valid_q   <= 1'b0;
      skid_valid_q  <= 1'b0;
      advance       <= 1'b1;
      issue_advance <= 1'b1;
    end else begin
      if (load_out) begin
        out_valid_q <= skid_valid_q || push;
      end
      if (push && out_valid_q && !pop) begin
        skid_valid_q <= 1'b1;
      end else if (pop) begin
        skid_valid_q <= 1'b0;
      end
      advance       <= (fill_next != 2'd2);
      issue_advance <= (fill_next != 2'd2);
    end
  end

  always_ff @(posedge core_clock) begin
    if (load_out) begin
      out_q <= skid_valid_q ? skid_q : incoming;
    end
    if (push && out_valid_q && !pop) begin
      skid_q <= incoming;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      request_issued <= 1'b0;
    end else begin
      request_issued <= pop && out_q.sop;
    end
  end

  // rq_valid falls with the reset itself, not at the next edge
  assign rq_valid = out_valid_q && core_reset_n;
  assign rq_sop   = out_q.sop;
  assign rq_eop   = out_q.eop;
  assign rq_dw_en = out_q.dw_en;
  assign rq_data  = out_q.data;
  assign rq_hdr   = {12'h000, out_q.header.thread, out_q.header.last_be, out_q.header.first_be,
                     out_q.header.tag, out_q.requester_id, 2'b00, out_q.header.kind,
                     out_q.header.dwords, out_q.header.address, 2'b00};

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // the arbiter's write hold frees the request register in time
  assert property (@(posedge core_clock) disable iff (!core_reset_n) take |-> (!r_valid || emit_last));
  // the stall on the registered fill level leaves room for every push
  assert property (@(posedge core_clock) disable iff (!core_reset_n) push |-> !skid_valid_q);

endmodule
