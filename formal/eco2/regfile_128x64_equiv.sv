// ===========================================================================
// regfile_128x64_equiv.sv  Gated against ungated 128x64 register file
// ===========================================================================

module regfile_128x64_equiv (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        scan_en
);

  logic [63:0] ungated_read_data;
  logic [63:0] gated_read_data;

  ungated_regfile_128x64 u_ungated (
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ungated_read_data),
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  regfile_128x64 u_gated (
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_read_data),
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .scan_en       (scan_en)
  );

  // Watched word. The proof script makes the undriven address an
  // arbitrary constant.
  wire [6:0] watch_address;

  logic [63:0] ungated_word;
  logic [63:0] gated_word;

  assign ungated_word = u_ungated.u_macro.memory[watch_address];
  assign gated_word   = u_gated.u_macro.memory[watch_address];

  // Start from equal contents, until the first edge of either clock
  logic read_started  = 1'b0;
  logic write_started = 1'b0;

  always_ff @(posedge read_clk)  read_started  <= 1'b1;
  always_ff @(posedge write_clk) write_started <= 1'b1;

  always_comb begin
    if (!read_started && !write_started) begin
      assume (ungated_word == gated_word);
      assume (ungated_read_data == gated_read_data);
    end
  end

  // Read data is compared while it holds the start value or the watched
  // word. The watched address is arbitrary, so every read is compared.
  logic read_watched = 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_watched <= read_address == watch_address;
    end
  end

  always_comb begin
    assert (ungated_word == gated_word);
    if (read_watched) begin
      assert (ungated_read_data == gated_read_data);
    end
  end

  // Reachable: a read of the watched word that returned the word before
  // a write at the same or a later edge
  logic watched_read_done = 1'b0;

  always_ff @(posedge read_clk) begin
    if (read_enable && read_address == watch_address) begin
      watched_read_done <= 1'b1;
    end
  end

  always_comb begin
    cover (watched_read_done && read_watched && gated_read_data != gated_word);
  end

endmodule
