# ===========================================================================
# ram_256x128.sby  Gated ram_256x128 wrapper against release 1.0's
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
read_slang --top ram_256x128_equiv icg_cell.sv fakeram_256x64.sv ungated.sv sram_clock_gate.sv gated.sv ram_256x128_equiv.sv
setundef -undriven -anyconst w:watch_address
prep -top ram_256x128_equiv

[files]
icg_cell.sv
fakeram_256x64.sv
ungated.sv
sram_clock_gate.sv
gated.sv
ram_256x128_equiv.sv
