.. ---------------------------------------------------------------------------
.. specification.rst
.. Yacuiba-OFE datasheet and specification
.. ---------------------------------------------------------------------------

=====================================
Yacuiba-OFE optical-flow engine
=====================================

1. Description
==============

Yacuiba-OFE is the adaptive block-matching optical-flow engine of an
event-camera vision SoC with a 320 x 240 sensor. It accumulates 32-bit sensor
events into binary time slices at three scales. For an event that reaches an
idle tile it compares a 9 x 9 block of the previous slice with a 15 x 15 window
of the slice before it, picks the best of 147 candidates (49 displacements at
each of three scales) and sends a 64-bit flow word on an AXI4-Stream output.
The slice length adapts to the scene from event counts and the mean match
distance.

The engine is built in IHP SG13G2 at 117.5 MHz (8.51 ns) at the slow corner
(1.08 V, 125 C). It has two levels, which the following table lists.

=================  =========  ============  ==========================================
Level              Instances  Cells (plan)  SRAM macros
=================  =========  ============  ==========================================
``ofe_tile``       4          15,000 each   3 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``yacuiba_ofe``    1          11,000 own    1 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
Total                         71,000        13
=================  =========  ============  ==========================================

The top holds the event link, the two-clock event FIFO, the dispatcher, the
slice-rotation controller, the output merge, the AXI4-Lite register block and
the status counters. The four tiles ``u_tile0`` to ``u_tile3`` are hardened
partitions of one design. Each owns one 160 x 120 quadrant of the sensor plus
a halo of 8 pixels at each scale on its two inner edges.

The size parameter is ``CANDIDATE_COLUMNS`` (C), the number of displacement
columns of the tile's Hamming array. It may lie between 4 and 7. Section 11
records the value chosen and why.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The engine has three clock pins, which the following table lists.

==============  ==========  ========  ================================================
Clock           Frequency   Period    Domain
==============  ==========  ========  ================================================
``core_clk``    117.5 MHz   8.51 ns   FIFO read side, dispatcher, tiles, rotation,
                                      merge, status counters
``sensor_clk``  80 MHz      12.5 ns   event link, FIFO write side
``axil_clk``    58.75 MHz   17.02 ns  AXI4-Lite register block and configuration
==============  ==========  ========  ================================================

``sensor_clk`` is asynchronous to the other two. ``axil_clk`` is ``core_clk``
divided by two outside the engine, with rising edges aligned, so that paths
between the register block and the core domain are timed as synchronous paths
and need no synchronizer. The SoC must deliver the two pins within 200 ps of
each other at every corner (rising edge of ``axil_clk`` against the
``core_clk`` rising edge that it was divided from). The constraints add these
200 ps to the setup and hold uncertainty of every path between the two clocks,
in both directions.

2.2 Resets
----------

Each domain has its own active-low reset pin. ``core_rst_n`` and
``sensor_rst_n`` are sampled by a two-stage synchronizer of their own domain in
both directions, so that the domain enters and leaves reset on a clock edge.
Status counters, ``m_axis_tvalid``, ``ev_ready`` and everything that the
register block reads are cleared through their data inputs while the
synchronized reset is active. This keeps an AXI4-Lite read, a running stream
receiver and the event sender from seeing a partly cleared word or a ready
that changes between edges. ``m_axis_tdata`` has no reset and is not cleared.
While ``m_axis_tvalid`` is low it keeps its last word, which is unknown after
power-up. ``axil_rst_n`` is asserted asynchronously and
released through a two-stage reset synchronizer. The tile's ``core_rst_n`` pin is driven by a register of the top
and is registered once more at the tile's port.

The configuration registers take the synchronized ``axil_rst_n`` synchronously
at an ``axil_clk`` edge, which is also a ``core_clk`` edge, so their change
reaches the engine as an ordinary timed path. Only the AXI4-Lite handshake
outputs are cleared asynchronously. The register block's synchronizer
therefore gives two copies of the reset. The asynchronous copy clears the
four handshake outputs (``s_axil_awready``, ``s_axil_bvalid``,
``s_axil_arready``, ``s_axil_rvalid``) as soon as the pin falls. The clocked
copy comes from a register after the second stage, so it is asserted at the
first ``axil_clk`` edge after the pin falls and released one edge after the
asynchronous copy. Every register of the block without a reset pin takes
the clocked copy: the configuration registers, their load enables, the
strobes to the core and the block's own handshake state, from which the
handshake outputs take their next state. The handshake outputs therefore
stay low until the clocked copy has been released, and a read presented as
``axil_rst_n`` rises is taken at the fourth ``axil_clk`` edge. A write whose
handshake the reset interrupts can still load the configuration at the
first edge after the pin falls, and the reset values follow one
``axil_clk`` cycle later.

A reset of one domain alone has the effects given in the following table.

===================  =============================================================
Reset alone          Effect
===================  =============================================================
``sensor_rst_n``     The event link and the FIFO write side reset. The reset
                     handshake empties the FIFO. Events already read by the
                     dispatcher continue through the engine.
``core_rst_n``       The dispatcher, tiles, rotation controller, merge and status
                     counters reset. The handshake empties the FIFO. The
                     configuration registers keep their values and the
                     register block keeps answering.
``axil_rst_n``       The AXI4-Lite channel state and the configuration
                     registers return to their reset values. The engine
                     continues with those values.
===================  =============================================================

The two FIFO sides reset through a request and acknowledge handshake and never
through an asynchronous copy of the other side's reset. A side in reset first
drops its own handshake output on its own clock edge (``ev_ready`` on a
``sensor_clk`` edge, the read side's data valid on a ``core_clk`` edge). Its
request crosses to the other side through a two-stage synchronizer. That side
stops at one of its own edges and acknowledges. Both pointer sets are then
cleared, and both sides leave the handshake only when neither reset nor request
is active.

The minimum assertion of each reset is given in the following table, with all
three clocks running.

===================  ====================================  ==========
Reset                Minimum low time                      Covers
===================  ====================================  ==========
``sensor_rst_n``     16 ``sensor_clk`` cycles (200 ns)     FIFO handshake, both ways
``core_rst_n``       24 ``core_clk`` cycles (204 ns) or    synchronizer, tile port
                     4 ``sensor_clk`` cycles, whichever    register, FIFO handshake
                     is longer
``axil_rst_n``       8 ``axil_clk`` cycles (136 ns)        synchronizer, configuration
===================  ====================================  ==========

While a reset is active and until its domain has left reset, no port of that
domain accepts a transfer. ``ev_ready`` is low from the third ``sensor_clk`` edge
after ``sensor_rst_n`` falls, and while either FIFO side or its synchronized
copy of the other side's reset is active. ``m_axis_tvalid`` is low from the
third ``core_clk`` edge after ``core_rst_n`` falls until the core domain has
left reset. The AXI4-Lite ready and valid outputs are low while
``axil_rst_n`` is low and until its synchronizer has released.

2.3 Modes
---------

The engine has two modes. In ``func`` the clocks run at the frequencies above
and ``scan_en`` and ``test_mode`` are 0. In ``shift`` every clock pin runs at
25 MHz (40 ns), ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` holds
every reset inactive.

3. Data formats
===============

3.1 Event
---------

An event word has the fields given in the following table.

=======  =============  =====================================
Bits     Field          Range
=======  =============  =====================================
31:23    x              0 to 319
22:15    y              0 to 239
14       polarity
13:0     timestamp
=======  =============  =====================================

An event with x above 319 or y above 239 is dropped by the dispatcher and
counted in ``DROP_COUNT``.

3.2 Tile coordinates and scales
-------------------------------

Each tile works in local coordinates in which its halo lies at the high end of
both axes. Tile 0 owns x < 160 and y < 120, tile 1 x >= 160 and y < 120,
tile 2 x < 160 and y >= 120, and tile 3 the rest. The dispatcher mirrors x as
u = 319 - x for tiles 1 and 3 and y as v = 239 - y for tiles 2 and 3, and
passes u = x and v = y otherwise. At scale s (0 full, 1 half, 2 quarter) a tile
uses the pixel (u >> s, v >> s). Because 320 and 240 are multiples of 4,
mirroring commutes with the halving.

A tile owns an event when u < 160 and v < 120. It stores scale s when
(u >> s) < (160 >> s) + 8 and (v >> s) < (120 >> s) + 8. The dispatcher sends
an event to every tile that stores it at some scale, which is the case exactly
when u < 192 and v < 152. An event within 32 pixels of the sensor centre on
both axes therefore reaches all four tiles.

The local event on the tile's ``evt_data`` port has the following fields.

=======  =============
Bits     Field
=======  =============
30:23    u
22:15    v
14       polarity
13:0     timestamp
=======  =============

3.3 Slice memory map
--------------------

Each slice macro holds one 8 x 8 pixel block of one scale per 64-bit word, with
bit index (v_s mod 8) x 8 + (u_s mod 8), where u_s = u >> s and v_s = v >> s.
The word address is the scale's base plus (v_s >> 3) x W + (u_s >> 3), with the
values of the following table.

=========  ==============  =====================  ======  ===========
Scale      Stored pixels   Words (W x rows)       Base    Addresses
=========  ==============  =====================  ======  ===========
full       168 x 128       21 x 16 = 336          0       0 to 335
half       88 x 68         11 x 9 = 99            336     336 to 434
quarter    48 x 38         6 x 5 = 30             435     435 to 464
=========  ==============  =====================  ======  ===========

Addresses 465 to 511 are never used. Pixels outside the stored region, at
negative coordinates or in a word column or row beyond the table, read as zero
in a match.

3.4 Tile flow word
------------------

The tile sends a 48-bit flow word for each qualified match, with the fields in
the following table. Coordinates and displacements are local.

=======  ================  ===============================================
Bits     Field             Meaning
=======  ================  ===============================================
47:40    u                 event column, local, full scale
39:33    v                 event row, local, full scale
32:30    dx                displacement, signed, pixels of the scale
29:27    dy                displacement, signed, pixels of the scale
26:25    scale             0 full, 1 half, 2 quarter
24:18    distance          best Hamming distance at that scale, 0 to 81
17       polarity
16:3     timestamp
2:0      sequence          tile's rotation count modulo 8 when the match
                           started (the slice that holds the event)
=======  ================  ===============================================

3.5 Stream word
---------------

The merge converts each flow word to sensor coordinates and sends the 64-bit
word of the following table on ``m_axis_tdata``.

=======  ================  ===============================================
Bits     Field             Meaning
=======  ================  ===============================================
63:62    tile              tile number, 0 to 3
61:53    x                 event column, sensor
52:45    y                 event row, sensor
44:42    dx                displacement, signed, sensor orientation, pixels
                           of the scale
41:39    dy                displacement, signed, sensor orientation
38:37    scale
36:30    distance
29       polarity
28:15    timestamp
14:12    sequence
11:6     dx_full           dx << scale, signed, full-scale pixels
5:0      dy_full           dy << scale, signed, full-scale pixels
=======  ================  ===============================================

Sensor orientation negates dx for tiles 1 and 3 and dy for tiles 2 and 3, and
x = 319 - u for tiles 1 and 3, y = 239 - v for tiles 2 and 3.

3.6 Statistics word
-------------------

After each rotation a tile forms one 40-bit statistics word for the slice that
has just ended, with the fields in the following table.

=======  ================  ===============================================
Bits     Field             Meaning
=======  ================  ===============================================
39:38    tile              the tile's ``tile_id``
37       abandoned         a match was abandoned at the rotation
36:26    matches           flow words queued in the slice, 0 to 2,047
25:10    distance_sum      sum of (abs(dx) + abs(dy)) << scale over matches
9:0      unqualified       matches dropped with no qualifying scale,
                           saturating at 1,023
=======  ================  ===============================================

Once ``matches`` reaches 2,047 in a slice, neither it nor ``distance_sum``
changes until the next rotation, so the mean distance stays an unbiased
estimate over the first 2,047 matches. A distance sum of 2,047 x 24 fits in 16
bits.

4. Tile
=======

4.1 Input queue
---------------

``evt_valid`` and ``evt_data`` are registered at the tile's pins and enter a
4-entry queue. The slice writer pops the queue when it starts an event's first
write. Each pop sends a one-cycle ``evt_credit`` pulse from a register at the
pin. The dispatcher holds 4 credits for each tile after reset, spends one per
event and regains one per pulse, so the queue never overflows.

4.2 Slice writer and sweep
--------------------------

The three macros take the roles accumulating, previous and older. The writer
issues one bit-masked write for each stored scale of an event (full, then half,
then quarter) to the accumulating macro, so an event occupies the macro port
for at most 3 cycles. Outside a sweep the writer takes one event every 3 cycles.

Rotation does not clear data. The slice that becomes accumulating is cleared by
a background sweep in cycles in which the writer issues no event write. A flag
for each of the 465 words records the words that an event wrote before the
sweep reached them. A write to the sweeping slice at an unflagged word at or
above the sweep pointer writes the whole word (that pixel set, the rest
cleared) and sets the flag. The sweep skips flagged words. Every other write
sets only its bit. While the sweep runs the writer takes at most one event per
6 cycles, so the sweep ends within 930 cycles of the rotation. ``rot_ready`` is
high while no sweep runs.

All writes of one event go to the macro that was accumulating at its first
write. A write to a macro that has left the accumulating role never reads or
sets the flags, because that macro was fully swept before the rotation. The
fetcher waits for such writes (at most 2 cycles) before it reads that macro as
the previous slice.

The write data of each macro is decoded next to that macro from the word
address, a 6-bit bit index and the write kind (bit, whole word, clear), so that
about 20 signals reach each macro channel.

After reset the tile sweeps the accumulating macro and matches nothing until
two rotations have filled the previous and older slices.

4.3 Match start and block fetch
-------------------------------

A match starts for an owned event when the writer pops it, the engine is idle,
``cfg_match_enable`` is 1 and the tile has rotated at least twice since reset.
Events that arrive while a match runs are accumulated and not matched.

For each scale the fetcher reads 4 words around the event from the previous
slice and up to 9 words from the older slice, both in parallel with the
writer's use of the accumulating macro. Every macro's 64 read-data bits go
straight into capture registers with no logic between, because the read access
takes 6.4 to 6.7 ns at the slow corner. A role multiplexer and alignment
shifters then load the 9 x 9 block register (pixels u_s - 4 to u_s + 4,
v_s - 4 to v_s + 4 of the previous slice) and the 15 x 15 window register
(u_s - 7 to u_s + 7, v_s - 7 to v_s + 7 of the older slice). Both are
double-buffered, so the next scale's fetch overlaps the current scale's
scoring. A 9 x 9 block spans exactly 2 x 2 words and a window at most 3 x 3.

4.4 Hamming array
-----------------

The distance of displacement (dx, dy), both from -3 to 3, is

  D(dx, dy) = sum over i, j in -4..4 of P(u_s + i, v_s + j) XOR O(u_s + i - dx, v_s + j - dy)

where P is the previous slice and O the older slice at scale s. A pattern that
moved by (dx, dy) pixels of the scale from the older to the previous slice
scores 0 at (dx, dy).

The array has 7 rows (dy = -3 to 3) and C columns of cells. Each cell scores
one 9-pixel block row per cycle with one XOR, one popcount and one accumulate,
so a scale takes ceil(7 / C) passes of 9 cycles. A pipelined compare tree
finds the best candidate of the scale.

4.5 Selector
------------

Within a scale the best candidate has the lowest distance. Ties go to the
smaller abs(dx) + abs(dy), then to the lower dy, then to the lower dx, where dx and
dy are taken in sensor orientation (dx negated for tiles 1 and 3, dy for tiles
2 and 3, from ``tile_id``). Every quadrant therefore reports one motion alike.

Each scale qualifies on its own. With n the number of set pixels in the scale's
9 x 9 block and d its best distance, the scale qualifies when all of the
following hold:

* ``cfg_min_set`` <= n <= ``cfg_max_set``;
* d <= ``cfg_max_distance``;
* 2 x d <= n.

The last condition keeps an empty or unrelated window from qualifying. Against
an empty window every candidate scores n, which fails it. The finest qualifying
scale wins. With no qualifying scale the match is dropped and counted as
unqualified. Otherwise the flow word enters a 2-entry output queue.

4.6 Output queue and flow port
------------------------------

The output queue sends words on the ``flow_`` port against credits. The tile
holds 4 credits after reset, one for each entry of the merge's queue, spends
one per word and regains one per ``flow_credit`` pulse. A full output queue
stalls the engine at its last step while accumulation goes on.

4.7 Rotation
------------

``rot_pulse`` is registered at the pin and once more before the role pointers
move, so that the roles change on the second ``core_clk`` edge after the pulse
reaches the pin. The accumulating macro becomes previous, previous becomes
older and older becomes accumulating and is swept. A match in progress at a
rotation, including one stalled on a full output queue, is abandoned and
counted, because its older slice becomes the new accumulating slice.

4.8 Statistics
--------------

The tile counts the flow words that it queues, their distances and its
unqualified and abandoned matches for each slice. After each rotation it forms
one statistics word (section 3.6). Each tile registers ``stat_in`` at its west
pins and drives ``stat_out`` from a register at its east pins, so a word spends
2 cycles crossing a tile. The tile inserts its own word in a cycle in which no
word is forwarded. A word to be forwarded always wins over the tile's
own word, which waits.

The tile holds one own word, which a later rotation replaces if ``stat_in``
has left it no idle cycle. In the engine, rotations are at least 1,024 cycles
apart and the chain carries at most three forwarded words after each, so every
own word is sent.

5. Match schedule
=================

With C columns the array needs P = ceil(7 / C) passes of 9 cycles per scale.
The older slice's 9 words of a scale take 9 read cycles and 2 cycles to reach
the capture registers and the window register. The fetch of the next scale
runs during the current scale's scoring, so a scale costs max(9, 9 P) cycles
once the pipeline is full. The compare tree and the selector add a few cycles
at the end. The estimated match time from the pop of the event to the flow word
entering the output queue is given in the following table.

===  ======  =================  ====================
C    P       Match (cycles)     Limit (700 / C)
===  ======  =================  ====================
7    1       about 50           100
6    2       about 75           116
5    2       about 75           140
4    2       about 75           175
===  ======  =================  ====================

A match takes a fixed time when its event finds the engine idle and the input
queue empty, and no other event reaches the tile before the word is queued.
With ``m_axis_tready`` high and no other word in the merge, the times at C = 4
are given in the following table.

===========================================================================  ===================
Interval                                                                     ``core_clk`` cycles
===========================================================================  ===================
Pop of the event to its flow word entering the output queue                  75
``evt_valid`` to ``flow_valid`` at the tile's pins                           79
``sensor_clk`` edge after an ``ev_`` acceptance to the ``m_axis_`` transfer  90
===========================================================================  ===================

The last interval counts ``core_clk`` edges from the ``sensor_clk`` edge that
moves the FIFO's write pointer, so the crossing adds no cycle to it. Only a
``core_clk`` edge inside the synchronizer's setup and hold window of that edge
can add one.

The bench measures the figure ``match_cycles`` from the port, from the
acceptance of an event on ``ev_`` to its word on ``m_axis_``. This includes
the link, the FIFO crossing, the dispatcher and the merge (about 15 cycles), so
it bounds the match time from above.

6. Top
======

6.1 Event link and FIFO
-----------------------

The event link registers ``ev_data`` on ``sensor_clk`` and writes it into port
A of the two-port FIFO macro. ``ev_ready`` comes from a register and is high
when the FIFO has room for another word, counting the word in the link
register. Gray-coded 10-bit pointers cross the domains through two-stage
synchronizers. Port B is read on ``core_clk`` into capture registers at the
macro pins. The FIFO holds 512 events. ``FIFO_LEVEL`` counts the words in the
macro as the read side sees them, which lags a write by up to 3 ``core_clk``
cycles. It does not count the up to 3 events already read out for the
dispatcher.

6.2 Dispatcher
--------------

The dispatcher reads one event per cycle from the FIFO. It drops events outside
the sensor, computes the four tiles' local coordinates and target flags, and
writes every copy of an event in the same cycle, once every target tile's
2-entry dispatch queue has room. The last register of each dispatch queue sits
at its tile's ``evt_`` pins, and each queue sends only while it holds a credit
for its tile.

6.3 Rotation controller
-----------------------

The controller counts the events dispatched in the current slice (an event
with several copies counts once). A rotation becomes due when the count reaches
N, or when ``CYCLE_LIMIT`` is not 0 and that many ``core_clk`` cycles have
passed since the last rotation. When a rotation is due the dispatcher pauses.
The controller then waits until all of the following hold:

* at least 1,024 cycles have passed since the last rotation (or since reset);
* every dispatch queue is empty and every event credit has returned;
* every ``rot_ready`` is high.

It then takes the decision. The decision register drives one register per tile
at that tile's ``rot_`` pins, and the tile registers it once more, so every
tile rotates exactly 3 cycles after the decision, on the same cycle. Because
the credits of all events have returned by then, every copy of an event lands
in the same slice in every tile, and each slice holds exactly the events
dispatched between two decisions.

After the decision the controller collects one statistics word from each tile
from the end of the chain, sums their matches and distances, and divides the
summed distance by the summed matches with a sequential divider. The mean
distance is kept in 1/16 of a full-scale pixel as floor(16 x sum / matches),
saturating at 1,023. The
dispatcher stays paused until N has been updated, so that an update changes N
only between slices.

When ``CTRL.ADAPT_EN`` is 0, N equals ``THRESHOLD``, and it follows
``THRESHOLD`` from the cycle after ``ADAPT_EN`` is cleared. When ``ADAPT_EN``
is 1, N is updated after each rotation by a step of max(1, N / 8), as follows.

=============================================  ===============================
Slice                                          Update of N
=============================================  ===============================
matches > 0 and mean > ``DIST_HIGH``           N - step
matches > 0 and mean < ``DIST_LOW``            N + step
matches > 0, mean within the band              unchanged
no matches, at least one event                 one step towards ``THRESHOLD``,
                                               never past it
no events                                      unchanged
=============================================  ===============================

The result is formed one bit wider than N and clamped to
[max(1, ``N_MIN``), ``N_MAX``]. If ``N_MIN`` lies above ``N_MAX``, the lower
bound wins. After a core reset N equals ``THRESHOLD``. A write to ``THRESHOLD`` loads N with the
written value and wins over an update in the same cycle. A ``THRESHOLD`` of 0
acts as 1, and N then holds 1.

6.4 Statistics chain
--------------------

The chain runs from the top through tile 0, tile 1, tile 3 and tile 2 back to
the top. Every hop between tiles is one wire from a register to a register. The top drives the chain's head idle and reads
its end.

6.5 Merge
---------

The merge holds a 4-entry queue for each tile at its ``flow_`` pins and returns
a credit to the tile for each word that it takes. It serves the tiles
round-robin: after a word from tile i the search starts at tile i + 1. It
converts the word (section 3.5) and registers it at the output.
``m_axis_tvalid`` stays high until ``m_axis_tready`` takes the word.

6.6 Register block and status
-----------------------------

The AXI4-Lite register block on ``axil_clk`` holds the configuration. The
status counters run on ``core_clk`` and are read over the synchronous path.
A counter clear written over AXI4-Lite lasts one ``axil_clk`` cycle, which is
two ``core_clk`` cycles, and wins over an increment in either. The registers,
their reset values and the outcome of every collision are given in the
interface description.

``FIFO_LEVEL[31]`` is a sticky flag, HIGH_WATER, in the
status block on ``core_clk``. Its next value is

    HIGH_WATER' = core_reset_n & ~clear_high_water & (HIGH_WATER | level[9] | level[8] & level[7])

where ``level`` is the read side's registered level and ``core_reset_n`` the
output of the core domain's reset synchronizer, so the flag is set one cycle
after the level reaches 384 (three quarters of the FIFO) and is cleared
through its data input in the cycle in which the reset clears the level.
``clear_high_water`` is an ``axil_clk`` register loaded with bit 1 of a write
to ``CLEAR`` with byte 0 strobed, beside the counter clear of bit 0, so it
too lasts two ``core_clk`` cycles and wins over a set in either. Bit 0 does
not clear the flag and bit 1 does not clear the counters, so software can
re-arm the flag without losing the counts. The flag has no reset pin and no
clock gate.

The last register, ``ID`` at 0x4C, is read-only and identifies the engine and
its revision with the fields of the following table. A write to it returns
SLVERR and changes nothing, as for every read-only register.

=======  =======  ==========================================================
Bits     Field    Meaning
=======  =======  ==========================================================
31:16    BLOCK    block code of the engine, 0x0FE0
15:8     MAJOR    release of the base layers, two BCD digits (0x14 for 1.4)
7:0      METAL    metal revision, 0 with the first metal layers of a release
=======  =======  ==========================================================

BLOCK and MAJOR are constants of the register block. METAL comes from the
wrapper ``ofe_revision`` (instance ``u_axil_regs.u_revision``), which places
one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each bit and joins the bit
to one of them. Both ties of a bit are placed whatever its value, so a
revision of Metal1 and Metal2 alone can join the bit to the other tie and
change METAL without new base layers. Synthesis builds the wrapper as a unit
of its own and keeps the tie that a bit does not use, so all 16 ties keep
their instance names (``g_bit[i].u_high``, ``g_bit[i].u_low``) in the netlist.

7. Floorplan
============

7.1 Tile
--------

The tile is a 3:2 rectangle at 52% utilization, counted on the routed tile as
standard cells (without fill) and macros over the core. Its core area is
(A_final + 3 x 150,100 um2) / 0.52, where A_final is the synthesized area with
scan plus what the clock tree and repair add, plus the macro-input hold
cells. Section 11 derives the outline from the synthesis and the routed
tile.

In the R0 frame the port edge is south. The three macros stand in a column
flush with the west and north edges, all in R0 with their Metal2 pins facing
south, with 100 um channels under the upper two and under the lowest. Each
macro's capture registers, write decode and hold cells sit in the channel
under its pin edge, and the channels open east. Nothing crosses a macro
vertically below Metal5, so every channel signal leaves through the channel's
east mouth or on Metal5 over the macros. The Hamming array, fetcher and
selector fill the east region. The input queue and slice writer sit under the
column, near the ``evt_`` pins.

Synthesis builds the channel module as a unit of its own, so that each
channel keeps its own write decode and the floorplan can fence it with the
capture registers. Built flat, the three decoders merged into one, which sat
by the slice writer and sent about 110 signals through each mouth. The
keep-out round each macro is 10 um, widened to 40 um on the east side, where
the channel signals turn along the column. The clock tree's leaf buffers of
a channel's registers stand in its fence, by their registers. The die margin west of the column
is closed to signals, since it holds only 10 tracks past each macro.

The tile's port pins occupy the central 600 um of the south edge, in the order
``evt_``, strap, reset and scan, ``core_clk`` at the centre, ``rot_``,
``flow_``, ``cfg_``. This keeps the wide port wires clear of the macro channels,
where the read data runs east. ``stat_in`` sits on the west edge and
``stat_out`` on the east edge, at their south ends.

Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps that
cross the macros' Metal4 supply pins, and TopMetal1 straps, which are the
tile's supply pins.

7.2 Top
-------

The top places the tiles 2 x 2 around a horizontal spine. Tiles 0 and 1 are in
R0 above the spine and tiles 2 and 3 in R180 below it, so that every port edge
faces the spine and the statistics chain closes as a ring. The vertical channel
between tiles is at most 40 um, built as 39.84 um (83 sites). The spine is about
360 um high and the first die about 3,180 x 2,480 um. The FIFO macro (685 um
wide) sits in the middle of the spine, west of the die centre with its east
edge at the centre, with the dispatcher beside it and the rotation controller
at the centre, equidistant from the four ``rot_`` pin groups. The FIFO covers
the east 188 um of the pin groups of tiles 0 and 2, whose wires run through
the bands above and below it. With the FIFO 100 um further west it covered
288 um of them, and the band under it overflowed in global routing. The
``ev_`` pins and ``sensor_clk`` sit at the west end of the die. The register
block, the merge output and the ``m_axis_``, ``s_axil_``, ``core_clk`` and
``axil_clk`` pins sit at the east end.

Signals use Metal1 to TopMetal1. The top adds TopMetal2 straps over the whole
die, joined to the tiles' TopMetal1 pins, and Metal5 and TopMetal1 straps in
the spine. It is fed at the TopMetal2 strap ends on the die's west and east
edges. The 3% static IR-drop limit is split 1.5% to the tile and 1.5% to the
top, because their drops add.

8. Clock tree and budgets
=========================

8.1 Clock tree
--------------

A scripted H-tree on Metal5 and TopMetal1 runs from ``core_clk`` at the east
end along the spine to the die centre and from there to the four tile clock
pins, which lie at the centre of each port edge. The four taps must arrive
within 80 ps of each other, insertion to any flop is at most 5.1 ns and skew
across the hierarchy at most 0.6 ns. Inside the tile the macros are clocked
with the registers. Each macro input gets about two delay cells in its channel
(about 0.87 ns at the slow corner), because the macros' input hold (1.05 ns
slow, 0.41 ns fast) can't be bought by an early macro clock within the skew
limit. The top's registers that face a tile take their clock from a branch of
that tile's H-tree leaf. The top's other registers and the ``axil_clk`` tree
are built to the insertion of the tile registers.

8.2 Macro read path
-------------------

At the slow corner the read path has 8.51 ns less 0.25 ns of uncertainty,
6.5 ns of access with a 5% derate (6.83 ns), about 0.15 ns of setup and 0.12 ns
of clock OCV, which leaves about 1.0 ns for the wire to the capture register
(0.8 ns at the FIFO, whose access is slower).

8.3 Tile port budgets
---------------------

Every tile port is registered on both sides, so each budget covers one wire
across a channel or the spine. Budgets count from the mean clock arrival at the
tile's registers. The hold budgets carry the on-chip variation of the clock
paths below the H-tree split, 5% of about 2.5 ns on each side (0.25 ns in
all), and the 80 ps tap spread. The derivation is given in the following
table, for a path from a top register to a tile register. The setup column
adds up what the outside of the tile needs, and the hold column the earliest
arrival of data after the capturing edge.

============================================  ===========  ==========
Item                                          Setup (ns)   Hold (ns)
============================================  ===========  ==========
Clock OCV below the H-tree split              0.25         -0.25
Tap spread                                    0.08         -0.08
Top register clock-to-output (slow / fast)    0.60         +0.12
Top wire and buffers, up to 1.2 mm            1.40         +0.01
Outside of the tile                           2.33         -0.20
============================================  ===========  ==========

The input delay is set to 6.0 ns, well above the 2.33 ns that the outside
needs, because the tile registers every input next to its pin. This leaves
the tile 2.26 ns from pin to register after the 0.25 ns uncertainty, and the
top keeps 3.67 ns of margin for a longer wire. The tile's inputs
therefore take an input delay of 6.0 ns (maximum) and -0.20 ns (minimum). Its
outputs take an output delay of 6.0 ns (maximum) and -0.35 ns (minimum): an
output must hold for 0.35 ns past the edge, which covers the top register's
hold time and the same 0.33 ns of clock allowances. At the top, the same
figures bound the wire from each top register to the tile pin. The budgets
are ``[-0.20, 6.0]`` for inputs and ``[-0.35, 6.0]`` for outputs in the tile's
sign-off configuration.

``tile_id`` is a strap and is constant in operation. In ``shift`` every input
and output has 10 ns each way against the 40 ns clock.

9. Test
=======

Every flip-flop is a scan flip-flop, and chains never mix clocks. Each tile has
4 chains. The top has 2 ``core_clk`` chains, 1 ``sensor_clk`` chain and 1
``axil_clk`` chain, and brings every tile chain to its own pins. ``scan_in`` and
``scan_out`` bits 15:0 carry tile t's chain k at bit 4 t + k. Bits 16 and 17
are the top's ``core_clk`` chains, bit 18 its ``sensor_clk`` chain and bit 19
its ``axil_clk`` chain. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper,
with the test enable on ``scan_en``. SRAMs, clock gates, synchronizers and the
revision ties are instantiated only through wrappers. The macros' BIST ports
are tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1.

10. Verification
================

The reference model (Python) implements sections 3 to 6 at slice level: it
takes events, forms the slices of every tile at three scales, applies the
rotations and computes the expected flow word for every owned event of a slice
that has two complete slices before it. The self-checking top-level testbench
``yacuiba_ofe_tb`` tests the tiles where they stand. Its workload run prints the
figures of the following table.

==============================  ===============================================  ================
Figure                          Meaning                                          Limit
==============================  ===============================================  ================
``FIGURE event_cycles``         ``core_clk`` cycles per event accepted by one    at most 6
                                saturated tile
``FIGURE match_cycles``         ``core_clk`` cycles from an idle engine's        at most 700 / C
                                acceptance of an owned event to its stream word
``FIGURE candidate_columns``    C                                                4 to 7
==============================  ===============================================  ================

11. Sizing
==========

The tile was synthesized at every allowed value of ``CANDIDATE_COLUMNS`` on
the slow library with wire loads from the technology LEF. The cell counts are
given in the following table.

===  ======  ======================  =====  ===================
C    Cells   Without buffers, ties   Flops  Logic area (um2)
===  ======  ======================  =====  ===================
4    15,110  14,244                  2,863  251,540
5    16,571  15,893                  3,100  273,824
6    17,326  16,393                  3,177  285,343
7    18,247  17,283                  3,254  295,560
===  ======  ======================  =====  ===================

``CANDIDATE_COLUMNS`` is set to 4, which comes nearest the planned 15,000
cells per tile (0.7% over). The block fetcher (about 5,600 cells at C = 7),
the slice writer with its 465 flags (about 3,000) and the compare tree do not
shrink with C, and each column costs about 560 cells. At C = 4 a scale takes 2
passes of 9 cycles, so a match takes about 75 cycles against the limit of 175.

The counts above are of the flat netlist of run 001. The netlist that the
layout takes keeps every register as written and builds the channel module
alone, with one write decode for each macro (section 7.1). At C = 4 it has
16,330 cells (15,768 built flat), of which 2,797 are registers.

The top's own logic synthesizes to 7,413 cells (7,074 without buffers and
ties, 2,487 flops), 3,600 below the planned 11,000. Its largest parts are the
merge queues (1,064 flops), the dispatcher (446) and the rotation controller
with its divider (304). The planned figure of section 1 was an estimate without a breakdown,
so the gap can't be traced to one unit. Nothing is padded. The engine totals 4 x 15,110 + 7,413,
about 67,850 cells against the planned 71,000.

The planned size is held by this section and by the outline, not by the
sign-off limits. The sign-off command's cell limit of each level is a ceiling
on the synthesized count, set at twice the level's estimate (30,000 for the
tile, 22,000 for the top), because synthesis settings alone move the count by
about half. The outline is held to the size instead. The tile's die area must
lie between 1,545,000 and 1,610,000 um2, which is the 3:2 outline at 52%
utilization, plus or minus one point, at the routed cell and macro area, and
the top's die area must not exceed 8,000,000 um2 (four tiles, the spine, one
channel and the die margin). Both figures are goals of the sign-off limits
and are read from each routed layout.

The first tile outline followed section 7.1 with the area of the C = 4
netlist, ((256,353 + 41,775 of scan) x 1.2 + 13,000 + 450,307) / 0.52 =
1,578,962 um2, and the die of run 012 was 1,545.1 x 1,031.9 um. Once each
channel kept its own decode, the long write wires and their 369 feed
buffers went, and the routed tile of run 013 grew by 7% over the
synthesized area with scan, plus 24,246 um2 of hold cells. With these
measured figures the outline is ((258,146 + 40,599) x 1.07 + 24,000 +
450,307) / 0.52 = 1,526,854 um2, built as a core of 1,513.4 x 1,009.3 um in
a die of 1,523.0 x 1,016.8 um (1,548,658 um2). The routed tile fills 52.0%
of that core (run 017). The top die follows as 3,146.4 x 2,457.0 um
(7,730,705 um2).
