.. ---------------------------------------------------------------------------
.. 021_release.rst
.. Release 1.1, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==================================================
Run 021: release 1.1
==================================================

``make signoff SIGNOFF_JOBS=10`` was run in a fresh clone of ``bf53322``
with an empty build folder, beside the lock folder. It rebuilt both levels
from the RTL to the filled GDS, ran the sign-off command whole with the
release bars on the tile and then on the top, each into a folder of its own,
and ran the project's scripts on the routed layouts. Both whole runs
passed::

    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

The lock check passed at both levels (2 of 2 items), and DRC with the kit's
density rules passed at both (tile at 1,076 s, top at 1,255 s into their
runs). The record check compared every main figure with ``runs/signoff.csv``
and passed at both levels. The rebuilt DEF files of both levels have the
sha256 of run 020's; the GDS files have the same size and differ only in
their date records (``BGNLIB`` and ``BGNSTR``, read record by record), so
every figure equals run 020's.

The project's scripts then passed, each with its failing input where it has
one, and ``make signoff`` closed with ``28 passed, 0 failed`` after 4,772 s
(80 minutes). Its steps took:

=========================================  ==========
Step                                       Time
=========================================  ==========
Tile rebuild to GDS                        259 s
Tile sign-off, whole, release bars         1,116 s
Top rebuild to GDS                         252 s
Top sign-off, whole, release bars          1,259 s
Floorplan, clock, scan, reset and layout   53 s
checks with their failing inputs
Flat timing, fill timing at each level     70 s
and flat
Density report of both GDS files           871 s
Hand-off views, view checks, hand-off      41 s
constraints' checks
Strict antenna deck, merged top GDS        850 s
=========================================  ==========

=================================  ===========================================
Figure                             Run 021
=================================  ===========================================
Tile setup, hold (ns)              +0.209, +0.114
Top setup, hold (ns)               +0.914, +0.083
Flat timing func, setup and hold   +0.849 slow, +0.056 fast
Flat timing shift, setup and hold  +8.147 slow, +0.056 fast
Fill as ground, worst shift        setup -0.036 ns func flat, -0.056 ns shift;
                                   hold -0.007 ns
Tap spread, slow and fast          1 ps, 1 ps
Insertion, skew (slow)             2.525 ns, 0.418 ns
Top hold cells                     9.413% of the cell area
Static drop, tile and top          0.091% and 0.057%; 0.161% and 0.177%
Lowest density windows, top        Metal2 27.2%, Metal3 27.0%, Metal5 25.5%
Hand-off views                     30, view checks passed at three corners
Hand-off constraints               8 sessions passed; registers within 0.6 ps
                                   of sign-off, outputs 0.065 to 0.243 ns low
Strict antenna deck, top GDS       0 items over 200 (848 s)
Power, tile and top                12.22 mW, 58.42 mW
Time, whole make signoff           80 minutes
=================================  ===========================================

The full check lines of both runs are in the excerpts of the sign-off
reports. ``.ci/run`` passed on a fresh clone of the same commit with an
empty HOME (``23 passed, 0 failed``, 1,087 s).
