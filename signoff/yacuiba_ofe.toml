# --------------------------------------------------------------
# yacuiba_ofe.toml
# Sign-off configuration of the top level
# --------------------------------------------------------------

include = "signoff/yacuiba_ofe.limits.toml"
design = "designs/yacuiba_ofe.json"

[files]
synth = "build/yacuiba_ofe/synth/yacuiba_ofe.v"
def   = "build/yacuiba_ofe/8_fill.def"
gds   = "build/yacuiba_ofe/yacuiba_ofe.gds"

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
# Macros and hardened tiles
# ==============================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ofe_tile"
lef  = "build/ofe_tile/abstract/ofe_tile.lef"
gds  = "build/ofe_tile/ofe_tile.gds"
lib  = { slow = "build/ofe_tile/abstract/ofe_tile_slow.lib", typical = "build/ofe_tile/abstract/ofe_tile_typ.lib", fast = "build/ofe_tile/abstract/ofe_tile_fast.lib" }

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/yacuiba_ofe/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yacuiba_ofe/shift.sdc"]

# ==============================================================
# Port budgets
# ==============================================================

# The figures are those of the top's own port budgets in
# constraints/yacuiba_ofe/func.sdc and shift.sdc, by interface. The tile's
# budgets are in constraints/ofe_tile/budget.sdc and signoff/ofe_tile.toml.
[[timing.port]]
name      = ["ev_ready"]
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["m_axis_tready"]
modes    = ["func"]
input_ns = [0.0, 4.3]

# The core and sensor resets enter their synchronizers at the pins, and
# each chain port takes the budget of its chain's clock, none below the
# stream's.
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name     = ["sensor_rst_n"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ==============================================================
# Crossings
# ==============================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_event_fifo.write_gray", "u_event_fifo.write_request", "u_event_fifo.write_acknowledge"]
reason = "write pointer in Gray code and the write side's reset handshake, into the read side's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_event_fifo.read_gray", "u_event_fifo.read_request", "u_event_fifo.read_acknowledge"]
reason = "read pointer in Gray code and the read side's reset handshake, into the write side's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
reason = "asynchronous reset pin of the register block, released through its two-stage reset synchronizer"

# ==============================================================
# Structure
# ==============================================================

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so bits 1:0 are ignored"

# ==============================================================
# Scan
# ==============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
