.. ---------------------------------------------------------------------------
.. 029_release.rst
.. Run 029: release 1.4, a new top with two RTL fixes
.. ---------------------------------------------------------------------------

==========================================================
Run 029: release 1.4
==========================================================

Release 1.4 lays the top out anew for two faults of its RTL, and keeps the
tile of release 1.2. The steps of ``make signoff THREADS=6`` ran in a fresh
clone of ``871fbeb`` beside the lock folder, with an empty build folder and
an empty HOME, in calls of ``make signoff`` with ``SIGNOFF_STEPS`` split:
the builds and the tile's whole run (``SIGNOFF_JOBS=12``, 87 minutes with
the builds); then the top's whole run (``SIGNOFF_JOBS=10``) beside the
scripts that read only the layouts (the density report and the strict
antenna deck among them); then the scripts that read the top's whole run.
In the second call the revision report failed on the top of ``871fbeb``
(below), and the run was stopped. The clone was brought forward to
``8e37aa6``, which changes only the routed-layout ECO stage, and the
builds, the top's whole run and every script ran again from there; the
content stamps redid the tile's ECO stage, whose database came out the same,
so the tile's DEF, GDS, views and whole run stood.

Fixes
=====

With ``N_MIN`` above ``N_MAX`` the rotation controller compared the
unclamped proposal with each bound on its own, so that a proposal above
``N_MAX`` took ``N_MAX`` and the next update, starting below ``N_MIN``,
took ``N_MIN``. The case of the fault (``BOUNDS`` = 0x0062_061F, six slices
closed by the cycle limit) read 98, 1567, 98, 1567, 98, 1567 on the RTL of
``944be78``; the clamp now also takes the lower bound whenever ``N_MAX`` lies
below it, and the same case in the bench's ``adaptive`` run reads 1,567
after every rotation. The crossed bounds are compared beside the proposal
rather than after the upper clamp, which kept the top's synthesis estimate
at 0.72 ns to spare; the serial form gave 0.14 ns.

The register block's configuration registers, load enables and strobes took
the asynchronously asserted output of its reset synchronizer, directly and
through the handshake flops that it clears. The synchronizer now gives a
copy from a register after its second stage, which every register of the
block without a reset pin takes, and the handshake outputs keep the
asynchronous clear with the next state of the block's own handshake
registers. A first version sampled the first stage, so that both copies
would rise at one edge; sign-off's crossing check failed it (``stage 1 of 2
(u_axil_reset_sync.first_stage) must feed one flip-flop of its own clock
and nothing else``), and the copy now rises one edge later, so a read
presented as ``axil_rst_n`` rises is taken at the fourth edge instead of the
third. The edge check (``make reset-edges-top``) runs as a four-state harness
of its own, since sign-off's bench may not reach inside the design:

.. code-block:: text

   RTL of 944be78:   RESET bus idle: 18 changes at axil_clk edges, 18 between edges
                     RESET write in progress: 23 changes at axil_clk edges, 15 between edges
   RTL of 871fbeb:   RESET bus idle: 36 changes at axil_clk edges, 0 between edges
                     RESET write in progress: 38 changes at axil_clk edges, 0 between edges

Layout
======

The top's route stage stopped on the first layout of the new RTL: after the
repairs, one horizontal gcell edge at (2340, 1224) um, beside the H-tree's
east split and the merge queue, stood one track over the adjusted capacity
(``1 gcell edges exceed the adjusted capacity by 1 tracks; all have free
tracks``). A given count of rounds did not move it. The top keeps 35% of
Metal3 for later metal changes instead of 40%, and both global routes of the
stage end with no overflow. The tile's stages did not change, and its
``8_fill`` DEF has release 1.2's sha256 ``f41aee3e...``; the top's is
``2358e4ea154bcd3ce9efcef5c53711a26880a3d6c23cb8458a6378a352a70eca``, the
same as the working checkout's. The top's figures in ``runs/signoff.csv``
were renewed from a sign-off run of that layout with ``--only`` and
``--record`` before this run (setup +0.865 ns, hold +0.145 ns, 7,491 cells).

The revision report then failed that top: ``FAIL  bit 0: its ties stand
10.5 um apart`` (limit 10 um). The place stage had put the ties in pairs
beside the read multiplexer, and its legalization moved bit 0's tie-low
3.8 um down a row and 6.7 um along it. Trading the tie-lows' places in the
route stage, before its last global route, moved that route's result: one
vertical edge at (1577, 1116) um, on the H-tree's common trunk, stood one
track over. The fix is made on the routed database instead. The ECO stage
counts a parted pair as a failure, lets the tie-low cells, which share one
footprint, trade places nearest pairs first, and routes the moved ties'
nets again with its other changes:

.. code-block:: text

   ECO repairs  max_fanout, revision_ties
   ECO revision bit 0: ties 5.76 um apart
   ECO revision bit 1: ties 6.66 um apart
   ECO revision bit 7: ties 8.64 um apart
   ECO cells  3 added, 0 removed, 2 resized, 12 nets routed again
   ECO result  nothing fails

The top's DEF is then ``9907e4a35d777c3a2155a094360fa8887a617937508d76ebd37c0770f7f67f3f``; setup and hold read +0.865 ns and
+0.145 ns as recorded.

.. image:: ../doc/images/yacuiba_ofe_routed.png
   :width: 640
   :alt: routed top of release 1.4

Levels
======

The two whole runs with the release bars gave:

.. code-block:: text

   SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

The tile's run (4,155 s) read setup +0.268 ns, hold +0.112 ns, mutants 29 of
30 and 19 of 20 and coverage 99.1% of lines and branches, as in release
1.3. The top's run (4,595 s, beside the layout scripts) proved the layout
equal to ``rtl/`` and passed DRC with density, LVS, antennas, crossings,
timing (setup +0.865 ns slow, hold +0.145 ns fast), the bench, mutants (30
of 30, 18 of 20), coverage (98.7% of lines, 98.5% of branches), ``levels``
and the record within 2% of the renewed figures.

Scripts
=======

Every step of ``SIGNOFF_STEPS`` passed, each script with its failing case
where it has one. The following table gives the figures that the scripts
read on the release 1.4 top, against release 1.3's of run 027.

==============================================  =====================  =====================
Figure                                          Release 1.3, run 027   Release 1.4, run 029
==============================================  =====================  =====================
Top setup, sign-off, slow                       +0.801 ns              +0.865 ns
Top hold, sign-off, fast                        +0.107 ns              +0.145 ns
Flat ``func`` setup, slow                       +0.788 ns              +0.788 ns
Flat ``func`` hold, fast                        +0.102 ns              +0.088 ns
Flat ``shift`` setup, slow                      +8.098 ns              +8.387 ns
H-tree tap spread, slow and fast                16 and 9 ps            10 and 6 ps
Insertion to any flop, slow                     2.864 ns               2.931 ns
Skew across the hierarchy, slow and fast        0.494 and 0.295 ns     0.488 and 0.291 ns
Top hold cells, spares counted and left out     9.58% and 9.72%        9.40% and 9.54%
Top spare-flop reach, ``axil_clk``              885 um                 858 um
Lowest 800 um metal window of the top           30.54% (Metal5)        30.34% (Metal5)
Strict antenna deck, items                      0                      0
Top cells, synthesis                            7,464                  7,491
Top power, ``workload`` run                     60.76 mW               60.45 mW
==============================================  =====================  =====================

The scan shift check found 20 chains whole at the top (1,126, 1,126, 85 and
173 registers on the top's own chains), the revision report read every tie
pair within 8.64 um and metal revision 0x00, the register block's edge check
passed on the RTL and failed its fixture, and ``make handoff`` wrote the 30
views, which the view checks read back at all three corners. The density
report took 1,948 s and the strict antenna deck 1,686 s, beside the top's
whole run.

What was not run again: the fill bound of run 024 with the fill taken as
ground was not measured on the new top beyond ``make signoff``'s own fill
timing steps, and the metal-only stage and the release 1.3 flow, which the
build no longer includes, were not run at this commit.

CI
==

``.ci/run`` passed on a fresh clone of ``871fbeb`` with an empty HOME:
``26 passed, 0 failed`` in 4,032 s, beside this run. The commits after it
change the routed-layout ECO stage, which CI does not run, and documents.
