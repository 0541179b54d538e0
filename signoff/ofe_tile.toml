# --------------------------------------------------------------
# ofe_tile.toml
# Sign-off configuration of the tile partition
# --------------------------------------------------------------

include = "signoff/ofe_tile.limits.toml"
design = "designs/ofe_tile.json"

[files]
synth = "build/ofe_tile/synth/ofe_tile.v"
def   = "build/ofe_tile/6_route.def"
gds   = "build/ofe_tile/ofe_tile.gds"

# ==============================================================
# Macros
# ==============================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the event FIFO of the top, which the bench around the tile holds
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/ofe_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ofe_tile/shift.sdc"]

# ==============================================================
# Port budgets
# ==============================================================

# Every port is registered on both sides, so each budget covers one wire
# across a channel or the spine, counted from the mean register clock.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.20, 6.0]
output_ns = [-0.35, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.20, 10.0]
output_ns = [-0.35, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ==============================================================
# Scan
# ==============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
