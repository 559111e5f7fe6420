# ===========================================================================
# regfile_64x64.sby  Gated regfile_64x64 wrapper against release 1.0's
# ===========================================================================

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth 8
multiclock on
timeout 240

[engines]
smtbmc yices

[script]
read_slang --top regfile_64x64_equiv icg_cell.sv fakeregfile_64x64.sv ungated.sv sram_clock_gate.sv gated.sv regfile_64x64_equiv.sv
setundef -undriven -anyconst w:watch_address
prep -top regfile_64x64_equiv

[files]
icg_cell.sv
fakeregfile_64x64.sv
ungated.sv
sram_clock_gate.sv
gated.sv
regfile_64x64_equiv.sv
