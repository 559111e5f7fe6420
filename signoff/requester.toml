# ===========================================================================
# requester.toml  Sign-off configuration of the requester block
# ===========================================================================

include = "signoff/requester.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two from the same PLL outside the block, with
# rising edges aligned, so paths between the two are timed as synchronous.
related_clocks = [["core_clk", "cfg_clk"]]

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/synth/requester.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are inserted after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "trc_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cpl_path.u_event_fifo.write_gray", "u_cpl_path.u_event_fifo.read_gray"]
reason = "Gray-coded pointers of the event FIFO, each bit through a two-stage synchronizer of the reading clock"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync_core.u_stage2", "u_reset_sync_trc.u_stage2"]
reason = "each side of the event FIFO learns the other domain's reset, assertion and release, through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n", "trc_rst_n"]
modes  = ["shift"]
reason = "shift mode bypasses the reset synchronizers, so every register sees the reset input on scan_clk"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
# The descriptor memory is built of four 256x64 macros in place of two
# 256x128 (rtl/ram_256x128.sv), so each carries half of the 6 mW that the
# specification gives a 256x128.
macro_mw.fakeram_256x64 = 3.0
workload = "test=workload"
