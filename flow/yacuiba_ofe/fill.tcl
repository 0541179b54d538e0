# ----------------------------------------------------------------------------
# fill.tcl
# Top fill and decap settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

set decap_swap          {sg13g2_fill_8 sg13g2_decap_8 sg13g2_fill_1}
set decap_wire_space    0.30

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The tiles fill themselves up to 0.5 um from their edges, so the top's fill
# keeps 0.5 um off their outlines
set fill_edge_space     0.50
set fill_block_space    0.50
set fill_pin_space      1.50
set fill_clock_space    2.00
set topmetal2_lanes     {}
