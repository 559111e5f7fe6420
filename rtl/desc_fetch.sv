// ===========================================================================
// desc_fetch.sv  Descriptor memory port, fetch arbiter and read register
// ===========================================================================

module desc_fetch #(
  parameter int THREADS = 8
) (
  input  logic                      core_clock,
  input  logic                      core_reset_n,
  input  logic                      scan_en,

  // thread control
  input  logic [THREADS-1:0]        thread_enable,
  input  logic [THREADS-1:0]        thread_start,
  input  logic [THREADS-1:0][7:0]   thread_first,
  input  logic [THREADS-1:0]        entry_release,

  // register port
  input  logic                      port_request,
  input  logic                      port_write,
  input  logic [7:0]                port_index,
  output logic                      port_accept,
  output logic                      port_read_valid,

  // memory pins
  output logic [1:0]                ram_enable,
  output logic [1:0]                ram_write,
  output logic [1:0][7:0]           ram_address,
  input  logic [255:0]              ram_read_data,

  // read register
  output logic [255:0]              fetch_data,
  output logic [THREADS-1:0]        fetch_deliver,
  output logic [11:0]               fetch_range_last
);

  // ---------------------------------------------------------------------------
  // Per-thread list state
  // ---------------------------------------------------------------------------

  // Each thread owns three descriptor slots (current and two prefetched).
  // credit counts the slots neither filled nor on their way.
  logic [THREADS-1:0][7:0]  pointer_q;
  logic [THREADS-1:0]       list_end_q;
  logic [THREADS-1:0]       in_flight_q;
  logic [THREADS-1:0][1:0]  credit_q;
  logic [THREADS-1:0]       has_slot;
  logic [THREADS-1:0]       pointer_ready;

  // read pipeline: a = memory pins, b = memory output, c = read register
  logic [THREADS-1:0]       a_thread;
  logic                     a_port_read;
  logic [THREADS-1:0]       b_thread;
  logic                     b_port_read;
  logic                     b_any;
  logic                     port_taken_q;
  logic [THREADS-1:0]       round_robin_q;

  logic [7:0]               read_next;
  logic                     read_stop;
  logic                     port_go;
  logic                     pointer_go;
  logic                     chain_go;
  logic [THREADS-1:0]       pointer_pick;
  logic [THREADS-1:0]       chain_candidate;
  logic [THREADS-1:0]       issue_thread;
  logic                     issue_any;
  logic [7:0]               pointer_address;
  logic [7:0]               issue_address;

  function automatic logic [THREADS-1:0] lowest_set(input logic [THREADS-1:0] value);
    lowest_set = value & (~value + THREADS'(1));
  endfunction

  // first request at or after the one-hot position, wrapping around
  function automatic logic [THREADS-1:0] round_robin(input logic [THREADS-1:0] request,
                                                     input logic [THREADS-1:0] position);
    logic [THREADS-1:0] upper;
    upper = request & ~(position - THREADS'(1));
    if (upper != '0) begin
      round_robin = lowest_set(upper);
    end else begin
      round_robin = lowest_set(request);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Fetch arbitration
  // ---------------------------------------------------------------------------

  // The register port goes first, then threads whose next descriptor number
  // is held in pointer_q, then the thread whose descriptor is on the memory
  // output now. That last one takes its next number straight from the
  // output, so a running list issues a read every second cycle.
  assign read_next = ram_read_data[15:8];
  assign read_stop = ram_read_data[16];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      has_slot[t]        = (credit_q[t] != 2'd0) || entry_release[t];
      pointer_ready[t]   = thread_enable[t] && !thread_start[t] && !list_end_q[t] && !in_flight_q[t] && has_slot[t];
      chain_candidate[t] = b_thread[t] && thread_enable[t] && !thread_start[t] && has_slot[t];
    end
  end

  assign port_go      = port_request && !port_taken_q;
  assign pointer_pick = round_robin(pointer_ready, round_robin_q);
  assign pointer_go   = !port_go && (pointer_ready != '0);
  assign chain_go     = !port_go && (pointer_ready == '0) && (chain_candidate != '0) && !read_stop;
  assign issue_any    = port_go || pointer_go || chain_go;

  always_comb begin
    pointer_address = 8'h0;
    for (int t = 0; t < THREADS; t++) begin
      pointer_address = pointer_address | (pointer_pick[t] ? pointer_q[t] : 8'h0);
    end
  end

  always_comb begin
    issue_thread = '0;
    if (pointer_go) begin
      issue_thread = pointer_pick;
    end else if (chain_go) begin
      issue_thread = chain_candidate;
    end
  end

  always_comb begin
    if (port_go) begin
      issue_address = port_index;
    end else if (pointer_go) begin
      issue_address = pointer_address;
    end else begin
      issue_address = read_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory pins
  // ---------------------------------------------------------------------------

  // one copy of the pin registers for each half, placed by its macro
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      ram_enable  <= '0;
      ram_write   <= '0;
      ram_address <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        ram_enable[half]  <= issue_any;
        ram_write[half]   <= port_go && port_write;
        ram_address[half] <= issue_address;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // List state
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      pointer_q     <= '0;
      list_end_q    <= '0;
      in_flight_q   <= '0;
      credit_q      <= '0;
      round_robin_q <= THREADS'(1);
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (thread_start[t]) begin
          pointer_q[t]   <= thread_first[t];
          list_end_q[t]  <= 1'b0;
          in_flight_q[t] <= 1'b0;
          credit_q[t]    <= 2'd3;
        end else begin
          credit_q[t] <= credit_q[t] + 2'(entry_release[t]) - 2'(issue_thread[t]);
          // a chained read leaves the pointer unused, so it loads regardless
          if (b_thread[t]) begin
            pointer_q[t]  <= read_next;
            list_end_q[t] <= read_stop;
          end
          if (issue_thread[t]) begin
            in_flight_q[t] <= 1'b1;
          end else if (b_thread[t]) begin
            in_flight_q[t] <= 1'b0;
          end
        end
      end
      if (pointer_go) begin
        round_robin_q <= {pointer_pick[THREADS-2:0], pointer_pick[THREADS-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // A start drops reads still on their way for that thread.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      a_thread        <= '0;
      a_port_read     <= 1'b0;
      b_thread        <= '0;
      b_port_read     <= 1'b0;
      fetch_deliver   <= '0;
      port_read_valid <= 1'b0;
      port_accept     <= 1'b0;
      port_taken_q    <= 1'b0;
    end else begin
      a_thread        <= issue_thread;
      a_port_read     <= port_go && !port_write;
      b_thread        <= a_thread & ~thread_start;
      b_port_read     <= a_port_read;
      fetch_deliver   <= b_thread & thread_enable & ~thread_start;
      port_read_valid <= b_port_read;
      port_accept     <= port_go;
      if (port_go) begin
        port_taken_q <= 1'b1;
      end else if (!port_request) begin
        port_taken_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  // The range of one repeat ends at addr + length or at the 4 KB boundary.
  // Its last byte is added up on the way into the read register, so the
  // threads can load it straight into their working registers.
  logic [11:0] first_offset;
  logic [12:0] length_bytes;
  logic [13:0] last_byte;
  logic        read_clock;

  assign first_offset = ram_read_data[75:64];
  assign length_bytes = (ram_read_data[44:32] == 13'h0) ? 13'h1000 : ram_read_data[44:32];
  assign last_byte    = {2'b00, first_offset} + {1'b0, length_bytes} - 14'd1;
  assign b_any        = (b_thread != '0) || b_port_read;

  // loads only when a read comes out of the memory
  clock_gate u_read_gate (
    .clk       (core_clock),
    .enable    (b_any),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    fetch_data       <= ram_read_data;
    fetch_range_last <= (last_byte > 14'h0FFF) ? 12'hFFF : last_byte[11:0];
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  assert property (@(posedge core_clock) disable iff (!core_reset_n) $onehot0(issue_thread));
  // a thread never has more than its three slots in use or on their way
  for (genvar t = 0; t < THREADS; t++) begin : g_check
    assert property (@(posedge core_clock) disable iff (!core_reset_n)
                     (2'd3 - credit_q[t]) >= 2'(entry_release[t]));
  end

endmodule
