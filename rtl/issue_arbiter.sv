// ===========================================================================
// issue_arbiter.sv  Round-robin request grant with credit reservation
// ===========================================================================

module issue_arbiter #(
  parameter int THREADS = 8
) (
  input  logic                      core_clock,
  input  logic                      core_reset_n,

  // credit returns
  input  logic [3:0]                rq_credit_ph,
  input  logic [3:0]                rq_credit_pd,
  input  logic [3:0]                rq_credit_nph,
  input  logic [3:0]                rq_credit_npd,
  output logic                      rq_credit_init,
  input  logic                      rq_credit_init_ack,

  // offers
  input  logic [THREADS-1:0]        offer_valid,
  input  logic [THREADS-1:0][7:0]   offer_data_need_m1,
  input  logic [THREADS-1:0][6:0]   offer_beats_m1,
  input  logic [THREADS-1:0]        offer_posted,
  input  logic [THREADS-1:0]        offer_nonposted_data,
  input  logic [THREADS-1:0]        offer_multi_beat,
  input  logic [THREADS-1:0]        offer_data_one,
  input  logic [THREADS-1:0]        offer_data_two,

  // tags
  input  logic                      alloc_valid,
  input  logic [7:0]                alloc_tag,
  output logic                      alloc_take,

  // grant
  input  logic                      advance,
  output logic [THREADS-1:0]        grant,
  output logic [7:0]                grant_tag
);

  localparam int         POSTED     = 0;
  localparam int         NONPOSTED  = 1;
  localparam int         HEADER     = 0;
  localparam int         DATA       = 1;

  function automatic logic [THREADS-1:0] lowest_set(input logic [THREADS-1:0] value);
    lowest_set = value & (~value + THREADS'(1));
  endfunction

  // first request at or above the pointer, wrapping around
  function automatic logic [THREADS-1:0] round_robin(input logic [THREADS-1:0] request,
                                                     input logic [THREADS-1:0] at_or_above);
    logic [THREADS-1:0] upper;
    upper = request & at_or_above;
    if (upper != '0) begin
      round_robin = lowest_set(upper);
    end else begin
      round_robin = lowest_set(request);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Offer attributes
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0] posted;
  logic [THREADS-1:0] nonposted_data;
  logic [THREADS-1:0] needs_data;
  logic [THREADS-1:0] multi_beat;
  logic [THREADS-1:0] one_data_credit;
  logic [THREADS-1:0] two_data_credits;

  assign posted           = offer_posted;
  assign nonposted_data   = offer_nonposted_data;
  assign needs_data       = offer_posted | offer_nonposted_data;
  assign multi_beat       = offer_multi_beat;
  assign one_data_credit  = offer_data_one;
  assign two_data_credits = offer_data_two;

  // ---------------------------------------------------------------------------
  // Credit initialization
  // ---------------------------------------------------------------------------

  // Four-phase handshake after each core reset. The request rises only once
  // the acknowledge is low, so an acknowledge left high from before the reset
  // is never taken for a new one. Returns count from the edge after the
  // request falls.
  logic init_request_q;
  logic credits_open_q;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      init_request_q <= 1'b0;
      credits_open_q <= 1'b0;
    end else if (init_request_q) begin
      init_request_q <= !rq_credit_init_ack;
      credits_open_q <= rq_credit_init_ack;
    end else if (!credits_open_q && !rq_credit_init_ack) begin
      init_request_q <= 1'b1;
    end
  end

  // The request falls with the reset itself, as rq_valid does
  assign rq_credit_init = init_request_q && core_reset_n;

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  // A grant's credits leave the counters when the request is taken into
  // req_build, the cycle after the grant. A grant in that cycle checks
  // against the counters less the pending grant's credits. Only a one-beat
  // write can be pending then, because a longer write holds the grant, so
  // pending data credits are 0, 1 or 2 and the counter is kept with those
  // three offsets.
  logic [3:0]         return_ph_q;
  logic [3:0]         return_pd_q;
  logic [3:0]         return_nph_q;
  logic [3:0]         return_npd_q;
  logic [7:0]         ph_q;
  logic [7:0]         nph_q;
  logic [11:0]        npd_q;
  logic [12:0]        pd_q;
  logic [12:0]        pd_less_one_q;
  logic [12:0]        pd_less_two_q;

  logic               pending_posted;
  logic               pending_nonposted;
  logic               pending_nonposted_data;
  logic               pending_one;
  logic               pending_two;
  logic [7:0]         taken_need_m1;
  logic [12:0]        taken_data;
  logic               pd_spend;
  logic [7:0]         ph_plus;
  logic [7:0]         nph_plus;
  logic [11:0]        npd_plus;
  logic [12:0]        pd_plus;
  logic [12:0]        pd_less_one_plus;
  logic [12:0]        pd_less_two_plus;
  logic               ph_ok;
  logic               nph_ok;
  logic               npd_ok;
  logic [THREADS-1:0] pd_ok;

  // Subtracting need_m1 + 1 is adding its complement. A pending flag stands
  // only beside a grant, so advance alone completes the take.
  assign taken_data = {5'h1F, ~taken_need_m1};
  assign pd_spend   = advance && pending_posted;

  assign ph_ok        = pending_posted ? (ph_q >= 8'd2) : (ph_q != 8'd0);
  assign nph_ok       = pending_nonposted ? (nph_q >= 8'd2) : (nph_q != 8'd0);
  assign npd_ok       = pending_nonposted_data ? (npd_q >= 12'd2) : (npd_q != 12'd0);

  // The three compares run beside the pending flags, which pick one.
  function automatic logic covers(input logic [12:0] count, input logic [7:0] need_m1);
    covers = !count[12] && (count[11:0] > {4'h0, need_m1});
  endfunction

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      if (pending_two) begin
        pd_ok[t] = covers(pd_less_two_q, offer_data_need_m1[t]);
      end else if (pending_one) begin
        pd_ok[t] = covers(pd_less_one_q, offer_data_need_m1[t]);
      end else begin
        pd_ok[t] = covers(pd_q, offer_data_need_m1[t]);
      end
    end
  end

  // the take selects between sums made beforehand
  assign ph_plus          = ph_q + 8'(return_ph_q);
  assign nph_plus         = nph_q + 8'(return_nph_q);
  assign npd_plus         = npd_q + 12'(return_npd_q);
  assign pd_plus          = pd_q + 13'(return_pd_q);
  assign pd_less_one_plus = pd_less_one_q + 13'(return_pd_q);
  assign pd_less_two_plus = pd_less_two_q + 13'(return_pd_q);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      return_ph_q   <= '0;
      return_pd_q   <= '0;
      return_nph_q  <= '0;
      return_npd_q  <= '0;
      ph_q          <= '0;
      nph_q         <= '0;
      npd_q         <= '0;
      pd_q          <= '0;
      pd_less_one_q <= -13'sd1;
      pd_less_two_q <= -13'sd2;
    end else begin
      return_ph_q   <= credits_open_q ? rq_credit_ph : 4'd0;
      return_pd_q   <= credits_open_q ? rq_credit_pd : 4'd0;
      return_nph_q  <= credits_open_q ? rq_credit_nph : 4'd0;
      return_npd_q  <= credits_open_q ? rq_credit_npd : 4'd0;
      ph_q          <= (advance && pending_posted) ? ph_plus - 8'd1 : ph_plus;
      nph_q         <= (advance && pending_nonposted) ? nph_plus - 8'd1 : nph_plus;
      npd_q         <= (advance && pending_nonposted_data) ? npd_plus - 12'd1 : npd_plus;
      pd_q          <= pd_spend ? (pd_plus + taken_data) : pd_plus;
      pd_less_one_q <= pd_spend ? (pd_less_one_plus + taken_data) : pd_less_one_plus;
      pd_less_two_q <= pd_spend ? (pd_less_two_plus + taken_data) : pd_less_two_plus;
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------

  // One thread at a time of each class (posted, non-posted) may reserve the
  // credit types it lacks. Other threads of that class then leave those
  // types alone. A single owner for each class keeps two threads from each
  // holding a type the other one needs.
  logic [1:0]                reserve_valid_q;
  logic [1:0][THREADS-1:0]   reserve_owner_q;
  logic [1:0][1:0]           reserve_types_q;
  logic [THREADS-1:0]        credit_ok;
  logic [THREADS-1:0]        tag_ok;
  logic [THREADS-1:0]        reserved_away;
  logic [THREADS-1:0][1:0]   lacking;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      int c;
      c = posted[t] ? POSTED : NONPOSTED;
      tag_ok[t]        = posted[t] || alloc_valid;
      lacking[t][HEADER] = posted[t] ? !ph_ok : !nph_ok;
      lacking[t][DATA]   = posted[t] ? !pd_ok[t] : (nonposted_data[t] && !npd_ok);
      credit_ok[t]     = (lacking[t] == 2'b00);
      reserved_away[t] = reserve_valid_q[c] && !reserve_owner_q[c][t] &&
                         (reserve_types_q[c][HEADER] || (reserve_types_q[c][DATA] && needs_data[t]));
    end
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // A write of several beats holds off every other grant until its last
  // beat has been taken.
  logic [6:0]         hold_q;
  logic               hold;
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] winner;
  logic [THREADS-1:0] position_q;
  logic [THREADS-1:0] at_or_above_q;
  logic               open;
  logic [6:0]         taken_beats;

  assign hold = (hold_q != 7'h0) || ((grant & multi_beat) != '0);
  assign open = advance && !hold;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      eligible[t] = offer_valid[t] && !grant[t] && tag_ok[t] && credit_ok[t] && !reserved_away[t];
    end
  end

  assign winner     = open ? round_robin(eligible, at_or_above_q) : '0;
  assign alloc_take = (winner & ~posted) != '0;

  // The granted request's class and data need are registered with the
  // grant, so the counters and credit checks use them without first
  // selecting them by the grant. A granted offer does not change until it is
  // taken.
  logic [7:0] winner_need_m1;

  always_comb begin
    winner_need_m1 = 8'h0;
    for (int t = 0; t < THREADS; t++) begin
      winner_need_m1 = winner_need_m1 | (winner[t] ? offer_data_need_m1[t] : 8'h0);
    end
  end

  always_comb begin
    taken_beats = 7'h0;
    for (int t = 0; t < THREADS; t++) begin
      taken_beats = taken_beats | (grant[t] ? offer_beats_m1[t] : 7'h0);
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      grant                  <= '0;
      grant_tag              <= '0;
      taken_need_m1          <= '0;
      pending_posted         <= 1'b0;
      pending_nonposted      <= 1'b0;
      pending_nonposted_data <= 1'b0;
      pending_one            <= 1'b0;
      pending_two            <= 1'b0;
      position_q             <= THREADS'(1);
      at_or_above_q          <= '1;
      hold_q                 <= '0;
    end else if (advance) begin
      grant                  <= winner;
      grant_tag              <= alloc_tag;
      taken_need_m1          <= winner_need_m1;
      pending_posted         <= (winner & posted) != '0;
      pending_nonposted      <= (winner & ~posted) != '0;
      pending_nonposted_data <= (winner & nonposted_data) != '0;
      pending_one            <= (winner & one_data_credit) != '0;
      pending_two            <= (winner & two_data_credits) != '0;
      // the pointer moves past the winner, and its mask is kept beside it
      if (winner != '0) begin
        position_q    <= {winner[THREADS-2:0], winner[THREADS-1]};
        at_or_above_q <= (winner[THREADS-1]) ? '1 : ~((winner << 1) - THREADS'(1));
      end
      if ((grant & multi_beat) != '0) begin
        hold_q <= taken_beats - 7'd1;
      end else if (hold_q != 7'h0) begin
        hold_q <= hold_q - 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation update
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0] at_head;

  assign at_head = position_q & offer_valid & ~grant & tag_ok & ~credit_ok & ~reserved_away;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      reserve_valid_q <= '0;
      reserve_owner_q <= '0;
      reserve_types_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (reserve_valid_q[c] && ((reserve_owner_q[c] & (grant | ~offer_valid)) != '0)) begin
          reserve_valid_q[c] <= 1'b0;
          reserve_types_q[c] <= 2'b00;
        end else if (advance) begin
          for (int t = 0; t < THREADS; t++) begin
            if (at_head[t] && (posted[t] == (c == POSTED)) && (!reserve_valid_q[c] || reserve_owner_q[c][t])) begin
              reserve_valid_q[c]    <= 1'b1;
              reserve_owner_q[c]    <= position_q;
              reserve_types_q[c]    <= reserve_types_q[c] | lacking[t];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  assert property (@(posedge core_clock) disable iff (!core_reset_n) $onehot0(winner));
  assert property (@(posedge core_clock) disable iff (!core_reset_n)
    pending_posted == ((grant & posted) != '0) && pending_nonposted == ((grant & ~posted) != '0) &&
    pending_nonposted_data == ((grant & nonposted_data) != '0) &&
    pending_one == ((grant & one_data_credit) != '0) && pending_two == ((grant & two_data_credits) != '0));
  assert property (@(posedge core_clock) disable iff (!core_reset_n) alloc_take |-> alloc_valid);
  assert property (@(posedge core_clock) disable iff (!core_reset_n) (winner != '0) |-> !hold);

endmodule
