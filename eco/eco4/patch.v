// ===========================================================================
// patch.v  ECO 4 logic for the spare cells
// ===========================================================================

// Written against the release netlist's registers and nets. Each input is
// bound to a routed net by eco/eco4/terms.csv, and each output drives the
// pin that the same file names; synthesis maps the module onto the spare
// kinds alone.
module eco4_patch (
  input  logic [13:0] access_word,
  input  logic        access_wstrb_0,
  input  logic        access_wdata_0,
  input  logic        core_reset_n,
  input  logic        op_start,
  input  logic        write_now,
  input  logic        answer_load_resp,
  input  logic        answer_load_rdata,
  input  logic        high_zero,
  input  logic        middle_zero,
  input  logic        low_zero,
  input  logic        unmapped_q,
  input  logic        unlisted_q,
  input  logic        error_word_q,
  input  logic        resp_next_old,
  input  logic        rdata_next_old,
  output logic        resp_next,
  output logic        rdata_next,
  output logic        unmapped_next,
  output logic        unlisted_next,
  output logic        error_word_next
);

  logic hit_register;
  logic hit_thread_first;
  logic hit_stage;
  logic hit_descriptor;
  logic hit_memory;
  logic clear;

  // Decode, registered a cfg cycle after the address is taken. The zero
  // tests of address bits 13:8, 7:4 and 3:0 are nets of the release netlist.
  assign hit_register     = high_zero && middle_zero && access_word[3:0] != 4'hF;
  assign hit_thread_first = high_zero && access_word[7:4] == 4'h1 && access_word[3:2] == 2'b00;
  assign hit_stage        = high_zero && access_word[7:3] == 5'b01001;
  assign hit_descriptor   = high_zero && access_word[7:5] == 3'b010 && low_zero;
  assign hit_memory       = access_word[13:11] == 3'b001;
  assign unlisted_next    = !(hit_register || hit_thread_first || hit_stage || hit_descriptor || hit_memory);
  assign error_word_next  = high_zero && middle_zero && access_word[3:0] == 4'hE;

  // Answer of the bus half. Each register takes the copy of the answer's
  // load term nearest it.
  assign resp_next  = resp_next_old || (answer_load_resp && unlisted_q);
  assign rdata_next = rdata_next_old || (answer_load_rdata && error_word_q && unmapped_q);

  // ERROR_STATUS, with its synchronous reset
  assign clear         = write_now && error_word_q && access_wstrb_0 && access_wdata_0;
  assign unmapped_next = core_reset_n && ((op_start && unlisted_q) || (unmapped_q && !clear));

endmodule
