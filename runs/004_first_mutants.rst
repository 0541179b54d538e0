.. ---------------------------------------------------------------------------
.. 004_first_mutants.rst
.. First mutant runs of the bench at both levels
.. ---------------------------------------------------------------------------

=====================================
Run 004: first mutant runs
=====================================

Once every run of the bench passed, the sign-off mutant check was run on both
levels (``--only lock,design,bench,mutants``, state ``df8a2d9``). Both missed
the bar of 26 of 30 mutants over all modules. The control-logic bar was met.

==============  ==============================  ===============  ==========
Level           All modules                     Control logic    Time
==============  ==============================  ===============  ==========
``ofe_tile``    25 of 30 (2 proved equivalent)  18 of 20         4 min 41 s
top             20 of 30 (1 set aside)          16 of 20         7 min 1 s
==============  ==============================  ===============  ==========

The survivors point at weak tests in four areas. Slices in the bench change
little from one slice to the next, so stale words after a sweep (mutants of
the word flags) go unseen. Scenes don't drive every popcount bit of every
Hamming cell in both passes. Tie breaks in the mirrored tiles, the
``MAX_DIST`` bits and large per-slice match counts (``TILE_MATCHES`` above
255, wide divider operands) are not reached. The dispatcher's drain at a
rotation with one tile's queue busy is not checked through the following
slices. Some survivors are in logic that owned events can't reach, such as
the upper column bound of a window word at any scale (an owned event's window
ends at word column 20, 10 and 5 of 21, 11 and 6). These are listed, and the
design is not changed for them.

Mutants entered CI with this run. The survivors are answered by better tests.
