.. ---------------------------------------------------------------------------
.. 013_tile_congestion.rst
.. Global-route overflow of the tile and the top removed
.. ---------------------------------------------------------------------------

=================================================
Run 013: global routes without overflow
=================================================

Run 008 sent the tile to detailed routing with 104 gcell edges over their
adjusted capacity, and run 011 the top with 6. Detailed routing ended clean
both times, but the tracks that the layer adjustments hold back for a later
metal-only change were taken. This run found the cause of each overflow in
the congestion report and the heat map, fixed it, and rebuilt both levels to
GDS. Both routing stages now stop before detailed routing when a global route
overflows.

Tile
====

The report of run 008 put the overflow in two places. The larger part lay at
the channel mouths, at the east end of each macro's pin edge, where the
port edge's logic meets the macros. The rest ran up the 4.8 um die margin
west of the macro column, where 10 tracks fit past each macro. The nets
there were feed trunks of the SRAM write data, the scan-enable and reset
trees of the channel registers, and tie cells of the macros' test inputs.

The causes, in the order they were found:

1. Synthesis flattened the channel module and merged the three write
   decoders into one, because all three decode the same bit index. The
   merged decoder sat by the slice writer, under the column, and each of its
   outputs drove the same pin of all three macros. About 110 signals
   therefore crossed every mouth, where the plan allows about 20, and 369
   macro pins needed a feed buffer. The channel module is now built alone
   (``TILE_KEPT_MODULES`` in the Makefile), and the flat netlist names its
   cells by instance path, so the floorplan fences each decoder with its
   capture registers. The tile has 16,330 cells in place of 15,768.
2. Repair on the global routes added tie cells for the macros' test inputs
   without joining them to the channel fences, and detailed placement put
   53 of them outside their channels. Every stage that repairs now joins the
   new cells of a channel module to its fence.
3. The west margin of the column is closed to signals from the floorplan
   on, since every channel signal is meant to leave by its east mouth.
4. The keep-out east of the macros is 40 um in place of 10 um, which leaves
   the channel signals a street where they turn along the column. At 30 um
   one gcell edge 39 um east of the column still overflowed.
5. The channel decode no longer drives long wires, so the area that the
   outline allowed for them was gone and the routed tile filled only 50.1%
   of its core. The outline was derived again with the growth and hold area
   that this routed tile measured (specification, section 11), which gives a
   die of 1,523.0 x 1,016.8 um (1,548,658 um2) and a routed utilization of
   52.1%.

Several other cures were tried on the way and dropped, each on the global
route of the same placement. A placement blockage of 40% density over each
mouth raised the overflow from 3 to 509 edges. A placement target density
of 0.50 in place of 0.60 gave 5 edges and a longer wire. Padding every cell
by one site gave 22 edges and -0.55 ns. A routability target of 0.9 gave 11
edges. Moving the macro column 4.8 um off the core edge gave 434 edges at
the column's east edge. A timing-blind global route gave 5 edges, and a
capacity adjustment of Metal2 over the keep-outs cut capacity rather than
freeing it. None of these touched the cause, which was the merged decoder.

The heat maps below were drawn by ``flow/scripts/picture_congestion.tcl``
from the clocked tile's DEF (stage ``5_cts``) of commit ``2357bb2`` (left)
and of this run (right), with the routing stage's layer adjustments. The
mouths and the band under the column are the places that changed.

.. image:: images/013_tile_congestion_before.png
   :width: 300

.. image:: images/013_tile_congestion_after.png
   :width: 300

Top
===

The top's last global route overflowed in one gcell at the H-tree's split,
in the channel between the tile columns, under the TopMetal1 supply pair
whose vias to the rails take most of the tracks there. The delay stages
that balance the tree stand beside the split, and their nets had taken the
trunk's double-width rule. They now keep the default rule. A second gcell
overflowed in the band under the FIFO, where the wires of the tile 0 and 2
pin groups run past it. The FIFO's east edge now lies at the die centre, so
that it covers 188 um of those pin groups in place of 288 um. The channel
between the tiles is 39.84 um (83 sites), under the 40 um limit.

Figures
=======

The figures are those of the layout tool's routing and ECO logs and of the
floorplan check, on the layouts of commit ``028352e``, the top built on
that tile.

===================================================  ===============  ===============
Figure                                               Run 008 / 011    Run 013
===================================================  ===============  ===============
Tile, gcell edges over capacity, last global route   104              0
Tile, first global route before its iterations       9,458 tracks     5,248 tracks
Tile, macro pins fed by a feed buffer                369              29
Tile, channel cells in their fences                  193, 182, 178    411, 455, 450
Tile, cell area without macros (um2)                 358,662          345,455
Tile, routed utilization                             51.4%            52.1%
Tile, die (um)                                       1,545.1 x        1,523.0 x
                                                     1,031.9          1,016.8
Tile, global wire length (m)                         1.889            1.573
Top, gcell edges over capacity, last global route    6                0
Top, channel between tiles (um)                      40.32            39.84
Top, die (um2)                                       7,936,880        7,730,705
===================================================  ===============  ===============

The layout check now holds the channel to a plain maximum of 40 um. It fails
the layout of run 012 (``FAIL  channel u_tile0 u_tile1  40.32 um, at most
40.00 um``), and ``make layout-checks-fails`` moves the east tiles of each
new top one site east and sees it fail at 40.32 um. The floorplan check runs
on the routed layouts of both levels in ``make signoff``. The sign-off
figures of these layouts are in run 017.
