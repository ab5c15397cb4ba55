# -----------------------------------------------------------------------------
# sdm_tile.common.toml : tile sign-off settings shared by every revision
# -----------------------------------------------------------------------------
# Included by sdm_tile.toml (release 1.0) and sdm_tile_eco1.toml (ECO 1),
# whose layouts have the same ports, modes and constraints.

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sdm_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdm_tile.sdc"]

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

# Scan ports in the functional mode: a fifth of the clk_core period, the
# specification's 185.185 ps, to the nearest picosecond.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.185]
output_ns = [0.0, 0.185]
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

