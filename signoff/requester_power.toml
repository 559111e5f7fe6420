# ===========================================================================
# requester_power.toml  Power and IR drop with the descriptor macros as built
# ===========================================================================

# The locked limits give the descriptor memory's power to two 256x128
# macros, which the block replaced with four 256x64 (rtl/ram_256x128.sv).
# Sign-off of requester.toml therefore can't run its power and ir checks,
# so this configuration runs them alone on the same layout and workload,
# with the specification's limit and its macro power shared as built.

kind   = "block"
kit    = "asap7"
cells  = 96000
design = "design.json"

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[files]
synth = "build/synth/requester.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are inserted after global placement; the RTL ties scan_out low"

# 6 mW for each 256x128 of the specification, shared over its two halves
[power]
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64  = 2.0
workload = "test=workload,seed=1"
