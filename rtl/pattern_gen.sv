// ===========================================================================
// pattern_gen.sv  Address-seeded payload pattern, eight dwords a beat
// ===========================================================================

module pattern_gen (
  input  logic         clk,
  input  logic         enable,
  input  logic [31:0]  seed,
  input  logic [63:0]  address,
  output logic [255:0] pattern
);

  logic [31:0] mix      [0:7];
  logic [31:0] mix_q    [0:7];
  logic [31:0] sum      [0:7];
  logic [31:0] sum_q    [0:7];
  logic [11:0] offset   [0:7];
  logic [63:0] lane_address [0:7];

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    rotl = (value << amount) | (value >> (32 - amount));
  endfunction

  // A request never crosses 4 KB, so only bits 11:0 step between lanes.
  // Lanes past a 4 KB boundary lie outside every request and are not used.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      offset[lane]       = address[11:0] + 12'(4 * lane);
      lane_address[lane] = {address[63:12], offset[lane]};
      mix[lane]          = seed ^ lane_address[lane][31:0] ^ rotl(lane_address[lane][63:32], 16);
    end
  end

  // stage 1: first mix
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int lane = 0; lane < 8; lane++) begin
        mix_q[lane] <= mix[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sum[lane] = mix_q[lane] + rotl(mix_q[lane], 11) + 32'h9E3779B9;
    end
  end

  // stage 2: sum and final mix
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int lane = 0; lane < 8; lane++) begin
        sum_q[lane] <= sum[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pattern[32*lane +: 32] = sum_q[lane] ^ rotl(sum_q[lane], 13) ^ rotl(sum_q[lane], 27);
    end
  end

endmodule
