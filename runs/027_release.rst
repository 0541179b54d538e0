.. ---------------------------------------------------------------------------
.. 027_release.rst
.. Run 027: release 1.3, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==========================================================
Run 027: release 1.3
==========================================================

``make signoff THREADS=6 SIGNOFF_JOBS=10`` was started at the start of a
session in a fresh clone of ``7fa1a48`` beside the lock folder, with an
empty build folder and an empty HOME. The code of ``7fa1a48`` is that of the
release 1.3 candidate ``6cead24`` (run 026) with one change of a check: the
routed clock check extracts the routed top's parasitics itself (below). A
first start from ``947162c`` was stopped after five minutes, in the base
rebuild, when that change was made. The run ended with
``40 passed, 1 failed`` after 283 minutes; the step that failed is the
tile trial's whole sign-off run (below).

Levels
======

The base rebuild held both DEF sums (1,052 s). The tile's whole run, in
3,456 s, and the top's, built in 184 s and run in 3,619 s:

.. code-block:: text

   SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yacuiba_ofe: 32 passed; not applicable: rebuilt, faults

The tile is the base tile (DEF sha256 ``f41aee3e...``, release 1.2's). The
top's run held it to the rebuilt release 1.2 top (``frozen``,
``base_layers``: 0 changes), proved it equal to ``rtl/`` and passed DRC with
density, LVS, antennas, crossings, timing (setup +0.801 ns slow, hold
+0.107 ns fast), the bench, mutants (30 of 30, 18 of 20), coverage (98.736%
of lines, 98.529% of branches) and the record. At the tile the mutants
caught 29 of 30 and 19 of 20, and coverage read 99.115% and 99.107%. Every
recorded figure of both levels was within 2% of ``runs/signoff.csv``, which
therefore did not change. ``runs/signoff_excerpts.rst`` (run 027) has the
check lines.

The top's DEF of this run has the sha256
``8ea660561467fb44acf57e789a90af186b9bcbd04b15211b112074d14375dbe7``;
run 026 and the working checkout had
``ea8367c7fde734b6fecd7e9eb4510c0b0d346cd8557ecc21e05e61d386aa5ad6``
from the same code. The two differ in the wires of one changed net,
``spare_regs_core0_flop_q`` (the flag's output, routed on Metal4 and Metal5
in place of Metal3 and Metal4 over 200 um), and in 52 fill shapes beside it.
The cause is in the metal-only stage: its first detailed route ran to a
limit of 120 s of wall time, which ended it after 21, 24 and 26 iterations
in the three runs as the machine's load went. Both layouts passed sign-off
whole. The released layout is this run's. The stage is held to counts of
iterations from ``f48ed35`` on (run 028), after the release commit.

Scripts
=======

Every script after the two whole runs passed, each with its failing case
where it has one: floorplan checks of the placed and routed layouts, the
routed clock check (below), scan shift of both levels (``SCAN PASS 4
chains`` and ``SCAN PASS 20 chains``) and the reset checks, the layout
checks, flat timing (``func`` slow setup +0.788 ns, fast hold +0.102 ns;
``shift`` +8.098 ns, +0.102 ns), the fill bound at each level and flat, the
density report (1,530 s; lowest 800 um windows of the top Metal2 33.39%,
Metal3 32.50%, Metal4 41.59%, Metal5 30.54%), the spare report and maps,
the revision report (``Metal revision of the ties: 0x01``), ``make
handoff`` (30 views) and the view checks, the hand-off constraints' check in
its eight sessions (the top's outputs within 1.0 ps of sign-off), the strict
antenna deck on the merged top GDS (1,691 s, ``Items 0``), the failing cases
of the base check and of the revision report, the GDS comparison with
release 1.2 (190 s, ``GDS comparison passed: the base layers and the placed
cells are the same``) and its failing case, the 13 hand mutants and the
picture of the change:

.. image:: ../doc/images/yacuiba_ofe_metal_revision.png
   :width: 640
   :alt: changed nets and taken spares of metal revision 1, released layout

The last step, ``eco-ofe_tile`` (4,659 s), tried the metal-only stage on the
tile's trial change. The stage, the GDS, timing before and after, frozen and
equivalence, flat timing and the fill bound passed. Its whole sign-off run
on the changed layout passed DRC with density (3,817 s), LVS, the antenna
check and 27 other checks, and failed the record alone:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail synth_cells: 17443, recorded as 16327 (within 327)
   SIGNOFF FAIL ofe_tile (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The case named the patch synthesis in spare-cell functions as its
synthesized netlist; the fix is in run 028. The stage gives clean layouts at
the tile: DRC, LVS and antennas pass on its change.

Routed clock check
------------------

Up to ``947162c`` the routed clock check estimated the routed top's wires
from placement, because it looked for an ``8_fill.spef`` that no stage
writes, and said nothing of it. The estimates depend on what the database
holds besides its wires: on the release 1.2 top they gave 2.660 ns of
insertion, on the release 1.3 top, with the same clock wires, 2.984 ns (the
H-tree's nets read 1.0e-4 pF/um on the first and the clock wire value of
1.45e-4 pF/um on the second). The check now extracts the parasitics of the
routed top from its wires with the kit's rules, takes the capacitance times
1.12 at the slow corner and 0.88 at the fast one, as sign-off does, and fails
when a clock net has no wires (``clock-check-routed-fails``, on the tree
stage's database: ``1192 of 1192 clock nets without wires``). Both tops then
read the same figures; this run's:

.. code-block:: text

   Parasitics extracted from the wires of 8_fill: 1193 clock nets, all routed
   Tap spread, slow                       0.016 ns    limit   0.080  pass
   Tap spread, fast                       0.009 ns    limit   0.080  pass
   Insertion to any flop, slow            2.864 ns    limit   5.100  pass
   Skew across the hierarchy, slow        0.494 ns    limit   0.600  pass
   Skew across the hierarchy, fast        0.295 ns    limit   0.600  pass
   Hold cell area, spares counted         9.577 %     limit  10.000  pass
   Hold cell area, spares left out        9.724 %     limit  10.000  pass

The release 1.2 top (the base rebuild's ``8_fill.odb``) gave the same lines
in the working checkout.

The frozen check's figure
-------------------------

The frozen check's figure ``cells_removed`` reads 1 at the top, as in runs
025 and 026, while its item reads 0 changes. The start and final netlists
that the check wrote hold the same instances, with the same cells, places
and orientations; the only cell whose connections thin out is
``u_axil_regs.u_revision.g_bit[0].u_low``, the tie-low of revision bit 0,
whose output the change moved to the tie-high beside it, so that it drives
nothing. The figure of 1 matches that cell; the cell stays placed, as
metal revision 1 requires.

CI
==

``.ci/run`` passed on a fresh clone of ``7fa1a48`` with an empty HOME,
beside this run: ``25 passed, 0 failed`` in 4,441 s.
