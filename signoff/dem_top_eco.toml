# ----------------------------------------------------------------------------
# dem_top_eco.toml  Sign-off configuration of the release 1.2 ECO top
# ----------------------------------------------------------------------------
# The top's limits stay as locked. The design is the patched copy that make
# writes under build/dem_top_eco/src, and files.synth its synthesized netlist.
include = ["signoff/dem_top.limits.toml", "signoff/dem_top_bumps.toml"]
design  = "build/dem_top_eco/src/designs/dem_top.json"

[files]
synth = "build/dem_top_eco/synth/dem_top.v"
def   = "build/dem_top_eco/results/asap7/dem_top/base/6_final.def"
gds   = "build/dem_top_eco/results/asap7/dem_top/base/6_final.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "dem_tile"
lef  = "build/dem_tile/views/dem_tile.lef"
gds  = "build/dem_tile/views/dem_tile.gds"
lib  = { slow = "build/dem_tile/views/dem_tile_slow.lib", typical = "build/dem_tile/views/dem_tile_typical.lib", fast = "build/dem_tile/views/dem_tile_fast.lib" }

[power]
mode     = "func"
workload = "test=workload"

# ============================================================================
# Start of the ECO
# ============================================================================
# The ECO edits the routed top of release 1.1 and adds cells in free sites
# only. The pins, the die, the tiles, the SRAMs and every placed cell of
# the release stay, but for the gates and buffers of the old read data
# multiplexer, which the new cone replaces. Signal routing stays on M2 to
# M7 (the band's selection wires are on M6), so V7, M8, V8 and M9, which
# hold only the power grid, are frozen.
#
# The except list holds two groups. The swept cells are the 322 gates and
# buffers of the old next state of acc_rdata and acc_err that drive
# nothing once the new cone drives those registers, as the ECO stage lists
# them in eco_swept.txt of its results. The new registers and clock gates
# of u_fb_monitor are new sinks of the dac_clk tree.
[frozen]
start  = "build/dem_top/results/asap7/dem_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "swept: the old read data multiplexer of acc_rdata and acc_err, which drives nothing once the new cone drives them; u_regs.u_fb_monitor.*: the new registers and clock gates, new sinks of the dac_clk tree"
except = [
  "u_regs.u_fb_monitor.*",
  "_20166_", "_20167_", "_20170_", "_20182_", "_20192_", "_20193_",
  "_20194_", "_20195_", "_20196_", "_20197_", "_20200_", "_20203_",
  "_20204_", "_20205_", "_20206_", "_20208_", "_20209_", "_20210_",
  "_20211_", "_20212_", "_20213_", "_20214_", "_20216_", "_20217_",
  "_20218_", "_20226_", "_20227_", "_20228_", "_20230_", "_20231_",
  "_20232_", "_20233_", "_20234_", "_20235_", "_20236_", "_20237_",
  "_20238_", "_20239_", "_20240_", "_20242_", "_20243_", "_20244_",
  "_20246_", "_20247_", "_20248_", "_20249_", "_20250_", "_20251_",
  "_20253_", "_20254_", "_20255_", "_20256_", "_20257_", "_20258_",
  "_20259_", "_20260_", "_20261_", "_20262_", "_20263_", "_20264_",
  "_20265_", "_20266_", "_20267_", "_20268_", "_20270_", "_20271_",
  "_20272_", "_20273_", "_20274_", "_20275_", "_20277_", "_20278_",
  "_20279_", "_20280_", "_20281_", "_20282_", "_20284_", "_20285_",
  "_20286_", "_20287_", "_20288_", "_20289_", "_20290_", "_20292_",
  "_20293_", "_20294_", "_20295_", "_20296_", "_20298_", "_20299_",
  "_20300_", "_20301_", "_20302_", "_20303_", "_20304_", "_20305_",
  "_20306_", "_20307_", "_20308_", "_20309_", "_20310_", "_20311_",
  "_20312_", "_20313_", "_20314_", "_20315_", "_20316_", "_20317_",
  "_20318_", "_20319_", "_20321_", "_20322_", "_20323_", "_20324_",
  "_20325_", "_20326_", "_20328_", "_20329_", "_20330_", "_20331_",
  "_20332_", "_20333_", "_20335_", "_20336_", "_20337_", "_20338_",
  "_20339_", "_20340_", "_20341_", "_20343_", "_20344_", "_20345_",
  "_20346_", "_20347_", "_20348_", "_20349_", "_20350_", "_20351_",
  "_20352_", "_20353_", "_20354_", "_20355_", "_20356_", "_20357_",
  "_20358_", "_20359_", "_20360_", "_20361_", "_20362_", "_20363_",
  "_20364_", "_20365_", "_20366_", "_20367_", "_20368_", "_20369_",
  "_20370_", "_20371_", "_20372_", "_20373_", "_20374_", "_20375_",
  "_20376_", "_20377_", "_20378_", "_20379_", "_20380_", "_20381_",
  "_20382_", "_20383_", "_20384_", "_20385_", "_20386_", "_20387_",
  "_20388_", "_20389_", "_20390_", "_20391_", "_20392_", "_20393_",
  "_20394_", "_20395_", "_20396_", "_20397_", "_20398_", "_20399_",
  "_20400_", "_20401_", "_20402_", "_20403_", "_20404_", "_20405_",
  "_20406_", "_20407_", "_20408_", "_20409_", "_20410_", "_20411_",
  "_20412_", "_20413_", "_20414_", "_20415_", "_20416_", "_20417_",
  "_20418_", "_20419_", "_20420_", "_20421_", "_20422_", "_20423_",
  "_20424_", "_20425_", "_20426_", "_20427_", "_20428_", "_20429_",
  "_20430_", "_20431_", "_20432_", "_20433_", "_20434_", "_20435_",
  "_20436_", "_20437_", "_29647_", "_29648_", "_29649_", "_29650_",
  "_29651_", "_29652_", "_29653_", "load_slew31427",
  "load_slew31428", "load_slew31435", "load_slew31436",
  "load_slew31437", "load_slew31438", "load_slew31450",
  "load_slew31451", "load_slew31452", "load_slew31453",
  "load_slew31460", "load_slew31461", "load_slew31462",
  "load_slew31463", "load_slew31466", "load_slew31467",
  "load_slew31468", "load_slew31469", "load_slew31471",
  "load_slew31472", "load_slew31473", "load_slew31474",
  "load_slew31475", "load_slew31476", "load_slew31477",
  "load_slew31478", "load_slew31479", "load_slew31480",
  "load_slew31481", "load_slew31482", "load_slew31483",
  "load_slew31484", "load_slew31485", "load_slew31486",
  "load_slew31487", "load_slew31488", "load_slew31489",
  "load_slew31490", "load_slew31491", "load_slew31493",
  "load_slew31501", "load_slew31502", "load_slew31503",
  "load_slew31504", "load_slew31505", "load_slew33788",
  "load_slew33789", "load_slew33792", "load_slew33793",
  "load_slew33794", "load_slew33795", "load_slew33796",
  "load_slew33797", "load_slew33798", "load_slew34099",
  "load_slew34101", "load_slew34195", "load_slew34253",
  "load_slew34254", "load_slew34330", "load_slew34420",
  "load_slew34421", "load_slew34422", "load_slew34423",
  "load_slew34424", "load_slew34425", "load_slew34448",
  "load_slew34449", "max_length31499", "max_length31563",
  "max_length33790", "max_length33791", "max_length34100",
  "max_length34102", "max_length34103", "max_length34104",
  "max_length34474", "max_length34475", "rebuffer34903",
  "rebuffer35347", "rebuffer35633", "rebuffer35634", "rebuffer35635",
  "rebuffer35636", "rebuffer35637", "rebuffer35638", "rebuffer35639",
  "rebuffer35640", "rebuffer35694", "rebuffer36598", "rebuffer36599",
]

# ============================================================================
# Release 1.2 goals
# ============================================================================
# The ECO's synthesis gives 727 cells in the cones of the changed registers
# (flow/dem_top_eco/eco_cones.py on release 1.1's netlist and the patched
# one): 47 registers, 3 clock gates and 677 gates. The bound on added cells
# is twice that, set before the first ECO layout run.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1454

# Standard cells of the top, as in release 1.1
[[goal]]
figure = "cell_area_um2"
max    = 4410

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
reason = "access fields held while the request is high, taken when u_xing sees the synchronized request"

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
