.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and collision outcomes
.. ---------------------------------------------------------------------------

==========================================
Yacuiba-OFE interface description
==========================================

1. Top-level ports
==================

The ports of ``yacuiba_ofe`` are listed in the following table. All are active
high except the resets.

======================  ====  =====  ==============  ==========================================
Port                    Dir   Width  Clock           Function
======================  ====  =====  ==============  ==========================================
``core_clk``            in    1                      core clock, 117.5 MHz
``sensor_clk``          in    1                      sensor clock, 80 MHz, asynchronous
``axil_clk``            in    1                      register clock, ``core_clk`` / 2
``core_rst_n``          in    1      ``core_clk``    core domain reset, active low
``sensor_rst_n``        in    1      ``sensor_clk``  sensor domain reset, active low
``axil_rst_n``          in    1      async           register block reset, active low
``ev_valid``            in    1      ``sensor_clk``  event valid
``ev_ready``            out   1      ``sensor_clk``  event ready, from a register
``ev_data``             in    32     ``sensor_clk``  event word
``m_axis_tvalid``       out   1      ``core_clk``    stream word valid, from a register
``m_axis_tready``       in    1      ``core_clk``    stream word ready
``m_axis_tdata``        out   64     ``core_clk``    stream word, from a register
``s_axil_awaddr``       in    8      ``axil_clk``    write address
``s_axil_awvalid``      in    1      ``axil_clk``
``s_axil_awready``      out   1      ``axil_clk``
``s_axil_wdata``        in    32     ``axil_clk``
``s_axil_wstrb``        in    4      ``axil_clk``    byte enables
``s_axil_wvalid``       in    1      ``axil_clk``
``s_axil_wready``       out   1      ``axil_clk``
``s_axil_bresp``        out   2      ``axil_clk``
``s_axil_bvalid``       out   1      ``axil_clk``
``s_axil_bready``       in    1      ``axil_clk``
``s_axil_araddr``       in    8      ``axil_clk``    read address
``s_axil_arvalid``      in    1      ``axil_clk``
``s_axil_arready``      out   1      ``axil_clk``
``s_axil_rdata``        out   32     ``axil_clk``
``s_axil_rresp``        out   2      ``axil_clk``
``s_axil_rvalid``       out   1      ``axil_clk``
``s_axil_rready``       in    1      ``axil_clk``
``scan_en``             in    1      all             scan shift enable, 0 in ``func``
``test_mode``           in    1      all             holds resets inactive, 0 in ``func``
``scan_in``             in    20     all             chain inputs, section 9 of the specification
``scan_out``            out   20     all             chain outputs
======================  ====  =====  ==============  ==========================================

1.1 Event link
--------------

An event is taken on a rising ``sensor_clk`` edge at which ``ev_valid`` and
``ev_ready`` are both high. ``ev_ready`` may fall while ``ev_valid`` is high,
and ``ev_valid`` needs no ready to rise. ``ev_ready`` is low in reset and
during the FIFO's reset handshake, and high whenever the FIFO has room. A burst
of one event per ``sensor_clk`` cycle is taken without a gap until the FIFO
holds 512 events.

1.2 Flow stream
---------------

A word moves on a rising ``core_clk`` edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once high, ``m_axis_tvalid`` and
``m_axis_tdata`` hold until the word moves. ``m_axis_tready`` may stay low for
any time; no word is lost, because every queue behind the output is
credit-controlled, and the tiles' engines stall while accumulation continues.
The core reset clears ``m_axis_tvalid``. It does not clear ``m_axis_tdata``,
which keeps its last word while ``m_axis_tvalid`` is low and is unknown after
power-up.

1.3 AXI4-Lite
-------------

The register block has one write and one read in flight at a time. A write is
taken in the cycle after the first one in which ``s_axil_awvalid`` and
``s_axil_wvalid`` are both high with no write response pending.
``s_axil_awready`` and ``s_axil_wready`` are high together in that one cycle,
and the response follows in the next cycle and holds until ``s_axil_bready``.
A read is taken in the cycle after the first one in which ``s_axil_arvalid`` is
high with no read response pending (``s_axil_arready`` high for that one
cycle). Its data follows in the next cycle and holds until ``s_axil_rready``.
Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
``s_axil_wstrb`` selects the bytes written. Responses are OKAY (0), SLVERR (2)
for a write to a read-only register, and DECERR (3) for an address that the
map does not hold, in which case read data is 0 and nothing is written.

2. Register map
===============

The registers are listed in the following table. Bits not named read as 0 and
ignore writes.

=======  =====================  ====  ======================================  =================
Offset   Register               Type  Fields                                  Reset
=======  =====================  ====  ======================================  =================
0x00     ``CTRL``               RW    [0] MATCH_EN, [1] ADAPT_EN              0x0000_0001
0x04     ``CLEAR``              W     [0] write 1 with byte 0 strobed to       reads 0
                                      clear the status counters, [1] write
                                      1 with byte 0 strobed to clear
                                      HIGH_WATER
0x08     ``THRESHOLD``          RW    [15:0] rotation threshold               0x0000_0800
0x0C     ``BOUNDS``             RW    [15:0] N_MIN, [31:16] N_MAX              0x4000_0040
0x10     ``BAND``               RW    [9:0] DIST_LOW, [25:16] DIST_HIGH        0x0030_0010
                                      (1/16 pixel)
0x14     ``CYCLE_LIMIT``        RW    [23:0] cycles, 0 for none               0x0000_0000
0x18     ``MATCH_LIMITS``       RW    [6:0] MIN_SET, [14:8] MAX_SET,           0x000C_2805
                                      [22:16] MAX_DIST
0x20     ``FIFO_LEVEL``         R     [9:0] words in the FIFO macro,          0
                                      [31] HIGH_WATER
0x24     ``EVENT_COUNT``        R     events dispatched                       0
0x28     ``DROP_COUNT``         R     events outside the sensor               0
0x2C     ``MATCH_COUNT``        R     stream words sent                       0
0x30     ``UNQUALIFIED_COUNT``  R     matches with no qualifying scale        0
0x34     ``ABANDON_COUNT``      R     matches abandoned at a rotation         0
0x38     ``ROTATION_COUNT``     R     rotations                               0
0x3C     ``THRESHOLD_NOW``      R     [15:0] current N                        ``THRESHOLD``
0x40     ``MEAN_DISTANCE``      R     [9:0] last mean distance (1/16 pixel)   0
0x44     ``TILE_MATCHES_01``    R     [10:0] tile 0, [26:16] tile 1,          0
                                      matches of the last slice
0x48     ``TILE_MATCHES_23``    R     [10:0] tile 2, [26:16] tile 3           0
0x4C     ``ID``                 R     [7:0] METAL, [15:8] MAJOR,              0x0FE0_1400
                                      [31:16] BLOCK                           (release 1.4)
=======  =====================  ====  ======================================  =================

The counters at 0x24 to 0x38 are 32 bits wide and wrap. ``UNQUALIFIED_COUNT``
adds each tile's per-slice count, which saturates at 1,023 a slice.
After each rotation, each field of ``TILE_MATCHES_*`` changes when its tile's
statistics word arrives, and ``MEAN_DISTANCE`` once all four are in.
``MEAN_DISTANCE`` changes only after a slice with matches. The status
registers read 0 while the core domain is in reset. The counters at 0x24 to
0x38 are cleared by ``CLEAR`` and by the core reset.
Status is sampled at the ``axil_clk`` edge that takes the read address.

HIGH_WATER is a sticky flag of the FIFO's read side, on ``core_clk``. It is
set one ``core_clk`` cycle after any cycle in which the level, as
``FIFO_LEVEL[9:0]`` gives it, is 384 or more, and stays set when the level
falls again, so software can tell whether a burst came near to filling the
FIFO between two reads. A level of 383 never sets it. It is cleared by a
write of 1 to ``CLEAR[1]`` and by the core reset, and by nothing else:
``CLEAR[0]``, a sensor reset and the FIFO's reset handshake leave it as it
is (during the handshake the level reads 0). A write to ``CLEAR`` is held
for one ``axil_clk`` cycle, which is two ``core_clk`` cycles, and the flag
reads 0 at the end of both. The core reset clears the flag in the same
``core_clk`` cycle as the level, so a read never returns the flag of before
the reset with the level of after it, or the reverse.

Software reads the flag and then clears it with ``CLEAR`` = 0x2, leaving
the counters. A burst that reaches 384 words between the read and the clear
is lost only if it is over before the clear, since a level still at 384 or
more sets the flag again one ``core_clk`` cycle after the clear ends.

``ID`` identifies the engine and its revision. BLOCK is the engine's fixed
code, MAJOR the release of the base layers in two BCD digits, and METAL the
metal revision, which is read from tie cells and can be changed by a revision
of Metal1 and Metal2 alone. ``ID`` does not depend on any reset. Release 1.4
has base layers of its own and reads 0x0FE0_1400. HIGH_WATER with
``CLEAR[1]`` is present when MAJOR is 0x14 or more, and with MAJOR 0x12 when
METAL is 1 or more (release 1.3, 0x0FE0_1201).

3. Tile ports
=============

The ports of ``ofe_tile`` are listed in the following table. All are on
``core_clk`` and each is registered inside the tile next to its pin.

======================  ====  =====  ================================================
Port                    Dir   Width  Function
======================  ====  =====  ================================================
``core_clk``            in    1      clock, from the H-tree tap
``core_rst_n``          in    1      reset, active low, synchronous to ``core_clk``
``tile_id``             in    2      strap, tile number
``evt_valid``           in    1      local event valid
``evt_data``            in    31     local event (specification, section 3.2)
``evt_credit``          out   1      one-cycle pulse for each event taken from the
                                     input queue
``rot_pulse``           in    1      one-cycle rotation pulse
``rot_ready``           out   1      no sweep running
``flow_valid``          out   1      flow word valid
``flow_data``           out   48     flow word (specification, section 3.4)
``flow_credit``         in    1      one-cycle pulse for each word that the merge
                                     takes from its queue
``cfg_match_enable``    in    1      ``CTRL.MATCH_EN``
``cfg_min_set``         in    7      ``MATCH_LIMITS.MIN_SET``
``cfg_max_set``         in    7      ``MATCH_LIMITS.MAX_SET``
``cfg_max_distance``    in    7      ``MATCH_LIMITS.MAX_DIST``
``stat_in_valid``       in    1      statistics word from the previous hop
``stat_in_data``        in    40     (specification, section 3.6)
``stat_out_valid``      out   1      statistics word to the next hop
``stat_out_data``       out   40
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      reset bypass
``scan_in``             in    4      chain inputs
``scan_out``            out   4      chain outputs
======================  ====  =====  ================================================

A sender on ``evt_`` or ``flow_`` sends a word only while it holds a credit,
and holds 4 credits after reset. ``flow_valid`` and ``evt_valid`` are
one-cycle strobes: each cycle in which one is high carries one word.

4. Collisions
=============

Wherever two requests can meet on one register or resource, the outcome is
given in the following table.

======================================================================  ==========================================
Requests in the same cycle                                              Outcome
======================================================================  ==========================================
AXI4-Lite write and read of one register                                The read returns the value before the
                                                                        write.
AXI4-Lite write and read of ``ID``                                      The write gets SLVERR and changes nothing.
                                                                        The read returns the ``ID`` value with
                                                                        OKAY.
AXI4-Lite write address without data, or the reverse                    The write waits until both are valid.
``CLEAR[0]`` and a counter increment in its two ``core_clk`` cycles     The clear wins, and the counter reads 0
                                                                        afterwards. HIGH_WATER is unchanged.
``CLEAR[1]`` alone                                                      HIGH_WATER is cleared and the counters
                                                                        keep counting.
``CLEAR[0]`` and ``CLEAR[1]`` in one write                              Both the counters and HIGH_WATER are
                                                                        cleared.
``CLEAR[1]`` and a level of 384 or more in its two ``core_clk`` cycles  The clear wins, and HIGH_WATER reads 0 at
                                                                        the end of both. It is set again one cycle
                                                                        after the clear if the level is still 384
                                                                        or more then.
Read of ``FIFO_LEVEL`` and a write of ``CLEAR[1]``                      A read in the cycle of the write returns
                                                                        HIGH_WATER from before the clear. A read
                                                                        in the next ``axil_clk`` cycle returns 0
                                                                        in bit 31.
Read of ``FIFO_LEVEL`` and the core reset                               A read while the core domain is in reset
                                                                        returns 0. A read in the cycle in which
                                                                        the reset clears the domain returns the
                                                                        whole word from before it, and the next
                                                                        read returns 0.
Write of ``THRESHOLD`` and an update of N                               The write wins.
Write of ``CTRL``, ``MATCH_LIMITS`` while a match runs                  The tiles see the new value two
                                                                        ``core_clk`` cycles after the write. A
                                                                        match in progress may judge each scale
                                                                        with either value.
Write of ``THRESHOLD``, ``BOUNDS``, ``BAND``, ``CYCLE_LIMIT`` in use    The controller uses the value present at
                                                                        each cycle; ``BOUNDS`` and ``BAND`` act at
                                                                        the next update of N.
Counter at 0xFFFF_FFFF and an increment                                 The counter wraps to 0.
``axil_rst_n`` and an AXI4-Lite transfer                                The transfer is lost; no response is given
                                                                        for it. A write that was being taken when
                                                                        the pin fell can still load its register
                                                                        at the next ``axil_clk`` edge, and the
                                                                        reset value follows one cycle later.
Event copies for several tiles                                          All copies are written in the same cycle,
                                                                        or none.
Rotation due and an event at the FIFO output                            The event waits until N has been updated
                                                                        and goes into the next slice.
Stream words of two tiles                                               Round-robin, starting after the tile last
                                                                        served.
Tile's own statistics word and a word on ``stat_in``                    The forwarded word wins, and the own word
                                                                        waits for an idle cycle. A later rotation
                                                                        replaces an own word that is still
                                                                        waiting.
Event write and sweep clear of one word                                 The event write goes first; the sweep
                                                                        skips a flagged word.
Rotation during an event's writes                                       All writes of the event go to the macro
                                                                        that was accumulating at its first write.
Rotation during a match                                                 The match is abandoned and counted.
Event pop in the two cycles before a tile's roles change                The event goes into the new slice, and a
                                                                        match started at its pop is abandoned and
                                                                        counted. This does not occur in the
                                                                        engine, because the top decides a rotation
                                                                        only once every event credit has returned.
Event pop with the engine busy                                          The event is accumulated and not matched.
FIFO write and read in one cycle                                        Both happen; the level seen by the read
                                                                        side follows within 3 ``core_clk`` cycles.
======================================================================  ==========================================
