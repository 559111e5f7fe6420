// ===========================================================================
// tag_alloc.sv  Per-tag state, first-completion flags, free tag offer
// ===========================================================================

module tag_alloc (
  input  logic         clk,
  input  logic         reset_n,

  // free tag offer
  output logic         alloc_valid,
  output logic [7:0]   alloc_tag,
  input  logic         alloc_take,

  // checker commit
  input  logic         commit_valid,
  input  logic         commit_end,
  input  logic [7:0]   commit_tag,

  // timeout scan
  input  logic         quarantine_valid,
  input  logic [7:0]   quarantine_tag,
  input  logic         expire_valid,
  input  logic [7:0]   expire_tag,

  // state vectors
  output logic [255:0] busy,
  output logic [255:0] quarantined,
  output logic [255:0] first,
  output logic         alloc_done,
  output logic [7:0]   alloc_done_tag,
  output logic [8:0]   tags_busy
);

  // ---------------------------------------------------------------------------
  // Update decoders
  // ---------------------------------------------------------------------------

  logic         take;
  logic         release_request;
  logic [255:0] taken_hit;
  logic [255:0] commit_hit;
  logic [255:0] release_hit;
  logic [255:0] quarantine_hit;
  logic [255:0] expire_hit;

  assign take            = alloc_take & alloc_valid;
  assign release_request = commit_valid & commit_end;

  // the compare form keeps an idle request with an unknown tag inert
  function automatic logic [255:0] decode(input logic valid, input logic [7:0] tag);
    for (int index = 0; index < 256; index++) begin
      decode[index] = valid && (tag == 8'(index));
    end
  endfunction

  assign taken_hit      = decode(alloc_done, alloc_done_tag);
  assign commit_hit     = decode(commit_valid, commit_tag);
  assign release_hit    = decode(release_request, commit_tag);
  assign quarantine_hit = decode(quarantine_valid, quarantine_tag);
  assign expire_hit     = decode(expire_valid, expire_tag);

  // ---------------------------------------------------------------------------
  // Per-tag state
  // ---------------------------------------------------------------------------

  // The flags take a tag one edge after it is handed out, from the
  // registered take, so the arbiter's take, which comes late in its cycle,
  // loads only the offer register and alloc_done. In the cycle between, the
  // search below keeps the tag out, and the checker sees it as not yet busy,
  // so a completion header captured before the tag was handed out is stray.
  //
  // The four sources never name the same tag in one cycle: a taken tag is
  // free, a committed tag is busy and held from the scan, and the scan acts on
  // one tag at a time.
  // Completions to requests from before a core reset can still arrive, so
  // the reset quarantines every tag for one timeout period.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy        <= '0;
      quarantined <= '1;
      first       <= '0;
    end else begin
      busy        <= (busy | taken_hit) & ~release_hit & ~quarantine_hit;
      quarantined <= (quarantined | quarantine_hit) & ~expire_hit;
      first       <= (first | taken_hit) & ~commit_hit;
    end
  end

  // TAGS_BUSY follows the flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_done     <= 1'b0;
      alloc_done_tag <= 8'd0;
      tags_busy      <= 9'd256;
    end else begin
      alloc_done     <= take;
      alloc_done_tag <= alloc_tag;
      tags_busy      <= tags_busy + 9'(alloc_done) - 9'(release_request) - 9'(expire_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Free tag search
  // ---------------------------------------------------------------------------

  // Each group of 16 tags keeps its lowest free tag other than the one on
  // offer as a candidate. Groups take turns, starting after the group of the
  // last offer, so a released tag is not handed out again at once and a late
  // completion to it is still seen as unexpected.
  logic [255:0] free;
  logic [255:0] offer_hit;
  logic [15:0]  search_mask [16];
  logic [15:0]  search_valid;
  logic [3:0]   search_index [16];
  logic [15:0]  group_valid;
  logic [3:0]   group_index [16];

  assign free      = ~busy & ~taken_hit & ~quarantined;
  assign offer_hit = decode(alloc_valid, alloc_tag);

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      search_mask[group]  = free[16*group +: 16] & ~offer_hit[16*group +: 16];
      search_valid[group] = |search_mask[group];
      search_index[group] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (search_mask[group][bit_index]) begin
          search_index[group] = 4'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_index[group] <= search_index[group];
    end
  end

  // ---------------------------------------------------------------------------
  // Group turn
  // ---------------------------------------------------------------------------

  logic [15:0] usable;
  logic [15:0] skip;
  logic [15:0] upper;
  logic [15:0] pick;
  logic [15:0] chosen;
  logic [15:0] after_chosen;
  logic [15:0] start_mask;
  logic        chosen_valid;
  logic [7:0]  chosen_tag;

  // A candidate equal to the offer was found before that tag moved into the
  // offer register one edge ago. It is skipped for this cycle. Only the
  // group just chosen can hold such a candidate, so the skip is registered
  // with the offer instead of comparing the offer with every group.
  assign usable       = group_valid & ~skip;
  assign upper        = usable & start_mask;
  assign pick         = (|upper) ? upper : usable;
  assign chosen_valid = |usable;

  always_comb begin
    logic seen;
    seen         = 1'b0;
    chosen_tag   = 8'd0;
    after_chosen = 16'd0;
    for (int group = 0; group < 16; group++) begin
      after_chosen[group] = seen;
      chosen[group]       = pick[group] & ~seen;
      seen                = seen | pick[group];
      if (chosen[group]) begin
        chosen_tag = {4'(group), group_index[group]};
      end
    end
  end

  // offer register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
      alloc_tag   <= 8'd0;
      start_mask  <= 16'hFFFF;
    end else if (!alloc_valid || alloc_take) begin
      alloc_valid <= chosen_valid;
      alloc_tag   <= chosen_tag;
      if (chosen_valid) begin
        start_mask <= after_chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      if (!reset_n) begin
        skip[group] <= 1'b0;
      end else begin
        skip[group] <= (!alloc_valid || alloc_take) && chosen[group] && (search_index[group] == group_index[group]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  offer_is_free: assert property (@(posedge clk) disable iff (!reset_n)
    alloc_valid |-> free[alloc_tag]);

  // the registered skip names exactly the candidate equal to the offer
  skip_is_offer: assert property (@(posedge clk) disable iff (!reset_n)
    (group_valid & skip) == (group_valid & (16'(alloc_valid) << alloc_tag[7:4]) &
                             {16{group_index[alloc_tag[7:4]] == alloc_tag[3:0]}}));

  release_of_busy: assert property (@(posedge clk) disable iff (!reset_n)
    commit_valid |-> busy[commit_tag]);

  quarantine_of_busy: assert property (@(posedge clk) disable iff (!reset_n)
    quarantine_valid |-> busy[quarantine_tag]);

  expire_of_quarantined: assert property (@(posedge clk) disable iff (!reset_n)
    expire_valid |-> quarantined[expire_tag]);

  busy_count: assert property (@(posedge clk) disable iff (!reset_n)
    tags_busy == 9'($countones(busy | quarantined)));

endmodule
