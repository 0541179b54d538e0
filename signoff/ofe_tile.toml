# --------------------------------------------------------------
# ofe_tile.toml
# Sign-off configuration of the tile partition
# --------------------------------------------------------------

include = "signoff/ofe_tile.limits.toml"
design = "designs/ofe_tile.json"

[files]
synth = "build/ofe_tile/synth/ofe_tile.v"
def   = "build/ofe_tile/8_fill.def"
gds   = "build/ofe_tile/ofe_tile.gds"

# ==============================================================
# Decks
# ==============================================================

# The kit's density rules, on the GDS with its metal and Activ fill, and the
# kit's full rule deck beside its main one, which alone holds the filler
# width and space rules. A run with the release bars of a level over 10,000
# cells leaves the full deck out whatever this key says, so make signoff
# runs this DRC once more without them (signoff-full-deck-*).
[decks]
density = true
extra_rules = true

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

# The figures are those of constraints/ofe_tile/budget.sdc, which both
# modes' constraints source, with a maximum of 6.0 ns in func and 10.0 ns in
# shift. Every port is registered on both sides, so each budget covers one
# wire, counted from the mean register clock. Each group of the budget file
# has one entry for each mode. The groups come before the entries for all
# ports, because for each key the first entry that matches a port binds it.

# event input
[[timing.port]]
name      = ["evt_valid", "evt_data*"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]

[[timing.port]]
name      = ["evt_valid", "evt_data*"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]

# credit output
[[timing.port]]
name      = ["evt_credit"]
modes     = ["func"]
output_ns = [-0.35, 6.0]

[[timing.port]]
name      = ["evt_credit"]
modes     = ["shift"]
output_ns = [-0.35, 10.0]

# rotation handshake
[[timing.port]]
name      = ["rot_pulse", "rot_ready"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]
output_ns = [-0.35, 6.0]

[[timing.port]]
name      = ["rot_pulse", "rot_ready"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]
output_ns = [-0.35, 10.0]

# flow output
[[timing.port]]
name      = ["flow_valid", "flow_data*", "flow_credit"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]
output_ns = [-0.35, 6.0]

[[timing.port]]
name      = ["flow_valid", "flow_data*", "flow_credit"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]
output_ns = [-0.35, 10.0]

# configuration
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]

# statistics chain in
[[timing.port]]
name      = ["stat_in_*"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]

[[timing.port]]
name      = ["stat_in_*"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]

# statistics chain out
[[timing.port]]
name      = ["stat_out_*"]
modes     = ["func"]
output_ns = [-0.35, 6.0]

[[timing.port]]
name      = ["stat_out_*"]
modes     = ["shift"]
output_ns = [-0.35, 10.0]

# reset
[[timing.port]]
name      = ["core_rst_n"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]

[[timing.port]]
name      = ["core_rst_n"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]

# tile_id strap
[[timing.port]]
name      = ["tile_id*"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]

[[timing.port]]
name      = ["tile_id*"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]

# scan in and out
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.20, 6.0]
output_ns = [-0.35, 6.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [-0.20, 10.0]
output_ns = [-0.35, 10.0]

# all ports, with the driver and load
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
