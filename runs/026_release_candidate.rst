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
when the work was committed; the run does not outlive the session, so
release 1.3 is not declared and the run is to be made again.

Ended
=====

The base rebuild held both DEF sums (1,120 s). The tile's whole run:

.. code-block:: text

   SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 4,201 s. The top was built in 207 s, to the DEF sha256
``ea8367c7fde734b6fecd7e9eb4510c0b0d346cd8557ecc21e05e61d386aa5ad6``, the
same as in the working checkout at 4 and at 6 threads. The top's whole run,
in 4,294 s:

.. code-block:: text

   PASS  frozen       1 of 1 items passed          base_layers: 0 changes
   PASS  drc          3 of 3 items passed          ran 590 KLayout rules, density
   PASS  mutants      2 of 2 items passed          30 of 30 caught; 18 of 20 caught
   PASS  coverage     3 of 3 items passed          98.736 % lines, 98.529 % branches
   PASS  record       19 of 19 items passed        synth_cells 7475, recorded as 7464 (within 149)
   SIGNOFF PASS yacuiba_ofe: 32 passed; not applicable: rebuilt, faults

Every recorded figure was within 2% (wire length 1.3311e+06 um against
1.3278e+06, timed endpoints 11,223 against 11,219, power 60.765 mW), so
``runs/signoff.csv`` was not written again. The scripts then passed, each
with its failing case where it has one: floorplan checks of the placed and
routed layouts, the routed clock check, scan shift and reset checks of both
levels, the layout checks, flat timing (``func`` slow setup +0.788 ns, fast
hold +0.102 ns; ``shift`` +8.098 ns, +0.102 ns), the fill bound at each
level and flat, the density report (1,762 s), the spare and revision reports
and maps, ``make handoff`` (30 views), the view checks, the hand-off
constraints' check in its eight sessions and its failing cases, the strict
antenna deck (1,656 s), the failing cases of the base check and of the
revision report, the GDS comparison (222 s, the same report as run 025's)
and its failing case (245 s), the hand mutants (114 s) and the picture of
the change. The top's outputs
in the hand-off constraints' check:

.. code-block:: text

   yacuiba_ofe func slow   pass  setup outputs   hand-off  1.6229  sign-off  1.6229  difference +0.0000 ns
   yacuiba_ofe func slow   pass  hold outputs    hand-off  0.8389  sign-off  0.8388  difference +0.0000 ns
   yacuiba_ofe func fast   pass  setup outputs   hand-off  3.0140  sign-off  3.0137  difference +0.0003 ns
   yacuiba_ofe func fast   pass  hold outputs    hand-off  0.2761  sign-off  0.2763  difference -0.0003 ns
   yacuiba_ofe shift slow  pass  setup outputs   hand-off 27.4129  sign-off 27.4130  difference -0.0001 ns
   yacuiba_ofe shift fast  pass  hold outputs    hand-off  0.2760  sign-off  0.2763  difference -0.0003 ns

In release 1.2's clean run the same check had failed these outputs by
0.2515 ns (run 025).

Not ended
=========

The last step, ``eco-ofe_tile``: the tile trial with its whole sign-off
run.

The tile trial (``tests/cases/eco/ofe_tile.toml``) ran in the working
checkout at ``6cead24``: the stage routed at the first attempt with the fill
left out of the route, frozen and equiv passed, the timing before and after
the change agreed within 0.1 ps on the release's paths (slow setup +0.0764 ns
to ``flow_data[32]``, fast hold +0.0958 ns), flat timing passed (func
setup +0.726 ns, hold +0.102 ns) and so did the fill bound. Its whole
sign-off run had passed lock, design, size, structure, frozen and crossings
and was running.
