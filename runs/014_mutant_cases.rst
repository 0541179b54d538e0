.. ---------------------------------------------------------------------------
.. 014_mutant_cases.rst
.. Last mutant survivors answered by case, proof or argument
.. ---------------------------------------------------------------------------

=========================================
Run 014: last mutant survivors
=========================================

Run 010 left five survivors, three in the tile's draw and two in the top's.
Each was worked through again against the specification and the RTL, with
the RTL unchanged. One changes the match latency and now has a case. One was
proved to change no output. The other three change no output for any input or
any start state of the registers, for the reasons given below.

The design, bench, coverage and mutant checks of the sign-off command ran at
both levels on the working tree, each level with its own output folder. All
twelve runs of the bench pass at both levels and take 14.5 s together in the
top's bench check. Line and branch coverage is 99.1% and 99.1% for the tile
and 98.7% and 98.5% for the top, as in run 010. The scores are given in the
following table.

==============  ================  ================  ===============  ===============
Level           All (run 010)     All (now)         Control (010)    Control (now)
==============  ================  ================  ===============  ===============
``ofe_tile``    29 of 30          29 of 30          18 of 20         19 of 20
top             30 of 30          30 of 30          18 of 20         18 of 20
==============  ================  ================  ===============  ===============

The sign-off runs ended after 1,173 s for the tile and 1,302 s for the top,
on a loaded machine.

Latency case
============

The survivor is ``stale_slot`` forced high in ``tile_slice_writer``. It holds
the fetcher's reads of the previous macro in the two cycles after every first
write of an event, so a match that meets an idle tile starts its reads 2
cycles late. Section 5 of the specification now gives the times of such a
match at C = 4, and the following table shows where they come from.

=========================================================  =======  =====================================
Interval                                                   Cycles   Measured by
=========================================================  =======  =====================================
Pop to the flow word entering the output queue             75       a copy of the bench with probes on
                                                                    tile 0's nets, ``latency`` case
``evt_valid`` to ``flow_valid`` at the tile's pins         79       the same copy
``sensor_clk`` edge after the acceptance to the word on    90       the bench, every latency probe
``m_axis_``
=========================================================  =======  =====================================

The new ``latency`` case puts a 14 x 14 texture in each tile and sends 36
paced latency probes, nine in each tile, each after a settle. It runs after
the ``match`` case in the ``match`` run, because the sign-off allows twelve
runs and the bench already has twelve. The bench requires every probe's word
on the 90th ``core_clk`` edge after the ``sensor_clk`` edge that follows its
acceptance. Two probes fall within 0.1 ns of a ``core_clk`` edge and are left
out, so 34 are checked. With the mutant applied by hand to a copy of the RTL,
all 34 probes see 92 cycles and the run fails. In the sign-off mutant run the
mutant is caught by ``test=match``.

Set-pixel count proof
=====================

The survivor is ``~flush`` dropped from ``sum_valid`` of the set-pixel count
in ``tile_block_fetcher`` (tile 1). A rotation in the first scoring pass of a
scale then lets the count take one more row and may load ``set_count`` two
cycles later. The selector reads ``set_count`` only while a scale's best
candidate is valid, and this is its only path to an output.

A formal proof shows that the selector never reads a different value. The
harness holds the match engine's source with six of its nets brought out as
ports and nothing else changed, with every input free and every trace
starting in reset. Beside it runs the count path with the mutant, fed from the
engine's block row, count strobes and rotation. The assertion is that both
values of ``set_count`` agree in every cycle in which the selector's scale
input is valid. The kit's clock-gate cell is modelled as a latch and an AND
gate, and the proof runs on both clock edges. The results are given in the
following table.

==================================================  ========  ================================
Harness                                             Result    Time
==================================================  ========  ================================
assertion while the scale input is valid            proved    54 s (property-directed reachability)
assertion in every cycle                            fails     counterexample at step 53, with a
                                                              rotation in the counting pass
copied count that never restarts its sum            fails     counterexample at step 79
==================================================  ========  ================================

The two failing variants show that the harness reaches the selector's reads
and that the mutant does change ``set_count`` after an abandoned match.

The harness is kept in ``tests/formal``. A script there writes the engine
copy from the RTL at every run and stops if the RTL no longer has the text it
expects.
``make formal-count`` runs the proof and ``make formal-count-fails`` the two
failing variants.

Arguments
=========

The three survivors that follow keep every output as the design has it, for
every input and for every start state, including the random start of the
sign-off mutant runs.

* Tile, the upper bound on a window word's column forced true
  (``tile_block_fetcher``). The window's third word column is
  ((u_s - 7) >> 3) + 2, and its pixels are used only when (u_s + 1) mod 8 is at
  least 2. That column reaches W only for u_s of at least 159, 79 and 39 at
  the three scales. An owned event has u_s of at most those values, and there
  (u_s + 1) mod 8 is 0. The mutant's extra read therefore loads a capture
  register whose pixels no window column selects. A read never displaces a
  write, because the macro's read enable is cleared whenever it is written.
* Tile, ``evt_credit`` without reset (``tile_input_queue``). The register
  loads the queue's pop on every edge. The tile's reset clears the queue level
  at once, so pop is 0 and the register is 0 from the first ``core_clk`` edge
  of the tile's reset. The tile enters and leaves reset 2 cycles after the
  dispatcher, through the top's reset register and the tile's pin register,
  and the dispatcher clears its credit count and credit register while it is
  in reset. A value from before the reset therefore never reaches a credit
  count, for every reset of at least 3 cycles.
* Top, ``since_pop`` without reset (``tile_slice_writer``, tile 2). The
  counter counts up to 6 and holds there while no event is popped, and 6 is
  its reset value. The input queue is empty while the tile is in reset, so
  from any start value the counter reaches 6 within 7 cycles of the reset's
  start and agrees with the reset design from then on. This holds for every
  reset of at least 7 cycles, and the specification's minimum is 24. Run 010
  gave 6 cycles, which misses the start value 7.
