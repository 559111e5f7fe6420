// ===========================================================================
// ram_256x128_equiv.sv  Gated against ungated 256x128 RAM
// ===========================================================================

module ram_256x128_equiv (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic         scan_en
);

  logic [127:0] ungated_read_data;
  logic [127:0] gated_read_data;

  ungated_ram_256x128 u_ungated (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (ungated_read_data)
  );

  ram_256x128 u_gated (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (gated_read_data),
    .scan_en    (scan_en)
  );

  // Watched word of both macros. The proof script makes the undriven
  // address an arbitrary constant.
  wire [7:0] watch_address;

  logic [127:0] ungated_word;
  logic [127:0] gated_word;

  assign ungated_word = {u_ungated.u_macro_high.memory[watch_address], u_ungated.u_macro_low.memory[watch_address]};
  assign gated_word   = {u_gated.u_macro_high.memory[watch_address], u_gated.u_macro_low.memory[watch_address]};

  // Start from equal contents, until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (ungated_word == gated_word);
      assume (ungated_read_data == gated_read_data);
    end
  end

  // Read data is compared while it holds the start value or the watched
  // word. The watched address is arbitrary, so every read is compared.
  logic read_watched = 1'b1;

  always_ff @(posedge clk) begin
    if (enable) begin
      read_watched <= address == watch_address;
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

  always_ff @(posedge clk) begin
    if (enable && address == watch_address) begin
      watched_read_done <= 1'b1;
    end
  end

  always_comb begin
    cover (watched_read_done && read_watched && gated_read_data != gated_word);
  end

endmodule
