// ===========================================================================
// patch.v  ECO 4 logic for the spare cells
// ===========================================================================

// Written against the release netlist's registers and nets. Each input is
// bound to a routed net by eco/eco4/terms.csv; synthesis maps the module
// onto the spare kinds alone.
module eco4_patch (
  input  logic [13:0] access_word,
  input  logic        access_wstrb_0,
  input  logic        access_wdata_0,
  input  logic        core_reset_n,
  input  logic        op_start,
  input  logic        write_now,
  input  logic        answer_load,
  input  logic        high_zero,
  input  logic        middle_zero,
  input  logic        low_zero,
  input  logic        unmapped_q,
  input  logic        resp_next_old,
  input  logic        rdata_next_old,
  output logic        resp_next,
  output logic        rdata_next,
  output logic        unmapped_next
);

  logic error_word;
  logic hit_register;
  logic hit_thread_first;
  logic hit_stage;
  logic hit_descriptor;
  logic hit_memory;
  logic unlisted;
  logic clear;

  // Decode of the answer. The zero tests of address bits 13:8, 7:4 and 3:0
  // are nets of the release netlist.
  assign error_word       = high_zero && middle_zero && access_word[3:0] == 4'hE;
  assign hit_register     = high_zero && middle_zero && access_word[3:0] != 4'hF;
  assign hit_thread_first = high_zero && access_word[7:4] == 4'h1 && access_word[3:2] == 2'b00;
  assign hit_stage        = high_zero && access_word[7:3] == 5'b01001;
  assign hit_descriptor   = high_zero && access_word[7:5] == 3'b010 && low_zero;
  assign hit_memory       = access_word[13:11] == 3'b001;
  assign unlisted         = !(hit_register || hit_thread_first || hit_stage || hit_descriptor || hit_memory);

  // answer of the bus half
  assign resp_next  = resp_next_old || (answer_load && unlisted);
  assign rdata_next = rdata_next_old || (answer_load && error_word && unmapped_q);

  // ERROR_STATUS, with its synchronous reset
  assign clear         = write_now && error_word && access_wstrb_0 && access_wdata_0;
  assign unmapped_next = core_reset_n && ((op_start && unlisted) || (unmapped_q && !clear));

endmodule
