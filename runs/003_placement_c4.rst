.. ---------------------------------------------------------------------------
.. 003_placement_c4.rst
.. Placement at four candidate columns and the top grid
.. ---------------------------------------------------------------------------

==============================================
Run 003: placement at C = 4 and the top grid
==============================================

With C = 4 the tile's logic area fell from 295,682 to 256,353 um2, so the
outline was derived again by the floorplan script::

    Core area  ((256353 + 41775) x 1.20 + 13000 + 450307) / 0.52 = 1578962 um2
    Die  1548.96 x 1035.72 um  (1604289 um2)  core  1539.36 x 1028.16 um  (1582708 um2)

The narrower tile moved the top's TopMetal1 straps, and the power-grid stage
of the top then failed::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 2 part(s) with 0 cell and 3 block pins.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The spine, the upper tiles and the lower tiles are joined only through
TopMetal1 straps in the 40 um channel between the tile columns. The grid
generator drops, without a message, a TopMetal1 strap that stands within
about 3.4 um of a strap laid before it, and cuts a strap within about 3 um of
a tile edge. The channel pair was placed beside the one regular strap of the
channel, so at this die width both straps of the pair were dropped, and only
the regular strap (VDD) crossed the channel. The pair is now one VDD and VSS
strap set, laid first and centred on the channel, and a check before
``check_power_grid`` stops the stage if a net has no TopMetal1 strap through
the spine into both tile rows. The grid joined at 15 strap offsets across one
pitch on two die widths, and still failed when the pair was removed.

The placed results are given in the following table.

=================================  ============  ============
Figure                             ``ofe_tile``  top
=================================  ============  ============
Utilization after placement        48.6%         35.4% of the spine rows
Global-placement overflow          0.099         0.100
WNS (ns)                           +0.50         +0.38
TNS (ns)                           0             0
Unconstrained endpoints            0             0
=================================  ============  ============

The top's worst path is a recovery check from the core reset synchronizer to
the FIFO's read-side synchronizer. Timing used ideal clocks. The utilization
of 48.6% before the clock tree and repair is on course for the 52% target on
the routed tile, which is still to be measured.
