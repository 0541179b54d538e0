.. ---------------------------------------------------------------------------
.. 024_release.rst
.. Release 1.2, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==================================================
Run 024: release 1.2
==================================================

``make signoff THREADS=6 SIGNOFF_JOBS=12`` was started in a fresh clone of
``56c43dd`` with an empty build folder, beside the lock folder. It rebuilt
both levels from the RTL to the filled GDS and ran the sign-off command
whole with the release bars on the tile and then on the top, each into a
folder of its own. The rebuilt DEF files of both levels have the sha256 of
the working build's. The tile's figures in ``runs/signoff.csv`` were
recorded from that same layout (run 022), and the top's from the top before
the antenna bridges of ``92427e5``::

    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed DRC with the kit's density rules and the record check; the
top's mutants caught 30 of 30 and 18 of 20, and its coverage read 98.7% of
lines and 98.5% of branches.

The lock check passed at both levels. The tile's run took 2,762 s and its
rebuild 615 s; the top's rebuild took 569 s. The top's antenna check, which
failed one net in the earlier release run of ``ededa1b`` (run 022), passed.

The project's scripts, which ``make signoff`` runs after the two whole
runs, had not ended when this record was written. They were run on the same layouts in the working
build (the DEF files of both levels are the same to the bit; the GDS files
differ in their date records), each with its failing input where it has
one, and all passed: floorplan checks of the placed and routed layouts, the
routed clock check, scan shift and four-state reset checks of both levels,
the spare and revision reports, the fill timing bound at each level, flat
timing and flat fill timing on the release run's parasitics, the density
report (1,888 s) and the strict antenna deck on the merged top GDS (0 items
over 200, 2,355 s). The hand-off views and their checks were not run for
release 1.2. In the release run itself, the first 15 script steps had
passed when this was committed, the layout checks of both levels and their
failing inputs, flat timing and the fill bound among them; the density
report and the steps after it were still running.

Figures
=======

=================================  ===========================================
Figure                             Run 024
=================================  ===========================================
Tile setup, hold (ns)              +0.268, +0.112
Top setup, hold (ns)               +0.801, +0.107 (record of run 022, within its bars)
Flat timing func, setup and hold   +0.788 slow, +0.102 fast
Flat timing shift, setup and hold  +8.098 slow, +0.102 fast
Fill as ground, worst shift        setup -0.116 ns flat ``func``, -0.074 ns
                                   ``shift``; hold -0.005 ns; capacitance
                                   +4.4% tile, +4.5% top
Tap spread, slow and fast          1 ps, 1 ps
Insertion, skew                    2.660 ns; 0.478 ns slow, 0.286 ns fast
Hold cells, spares counted         tile 7.32%, top 9.58%
Hold cells, spares left out        tile 7.43%, top 9.72%
Spare cells                        tile 1.56%, top 1.51% of the cell area
Tile utilization                   52.38%
Static drop, tile                  0.060% ``VDD``, 0.068% ``VSS``
Lowest density windows, tile       Metal2 33.8%, Metal3 34.6%, Metal4 40.5%,
                                   Metal5 41.1% (400 um steps)
Lowest density windows, top        Metal2 33.4%, Metal3 32.5%, Metal4 41.6%,
                                   Metal5 30.5% (400 um steps)
Power, tile and top                12.60 mW, 60.76 mW with four tiles
=================================  ===========================================

``.ci/run`` passed on a fresh clone of ``56c43dd`` with an empty HOME
(``23 passed, 0 failed``, 2,853 s on a loaded machine).
