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
# keeps 0.5 um off their outlines, which holds the kit's least filler space
# on Metal1 to Metal5. Its TopMetal fill keeps 3 um off them, the kit's
# filler space and filler-to-metal space on both TopMetals (TM1Fil.b and .c,
# TM2Fil.b and .c), whatever the tiles hold by their edges.
set fill_edge_space     0.50
set fill_block_space    0.50
set fill_topmetal_block_space 3.00
set fill_pin_space      1.50
set fill_clock_space    2.00
set topmetal2_lanes     {}
