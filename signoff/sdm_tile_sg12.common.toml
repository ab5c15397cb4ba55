# -----------------------------------------------------------------------------
# sdm_tile_sg12.common.toml : tile sign-off settings of the 1.2 GHz grade
# -----------------------------------------------------------------------------
# Included by sdm_tile_sg12.toml. Release 1.1's settings with the speed
# grade's constraints and its scan budget.

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sdm_tile_sg12.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdm_tile_sg12.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Derived from the top floorplan ("Port budgets", section 4): inputs come
# from R2 registers and outputs go to R11 registers in the channels beside
# the tile. Counted from the mean clock arrival at the tile's registers.
# That derivation adds the channel registers' clock-to-output, the 120 um
# route, the derate and the 30 ps skew, and holds no term of the period.
# The speed grade keeps those registers, routes and skew, so every figure
# below is release 1.1's.
[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [-0.005, 0.18]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [-0.005, 0.18]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.005, 0.18]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [-0.045, 0.11]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "llr_*"
modes     = ["func"]
output_ns = [-0.045, 0.11]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Scan ports in the functional mode: a fifth of the 833.333 ps clk_core
# period, 166.667 ps, which the SDC sets. The limit is that figure cut to
# the picosecond below, 166 ps, so that the SDC's value is no easier.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.166]
output_ns = [0.0, 0.166]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Scan shift: every port within 2 ns of the 10 ns shift clock, as at the top
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Every other port (clock, scan and scan enable): driver and load only
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10
