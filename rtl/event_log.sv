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

  logic [95:0] timeout_record;
  logic [95:0] record;

  assign timeout_record = {timeout_address, 32'd0, 16'd0, timeout_thread, timeout_tag, 4'd2};

  // the checker goes first and a timeout waits for a free cycle
  assign timeout_taken = timeout_valid & ~check_valid;
  assign record        = check_valid ? check_record : timeout_record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= check_valid | timeout_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {record[95:32], cycle_count, record[31:0]};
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
