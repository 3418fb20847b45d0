# ----------------------------------------------------------------------------
# dem_tile.toml  Sign-off configuration of the tile
# ----------------------------------------------------------------------------
include = "signoff/dem_tile.limits.toml"
design  = "designs/dem_tile.json"

[files]
synth = "build/dem_tile/results/asap7/dem_tile/base/1_synth.v"
def   = "build/dem_tile/results/asap7/dem_tile/base/6_final.def"
gds   = "build/dem_tile/results/asap7/dem_tile/base/6_final.gds"

# ============================================================================
# Power
# ============================================================================
# The tile is fed over its M6 supply pins, so no feed points are given.

[power]
mode     = "func"
workload = "test=workload"

# ============================================================================
# Timing modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dem_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dem_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dem_tile_capture.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Derived from the top's paths, so that the top's part and the tile's part
# of each path fit one dac_clk period.

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name     = "sample_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "cap_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "res_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "dem_enable"
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "phase_id"
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.55]

[[timing.port]]
name     = "psum_req"
input_ns = [0.0, 0.55]

[[timing.port]]
name     = "psum_index"
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "sel_data"
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "psum_data"
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name     = "scan_in"
modes    = ["func", "capture"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "scan_out"
modes     = ["func", "capture"]
output_ns = [0.0, 0.25]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in layout; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer, so test_mode acts only at the top; the port keeps both levels alike"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) at the end of every scan chain, where it leaves the tile's clock tree"
