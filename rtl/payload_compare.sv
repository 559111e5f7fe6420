// ===========================================================================
// payload_compare.sv  Completion data delay and byte compare
// ===========================================================================

module payload_compare (
  input  logic          clk,
  input  logic          scan_en,

  // completion port
  input  logic [255:0]  rc_data,
  input  logic [7:0]    rc_dw_en,

  // beat flags of the checker stages
  input  logic          s0_beat,
  input  logic          s1_beat,
  input  logic          s2_beat,
  input  logic          s3_compare,

  // request range of the S3 beat
  input  logic [6:0]    s3_block,
  input  logic          s3_block_in_page,
  input  logic [9:0]    s3_first_dword,
  input  logic [9:0]    s3_last_dword,
  input  logic [3:0]    s3_first_be,
  input  logic [3:0]    s3_last_be,

  // expected data of the D4 beat
  input  logic [255:0]  expected,
  output logic [31:0]   mismatch
);

  // ---------------------------------------------------------------------------
  // Data delay
  // ---------------------------------------------------------------------------

  logic [263:0] data0;
  logic [263:0] data1;
  logic [263:0] data2;
  logic [263:0] data3;
  logic [255:0] data4;
  logic         clock1;
  logic         clock2;
  logic         clock3;
  logic         clock4;

  // port register by the pins
  always_ff @(posedge clk) begin
    data0 <= {rc_dw_en, rc_data};
  end

  clock_gate u_clock_gate_1 (
    .clk       (clk),
    .enable    (s0_beat),
    .scan_en   (scan_en),
    .gated_clk (clock1)
  );

  clock_gate u_clock_gate_2 (
    .clk       (clk),
    .enable    (s1_beat),
    .scan_en   (scan_en),
    .gated_clk (clock2)
  );

  clock_gate u_clock_gate_3 (
    .clk       (clk),
    .enable    (s2_beat),
    .scan_en   (scan_en),
    .gated_clk (clock3)
  );

  clock_gate u_clock_gate_4 (
    .clk       (clk),
    .enable    (s3_compare),
    .scan_en   (scan_en),
    .gated_clk (clock4)
  );

  always_ff @(posedge clock1) begin
    data1 <= data0;
  end

  always_ff @(posedge clock2) begin
    data2 <= data1;
  end

  always_ff @(posedge clock3) begin
    data3 <= data2;
  end

  always_ff @(posedge clock4) begin
    data4 <= data3[255:0];
  end

  // ---------------------------------------------------------------------------
  // Byte enables
  // ---------------------------------------------------------------------------

  logic [31:0] byte_enable;
  logic [31:0] byte_enable_next;

  // A byte is compared when its lane is enabled and it lies between the
  // request's first and last byte enables.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [9:0] dword;
      logic       in_range;
      logic [3:0] lane_bytes;
      dword    = {s3_block, 3'(lane)};
      in_range = s3_block_in_page & (dword >= s3_first_dword) & (dword <= s3_last_dword);
      if (dword == s3_first_dword) begin
        lane_bytes = s3_first_be;
      end else if (dword == s3_last_dword) begin
        lane_bytes = s3_last_be;
      end else begin
        lane_bytes = 4'hF;
      end
      byte_enable_next[4*lane +: 4] = {4{s3_compare & data3[256 + lane] & in_range}} & lane_bytes;
    end
  end

  always_ff @(posedge clk) begin
    byte_enable <= byte_enable_next;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      mismatch[index] <= byte_enable[index] & (|(expected[8*index +: 8] ^ data4[8*index +: 8]));
    end
  end

endmodule
