# ----------------------------------------------------------------------------
# dem_top.toml  Sign-off configuration of the top
# ----------------------------------------------------------------------------
include = ["signoff/dem_top.limits.toml", "signoff/dem_top_bumps.toml"]
design  = "designs/dem_top.json"

[files]
synth = "build/dem_top/results/asap7/dem_top/base/1_synth.v"
def   = "build/dem_top/results/asap7/dem_top/base/6_final.def"
gds   = "build/dem_top/results/asap7/dem_top/base/6_final.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The tile is hardened once and placed eight times. Its RTL stays in the
# design, and sign-off takes its layout and timing from its views.
[[macro]]
name = "dem_tile"
lef  = "build/dem_tile/views/dem_tile.lef"
gds  = "build/dem_tile/views/dem_tile.gds"
lib  = { slow = "build/dem_tile/views/dem_tile_slow.lib", typical = "build/dem_tile/views/dem_tile_typical.lib", fast = "build/dem_tile/views/dem_tile_fast.lib" }

# ============================================================================
# Power
# ============================================================================
# The supplies are fed at the bump points of signoff/dem_top_bumps.toml,
# which flow/dem_top/bumps.tcl writes from the power grid.

[power]
mode     = "func"
workload = "test=workload"

# ============================================================================
# Release 2.0 goals
# ============================================================================
# Cell area: release 1.1's goal of 4,410 um2 and the 93.1 um2 of spare cells
# that the specification plans for the top (56 groups of 1.662 um2).
# Power: release 1.2's 76.76 mW, the 0.80 mW spread of release 1.1's final
# trials, and 0.03 mW for each of the eight tiles laid out again with spares.

# Standard cells of the top, without fill, decap, taps and macros
[[goal]]
figure = "cell_area_um2"
max    = 4503.1

# Workload power at TT, tiles and SRAMs included. The top's runs made with
# --only counted the tiles at 0 mW, so only a whole run judges this goal.
[[goal]]
figure = "power_mw"
max    = 77.8

# ============================================================================
# Timing modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dem_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dem_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dem_top_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dem_top_bist.sdc"]

# ============================================================================
# Clocks and port budgets beyond the specification's
# ============================================================================
# tck keeps running in the scan modes, where the TAP holds the test
# configuration. The functional ports keep their budgets in shift.

[[timing.clock]]
name           = "tck"
modes          = ["shift", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name     = "sample_*"
modes    = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name     = "fb_*"
modes    = ["shift"]
input_ns = [0.0, 0.455]

[[timing.port]]
name      = "sel_*"
modes     = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = "jtag_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 1.25]

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name     = "scan_in"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 0.02]

[[timing.port]]
name      = "scan_out"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.02]

# ============================================================================
# Resets
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["dac_rst_n"]
modes  = ["func", "bist"]
reason = "outside reset, enters the two-flop reset synchronizer u_reset.u_sync"

[[crossing]]
scheme = "other"
from   = ["dac_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer and the tester drives dac_rst_n in step with the scan clock"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "1149.1 TAP reset, clears the TAP flops directly; released with TMS high, which holds Test-Logic-Reset"

# ============================================================================
# AHB crossing
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.xreq_q"]
reason = "four-phase request, hclk to dac_clk, through u_xing.u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.xaddr_q", "u_ahb.xwrite_q", "u_ahb.xwdata_q"]
reason = "access fields loaded only as the request rises and kept through hresetn, taken when u_xing sees the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_xing.ack_q"]
reason = "four-phase acknowledge, dac_clk to hclk, through u_ahb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_xing.rdata_q", "u_xing.err_q"]
reason = "result held until the request falls, taken when u_ahb sees the synchronized acknowledge"

# ============================================================================
# TAP and memory BIST
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run"]
reason = "BIST run bit, tck to dac_clk, through u_mbist.u_run_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_done", "u_mbist.bist_fail"]
reason = "BIST done and sticky fail bits, dac_clk to tck, each through its own synchronizer in u_tap"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) of the top's own chains, one at each change between dac_clk and hclk, transparent while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
          "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "the slave treats SEQ like NONSEQ, so HTRANS[0] is not needed, and no writable register is wider than 16 bits"

# ============================================================================
# Mutants
# ============================================================================
# The proof of a survivor builds the whole top with eight flattened tiles
# twice at once, and the rounding tables of the split trees took 21 to
# 22 GB in each, so the machine's 47 GB ran out during constant folding.
# The tile's own sign-off draws its mutants over this module.

[[mutants.keep]]
module = "dem_split_subtree"
reason = "the rounding tables of eight tiles expand to 22 GB in the top's proof model, and the tile's own sign-off draws its mutants over this module"
