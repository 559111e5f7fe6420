// ===========================================================================
// dword_rotator.sv  Staged 2:1 mux rotator of eight dword lanes
// ===========================================================================

module dword_rotator (
  input  logic         clk,
  input  logic         enable,
  input  logic [255:0] data_in,
  input  logic [2:0]   amount,
  output logic [255:0] data_out
);

  // stage j rotates toward higher lanes by 2**j dwords when amount[j] is set
  logic [31:0] stage [0:3][0:7];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      stage[0][lane] = data_in[32*lane +: 32];
    end
    for (int level = 0; level < 3; level++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (amount[level]) begin
          stage[level+1][lane] = stage[level][(lane - (1 << level)) & 7];
        end else begin
          stage[level+1][lane] = stage[level][lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int lane = 0; lane < 8; lane++) begin
        data_out[32*lane +: 32] <= stage[3][lane];
      end
    end
  end

endmodule
