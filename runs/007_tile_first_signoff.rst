.. ---------------------------------------------------------------------------
.. 007_tile_first_signoff.rst
.. First whole sign-off of the routed tile
.. ---------------------------------------------------------------------------

==========================================
Run 007: first sign-off of the routed tile
==========================================

The tile was taken through the clock tree, repair, global route, antenna
repair, detailed route and fill (``make ofe_tile-final``), with the hold
margins of run 006, and the whole sign-off was run on the routed DEF and the
merged GDS. Detailed routing ended with no violation in 1 minute on 8
threads. Every check of the layout passed: timing at all three corners in
both modes, clocks, routing, antennas, grid, drop, DRC and LVS.

The verdict was FAIL. Apart from the pending rows under which nothing failed
any more, one check failed. The SRAMs' data and mask inputs broke their slew
limit at every corner::

    fail slew/func/slow_1p08V_125C: 78 pins over; worst
        g_channel[0].u_channel.u_ram.u_macro/A_DIN[20] 1.651 ns (at most 0.5952)

The write data runs from the slice writer, under the macro column, to the
pins on each macro's south edge. The macros block Metal1 to Metal4, and
Metal5 runs east and west, so the wire goes round the east end of the column
and back along the channel, 2.35 mm for a span of 0.9 mm. The estimates
before routing read the slew at 0.37 ns, so repair left the net on a
``sg13g2_buf_2``. Run 008 mends it.

==================================  ===================
Figure                              Sign-off
==================================  ===================
Setup WNS, slow (ns)                +0.18
Hold WNS, fast (ns)                 +0.10
Clock skew (ns)                     0.34
Clock slew at registers, typ (ps)   116
Cell area (um2)                     351,132
Utilization                         51.0%
Router violations, DRC markers      0, 0
Static drop                         0.07%
Power (mW)                          12.4
SRAM pins over the slew limit       78 (slow)
==================================  ===================
