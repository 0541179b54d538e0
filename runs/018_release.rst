.. ---------------------------------------------------------------------------
.. 018_release.rst
.. Release 1.0, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==================================================
Run 018: release 1.0
==================================================

``make signoff SIGNOFF_JOBS=10`` was run in a fresh clone of ``64c2b65``
with an empty build folder. It rebuilt both levels from the RTL to GDS
through their ECO stages, ran the sign-off command whole with the release
bars on the tile and then on the top, each into a folder of its own, and ran
the project's scripts on the routed layouts. Both whole runs passed::

    SIGNOFF PASS ofe_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS yacuiba_ofe: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone stands where no lock folder lies beside it, so the lock check had
nothing to compare there. It passed in the working checkout on the same
files (run 017). The record check compared every main figure with
``runs/signoff.csv`` and passed at both levels, and every figure of both
reports equals that of run 017, since the rebuilt layouts are those of run
017 to the bit (the tile's ECO DEF has the same sha256 in both builds).

The project's scripts then passed, each with its failing input where it has
one: the floorplan checks of the placed and the routed layouts, the routed
clock check, scan shift and four-state reset checks of both levels, the
layout checks, flat timing in both modes at both corners, and the strict
antenna deck on the merged top GDS. ``make signoff`` closed with
``19 passed, 0 failed`` after 41 minutes. ``make handoff`` then collected the 22 hand-off views of both levels in the
same build (``doc/integration.rst``, section 1), and ``make views-check``
read each LEF and Liberty view back and timed it against its routed layout
at each corner: both levels passed at all three corners, and the fast view
timed against the slow layout failed, as it should.

The figures are those of the README's targets table. The full check lines
of both runs are in the excerpts of the sign-off reports.

=================================  ==============================
Figure                             Run 018
=================================  ==============================
Tile setup, hold (ns)              +0.209, +0.114
Top setup, hold (ns)               +0.913, +0.073
Flat timing func, setup and hold   +0.728 slow, +0.046 fast
Flat timing shift, setup and hold  +8.130 slow, +0.046 fast
Tap spread, slow and fast          8 ps, 5 ps
Insertion, skew (slow)             2.513 ns, 0.389 ns
Top hold cells                     9.4% of the cell area
Strict antenna deck, top GDS       0 items over 200 (453 s)
Time, whole make signoff           41 minutes
=================================  ==============================
