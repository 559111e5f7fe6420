// ===========================================================================
// timeout_scan.sv  Per-tag ages, timeouts and quarantine release
// ===========================================================================

module timeout_scan (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [15:0]  divider,
  input  logic [2:0]   limit,

  // per-tag state, the first beat of a request accepted (alloc_take) and a
  // tag handed out one edge ago (alloc_done)
  input  logic [255:0] busy,
  input  logic [255:0] quarantined,
  input  logic         alloc_take,
  input  logic [7:0]   alloc_tag,
  input  logic         alloc_done,
  input  logic [7:0]   alloc_done_tag,
  input  logic [5:0]   held_valid,
  input  logic [47:0]  held_tag,
  output logic         quarantine_valid,
  output logic [7:0]   quarantine_tag,
  output logic         expire_valid,
  output logic [7:0]   expire_tag,

  // tags whose request's first beat is accepted
  output logic [255:0] sent,

  // static entry lookup
  output logic         lookup_request,
  output logic [7:0]   lookup_tag,
  input  logic         lookup_grant,
  input  logic         lookup_done,

  // timeout event
  output logic         timeout_valid,
  output logic [7:0]   timeout_tag,
  input  logic         timeout_taken
);

  // ---------------------------------------------------------------------------
  // Step timer
  // ---------------------------------------------------------------------------

  logic [15:0] step_count;
  logic        step;

  assign step = (step_count >= divider);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_count <= 16'd0;
    end else if (step) begin
      step_count <= 16'd0;
    end else begin
      step_count <= step_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sent flags
  // ---------------------------------------------------------------------------

  // A tag handed out is unsent until its request's first beat is accepted,
  // and the scan skips it until then. The checker also treats a completion to
  // an unsent tag as unexpected. The flag clears at the edge that sets the
  // busy flag, and it counts only while its tag is busy, so it needs no
  // reset.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (alloc_take && alloc_tag == 8'(tag)) begin
        sent[tag] <= 1'b1;
      end else if (alloc_done && alloc_done_tag == 8'(tag)) begin
        sent[tag] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Visit read
  // ---------------------------------------------------------------------------

  logic [2:0] age [256];
  logic [7:0] pointer;
  logic       visit_valid;
  logic [7:0] visit_tag;
  logic       visit_busy;
  logic       visit_quarantined;
  logic [2:0] visit_age;
  logic       blocked;

  // A visit that must write an event while the last one is still pending is
  // dropped and the pointer goes back, so the same tag is read again at the
  // next step with fresh state.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer     <= 8'd0;
      visit_valid <= 1'b0;
    end else if (blocked) begin
      pointer     <= visit_tag;
      visit_valid <= 1'b0;
    end else begin
      pointer     <= pointer + 8'(step);
      visit_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    visit_tag         <= pointer;
    visit_busy        <= busy[pointer] & sent[pointer];
    visit_quarantined <= quarantined[pointer];
    visit_age         <= age[pointer];
  end

  // ---------------------------------------------------------------------------
  // Visit decision
  // ---------------------------------------------------------------------------

  logic       held;
  logic [2:0] limit_value;
  logic [3:0] age_raised;
  logic       reached;
  logic       act;
  logic       times_out;
  logic       expires;
  logic       room;
  logic       own_event;

  always_comb begin
    held = 1'b0;
    for (int stage = 0; stage < 6; stage++) begin
      held = held | (held_valid[stage] & (held_tag[8*stage +: 8] == visit_tag));
    end
  end

  assign limit_value = (limit == 3'd0) ? 3'd1 : limit;
  assign age_raised  = {1'b0, visit_age} + 4'd1;
  assign reached     = (age_raised >= {1'b0, limit_value});

  assign act       = visit_valid & ~held & (visit_busy | visit_quarantined);
  assign times_out = act & visit_busy & reached;
  assign expires   = act & visit_quarantined & reached;

  // A timeout waits while the event path is full. A quarantine does not end
  // while the tag's own timeout event is outstanding, because that event's
  // lookup would then read the entry of the tag's next request. Events of
  // other tags don't hold it.
  assign blocked = (times_out & ~room) | (expires & own_event);

  // ---------------------------------------------------------------------------
  // State and age update
  // ---------------------------------------------------------------------------

  logic       age_write;
  logic [7:0] age_write_tag;
  logic [2:0] age_write_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quarantine_valid <= 1'b0;
      expire_valid     <= 1'b0;
      age_write        <= 1'b0;
    end else begin
      quarantine_valid <= times_out & ~blocked;
      expire_valid     <= expires & ~blocked;
      age_write        <= act & ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    quarantine_tag  <= visit_tag;
    expire_tag      <= visit_tag;
    age_write_tag   <= visit_tag;
    age_write_value <= reached ? 3'd0 : age_raised[2:0];
  end

  // A core reset quarantines every tag, so every age starts at zero.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (!reset_n) begin
        age[tag] <= 3'd0;
      end else if (alloc_take && alloc_tag == 8'(tag)) begin
        age[tag] <= 3'd0;
      end else if (age_write && age_write_tag == 8'(tag)) begin
        age[tag] <= age_write_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeout events
  // ---------------------------------------------------------------------------

  // Each timeout joins the ring from its quarantine register, reads its
  // tag's static entry through the checker's table port, which returns the
  // data three cycles after the grant, and offers its event in that cycle.
  // An event that the log can't take is looked up again. Six timeouts can be
  // outstanding, enough for one a cycle, and a ring of six holds the tags
  // waiting for a lookup.
  localparam int DEPTH = 6;

  logic [2:0] token_count;
  logic       retry;
  logic [7:0] ring_tag [DEPTH];
  logic [2:0] write_index;
  logic [2:0] write_second;
  logic [2:0] read_index;
  logic [2:0] waiting;
  logic [7:0] lookup_tag_1;
  logic [7:0] lookup_tag_2;
  logic [7:0] lookup_tag_3;
  logic       lookup_busy_1;
  logic       lookup_busy_2;
  logic [DEPTH-1:0] ring_valid;

  // a timeout decided in the last cycle is counted from its quarantine flag
  assign room  = (token_count + 3'(quarantine_valid) < 3'(DEPTH));
  assign retry = lookup_done & ~timeout_taken;

  // The visited tag's own timeout event is outstanding while it is decided
  // (its quarantine flag), waits in the ring, or is in a lookup, the last
  // stage being the cycle of lookup_done.
  always_comb begin
    own_event = (quarantine_valid & (quarantine_tag == visit_tag))
              | (lookup_busy_1 & (lookup_tag_1 == visit_tag))
              | (lookup_busy_2 & (lookup_tag_2 == visit_tag))
              | (lookup_done & (lookup_tag_3 == visit_tag));
    for (int entry = 0; entry < DEPTH; entry++) begin
      own_event = own_event | (ring_valid[entry] & (ring_tag[entry] == visit_tag));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_count <= 3'd0;
    end else begin
      token_count <= token_count + 3'(quarantine_valid) - 3'(lookup_done & timeout_taken);
    end
  end

  function automatic logic [2:0] ring_next(input logic [2:0] index);
    ring_next = (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // The read side moves on a grant, which follows the rc_* port in the same
  // cycle. Only the read index and the count depend on it, so the port stays
  // off the ring's write logic.
  assign write_second   = retry ? ring_next(write_index) : write_index;
  assign lookup_request = (waiting != 3'd0);

  always_comb begin
    lookup_tag = ring_tag[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_index == 3'(entry)) begin
        lookup_tag = ring_tag[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      waiting     <= 3'd0;
    end else begin
      write_index <= quarantine_valid ? ring_next(write_second) : write_second;
      read_index  <= lookup_grant ? ring_next(read_index) : read_index;
      waiting     <= waiting + 3'(retry) + 3'(quarantine_valid) - 3'(lookup_grant);
    end
  end

  // A retry and a new timeout can join in the same cycle, the retry first.
  // The reset keeps the table's read address known while the ring is empty.
  // An entry is valid from its write to its grant; the entry written is
  // never the one granted, since at most six events are outstanding.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!reset_n) begin
        ring_tag[entry]   <= 8'd0;
        ring_valid[entry] <= 1'b0;
      end else if (retry && 3'(entry) == write_index) begin
        ring_tag[entry]   <= lookup_tag_3;
        ring_valid[entry] <= 1'b1;
      end else if (quarantine_valid && 3'(entry) == write_second) begin
        ring_tag[entry]   <= quarantine_tag;
        ring_valid[entry] <= 1'b1;
      end else if (lookup_grant && 3'(entry) == read_index) begin
        ring_valid[entry] <= 1'b0;
      end
    end
  end

  // tags of the lookups in flight, the last one with lookup_done
  always_ff @(posedge clk) begin
    lookup_tag_1 <= lookup_tag;
    lookup_tag_2 <= lookup_tag_1;
    lookup_tag_3 <= lookup_tag_2;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_busy_1 <= 1'b0;
      lookup_busy_2 <= 1'b0;
    end else begin
      lookup_busy_1 <= lookup_grant;
      lookup_busy_2 <= lookup_busy_1;
    end
  end

  assign timeout_valid = lookup_done;
  assign timeout_tag   = lookup_tag_3;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  ring_in_tokens: assert property (@(posedge clk) disable iff (!reset_n)
    waiting <= token_count);

  done_with_token: assert property (@(posedge clk) disable iff (!reset_n)
    lookup_done |-> (token_count != 3'd0));

  ring_valid_count: assert property (@(posedge clk) disable iff (!reset_n)
    $countones(ring_valid) == 32'(waiting));

  done_after_grant: assert property (@(posedge clk) disable iff (!reset_n)
    lookup_done |-> $past(lookup_busy_2));

endmodule
