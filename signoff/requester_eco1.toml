# ===========================================================================
# requester_eco1.toml  Sign-off configuration of ECO 1 on release 1.0
# ===========================================================================

include = "signoff/requester.limits.toml"

# The design as ECO 1 patches it: make eco1-src writes this copy.
design = "build/eco1/src/design.json"

# cfg_clk is core_clk divided by two from the same PLL outside the block, with
# rising edges aligned, so paths between the two are timed as synchronous.
related_clocks = [["core_clk", "cfg_clk"]]

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# The resynthesized patched RTL, and the ECO's own final layout
[files]
synth = "build/eco1/synth/requester.v"
def   = "build/eco1/pnr/final.def"
gds   = "build/eco1/pnr/final.gds"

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
# ECO 1 on release 1.0
# ---------------------------------------------------------------------------

# The ECO starts from release 1.0's final database. Only the new and
# resized cells are placed, so every start cell keeps its place, and the
# pins, their order, the outline and the clock tree stay as they were.
[frozen]
start = "build/pnr/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # placement: cells that drive nothing once the patch is in, removed by the
  # sweep; the list is build/eco1/pnr/patch.txt's, which scripts/eco_patch.py
  # writes
  "_055938_", "_055948_", "_055949_", "_055953_", "_055955_",
  "_055956_", "_055958_", "_055959_", "_055960_", "_055961_",
  "_055962_", "_055963_", "_065144_", "_065145_", "_065147_",
  "_065148_", "_065151_", "_065152_", "_065155_", "_065156_",
  "_065158_", "_065159_", "_065160_", "_065162_", "_065163_",
  "_065164_", "_065167_", "_065168_", "_065171_", "_065172_",
  "_065174_", "_065175_", "_065176_", "_065178_", "_065179_",
  "_065180_", "_065181_", "_065182_", "_065183_", "_065184_",
  "_065185_", "_065186_", "_065187_", "_065188_", "_065189_",
  "_065228_", "_065229_", "_065230_", "_065231_", "_065232_",
  "_065233_", "_065234_", "_065235_", "_065236_", "_065237_",
  "_065238_", "_065239_", "_065240_", "_065241_", "_065242_",
  "_065243_", "_065244_", "_065245_", "_065246_", "_065247_",
  "_065248_", "_065249_", "_065250_", "_065251_", "_065252_",
  "_065253_", "_065254_", "_065255_", "_065256_", "_065257_",
  "_065258_", "_065259_", "_065260_", "_065261_", "_065262_",
  "_065263_", "_065264_", "_065265_", "_065266_", "_065267_",
  "_065268_", "_065269_", "_065270_", "_065271_", "_065272_",
  "_065273_", "_065274_", "_065275_", "_065276_", "_065277_",
  "_065278_", "_065279_", "_065280_", "_065281_", "_065282_",
  "_065283_", "_065284_", "_065285_", "_065286_", "_065287_",
  "_065288_", "_065289_", "_065290_", "_065291_", "_065292_",
  "_065293_", "_065307_", "_065308_", "_065309_", "_065310_",
  "_065311_", "_065312_", "_065313_", "_065314_", "_065315_",
  "_065316_", "_065317_", "_065318_", "_065321_", "_065324_",
  "_065325_", "_065327_", "_065330_", "_066298_", "_066301_",
  "_066304_", "_066305_", "_066307_", "_066308_", "_066310_",
  "_066311_", "_066313_", "_066316_", "_066317_", "_066319_",
  "_066320_", "_066322_", "_066325_", "_066328_", "_066329_",
  "_066331_", "_066334_", "_066335_", "_066337_", "_066338_",
  "_066340_", "_066343_", "_066346_", "_066347_", "_066349_",
  "_066352_", "_066353_", "_066355_", "_066358_", "_066361_",
  "_066362_", "_066364_", "_066367_", "_066368_", "_066370_",
  "_066371_", "_066373_", "_066374_", "_066376_", "_066377_",
  "_066379_", "_066381_", "_066383_", "_066385_", "_066386_",
  "_066388_", "_066849_", "_066850_", "_066851_", "_066852_",
  "_066853_", "_066854_", "_066855_", "_066856_", "_066857_",
  "_066858_", "_066859_", "_066860_", "_066861_", "_066862_",
  "_066863_", "_066864_", "_066865_", "_066866_", "_066867_",
  "_066868_", "_066869_", "_066870_", "_066871_", "_066872_",
  "_066873_", "_066874_", "_066875_", "_066876_", "_066878_",
  "_066879_", "_066880_", "_066881_", "_066882_", "_066883_",
  "_066884_", "_066885_", "_066886_", "_066887_", "_066888_",
  "_066889_", "_066890_", "_066891_", "_066892_", "_066893_",
  "_066894_", "_066895_", "_066896_", "_066897_", "_066898_",
  "_066899_", "_066900_", "_066901_", "_066902_", "_066903_",
  "_066904_", "_066905_", "_066906_", "_066907_", "_066908_",
  "_066909_", "_066910_", "_066911_", "_066912_", "_066913_",
  "_066914_", "_066915_", "_066916_", "_066917_", "_066918_",
  "_066919_", "_066920_", "_066921_", "_066922_", "_066923_",
  "_066924_", "_066925_", "_066926_", "_066927_", "_066928_",
  "_066929_", "_066930_", "_066931_", "_066932_", "_066933_",
  "_066934_", "_066935_", "_066936_", "_066937_", "_066938_",
  "_066939_", "_066940_", "_066941_", "_066942_", "_066943_",
  "_066944_", "_066945_", "_066946_", "_066947_", "_066948_",
  "_066949_", "_066950_", "_066951_", "_066952_", "_066953_",
  "_066954_", "_066955_", "_066956_", "_066957_", "_066958_",
  "_066959_", "_066960_", "_066961_", "_066962_", "_066963_",
  "_066964_", "_066965_", "_066967_", "_066968_", "_066969_",
  "_066970_", "_066971_", "_066972_", "_066973_", "_066974_",
  "_066975_", "_066976_", "_066977_", "_066978_", "_066979_",
  "_066980_", "_066981_", "_066982_", "_066983_", "_066984_",
  "_066985_", "_066986_", "_066987_", "_066988_", "_066989_",
  "_066990_", "_066991_", "_066992_", "_066993_", "_067607_",
  "_067608_", "_075615_", "_075616_", "_075617_", "_075618_",
  "_075619_", "_075620_", "_075621_", "_075622_", "_075623_",
  "_075625_", "_075626_", "_075627_", "_075628_", "_075629_",
  "_075630_", "_075631_", "_075632_", "_075633_", "_075634_",
  "_075844_", "_075864_", "_075865_", "rebuffer1052", "rebuffer1653",
  "rebuffer1942", "rebuffer2084", "rebuffer2085", "rebuffer2086", "rebuffer2087",
  "rebuffer2822", "rebuffer3444", "rebuffer3763", "rebuffer3831", "rebuffer3832",
  "rebuffer3850", "rebuffer3851", "rebuffer3852", "rebuffer3853", "rebuffer6131",
  "rebuffer7247", "rebuffer7414", "rebuffer7438", "rebuffer7439", "u_cpl_path.u_event_log.push_data[22]$_DFF_P__4533",
  # clock_tree: the six new registers, added as sinks of the core_clk tree
  "u_cpl_path.u_cpl_check.d4_flags[5]$_SDFF_PP0_", "u_cpl_path.u_cpl_check.d5_flags[5]$_SDFF_PP0_",
  "u_cpl_path.u_cpl_check.s0_poisoned$_DFF_P_", "u_cpl_path.u_cpl_check.s1_poisoned$_DFF_P_",
  "u_cpl_path.u_cpl_check.s2_poisoned$_DFF_P_", "u_cpl_path.u_cpl_check.s3_flags[5]$_SDFF_PP0_",
]
reason = "the ECO removes the dead gates that its patch leaves and adds six registers to the core_clk tree; every other start cell keeps its place and the tree keeps its cells and places"

# Goals of the ECO: it moves no start cell, adds and reroutes no more than
# the patch and its repair need (runs/eco1_poisoned.rst derives the
# bounds), and keeps release 1.0's setup and hold margins.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "nets_rerouted"
max = 1211

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
