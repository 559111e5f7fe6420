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
  // and the scan skips it until then. A flag counts only while its tag is
  // busy, so it needs no reset.
  logic [255:0] sent;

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

  // A tag handed out one edge ago is busy but still shows the flag of its
  // last request.
  always_ff @(posedge clk) begin
    visit_tag         <= pointer;
    visit_busy        <= busy[pointer] & sent[pointer] & ~(alloc_done & (alloc_done_tag == pointer));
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
  logic       pending;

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
  assign blocked   = times_out & pending;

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
      quarantine_valid <= times_out & ~pending;
      expire_valid     <= act & visit_quarantined & reached;
      age_write        <= act & ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    quarantine_tag  <= visit_tag;
    expire_tag      <= visit_tag;
    age_write_tag   <= visit_tag;
    age_write_value <= reached ? 3'd0 : age_raised[2:0];
  end

  // Ages of free tags are never read, so they need no reset.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (alloc_take && alloc_tag == 8'(tag)) begin
        age[tag] <= 3'd0;
      end else if (age_write && age_write_tag == 8'(tag)) begin
        age[tag] <= age_write_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeout event
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    LOOKUP,
    READY
  } event_state_t;

  event_state_t event_state;

  assign pending        = (event_state != IDLE);
  assign lookup_request = (event_state == REQUEST);
  assign timeout_valid  = (event_state == READY);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_state <= IDLE;
      lookup_tag  <= 8'd0;
    end else begin
      case (event_state)
        IDLE: begin
          if (times_out) begin
            event_state <= REQUEST;
            lookup_tag  <= visit_tag;
          end
        end
        REQUEST: begin
          if (lookup_grant) begin
            event_state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (lookup_done) begin
            event_state <= READY;
          end
        end
        default: begin
          if (timeout_taken) begin
            event_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign timeout_tag = lookup_tag;

endmodule
