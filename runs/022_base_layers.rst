.. ---------------------------------------------------------------------------
.. 022_base_layers.rst
.. Spare cells, revision ties, stage RC and dense fill
.. ---------------------------------------------------------------------------

==================================================
Run 022: base layers of release 1.2
==================================================

Release 1.2 changes the base layers once more, so that a later fix needs
new metal masks only. Both levels gained spare-cell clusters, the top a
read-only register ``ID`` whose metal revision comes from eight tie pairs,
the layout stages the technology LEF's via resistance with the sign-off
capacitance scale, and both levels denser metal fill. The layouts were
rebuilt in a clone of ``b94f307`` with ``THREADS=6``, and each level's main
figures, which moved, were recorded with ``--record``. The commits are ``5c78faa`` to
``b94f307``.

Spare cells
===========

``flow/scripts/spares.tcl`` places the clusters in the placement stage,
after global placement and ahead of the scan stitch and the clock tree. Each
cluster goes to the centre of its share of a region's registers, found by
name and clock, and the detailed placement legalizes it. The mix of a main
cluster is two NAND2, two NOR2, two inverters, an AND-OR (``a21o``), an
OR-AND-invert (``o21ai``), two MUX2, an XOR2, a buffer, two delay cells and
a scan flop with asynchronous reset (``sdfrbpq_1``), with four tie-low cells
of at most seven inputs each and one tie-high for the flop's reset. A
channel cluster holds a NAND2, a NOR2, an inverter, a MUX2, two delay cells
and a flop. The gates and ties are ``dont_touch``. The flops are left to the
tree builder and stitched into the chains of their clock.
``make spare-report`` gave the following on the routed layouts.

==================================  ==========================  ==========================
Figure                              ``ofe_tile``                ``yacuiba_ofe``
==================================  ==========================  ==========================
Clusters                            16 main, 9 in the three     16 main
                                    macro channels
Spare cells                         410                         320
Spare flops by clock                25 ``core_clk``             11 ``core_clk``, 2
                                                                ``sensor_clk``, 3
                                                                ``axil_clk``
Spare area                          5,469 um2, 1.56% of the     4,064 um2, 1.51%
                                    cell area
Farthest register from a spare      258 um                      679 um ``core_clk``,
flop of its clock                                               885 um ``axil_clk``,
                                                                308 um ``sensor_clk``
Farthest macro pin from its         163 um                      no channel clusters
channel's spares
Hold cells, spares counted          7.32%                       9.58%
Hold cells, spares left out         7.43%                       9.72%
Hold cells, release 1.1             7.29%                       9.41%
==================================  ==========================  ==========================

The top's farthest registers are the stream output and AXI4-Lite response
registers at the east edge, about 700 um from the nearest of the spine's
clusters. The hold cells rose at both levels against release 1.1, by 0.15
points at the tile and 0.31 at the top without the spares; the cause is
given under the clock tree below, and it is not fixed. Each spare flop's reset point, a reset-tree net of the
flop's clock with room under the fanout limit of 8, is listed in
``build/<level>/spares/reset_points.txt``; the farthest is 118 um from its
flop (tile, ``channel0_1``). The spare inputs are protected from antennas by
layer changes that the ECO stage makes on the changed nets, and by no
diode, since a diode added later would change a base layer. The tile's
utilization was 52.35% with the spares before the clock tree change below,
and its outline did not change.

Revision register
=================

``ofe_revision`` holds eight pairs of ``sg13g2_tiehi`` and ``sg13g2_tielo``,
kept by synthesis with a keep attribute on each tie. The placement stage
puts the sixteen ties beside the register block's read multiplexer, found
from the drivers of ``s_axil_rdata``. ``make revision-report`` read every
bit joined to its ``u_low`` tie, the two ties of a pair 2.4 to 2.9 um apart,
and each bit's net on Metal1 and Metal2 only, and it failed on the tile,
which has no ties. The bench checks ``ID`` in ``test=axil``: a read gives
0x0FE0_1200, a write gives SLVERR and changes no register; with ``ID_MAJOR``
at 0x11 in a scratch copy it failed with ``ID (0x4c) reads 0x0fe01100,
expected 0x0fe01200``. The sign-off mutant draw put one mutant in the
register block, which was killed; 17 hand-made mutants of the ``ID`` lines
were all caught in a scratch copy.

Stage estimate against sign-off
===============================

``make rc-compare`` timed the routed release 1.1 layouts in separate
sessions on sign-off's parasitics, on the global-route estimate and on the
stage extraction, with sign-off's own constraints and derates, and compared
the worst 200 endpoints of each check. With the platform's values, the
following rows of the stage extraction stood out (bias is the estimate less
sign-off, in ns).

===========  ======  =====  ======  ======  ===================================
Level        Corner  Check  Bias    Spread  Cause
===========  ======  =====  ======  ======  ===================================
ofe_tile     slow    setup  +0.004  0.012   within the spread
ofe_tile     fast    hold   +0.006  0.008   within the spread
yacuiba_ofe  slow    setup  +0.024  0.045   within the spread
yacuiba_ofe  fast    hold   +0.023  0.025   within the spread, optimistic
yacuiba_ofe  fast    setup  -0.055  0.038   over the spread
===========  ======  =====  ======  ======  ===================================

The platform's vias have a tenth of the LEF's resistance, so the stage
extraction had 0.23 (tile) and 0.30 (top) of sign-off's resistance. Its
capacitance is 8.5% over sign-off's nominal extraction and has no corner
scale, while sign-off scales by 1.12 at the slow and 0.88 at the fast
corner, so the stages timed the fast corner with about a quarter more
capacitance. The stages now read ``flow/scripts/stage_rc.tcl``, which takes
the LEF's via resistance, and the ECO stage scales each corner's extraction
by 1.032 and 0.811. Tried in the comparison, every row came within its
spread and no bias exceeded 6 ps; the top's fast setup row went from -0.055
to -0.006 ns and its fast hold row from +0.023 to +0.002 ns. The
global-route estimate stays within its spread but has a wide range (up to
+0.87 ns on the top's stream outputs, whose detailed wires carry twice the
capacitance of their global routes).

Fill and density
================

The kit's full rule deck allows Metal1 to Metal5 filler of 1.0 um width at
0.42 um space, where the rule values that the fill read give 2.0 um and
0.6 um. ``flow/fill_rules.py`` reads both from the kit, and Metal2 to Metal5
now take the 1.0 um pieces at 0.42 um (``FILL_DENSE_<level>``). The lowest
800 um windows of the tile at 100 um offsets, before and after, in percent
(``density_report.py --step 100``):

==========  ==========  ==========
Layer       Before      After
==========  ==========  ==========
Metal2      26.8        32.0
Metal3      29.0        34.3
Metal4      30.2        39.6
Metal5      32.8        41.3
TopMetal1   46.1        46.1
TopMetal2   35.2        35.2
==========  ==========  ==========

The top's figures are in the release run (run 024).

Clock tree
==========

With the spare flops among its sinks, the tile's tree builder put the SRAM
clock pins 0.25 ns ahead of the earliest register, and the tile's arrivals
spread over 1.05 ns at placement (0.74 ns in release 1.1). The top's routed
clock check then read 0.723 ns of skew across the hierarchy at the slow
corner, against the limit of 0.6 ns. ``cts.tcl`` now evens the tree out on
skew alone after building it (``repair_clock_tree -no_timing``), which
brought the tile's spread to 0.84 ns at placement and the top's check to
0.478 ns (slow) and 0.286 ns (fast). The evened tree clocks the tile's
early registers later, so paths into them need more hold delay, and hold
repair added cells at both levels (table above). Both shares stay under
10%, and the rise is listed as open.

Sign-off with ``--record``
==========================

Each level's main figures were recorded with ``--record`` from runs of its
final layout, built with ``THREADS=6`` as the release run builds it. The
tile's figures came from a run of the size, placement, routing, power,
slack and constraint checks: setup +0.268 ns, hold +0.112 ns, cell area
349,805 um2 and 12.60 mW. The top's came from the same checks: setup
+0.801 ns, hold +0.107 ns, cell area 273,815 um2 and 7,464 synthesized
cells. Its power read 10.37 mW there, because no whole run of the tile was
at hand to give the tiles' own power, so that one figure was left at its
release 1.1 value and recorded again once a whole tile run was done.

The first whole release run of the top (in a clone of ``ededa1b``) failed
its antenna check on one net from tile 1's ``stat_out_data[34]`` to tile
3's ``stat_in_data[34]``: ratio 201.07 on Metal4 against 200, where the
router's check read 191.75, because sign-off also counts the tile pin's own
metal from the tile's LEF. The top's route stage now also mends antennas on
the detailed wires, with bridges on nets within 10% of the limit
(``92427e5``): 23 bridges on 26 nets, and ``--only antenna,slack,electrical``
then passed on the top. The release run (run 024) is of the commit after it.

A stamp fault came to light here: the top's clock, route and ECO stages did
not read the tile's timing views in their stamps, so a new tile view left
them on the old one where the floorplan came out the same. They do now
(``9412c96``).
