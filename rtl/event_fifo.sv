// ===========================================================================
// event_fifo.sv  Two-clock event FIFO control and ev_* output stage
// ===========================================================================

module event_fifo (
  input  logic          core_clock,
  input  logic          trc_clock,
  input  logic          core_reset_n,
  input  logic          trc_reset_n,

  // write side
  input  logic          push_valid,
  input  logic [127:0]  push_data,
  output logic          push_ready,

  // storage
  output logic          write_enable,
  output logic [5:0]    write_address,
  output logic [127:0]  write_data,
  output logic          read_enable,
  output logic [5:0]    read_address,
  input  logic [127:0]  read_data,

  // event stream
  output logic          ev_valid,
  input  logic          ev_ready,
  output logic [127:0]  ev_data
);

  // ---------------------------------------------------------------------------
  // Reset crossings
  // ---------------------------------------------------------------------------

  logic trace_running;
  logic core_running;
  logic write_reset_n;
  logic read_reset_n;

  sync_bit u_sync_trace_reset (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .data_in  (trc_reset_n),
    .data_out (trace_running)
  );

  sync_bit u_sync_core_reset (
    .clk      (trc_clock),
    .rst_n    (trc_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  // either reset empties the FIFO
  assign write_reset_n = core_reset_n & trace_running;
  assign read_reset_n  = trc_reset_n & core_running;

  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------

  logic [6:0] write_gray;
  logic [6:0] write_gray_sync;
  logic [6:0] read_gray;
  logic [6:0] read_gray_sync;

  for (genvar index = 0; index < 7; index++) begin : g_sync_write_gray
    sync_bit u_sync (
      .clk      (trc_clock),
      .rst_n    (read_reset_n),
      .data_in  (write_gray[index]),
      .data_out (write_gray_sync[index])
    );
  end

  for (genvar index = 0; index < 7; index++) begin : g_sync_read_gray
    sync_bit u_sync (
      .clk      (core_clock),
      .rst_n    (write_reset_n),
      .data_in  (read_gray[index]),
      .data_out (read_gray_sync[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Write side (core_clock)
  // ---------------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic [6:0] write_pointer_gray;
  logic       full;
  logic       accept;

  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign full               = (write_pointer_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]});
  assign push_ready         = write_reset_n & ~full;
  assign accept             = push_valid & push_ready;

  // The Gray pointer follows the binary one a cycle later, when the entry
  // is in the register file.
  always_ff @(posedge core_clock) begin
    if (!write_reset_n) begin
      write_pointer <= 7'd0;
      write_gray    <= 7'd0;
      write_enable  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(accept);
      write_gray    <= write_pointer_gray;
      write_enable  <= accept;
    end
  end

  always_ff @(posedge core_clock) begin
    write_address <= write_pointer[5:0];
    write_data    <= push_data;
  end

  // ---------------------------------------------------------------------------
  // Read side (trc_clock)
  // ---------------------------------------------------------------------------

  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray_next;
  logic       in_flight;
  logic       skid_valid;
  logic [127:0] skid_data;
  logic       pop;
  logic       head_load;
  logic [1:0] held_count;
  logic       space;
  logic       issue;

  assign pop        = ev_valid & ev_ready;
  assign head_load  = ~ev_valid | pop;
  assign held_count = 2'(ev_valid) + 2'(skid_valid) + 2'(in_flight);

  // room for one more entry two edges on, even if ev_ready then stays low
  assign space = (held_count <= 2'd1) | ((held_count == 2'd2) & pop);
  assign issue = read_enable & read_reset_n & space;

  assign read_pointer_next = read_pointer + 7'(issue);
  assign read_gray_next    = read_pointer_next ^ (read_pointer_next >> 1);

  // read_enable is registered from the synchronized write pointer, so it
  // is the third stage of that crossing. A pointer reset by the core side
  // therefore arrives after the core reset itself is seen here.
  always_ff @(posedge trc_clock) begin
    if (!read_reset_n) begin
      read_pointer <= 7'd0;
      read_gray    <= 7'd0;
      read_enable  <= 1'b0;
      in_flight    <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_gray_next;
      read_enable  <= (read_gray_next != write_gray_sync);
      in_flight    <= issue;
    end
  end

  assign read_address = read_pointer[5:0];

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // ev_* takes only the trace reset, so an offered event survives a core
  // reset. The skid entry and the read in flight belong to the FIFO.
  always_ff @(posedge trc_clock) begin
    if (!trc_reset_n) begin
      ev_valid <= 1'b0;
    end else if (head_load) begin
      ev_valid <= (skid_valid | in_flight) & read_reset_n;
    end
  end

  always_ff @(posedge trc_clock) begin
    if (head_load) begin
      ev_data <= skid_valid ? skid_data : read_data;
    end
  end

  always_ff @(posedge trc_clock) begin
    if (!read_reset_n) begin
      skid_valid <= 1'b0;
    end else if (head_load) begin
      skid_valid <= skid_valid & in_flight;
    end else begin
      skid_valid <= skid_valid | in_flight;
    end
  end

  always_ff @(posedge trc_clock) begin
    if (in_flight && !(head_load && !skid_valid)) begin
      skid_data <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  event_held: assert property (@(posedge trc_clock) disable iff (!trc_reset_n)
    ev_valid && !ev_ready |=> ev_valid && $stable(ev_data));

  skid_room: assert property (@(posedge trc_clock) disable iff (!read_reset_n)
    !(in_flight && skid_valid && !head_load));

endmodule
