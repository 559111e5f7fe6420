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
# Port budgets of the project
# ---------------------------------------------------------------------------

# In functional mode the scan outputs follow each chain's last flop, and the
# specification gives them no budget. They are timed on their chain's clock
# with half a core period outside the block.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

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
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rq_hdr[0]", "rq_hdr[1]", "rq_hdr[78]", "rq_hdr[79]",
          "rq_hdr[116]", "rq_hdr[117]", "rq_hdr[118]",
          "rq_hdr[119]", "rq_hdr[120]", "rq_hdr[121]", "rq_hdr[122]",
          "rq_hdr[123]", "rq_hdr[124]", "rq_hdr[125]", "rq_hdr[126]",
          "rq_hdr[127]"]
reason = "request header bits that the format fixes: address bits 1:0 of a dword address, type bit 3, which the six request types leave zero, and the reserved bits 79 and 127:116"

[[allow]]
what   = "unread_input"
names  = ["rc_hdr[7]", "rc_hdr[35]", "rc_hdr[60]", "rc_hdr[61]",
          "rc_hdr[62]", "rc_hdr[63]", "rc_hdr[64]", "rc_hdr[65]",
          "rc_hdr[66]", "rc_hdr[67]", "rc_hdr[68]", "rc_hdr[69]",
          "rc_hdr[70]", "rc_hdr[71]", "rc_hdr[72]", "rc_hdr[73]",
          "rc_hdr[74]", "rc_hdr[75]", "rc_hdr[77]",
          "rc_hdr[78]", "rc_hdr[79]", "rc_hdr[80]", "rc_hdr[81]",
          "rc_hdr[82]", "rc_hdr[83]", "rc_hdr[84]", "rc_hdr[85]",
          "rc_hdr[86]", "rc_hdr[87]", "rc_hdr[88]", "rc_hdr[89]",
          "rc_hdr[90]", "rc_hdr[91]", "rc_hdr[92]", "rc_hdr[93]",
          "rc_hdr[94]", "rc_hdr[95]", "s_axil_awprot", "s_axil_arprot",
          "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]",
          "s_axil_araddr[1]"]
reason = "completion header fields that are reserved or not checked (bit 7, bit 35, the completer ID 75:60 and the reserved bits 95:77), AXI4-Lite protection bits, which the slave ignores, and the byte offset of the 32-bit register addresses"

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
# The macro power of each fakeram_256x64 (3 mW, half of a 256x128's 6 mW)
# comes from the included limits.
workload = "test=workload,seed=1"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Power with the SRAM clocks gated by their port enables, the target that
# release 1.2 set and release 1.3 kept (specification, section 16)
[[goal]]
figure = "power_mw"
max = 70
