# ----------------------------------------------------------------------------
# fill.tcl
# Tile fill and decap settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

set decap_swap          {sg13g2_fill_8 sg13g2_decap_8 sg13g2_fill_1}
set decap_wire_space    0.30

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The top's wires may run at the minimum spacing outside the tile edge,
# which is less than the kit's space from fill to metal
set fill_edge_space     0.50
set fill_block_space    0.00
set fill_topmetal_block_space 0.00
set fill_pin_space      1.50
set fill_clock_space    2.00

# The top's TopMetal2 straps cross every tile, in either orientation, with
# their centres 29.82 um above a multiple of 30 um in tile coordinates: each
# lane holds a 5 um strap and 3 um of the kit's filler space on each side,
# with 0.2 um to spare, which leaves strips of 18.6 um for a 10 um and a 5 um
# row of fill. The tile fills TopMetal2 only between the lanes, and
# its abstract marks that fill as an obstruction.
set topmetal2_lanes     {pitch 30.0 centre 29.82 width 11.4 least_strip 5.0}
