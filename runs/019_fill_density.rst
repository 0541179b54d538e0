.. ---------------------------------------------------------------------------
.. 019_fill_density.rst
.. Fill, density, corner views and stand-alone constraints
.. ---------------------------------------------------------------------------

======================================================
Run 019: fill, density and the release 1.1 layouts
======================================================

Both levels gained a fill stage, ``8_fill``, after the ECO stage, and both
sign-off configurations now run the kit's density rules
(``decks.density = true``). The RTL and the stages up to ``7_eco`` are
unchanged at the tile. At the top, the TopMetal2 straps moved 7 um (offset
27 um) into the lanes that the tiles keep free of fill, and the Metal2 and
Metal3 route adjustments went from 0.65 and 0.50 to 0.60 and 0.40, which
cleared one gcell edge one track over capacity west of the FIFO macro that
the new tile views left after the top's hold repair.

Fill stage
==========

The stage (``flow/scripts/fill.tcl``) works on the routed database.

1. A decap cell with a fill cell of one site (``sg13g2_decap_8`` and
   ``sg13g2_fill_1``) takes the place of each ``sg13g2_fill_8`` that no
   signal wire or via on Metal1 comes within 0.3 um of: 35,530 of 41,161 in
   the tile and 32,229 of 38,052 at the top. The decaps bring the diffusion
   that the Activ density rule asks for, which the rows of fill cells and
   logic alone left at 31.7% in the tile.
2. The router's fill command fills Metal1 to TopMetal2 from rules that
   ``flow/fill_rules.py`` derives at run time from the kit's rule values
   into ``build/LEVEL/fill/``. The tile fills its whole area 0.5 um inside
   its edge. The top fills the spine, the channels and the die margins, and
   keeps 0.5 um off the tiles, which fill themselves.
3. Fill is removed within 1.5 um of each signal pin on its metal and the
   metals beside it, so that the level above reaches the pins, and within
   2 um of every clock wire.
4. The tile fills TopMetal2 only in strips between lanes of 11.4 um at a
   30 um pitch, where the top's 5 um straps run over tiles of both rows
   and orientations. The strips are written to
   ``build/ofe_tile/fill/topmetal2_strips.txt`` and named in the tile's LEF.

The router's fill command knows only the technology LEF's layers, which hold
no Activ::

    [ERROR FIN-0002] Layer Activ not found.

Activ fill is therefore drawn into the streamed GDS by
``flow/scripts/fill_activ.py`` (KLayout), in squares of 5.0, 3.4 and 1.0 um
outside every cell but the kit's fill cells, clear of Activ, poly,
contacts, well edges and the tiles. It filled 2.09% of the tile and 2.84%
of the top.

Three attempts failed before the stage stood.

* TopMetal fill of 30 x 10 um broke ``TM1Fil.a1`` and ``TM2Fil.a1`` (2,624
  and 1,680 markers in the tile's first release run): the kit's rule reads
  the larger side of a filler, so TopMetal fill is now at most 10 x 10 um.
* TopMetal2 obstructions in the tile's LEF over the fill strips stopped the
  top's grid (``PDN-0233``), since pdngen keeps a block's whole area free of
  a layer that the block obstructs. The LEF therefore names the strips in
  comments, and the DRC of the merged top GDS holds the straps to the fill
  (``TM2Fil.c``, 3 um).
* The first top rebuild with the new tile views overflowed one gcell edge
  west of the FIFO (27 of 26 tracks on Metal3), which the lower route
  adjustments cleared.

Density
=======

``make density-report`` measured each layer over the whole level and in
windows of 800 um stepped by 400 um, as the kit's rules place them. The kit
asks for 35% to 55% Activ and 35% to 60% on Metal1 to Metal5 over the whole
die, 25% to 65% Activ and 25% to 75% metal in every window, and 25% to 70%
on TopMetal1 and TopMetal2.

==========  ====================  ====================  ====================  ====================
Layer       Tile, release 1.0     Tile, release 1.1     Top, release 1.0      Top, release 1.1
==========  ====================  ====================  ====================  ====================
Activ       31.7 / 30.9 / 33.2    37.2 / 35.7 / 38.6    29.9 / 28.6 / 33.5    37.7 / 35.7 / 39.6
GatPoly     24.4 / 20.7 / 26.0    24.6 / 20.8 / 26.3    23.2 / 19.3 / 27.9    23.4 / 19.4 / 28.3
Metal1      25.8 / 22.4 / 30.8    39.8 / 38.9 / 40.2    23.9 / 18.4 / 30.4    41.7 / 38.3 / 43.8
Metal2      15.1 / 8.2 / 28.0     37.4 / 26.2 / 41.6    13.5 / 4.0 / 27.3     39.8 / 23.7 / 48.1
Metal3      18.0 / 9.2 / 31.9     37.8 / 27.0 / 40.0    16.8 / 6.9 / 31.1     38.6 / 22.8 / 47.4
Metal4      16.1 / 6.5 / 34.1     41.1 / 30.6 / 47.6    14.2 / 2.0 / 33.5     41.9 / 29.3 / 49.4
Metal5      10.9 / 3.2 / 21.5     41.0 / 33.2 / 43.3    11.3 / 1.8 / 21.2     40.8 / 25.4 / 48.2
TopMetal1   5.7 / 5.8 / 5.8       46.5 / 46.3 / 46.9    6.1 / 5.2 / 11.1      45.8 / 40.3 / 46.8
TopMetal2   0.0 / 0.0 / 0.0       35.6 / 35.6 / 35.8    16.3 / 15.9 / 16.9    51.9 / 51.5 / 52.5
==========  ====================  ====================  ====================  ====================

Each cell gives the whole level, its lowest window and its highest window,
in percent.

The SRAMs count with their own layouts in the density rules: the sign-off
command runs the kit's density deck on the whole GDS as streamed, macros
included, while its other rules treat the kit's macros as black boxes. The
tile's release run ran 590 KLayout rules and the density deck and found no
marker. The density deck took 166 s of it, and the DRC check ended 1,181 s
into the run, which had 8 jobs.

Timing with the fill
====================

The sign-off extraction does not read fill: extracting the tile's DEF with
and without 311,316 fill shapes gave the same total capacitance to the
last digit (160.601 pF). ``make fill-timing`` therefore extracts each
level with every fill shape taken as a grounded wire, which draws more
capacitance than floating fill, and times both modes at both corners with
and without it. The worst shifts:

==================  =======================  =======================  ================
Level               Setup shift (slow)       Hold shift (fast)        Net capacitance
==================  =======================  =======================  ================
``ofe_tile``        -0.003 ns                +0.008 ns                +2.6%
``yacuiba_ofe``     -0.015 ns func,          -0.005 ns                +2.9%
                    -0.044 ns shift
==================  =======================  =======================  ================

Sign-off's margins on the same layouts cover the bound at both levels:
tile setup +0.209 ns and hold +0.114 ns, top setup +0.914 ns and hold
+0.083 ns, flat hold at the fast corner +0.056 ns. Flat timing with the
fill was not measured.

Sign-off of the filled layouts
==============================

``signoff run --release`` ran whole on the tile and then on the top, each in
its own folder, with 8 jobs (commit ``223aab0`` with the top's fill of
``b4ed93e``)::

    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  drc          3 of 5 items passed, 1308 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 800.00)
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ... [%]: 25.00' at (2400.00, 1200.00)
    SIGNOFF FAIL yacuiba_ofe (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The tile took 21 minutes and the top 23. The record check passed at both
levels: every main figure lies within 2% of ``runs/signoff.csv``, which was
therefore not rewritten. At the top two windows of 800 um fall short of the
kit's 25%: Metal2 at 23.7% in the window (1600, 400) to (2400, 1200) um and
Metal3 at 22.8% in (2000, 800) to (2800, 1600) um, both mostly over tile 3
with the spine along their north part. Fill at the kit's minimum space to
wires on the spine's Metal2 and Metal3 raised them to 24.6% and 24.8%
(measured on the streamed GDS, not signed off), so the tile's own Metal2 and
Metal3 fill near its port edge must rise as well. That change redoes the
tile's sign-off and is open; ``signoff/pending`` lists both windows with
their figures. The layout pictures in ``doc/images/`` were redrawn from the
filled databases, and the check lines of both runs are in
``runs/signoff_excerpts.rst``.

The project's scripts passed on the same layouts: the floorplan checks of
the routed levels, the routed clock check (tap spread 1 ps, insertion
2.525 ns, skew 0.418 ns slow and 0.265 ns fast, hold cells 9.413% of the
top's cell area), the layout checks (static drop tile 0.091% ``VDD`` and
0.057% ``VSS``, top 0.161% and 0.177%), flat timing (``func`` setup
+0.849 ns, hold +0.056 ns; ``shift`` +8.147 ns, +0.056 ns) and the strict
antenna deck on the merged top GDS (0 items). Power read 12.22 mW at the
tile and 58.42 mW at the top.

Views and constraints
=====================

Each corner's Liberty view of both levels is now written on the sign-off
run's parasitics of that corner, which are also its SPEF view, and records
the SPEF's sha256 in its library comment. ``make views-check`` fails on a
missing or different record: on the release-1.0 views it failed at both
levels and all three corners::

    ofe_tile slow  FAIL  Liberty record   no record of the parasitics in the library comment ""
    ...
    yacuiba_ofe fast  FAIL  Liberty record   no record of the parasitics in the library comment ""
    view check failed the views of other extractions, as it should

The views on the scaled parasitics moved the tile's arcs at the slow corner
by a median of +84 ps (clock to output of ``flow_data[0]`` +111 ps), since
the release-1.0 views had been extracted at nominal capacitance and with a
tenth of the technology LEF's via resistance, which the stage databases
carry for the router's estimates.

The hand-off constraints are written as one file per mode and corner, with
the clock arrival of the routed level as numbers and no ``source``
(``flow/handoff_sdc.tcl``). ``make handoff-sdc-check`` times them on the
hand-off views alone; on the release-1.0 layouts paths into registers and
macros matched sign-off within 0.6 ps, and paths to outputs timed 0.065 to
0.232 ns lower, since a delay against the clock edge gets no credit for a
shared clock path. ``make handoff-sdc-check-fails`` sees it fail on the
sign-off form (``FAIL  source  line 50: source /opt/signoff/sdc.tcl``) and
on a copy with 0.20 ns more hold uncertainty.
