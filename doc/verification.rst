.. ---------------------------------------------------------------------------
.. verification.rst
.. Reference model, test cases and bench runs
.. ---------------------------------------------------------------------------

==========================================
Yacuiba-OFE verification
==========================================

1. Verification environment
===========================

The engine is verified at the top level, with the four tiles where they stand.
A Python reference model computes the slices, matches, statistics and the
rotation controller of the specification at slice level. A generator drives the
model with scenes and writes each test case as a stimulus file and an expected
file. The self-checking testbench ``yacuiba_ofe_tb`` reads these files, drives
the ports of ``yacuiba_ofe`` and compares every stream word and register with
the model. The files are listed in the following table.

===============================  ==============================================
File                             Contents
===============================  ==============================================
``model/ofe_model.py``           reference model (standard library and NumPy)
``model/make_cases.py``          scenes, case generator and file writer
``tests/cases/NAME.stim.hex``    stimulus of case NAME, one 64-bit operation a
                                 line
``tests/cases/NAME.expect.hex``  expected outcome of each event of case NAME
``tb/yacuiba_ofe_tb.sv``         testbench, case interpreter and directed runs
===============================  ==============================================

Every generated file states in its first line that it is generated and by
which script. The cases are regenerated with ``python3 model/make_cases.py``
from the project's root. The generator is seeded, so the files change only
when a scene or the model changes.

2. Reference model
==================

2.1 Slices and matches
----------------------

The model takes event words in dispatch order. It drops events outside the
sensor, mirrors each event into the local coordinates of every tile that
stores it, and sets its pixel at each stored scale in that tile's accumulating
slice. A slice is a group of consecutive dispatched events, closed by a
rotation. In fixed mode with ``THRESHOLD`` = N and no cycle limit, every slice
holds exactly N in-range events, because the dispatcher pauses at the count and
the decision waits for every copy to be written. A rotation by the cycle limit
is applied where the case says it happens.

For an owned event in a slice with two complete slices before it, the model
scores the 49 displacements of each scale by D(dx, dy) of the specification,
with pixels outside the stored region read as 0. It picks the best candidate
of each scale by the tie rule in sensor orientation, qualifies each scale on
its own and keeps the finest qualifying scale. The result is the 48-bit tile
flow word, converted to the 64-bit stream word, or an unqualified match.

2.2 Statistics and N
--------------------

At each rotation the model forms the statistics word of every tile, adds the
unqualified and abandoned matches to the counters, and updates N in adaptive
mode by the rules of the specification. It also keeps ``MEAN_DISTANCE``,
``TILE_MATCHES_01``, ``TILE_MATCHES_23``, ``THRESHOLD_NOW`` and the counters,
and returns the fixed value of ``ID``, so that a case can compare any register
with the model.

The model settles the points that the specification leaves open as the
following table gives.

=====================================  ========================================
Point                                  Model
=====================================  ========================================
Mean distance                          16 x distance sum / matches, truncated,
                                       saturating at 1,023
Rotation due on the count              when the slice count reaches or passes N
``THRESHOLD_NOW`` at ``THRESHOLD`` 0   1, the N in use
Clamp with N_MIN above N_MAX           the lower bound wins
N after a core reset                   ``THRESHOLD``
``CLEAR`` with byte 0 not strobed      no clear
=====================================  ========================================

3. Test cases
=============

3.1 Stimulus
------------

A case is a sequence of operations that the bench executes in order. The
operation code sits in bits 63:60 of each line, as the following table gives.

====  =================  ======================================================
Code  Operation          Action of the bench
====  =================  ======================================================
0     event              wait the gap in ``sensor_clk`` cycles (bits 47:32),
                         then send the event word (bits 31:0) on ``ev_``
1     write              AXI4-Lite write of bits 31:0 to the address in bits
                         39:32 with the strobes in bits 43:40
2     check              AXI4-Lite read of the address in bits 39:32, compared
                         with bits 31:0
3     settle             wait for an empty FIFO and then for the given number
                         of cycles without a stream word
4     ready              ``m_axis_tready`` low, high or random
5     account            compare words and counters with the expected file
6     mark               match-time probe, latency probe, event-rate
                         measurement, full-rate burst or full-FIFO check
7     wait rotation      poll ``ROTATION_COUNT`` until it reaches the value
8     delay              wait the given number of ``core_clk`` cycles
9     reset              pulse ``core_rst_n`` for 30 cycles
A     statistics         compare ``TILE_MATCHES_01``, ``TILE_MATCHES_23`` and
                         ``MEAN_DISTANCE`` with the stream words of the
                         sequence number in bits 2:0
F     end
====  =================  ======================================================

Events that the bench paces reach an idle engine. A probe follows a settle, so
that any match started by a burst has ended, and the first paced event of a
slice waits for the rotation and then for the update of N. Each case uses each
timestamp once, so that a stream word identifies its event.

3.2 Expected outcomes
---------------------

The expected file has one line for each event that starts a match in the
model, holding a class in bits 67:64 and the stream word in bits 63:0. The
classes are given in the following table.

=====  ===============================================================
Class  Meaning
=====  ===============================================================
1      word, paced; it must arrive
2      word, paced, last of its slice; it may be abandoned at the rotation
3      word of a burst; it may be skipped by a busy engine
4      unqualified, paced; it counts in ``UNQUALIFIED_COUNT``
5      unqualified, last of its slice; it counts or is abandoned
6      unqualified in a burst; it may be skipped
=====  ===============================================================

A paced slice closes on a filler event at a quiet pixel that qualifies at no
scale. The abandonment of its match then moves a count between
``UNQUALIFIED_COUNT`` and ``ABANDON_COUNT`` but leaves the matches, the mean
distance and N as the model has them.

4. Testbench
============

4.1 Clocks and resets
---------------------

The bench generates the three clocks of the following table. ``+period_ns``
sets the ``core_clk`` period.

==============  ===========  =================================================
Clock           Period (ns)  Generation
==============  ===========  =================================================
``core_clk``    8.51         ``+period_ns``
``axil_clk``    17.02        toggled in the same statement as each rising
                             ``core_clk`` edge, so the rising edges coincide
``sensor_clk``  12.50247     free running from a phase of 3.14159 ns, so that
                             the crossing passes through every alignment
==============  ===========  =================================================

Every run starts with all three resets asserted for longer than their minimum.
The skew between ``axil_clk`` and ``core_clk`` is a matter of the constraints
and is not simulated.

4.2 Checks
----------

The bench reads each output as the coming rising edge of its clock sees it,
from a copy taken at the falling edge before. What the bench reads then does
not depend on the order in which a simulator applies the updates of that edge.
Inputs change just after a rising edge, or at the falling edge for the event
link.
The bench checks the following at all times.

* Every stream word that moves is compared field by field with the expected
  word of its timestamp. A word for an unknown event, for an event that
  qualifies at no scale, or a second word for one event fails.
* ``m_axis_tvalid`` and ``m_axis_tdata`` hold until the word moves.
* A probe's word arrives within 700 / C ``core_clk`` cycles of its
  acceptance, even when the probe reaches its tile during a sweep.
* A latency probe's word is taken on the 90th ``core_clk`` edge after the
  ``sensor_clk`` edge that follows its acceptance, as section 5 of the
  specification gives it. A probe whose ``sensor_clk`` edge lies within 0.1 ns
  of a ``core_clk`` edge is left out, and at least 32 must be checked.
* ``m_axis_tvalid`` is low from the third ``core_clk`` edge after
  ``core_rst_n`` falls, and ``ev_ready`` from the third ``sensor_clk`` edge
  after ``sensor_rst_n`` falls.
* Every AXI4-Lite response is OKAY unless the test expects SLVERR or DECERR.

At the account operation the bench requires every class 1 word. It requires
``MATCH_COUNT`` to equal the words seen on the stream, ``ABANDON_COUNT`` to
cover the missing class 2 words, and ``UNQUALIFIED_COUNT`` to lie within the
bounds that the classes and the abandoned matches allow. In a case without
bursts these bounds meet, and the count is exact.

The bench counts the stream words of each sequence number and tile, and sums
abs(dx_full) + abs(dy_full) over them. At the statistics operation, which
follows the rotation that closes the slice, the per-tile counts must equal
``TILE_MATCHES_01`` and ``TILE_MATCHES_23``, and ``MEAN_DISTANCE`` must equal
floor(16 x sum / count), or keep its value after a slice without words. This
check does not depend on which burst events found an idle engine, so it also
holds for slices of more than a thousand matches.

A run passes when its last line is ``BENCH PASS``. A watchdog ends a run after
3 ms of simulated time with ``BENCH FAIL``.

4.3 Register-block reset at edges
---------------------------------

Sign-off's bench sees the engine only at its ports, where a zero-delay
simulation cannot show a register that changes inside its setup window. A
separate four-state harness (``make reset-edges-top``) therefore watches
inside the register block: the reset that the configuration and the strobes
take, the write state that forms their load enables, and the load enable of
each of the 17 implemented configuration bytes. ``axil_rst_n`` falls 3 ns
after an ``axil_clk`` edge, once with the bus idle and once with a write to
``BOUNDS`` in its handshake cycle, and rises 3 ns after the eighth edge. Any
change of a watched net outside the time step of an ``axil_clk`` rising edge
fails, and ``BOUNDS`` must read its reset value afterwards. ``make
reset-edges-fails`` runs the harness on a synchronizer whose clocked copy is
the asynchronous one, which must fail.

5. Runs
=======

5.1 Run list
------------

The bench has twelve runs, each selected by ``+test=NAME``. The following table
gives what each covers, its check and the review finding or case it covers.

================  ==========================================  ========================================  ============
Run               Coverage                                    Check                                     Finding
================  ==========================================  ========================================  ============
``workload``      five moving textures in all quadrants and   every word against the model, counters,   DR-2, DR-7
                  across the centre at the full sensor rate,  figures
                  match-time probes in each tile, 720 events
                  for tile 0 back to back
``match``         a 1-pixel edge at 6 pixels a slice, an      paced probes expect the half, quarter     DR-1, SR-1
                  edge at 8 pixels a slice with a probe at    and full scale, then every latency
                  x = 64, a dense texture at 1 pixel a        probe's word at exactly 90 cycles
                  slice, then the ``latency`` case with a
                  texture in each tile and 36 paced latency
                  probes, nine in each tile, each meeting
                  an idle tile
``halo``          an anti-diagonal edge moving (1, 1) in      every quadrant reports (2, 0); probes     DR-12, SR-5
                  each quadrant, a texture across the         at the four centre pixels see an event
                  centre, events at the sensor edges and      that waited for a busy tile queue
                  outside it, an event near the centre
                  behind a loaded tile queue
``burst``         768 events at the full sensor rate while    no gap in the first 560 events,           DR-2, DR-5
                  the first rotation waits                    ``ev_ready`` falls, ``FIFO_LEVEL`` of
                                                              512, every event counted
``backpressure``  ``m_axis_tready`` low for three slices,     words before and after exact, no word     DR-2
                  then high, then random                      lost or changed, ``MATCH_COUNT``
``rotation``      slices closed on an event near the centre   probes at the four centre pixels see      DR-4, SR-5
                  whose arrival sweeps the end of the         the closing event in the right slice,
                  1,024-cycle minimum, ``THRESHOLD`` of 0,    ``ROTATION_COUNT``, ``THRESHOLD_NOW``,
                  rotations by the cycle limit with and       a probe at each single-tile closing
                  without events, slices closed on an event   pixel finds it in its block
                  of one tile only, for each tile in turn
``adaptive``      fast motion driving N down, a sparse scene  ``THRESHOLD_NOW`` and                     DR-6, SR-2
                  with no matches, matching disabled,         ``ROTATION_COUNT`` after every slice,
                  N_MIN of 0 with N down to 1, N_MAX of       ``MEAN_DISTANCE``
                  65,535 against an overflowing step,
                  ``THRESHOLD`` written at swept delays
                  after a rotation, N_MIN of 1,567 above
                  N_MAX of 98 over six slices without
                  events (N stays 1,567)
``texture``       the ``texture`` case: eight patches in      every word against the model, the         DR-1, DR-12
                  each tile that move by the 48 non-zero      statistics of every slice against the
                  displacements and a still patch, noise      stream, a probe in the sweep within
                  rows of 4 to 6 pixels, ``MAX_DIST`` of 12,  700 / C cycles, stale pixels show as
                  6, 9, 4, 10 and 7, patches left out of one  words for unqualified events, no word
                  slice and probed in the next two, a probe   lost from the stalled engine
                  that follows another event of its tile
                  in the sweep, a texture in a halo word
                  written early in every sweep, a texture
                  in a word left out of every other slice;
                  then the ``ties`` case:
                  gratings and diagonal stripes that tie two
                  candidates in every quadrant, eight words
                  of tile 3 with the stream stopped, the
                  last held in the engine
``statistics``    3,900 events for 490 us in one slice, so    ``TILE_MATCHES_*`` and                    DR-6
                  that each tile makes 256 to 511 matches     ``MEAN_DISTANCE`` against the stream,
                  and the summed matches exceed 1,024         counters
``axil``          reset values, field masks, byte strobes,    responses and read values, counters of    DR-7, HR-8,
                  read-only and unmapped addresses, address   back-to-back events, clears fitting one   MR-3, MR-4
                  without data, held responses, write and     fixed latency in every trial, a read
                  read of one register in one cycle, 16       presented with the release of
                  clears in a random word stream, reads       ``axil_rst_n`` taken on the fourth
                  presented as ``axil_rst_n`` rises, ``ID``   ``axil_clk`` edge. ``ID`` reads
                  written with all strobes (all ones, its     0x0FE0_1400 with OKAY, every write to
                  inverted value, ``CLEAR``'s pattern) and    it gets SLVERR and leaves ``ID``, the
                  with byte 0 alone, offsets from 0x50 up;    writable registers and the counters as
                  then the HIGH_WATER cases: the FIFO held    they were, and 0x50 and above give
                  by a ``THRESHOLD`` of 1 and stepped one     DECERR with data 0. HIGH_WATER: 0 up
                  event at a time through 383 and 384, each   to 383 and 1 from 384, kept as the
                  ``CLEAR`` bit alone and both, ``CLEAR[1]``  level falls and over sensor and
                  without byte 0, clears against a level of   ``axil_rst_n`` resets, cleared only by
                  384 or more at measured distances, reads    ``CLEAR[1]`` and the core reset, reads
                  at each core-clock phase of a core reset,   of each clear distance as the
                  a sensor reset alone                        interface states, the whole word of
                                                              before a core reset or 0
``reset_alone``   each reset alone in mid-traffic with an     ``ev_ready``, handshake outputs,          DR-8, SR-4
                  access right after it, ``axil_rst_n``       configuration kept or reset, counters 0
                  before both kinds of ``core_clk`` edge,     in reset, read returns the old value or
                  ``core_rst_n`` just before an edge during   0, stream word never partly cleared,
                  a counter read and with a held stream       exact events afterwards, a full case
                  word
``reset_fifo``    resets at their minimum length, alone and   ``ev_ready``, no stale or lost event,     DR-5
                  together, after random traffic, at each     a full case afterwards
                  ``core_clk`` cycle after an event is taken
================  ==========================================  ========================================  ============

5.2 Figures
-----------

The workload run prints the figures of the following table.

================================  ==============================================
Figure                            Measurement
================================  ==============================================
``FIGURE event_cycles``           ``core_clk`` cycles between two reads of
                                  ``EVENT_COUNT`` divided by the events between
                                  them, while 720 events for tile 0 fill the
                                  FIFO
``FIGURE match_cycles``           largest ``core_clk`` cycle count from the
                                  acceptance of a probe on ``ev_`` to its word
                                  on ``m_axis_``, over one probe in each tile
``FIGURE candidate_columns``      C as section 11 of the specification gives it
================================  ==============================================

6. Mutant survivors
===================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every run of the bench on each. Since a
draw can miss the lines of a late change, ``make mutants-high-water`` also
runs 13 hand-made mutants of the HIGH_WATER and ``CLEAR[1]`` lines (the
threshold at 383 and 385, the flag not sticky, each clear lost or widened,
the read bit moved or tied, ``ID_METAL`` raised to 1) against the
``high_water`` and ``axil`` runs, in a scratch copy of ``rtl/``; the bench
kills all 13. The survivors of the current draw and their answers are given
in the following table.

=====  ======================================================  ================
Level  Mutant                                                  Answer
=====  ======================================================  ================
tile   ``stale_slot`` forced high (``tile_slice_writer``)      ``latency`` case
tile   upper bound on a window word's column forced true       argument
       (``tile_block_fetcher``)
tile   ``evt_credit`` without reset (``tile_input_queue``)     argument
top    ``~flush`` dropped from the set-pixel count's           proof
       ``sum_valid`` (``tile_block_fetcher``, tile 1)
top    ``since_pop`` without reset (``tile_slice_writer``,     argument
       tile 2)
=====  ======================================================  ================

6.1 Latency case
----------------

``stale_slot`` forced high makes the fetcher hold its reads of the previous
macro in the two cycles after every first write of an event. A match that
meets an idle tile then starts its reads 2 cycles late, and its word is taken
on the 92nd edge instead of the 90th. The ``latency`` case, run after the
``match`` case, checks the latency of section 5 of the specification on every
probe and fails on this mutant.

6.2 Set-pixel count
-------------------

With ``~flush`` dropped, a rotation in the first scoring pass of a scale lets
the count take one more row, and ``set_count`` may then load that count two
cycles after the rotation. The selector reads ``set_count`` only while a
scale's best candidate is valid, and ``set_count`` is the only path from the
count to the outputs. Every scale of a later match counts its block rows 0 to
8 from a fresh sum and loads ``set_count`` before its best candidate is valid.

A proof settles this for every input. The harness holds the unmodified match
engine (C = 4) with all its inputs free and every trace starting in reset. It
copies the count path with the mutant beside it, fed from the engine's block
row, count strobes and rotation, and asserts that the two values of
``set_count`` agree in every cycle in which the selector's scale input is
valid. The clock gates are the kit cell modelled as a latch and an AND gate,
and the proof runs with both clock edges. Property-directed reachability
proves the assertion in 54 s. The same harness fails with the assertion
required in every cycle, with a trace in which a rotation falls in the counting
pass, and it fails when the copied count never restarts its sum.

6.3 Arguments
-------------

The three remaining survivors hold the design's outputs for every input and
every start state of the registers, and no test can catch them. The reasons
are the following.

* The window word's column bound matters only for a column at or beyond the
  scale's W words. The window's first word column is (u_s - 7) >> 3, and its
  third column is used only when (u_s + 1) mod 8 is at least 2. The third
  column reaches W only for u_s of at least 159, 79 and 39 at the three
  scales, and an owned event has u_s of at most those values, where
  (u_s + 1) mod 8 is 0. The extra word is then read into a capture register
  whose pixels no window column selects, and a read never displaces a write
  of the same macro.
* Without its reset, ``evt_credit`` loads the queue's pop on every edge. The
  tile's reset clears the queue level at once, so pop is 0 and the register
  is 0 from the first ``core_clk`` edge of the tile's reset. The tile enters and
  leaves reset 2 cycles after the dispatcher, through the top's reset register
  and the tile's pin register. The dispatcher clears its credit count and its
  credit register while it is in reset, so a value from before the reset never
  reaches a credit count. This holds for every reset of at least 3 cycles.
* Without its reset, ``since_pop`` counts up to 6 and holds there while no
  event is popped, and 6 is its reset value. The input queue is empty while the
  tile is in reset, so from any start value the counter reaches 6 within 7
  cycles of the reset's start and agrees with the reset design from then on.
  This holds for every reset of at least 7 cycles, and the specification's
  minimum is 24.
