.. ---------------------------------------------------------------------------
.. 010_mutants_answered.rst
.. Mutant survivors answered by better tests
.. ---------------------------------------------------------------------------

=========================================
Run 010: mutant survivors answered
=========================================

Run 004 left 5 survivors in the tile's draw and 10 in the top's. Each was
worked through against the specification, and each one that changes a defined
output got a test that the design passes and the mutant fails. Three new
cases carry most of them. ``texture`` puts eight patches in every tile that
cover the 48 non-zero displacements and a still patch, with noise rows,
several ``MAX_DIST`` values, patches left out of one slice, and a probe sent
during the sweep. Two of its patches sit in words 328 and 261, which a word
flag mutant touched alone. ``ties`` drives gratings and diagonal stripes that
tie two candidates in every quadrant. ``statistics`` closes one slice on
3,900 events, which gives 416 to 450 matches per tile, and the bench checks
``TILE_MATCHES_01``, ``TILE_MATCHES_23`` and ``MEAN_DISTANCE`` against the
stream words of that slice. Every probe must also arrive within 700 / C = 175
cycles. The scores are given in the following table.

==============  ================  ================  ===============  ===============
Level           All (run 004)     All (now)         Control (004)    Control (now)
==============  ================  ================  ===============  ===============
``ofe_tile``    25 of 30          29 of 30          18 of 20         18 of 20
top             20 of 30          30 of 30          16 of 20         18 of 20
==============  ================  ================  ===============  ===============

The remaining survivors change no output that the specification defines or
that any input can reach, so no test is written for them and the design stays
as it is. They are the following.

* Tile, the upper bound on a window word's column forced true
  (``tile_block_fetcher``): the extra word's pixels are used only for
  u >> s of at least 161, 81 and 41 at the three scales, which no owned event
  reaches.
* Tile, ``stale_slot`` forced high (``tile_slice_writer``): the fetcher waits
  up to 2 more cycles, which changes the match time only.
* Tile, ``evt_credit`` without reset: the register is 0 after the first
  reset edge, and the dispatcher is in reset while it could differ.
* Top, ``since_pop`` without reset (tile 2): the counter reaches its reset
  value within 6 cycles of any reset of 6 cycles or more.
* Top, ``~flush`` ignored in the set-pixel count of the fetcher: after an
  abandoned match the next match restarts the count before the selector uses
  it. This was reasoned through and not proved.

Line and branch coverage from the twelve runs is 99.1% and 99.1% for the tile
and 98.7% and 98.5% for the top. What stays unreached is the cycle counter's
saturation at 2^24, the carries out of the status counters' low halves, an
event write in a rotation cycle (which the drain before a rotation rules out)
and a ``THRESHOLD`` write in the two cycles of an N update. The twelve runs
take 14.6 s together.
