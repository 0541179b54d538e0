.. ---------------------------------------------------------------------------
.. 017_release_signoff.rst
.. Release bars on the closed layouts of both levels
.. ---------------------------------------------------------------------------

=================================================
Run 017: release bars on the closed layouts
=================================================

The layouts of runs 013 to 016 were held to the release bars, under which
nothing may stay open. The first run with ``signoff run --release`` on the
tile, on the layout of commit ``adfbead``, failed two checks::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 273.05 ps (at most 150), g_channel[0].u_channel.capture_data[0]$_DFF_P_/CLK; 22 of 2797 pins over
    FAIL  record       11 of 17 items passed
    SIGNOFF FAIL ofe_tile (not signed off): 28 passed; failed: clocks, record

The clock slew came from the tree builder, which had put the leaf buffers of
channel registers outside the channel fences, up to 660 um from the
registers they drive. Each leaf that clocks only one channel's cells now
moves to their centre and joins the fence (``flow/scripts/cts.tcl``), and
cells that the tools put inside a channel join its fence. The leaves of the
new placement left one gcell edge over capacity 39 um east of the column,
and the east keep-out went from 30 um to 40 um. The ECO stage then repaired
the routed tile's setup, which the extraction read at -0.03 ns, with 26
cells added and 48 resized. A quick run of the clock, slack, electrical and
routing checks then passed, with 70 ps of clock slew.

The record check compares with ``runs/signoff.csv``, which still held the
figures of run 012, and the sign-off command refuses to record in a release
run. Each level was therefore run whole once more with ``--record``, on the
layouts of commit ``92bfb36``, and the file was committed (``e48d9f6``)::

    SIGNOFF PASS ofe_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yacuiba_ofe: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's scripts passed on the same layouts: the floorplan checks of
the placed and routed layouts of both levels, the routed clock check and its
failing limits, scan shift and four-state reset checks of both levels and
their failing inputs, the layout checks and their failing layouts (the
channel moved back to 40.32 um among them), flat timing in both modes at
both corners, and the strict antenna deck on the merged top GDS (0 items
over 200, 8 minutes 44 seconds). The release run of ``make signoff`` from a
clean checkout is run 018.

==============================================  ====================  ====================
Figure                                          Run 012               Run 017
==============================================  ====================  ====================
Tile setup WNS, slow (ns)                       +0.163                +0.209
Tile hold WNS, fast (ns)                        +0.097                +0.114
Tile clock slew, typ (ps)                       -                     70
Tile cell area without macros (um2)             358,662               344,319
Tile utilization                                51.4%                 52.0%
Tile die area (um2)                             1,594,470             1,548,658
Tile power, ``workload`` (mW)                   12.46                 12.19
Tile static drop, VDD and VSS                   0.063%, 0.073%        0.060%, 0.072%
Top setup WNS, slow (ns)                        +0.929                +0.913
Top hold WNS, fast (ns)                         +0.115                +0.073
Top die area (um2)                              7,936,880             7,730,705
Top power, ``workload``, four tiles (mW)        58.85                 58.01
Top static drop, VDD and VSS                    0.170%, 0.166%        0.170%, 0.200%
Channel between tiles (um)                      40.32                 39.84
Flat timing, func, setup slow / hold fast (ns)  +0.551 / +0.095       +0.728 / +0.046
Flat timing, shift, setup slow / hold fast      -                     +8.130 / +0.046
Tap spread, slow / fast (ps)                    3 / 3                 8 / 5
Insertion to any flop, slow (ns)                2.264                 2.513
Skew across the hierarchy, slow / fast (ns)     0.368 / 0.143         0.389 / 0.236
Top hold cells, share of cell area              8.7%                  9.4%
Strict antenna deck, items over 200             not run               0
==============================================  ====================  ====================

The top's hold cells take 9.4% of its cell area, against the limit of 10%,
and flat hold at the fast corner keeps 46 ps. Both are met with less room
than before.
