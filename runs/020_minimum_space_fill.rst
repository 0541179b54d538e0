.. ---------------------------------------------------------------------------
.. 020_minimum_space_fill.rst
.. Metal2 and Metal3 fill at the minimum space, density clean at both levels
.. ---------------------------------------------------------------------------

=====================================================================
Run 020: Metal2 and Metal3 fill at the minimum space
=====================================================================

Run 019 left two 800 um windows of the top under the kit's 25% minimum
metal density: Metal2 at 23.7% in (1600, 400) to (2400, 1200) um and Metal3
at 22.8% in (2000, 800) to (2800, 1600) um. This run finds the cause, moves
the fill of both layers to the kit's minimum space to wires at both levels
(commit ``72e9c88``) and signs the filled layouts off again. Nothing before
the fill stage changed at either level.

Cause
=====

A map of Metal2 and Metal3 density in 100 um squares (KLayout, on the
streamed GDS files of run 019) showed where the metal was missing. In the
tile, the SRAM column in the western half read 30% to 77%, while most
squares of the logic in the eastern half read 10% to 20% on both layers. In
the top, tile 3 is turned by 180 degrees, so that its logic lies beside the
spine, and both failing windows cover that logic and the spine, whose own
logic read the same. The tile's own windows passed (lowest 26.2% and 27.0%)
only because each of them takes in part of the SRAM column.

In the logic, the Metal2 pads of the cells' pin vias and the short Metal3
jogs stand a few microns apart, and fill of at least 2 um that keeps 1.0 um
to every wire finds few free places there. A trial of the router's fill
command on a 500 x 500 um square of the tile's logic gave the following
fill shares, before the keep-outs at pins and clock wires.

============================================  ==========  ==========
Fill rules in the trial                       Metal2      Metal3
============================================  ==========  ==========
Squares of 5, 3.5 and 2 um, 1.0 um to wires   12.0%       13.5%
Same, 0.42 um to wires (``MFil.c``)           19.5%       20.6%
Rectangles of 5 x 2 um along the layer,       12.0%       13.2%
1.0 um to wires
Rectangles of 5 x 2 um, 0.42 um to wires      19.6%       20.0%
============================================  ==========  ==========

The space to wires decides; the shape of the fill does not. Both levels
now fill Metal2 and Metal3 at the kit's minimum space to wires
(``FILL_MINIMUM_SPACE_<level>`` in ``flow/physical.mk``); Metal4 and Metal5
keep 1.0 um, since their windows passed. The keep-outs at pins (1.5 um),
clock wires (2 um), supply metal and the tile edge are unchanged.

Density
=======

``make density-report`` on the GDS files of this run, in percent: the whole
level, its lowest window and its highest window. Run 019's figures are in
brackets where they changed.

==========  ====================================  ====================================
Layer       Tile                                  Top
==========  ====================================  ====================================
Activ       37.2 / 35.7 / 38.6                    37.7 / 35.7 / 39.6
Metal1      39.8 / 38.9 / 40.3                    41.7 / 38.3 / 43.8
Metal2      39.8 / 29.4 / 43.9 (37.4 / 26.2 /     42.2 / 27.2 / 50.1 (39.8 / 23.7 /
            41.6)                                 48.1)
Metal3      40.7 / 30.5 / 42.1 (37.8 / 27.0 /     41.7 / 27.0 / 49.6 (38.6 / 22.8 /
            40.0)                                 47.4)
Metal4      41.1 / 30.6 / 47.6                    41.9 / 29.3 / 49.4
Metal5      41.0 / 33.2 / 43.3                    40.8 / 25.5 / 48.2
TopMetal1   46.5 / 46.3 / 46.9                    45.8 / 40.3 / 46.8
TopMetal2   35.6 / 35.6 / 35.8                    51.9 / 51.5 / 52.5
==========  ====================================  ====================================

In the tile's logic the 100 um squares of Metal2 now read 15% to 29% and
those of Metal3 17% to 37%. The lowest windows of the top have about 2
points of margin on Metal2 and Metal3; the top's Metal5, at 25.5%, is the
closest to the limit and did not change.

Timing with the fill
====================

``make fill-timing`` (fill taken as ground, each level alone) and the new
``make flat-fill-timing``, which times both levels flat on the same
extractions without and with the fill, gave these shifts:

==================  ============================  ============================  ==============
Timing              Setup shift (slow)            Hold shift (fast)             Capacitance
==================  ============================  ============================  ==============
``ofe_tile``        -0.006 ns                     +0.010 ns                     +3.2%
``yacuiba_ofe``     -0.016 ns func,               -0.003 ns (-0.007 ns at the   +3.4%
                    -0.056 ns shift               slow corner)
Flat                -0.036 ns func,               -0.004 ns                     -
                    -0.056 ns shift
==================  ============================  ============================  ==============

Run 019 had -0.003, -0.015 and +0.008, -0.005 ns with 2.6% and 2.9% more
capacitance. The margins of sign-off cover the new bounds: tile +0.209 ns
setup and +0.114 ns hold, top +0.914 ns and +0.083 ns, flat +0.849 ns and
+0.056 ns (run 019's flat timing; the flat hold with the fill reads
+0.049 ns on the project's own extraction). Flat timing passed in both
modes at both corners with the fill as ground. The extraction that these
sessions make with the router differs from sign-off's (the tile's slow
setup reads +0.020 ns there against +0.209 ns at sign-off), so only the
shifts are taken from them. ``make flat-fill-timing`` fails when a level's
parasitics from ``make fill-timing`` are missing, which was seen once with
an empty folder::

    flat fill timing: .../ofe_tile_func_slow_0.spef is missing, run make fill-timing

Sign-off
========

``signoff run --release`` ran whole on the tile of this run, with 8 jobs,
in 1,510 s::

    PASS  drc          3 of 3 items passed, 779 s
    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tile's figures did not move (setup +0.20943 ns, hold +0.1138 ns, power
12.215 mW), and its density deck took 223 s. Its parasitics differ from run
019's only in the date line, since the extraction does not read the fill.
The top's timing views were written again on them, and the top's stages up
to ``7_eco`` came out equal to the bit.

The top's whole run (8 jobs, 1,673 s) passed every check but ``drc``, which
failed only because the two pending rows of run 019 no longer matched
anything::

    FAIL  drc          3 of 5 items passed, 1436 s
            fail pending/rule/M2Fil.h: nothing fails under the pending row yacuiba_ofe:drc:rule/M2Fil.h: remove the row
            fail pending/rule/M3Fil.h: nothing fails under the pending row yacuiba_ofe:drc:rule/M3Fil.h: remove the row

With the rows removed (``signoff/pending`` is empty), ``--only drc`` in a
folder of its own passed on the same GDS (``PASS  drc  3 of 3 items
passed``; density deck 776 s). The top's figures did not move either (setup
+0.91387 ns, hold +0.083028 ns, power 58.423 mW), and the record check passed
at both levels, so ``runs/signoff.csv`` did not change.

Views and constraints
=====================

On the layouts of this run, ``make handoff`` collected 30 views,
``make views-check`` passed at both levels and all three corners (each
Liberty view records the sha256 of the SPEF view beside it, and the
extraction step compared both with sign-off's parasitics), and
``views-check-fails`` and ``views-check-extraction-fails`` failed their bad
inputs as they should. ``make handoff-sdc-check`` passed all eight sessions:
paths into registers and macros within 0.6 ps of sign-off, outputs 0.065 to
0.243 ns lower for want of the shared clock path's credit, and
``handoff-sdc-check-fails`` failed the sign-off form and a copy with wider
hold uncertainty. The view checks had not run in run 019: their targets
named the hand-off folder before the makefile defined it, so make found no
rule for ``/ofe_tile/ofe_tile_slow.spef``. The folder is now defined with
the sign-off runs, and ``make signoff`` runs the view and constraint checks,
the density report and flat timing with the fill after the layout checks.

The hand-off constraints no longer carry the budgets' comment on
``port_budget_max``, a variable that the numbers replaced: a comment
paragraph that names a dropped variable is dropped with it.
