// ===========================================================================
// event_log.sv  Event merge, time stamp and event counters
// ===========================================================================

module event_log (
  input  logic          clk,
  input  logic          reset_n,
  input  logic [31:0]   cycle_count,

  // checker events, record without its time field
  input  logic          check_valid,
  input  logic [95:0]   check_record,

  // timeout events
  input  logic          timeout_valid,
  input  logic [7:0]    timeout_tag,
  input  logic [3:0]    timeout_thread,
  input  logic [31:0]   timeout_address,
  output logic          timeout_taken,

  // event FIFO
  output logic          push_valid,
  output logic [127:0]  push_data,
  input  logic          push_ready,

  // counters
  output logic [31:0]   event_count,
  output logic [31:0]   event_drops
);

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // The checker goes first. A timeout event that meets a checker event is
  // parked and written in the next cycle without one, and while the park is
  // full and the checker writes, a timeout event is not taken.
  logic        park_valid;
  logic [7:0]  park_tag;
  logic [3:0]  park_thread;
  logic [31:0] park_address;
  logic        park_load;
  logic [95:0] timeout_record;
  logic [95:0] park_record;
  logic [95:0] record;

  assign timeout_record = {timeout_address, 32'd0, 16'd0, timeout_thread, timeout_tag, 4'd2};
  assign park_record    = {park_address, 32'd0, 16'd0, park_thread, park_tag, 4'd2};

  assign timeout_taken = timeout_valid & ~(check_valid & park_valid);
  assign park_load     = timeout_taken & (check_valid | park_valid);

  always_comb begin
    if (check_valid) begin
      record = check_record;
    end else if (park_valid) begin
      record = park_record;
    end else begin
      record = timeout_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
      park_valid <= 1'b0;
    end else begin
      push_valid <= check_valid | park_valid | timeout_valid;
      park_valid <= check_valid ? (park_valid | timeout_valid) : (park_valid & timeout_valid);
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {record[95:32], cycle_count, record[31:0]};
  end

  always_ff @(posedge clk) begin
    if (park_load) begin
      park_tag     <= timeout_tag;
      park_thread  <= timeout_thread;
      park_address <= timeout_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic drop;

  // An event that finds the FIFO full or in reset is dropped, never held.
  assign drop = push_valid & ~push_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_count <= 32'd0;
      event_drops <= 32'd0;
    end else begin
      event_count <= event_count + 32'(push_valid);
      event_drops <= event_drops + 32'(drop);
    end
  end

endmodule
