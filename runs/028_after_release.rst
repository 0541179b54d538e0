.. ---------------------------------------------------------------------------
.. 028_after_release.rst
.. Run 028: the metal-only stage after release 1.3
.. ---------------------------------------------------------------------------

==========================================================
Run 028: the metal-only stage after release 1.3
==========================================================

Two faults that run 027 showed were fixed after the release commit
``7fa1a48``, and tried in the working checkout at ``2b8335a``. These layouts
have not been through a clean ``make signoff``.

Route held to iterations
========================

From ``f48ed35`` on, the stage's first detailed route runs at most 10
iterations and the second, after the nets in the way are freed, to the
router's own end; before, they ran to 120 s and 480 s of wall time, and the
first ended after 21 to 26 iterations as the machine's load went (run 027).
``make release-top`` then gave the top twice with the DEF sha256
``e8638b0c8509fe2bcf78cf521643b5af5186aac8f7cd11e2cedca375a779963b``, once
on a quiet machine (202 s) and once beside six busy processes of its own
(177 s). Both routes freed the same four nets
(``spare_regs_core0_low3``, ``spare_regs_core1_low0``,
``spare_regs_axil2_low0``, ``spare_regs_axil0_low1``) and ended with 0
antenna items and every cell of the start in its place:

.. code-block:: text

   ECO nets routed again as well: spare_regs_core0_low3, spare_regs_core1_low0, spare_regs_axil2_low0, spare_regs_axil0_low1
   ECO antennas  0 after the first route
   ECO fill  342 shapes removed beside new wires, 108 added, 0 new ones dropped at keep-outs
   ECO cells  every cell of the start has its name, cell, place and orientation

The tile trial's stage gave the same DEF as before the change
(``b15adc4a...``), since its route had not reached the time limit.

On that top, in the working checkout, flat timing passed in both modes at
both corners with the release tile (``func`` slow setup +0.788 ns, fast hold
+0.102 ns; ``shift`` +8.098 ns, +0.102 ns), and so did the routed clock
check on extracted parasitics (tap spread 16 and 9 ps, insertion 2.864 ns,
skew 0.494 and 0.295 ns) and the floorplan checks of the routed layouts.
Its whole sign-off run with the release bars (``make signoff-run-top
SIGNOFF_JOBS=4``, beside run 027, 10,455 s) gave:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 9752 s
   PASS  mutants      2 of 2 items passed, 10455 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS yacuiba_ofe: 32 passed; not applicable: rebuilt, faults

with ``frozen`` ``base_layers`` 0 changes, setup +0.800 ns and hold
+0.107 ns, mutants 30 of 30 and 18 of 20. The strict antenna deck on its
merged GDS found 0 items, and the density report's lowest 800 um window of
the top is Metal5 at 30.53%.

The tile trial through sign-off
===============================

The tile trial's whole sign-off run (``tests/cases/eco/ofe_tile.toml``) on
its changed layout, run in the working checkout at ``6cead24`` beside run
027, passed DRC with density, LVS, the antenna check and 27 other checks
and failed only the record:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail synth_cells: 17443, recorded as 16327 (within 327)
   SIGNOFF FAIL ofe_tile (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Its configuration named the patch synthesis, in the spare-cell functions
from which the stage takes its gates, as the tile's synthesized netlist. The
top's configuration had been moved to the level's own synthesis of the
changed RTL for the same reason in run 025. From ``2b8335a`` on,
``make eco-synth-main-ofe_tile`` synthesizes the trial RTL as the tile's
synthesis does, and the case names that netlist. ``make eco-ofe_tile
THREADS=6 SIGNOFF_JOBS=6`` then gave:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 1766 s
   PASS  lvs          10 of 10 items passed, 2686 s
   PASS  equiv        6 of 6 items passed, 5685 s
   PASS  drc          3 of 3 items passed, 6256 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ofe_tile: 31 passed; not applicable: rebuilt, levels, faults

with ``synth_cells=16307`` and setup +0.268 ns, hold +0.112 ns, as the
release tile. Flat timing of the changed tile inside the top of
``f48ed35`` passed at both corners in ``func`` (setup +0.732 ns slow, hold
+0.102 ns fast). A first try of that step, before the top's sign-off run had
written its parasitics, failed on the missing file, as it should.
