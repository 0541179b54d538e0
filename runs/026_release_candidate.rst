.. ---------------------------------------------------------------------------
.. 026_release_candidate.rst
.. Run 026: clean make signoff of the release 1.3 candidate
.. ---------------------------------------------------------------------------

==========================================================
Run 026: clean make signoff of the release 1.3 candidate
==========================================================

``make signoff THREADS=6 SIGNOFF_JOBS=10`` was started in a clean clone of
``6cead24`` beside the lock folder, with an empty build folder, beside other
work on the machine. Two earlier starts were stopped: one from ``784af14``
when the top's design check was seen to fail on the bench's 13th run in the
working checkout, and one from ``d04fe01`` when the record's cell count was
seen to fail with the patch synthesis as the top's synthesized netlist
(``signoff/yacuiba_ofe.toml``, run 025). This record gives what had ended
when the session's work was committed; the run does not outlive the
session, so release 1.3 is not declared and the run is to be made again.

Ended
=====

The base rebuild held both DEF sums (1,120 s). The tile's whole run:

.. code-block:: text

   SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 4,201 s. The top was built in 207 s, to the DEF sha256
``ea8367c7fde734b6fecd7e9eb4510c0b0d346cd8557ecc21e05e61d386aa5ad6``, the
same as in the working checkout at 4 and at 6 threads. The top's whole run
had passed, in this order: lock, size, design (14 of 14), structure,
crossings (5 of 5), placement, antenna, parasitics, electrical (19 of 19),
slack (42 of 42), corners, frozen (``base_layers``), rtl, clocks,
constrained, exceptions, sdc, equiv (6 of 6), lvs (11 of 11), routing,
macros, power, ir and gatesim (24 of 24), with no check failed.

Not ended
=========

The top's bench, mutant, coverage, DRC, levels and record checks, and
every project script after the two whole runs: layout and floorplan checks,
clock check, scan and reset checks, flat timing, fill bound, density, spare
and revision reports, hand-off views and their checks, the hand-off
constraints' check of the top, the strict antenna deck, the base and GDS
comparisons and their failing cases, the hand mutants, the picture of the
change and the tile trial with its whole sign-off run. Run 025 gives those
that ran in the working checkout on the same layouts.

The tile trial (``tests/cases/eco/ofe_tile.toml``) ran in the working
checkout at ``6cead24``: the stage routed at the first attempt with the fill
left out of the route, frozen and equiv passed, the timing before and after
the change agreed within 0.1 ps on the release's paths (slow setup +0.0764 ns
to ``flow_data[32]``, fast hold +0.0958 ns), flat timing passed (func
setup +0.726 ns, hold +0.102 ns) and so did the fill bound. Its whole
sign-off run had passed lock, design, size, structure, frozen and crossings
and was running.
