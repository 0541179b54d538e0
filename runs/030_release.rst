.. ---------------------------------------------------------------------------
.. 030_release.rst
.. Run 030: release 1.4.1, the top's TopMetal fill kept off the tiles
.. ---------------------------------------------------------------------------

==========================================================
Run 030: release 1.4.1
==========================================================

Release 1.4's merged top GDS breaks the kit's TopMetal2 filler space
(TM2Fil.b, 3 um) between the top's fill and the tiles' fill. Release 1.4.1
keeps the top's TopMetal fill 3 um off the tiles' outlines and changes
nothing else. The steps of ``make signoff THREADS=6`` ran in a fresh clone
beside the lock folder, with an empty build folder and an empty HOME, in
calls of ``make signoff`` with ``SIGNOFF_STEPS`` split as in run 029.

The fault
=========

The tile fills TopMetal1 and TopMetal2 up to 0.5 um inside its outline, and
the top filled them up to 0.5 um outside. On TopMetal2 the two fills met
along the east edges of the two bottom tiles (``u_tile2`` and ``u_tile3``,
turned by 180 degrees), where the tile's fill ends 2.0 um inside: 202 pairs
of pieces stood 2.5 um apart, 101 at x = 1552.53 um and 101 at
x = 3115.41 um, against the kit's 3 um. TopMetal1 and Metal1 to Metal5 had
no such pair.

TM2Fil.b is one of the filler width and space rules that only the kit's
full rule deck holds. Sign-off did not show the fault for two reasons: a
whole run with the release bars of a level over 10,000 cells leaves the full
deck out (its note: the kit's extra rules were not run), and at the top the
DRC reads each signed-off tile as a black box that keeps the tile's drawn
metal and drops its fill, so even with the full deck the top's fill is
never measured against a tile's.

The kit's two decks on three windows of 120 um around the places that the
fault names, cut flat out of the GDS of each top, gave the following
markers more than 5 um inside the windows (the cut itself breaks width,
space and offgrid rules along its lines):

.. code-block:: text

   release 1.4 top:    sg13g2_maximal.drc  TM2Fil.b  24 markers, e.g. at (3115.41, 342.19) um
                       ihp-sg13g2.drc      none
   release 1.4.1 top:  sg13g2_maximal.drc  none
                       ihp-sg13g2.drc      none

The same two decks then ran on strips 40 um wide cut flat along every
edge of the four tiles (the outline in the middle), with the kit's SRAMs
left out as black boxes; markers within 2 um of a cut line were set aside:

.. code-block:: text

   release 1.4 top:    sg13g2_maximal.drc  TM2Fil.b  214 markers, all at x = 1552.53 and 3115.41 um
   release 1.4.1 top:  sg13g2_maximal.drc  none      (331 s)
                       ihp-sg13g2.drc      none      (287 s)

The main deck was not run on release 1.4's strips.

A first DRC run of the new top with the full deck (``--only drc``, working
build), made before the tile had a whole run of its own, read the tiles'
contents: its main deck's back-end part reported 12,288
``metal1_pin_Offgrid`` markers, 1,024 in each of the twelve kit SRAMs
inside the tiles (pin shapes of the SRAM's own cells off the 5 nm grid).
It was stopped after two hours. With the tile's whole run present, as in
``make signoff``, sign-off reads each tile as a black box, and that is how
it came to drop the tiles' fill as well.

Fix
===

The fill stage fills Metal1 to Metal5 and the TopMetals in areas of their
own where a level's TopMetal fill keeps further off its blocks than its
other fill. The top keeps 0.5 um off the tiles on Metal1 to Metal5, as
before, and 3 um on TopMetal1 and TopMetal2, the kit's filler space there,
so the top's TopMetal fill stands at least 3.5 um from the tiles'. The
metal-only stage's fill follows the same spaces (not run at this change).
The tile is unchanged (``8_fill`` DEF sha256 ``f41aee3e...``). The top's
``8_fill`` DEF differs from release 1.4's only in its TopMetal fill (6,306
pieces on TopMetal1 for 6,318, 9,500 on TopMetal2 for 9,446); its cells,
wires and Metal1 to Metal5 fill are release 1.4's to the piece, and its
sha256 is
``2f27b76fba106778802cf0e591088a8bffb4f65ca16638847be2a64373224599``.
``ID`` still reads 0x0FE0_1400: no layer below TopMetal1 and no function
changes.

New checks
==========

Both sign-off configurations set ``decks.extra_rules``, and ``make signoff``
runs each level's DRC once more with ``--only drc`` and without the release
bars (``signoff-full-deck-tile``, ``signoff-full-deck-top``), where the key
takes the full deck in. A step fails unless the DRC passed and no note says
that the full deck was left out; ``signoff-full-deck-fails`` shows that
verdict refusing a log of each kind.

``make fill-seams`` judges what sign-off's DRC at the top cannot see: the
space between the fill drawn in the top's own cell and the fill inside each
tile instance, within 10 um of the tile's outline, for every filler layer of
the kit's full deck at that deck's own space (0.42 um on Activ and Metal1 to
Metal5, 3 um on the TopMetals). Touching fill fails too, as does a layer
that the fill stage draws with no fill at either level. On release 1.4's
top it failed TopMetal2 with the 202 pairs; ``make fill-seams-fails`` shows
it failing TopMetal2 alone on a small generated layout of the same fault.

.. code-block:: text

   Layer       space      own    block    near  pairs  verdict
   TopMetal2    3.00     9446    40392    3472    202  FAIL       release 1.4
   TopMetal2    3.00     9500    40392    3345      0  pass       release 1.4.1

Levels
======

The clone was made at ``48dba07``, which holds the fill change and the
configurations' key, and was brought forward three times while the steps ran:
to ``d73887e`` (the metal-only stage's fill spaces), ``b42fe75`` (the
configurations' comments and the full-deck steps) and ``3206fa2`` (the fill
seam check). None of these changes a build input or a key of the
configurations. The builds and the two whole runs started before ``b42fe75``,
the full-deck runs at ``b42fe75`` and the last call at ``3206fa2``. With the
release bars:

.. code-block:: text

   SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

The tile's run (3,777 s) read setup +0.268 ns, hold +0.112 ns, mutants 29 of
30 and 19 of 20, coverage 99.1% of lines and branches, as in run 029. The
top's run (3,830 s) proved the layout equal to ``rtl/`` and passed DRC with
density, LVS, antennas, crossings, timing (setup +0.865 ns, hold +0.145 ns),
the bench, mutants (30 of 30, 18 of 20), coverage (98.7% of lines, 98.5% of
branches), ``levels`` and the record, every figure as in run 029. Both
notes say that the full deck was not run.

DRC with the kit's full rule deck, without the release bars (the top's
notes name the tiles, passed in the tile's whole run, and the FIFO macro as
black boxes):

.. code-block:: text

   ofe_tile     PASS  drc  3 of 3 items passed, 947 s    ran 862 KLayout rules, density
   yacuiba_ofe  PASS  drc  3 of 3 items passed, 1319 s   ran 862 KLayout rules, density

Scripts
=======

Every one of the 42 steps of ``SIGNOFF_STEPS`` passed, each script with its
failing case where it has one (in calls of 3, 1, 23, 1, 2 and 12 steps: the
builds with the tile's whole run; the top's whole run, beside the scripts
that read only the layouts; the top's and the tile's full-deck DRC, side by
side; and the scripts that read the top's whole run). The following table
gives the figures that the scripts read on the top, against release 1.4's of
run 029.

==============================================  =====================  =====================
Figure                                          Release 1.4, run 029   Release 1.4.1, run 030
==============================================  =====================  =====================
Top setup, sign-off, slow                       +0.865 ns              +0.865 ns
Top hold, sign-off, fast                        +0.145 ns              +0.145 ns
Flat ``func`` setup, slow                       +0.788 ns              +0.788 ns
Flat ``func`` hold, fast                        +0.088 ns              +0.088 ns
Flat ``shift`` setup, slow                      +8.387 ns              +8.387 ns
H-tree tap spread, slow and fast                10 and 6 ps            10 and 6 ps
Insertion to any flop, slow                     2.931 ns               2.931 ns
Skew across the hierarchy, slow and fast        0.488 and 0.291 ns     0.487 and 0.291 ns
Top hold cells, spares counted and left out     9.40% and 9.54%        9.40% and 9.54%
Top spare-flop reach, ``axil_clk``              858 um                 858 um
Lowest 800 um metal window of the top           30.34% (Metal5)        30.34% (Metal5)
Top TopMetal1 and TopMetal2, whole die          45.8% and 51.9%        45.8% and 51.8%
Strict antenna deck, items                      0                      0
Fill seams, pairs under the filler space        202 (TopMetal2)        0
Top cells, synthesis                            7,491                  7,491
Top power, ``workload`` run                     60.45 mW               60.45 mW
==============================================  =====================  =====================

The release 1.4 figures are run 029's, but for the fill seams: that check
ran on release 1.4's top, filled again from the routed database of this
release (whose cells and wires are release 1.4's) by release 1.4's fill
script in a working build; its ``8_fill`` DEF had release 1.4's sha256
``9907e4a3...``, and the three windows above were cut from its GDS. The routed clock check extracts the routed top database, fill included,
and read the slow skew as 0.487 ns for 0.488 ns; the TopMetal fill is the
only change of its input. The fill bound at each level, measured again by
``make fill-timing``, shifts the top's ``func`` setup by -0.039 ns at the
slow corner with the fill as ground.

CI
==

``.ci/run`` passed on a fresh clone of ``3206fa2`` with ``HOME=$(mktemp -d)``:
``26 passed, 0 failed`` in 2,624 s, beside this run. CI builds neither GDS,
so it runs neither the full-deck DRC nor the fill seam check. It passed
again on a fresh clone of ``9d4a296``, whose code is this release's:
``26 passed, 0 failed`` in 2,518 s.
