.. ---------------------------------------------------------------------------
.. integration.rst
.. Integration datasheet of the engine for the SoC
.. ---------------------------------------------------------------------------

==========================================
Yacuiba-OFE integration datasheet
==========================================

1. Block and views
==================

``yacuiba_ofe`` is a hardened block of 3,146.40 x 2,457.00 um that holds the
whole optical-flow engine. It takes 32-bit sensor events on ``sensor_clk`` at
its west edge, sends 64-bit flow words on an AXI4-Stream output on
``core_clk`` at its east edge, and is configured over AXI4-Lite on
``axil_clk``, also at the east edge. Inside it, four copies of the hardened
tile ``ofe_tile`` stand 2 x 2 around a horizontal spine, which holds the top's
own logic and the two-clock FIFO macro. The SoC places the block as one macro.
It needs the tile's views only to time the block flat or to look inside its
layout. The functions, ports and registers are given in the specification and
the interface description.

The views are timed at the corners of the following table. The SRAM macros
have no Liberty view at -40 C, so the fast views use the kit's SRAM views at
-55 C. The kit's extraction rules are nominal, and the parasitic views of
the slow and fast corners scale their capacitance by 1.12 and 0.88.

==========  ========  =============  =================  ====================
Corner      Supply    Temperature    SRAM temperature   Parasitics
==========  ========  =============  =================  ====================
slow        1.08 V    125 C          125 C              ``slow_1p08V_125C``
typ         1.20 V    25 C           25 C               ``typ_1p20V_25C``
fast        1.32 V    -40 C          -55 C              ``fast_1p32V_m40C``
==========  ========  =============  =================  ====================

``make handoff`` collects the views of both levels under ``build/handoff/``
and lists them with their checksums in ``build/handoff/SHA256SUMS``. The
GDS comes from each level's final database, that of its fill stage, with the
Activ fill drawn in. The netlists and parasitics are those of the level's
last whole sign-off run. Each corner's Liberty view is characterised on that
run's parasitics of the same corner, which are its SPEF view, and its
library comment holds the SPEF's sha256. ``make views-check`` fails when the
record and the SPEF view differ, reads each LEF and Liberty view back, and
times it against the routed layout of the same corner.

The constraints come as one file for each mode and corner
(``LEVEL_MODE_CORNER.sdc``), which sources nothing. Their port delays count
from the clock edge and hold the clock arrival of the routed level's
reference register at that corner as numbers, which sign-off takes late with
a maximum and early with a minimum, inputs and outputs alike.
``make handoff-sdc-check`` times them on the hand-off views and the kit's
libraries alone and compares with the last whole sign-off run, every end
within 2 ps. Up to release 1.2 the outputs took the other arrival and timed
lower than sign-off by the reference register's early and late spread, up to
0.2515 ns on the release 1.2 top (run 025).

The views of the following table are built by ``make handoff``, which run
030 ran on the release 1.4.1 layouts in a clean run of ``make signoff``'s
steps; the column gives the run whose sign-off made the netlists and
parasitics. The figures
of the other sections are those of runs 017, 019, 020 and 021, as each
names.

=======================================  =======  ========  ===============================  ===========
File under ``build/handoff/``            Level    Corner    Built by                         Run
=======================================  =======  ========  ===============================  ===========
``yacuiba_ofe/yacuiba_ofe.gds``          top      all       ``make yacuiba_ofe-gds``         run 030
``yacuiba_ofe/yacuiba_ofe.lef``          top      all       ``make yacuiba_ofe-abstract``    run 030
``yacuiba_ofe/yacuiba_ofe_slow.lib``     top      slow      ``make yacuiba_ofe-abstract``    run 030
``yacuiba_ofe/yacuiba_ofe_typ.lib``      top      typ       ``make yacuiba_ofe-abstract``    run 030
``yacuiba_ofe/yacuiba_ofe_fast.lib``     top      fast      ``make yacuiba_ofe-abstract``    run 030
``yacuiba_ofe/yacuiba_ofe.v``            top      all       ``make signoff-run-top``         run 030
``yacuiba_ofe/yacuiba_ofe_slow.spef``    top      slow      ``make signoff-run-top``         run 030
``yacuiba_ofe/yacuiba_ofe_typ.spef``     top      typ       ``make signoff-run-top``         run 030
``yacuiba_ofe/yacuiba_ofe_fast.spef``    top      fast      ``make signoff-run-top``         run 030
``yacuiba_ofe/yacuiba_ofe_MODE_C.sdc``   top      each      ``make handoff``                 run 030
``ofe_tile/ofe_tile.gds``                tile     all       ``make ofe_tile-gds``            run 030
``ofe_tile/ofe_tile.lef``                tile     all       ``make ofe_tile-abstract``       run 030
``ofe_tile/ofe_tile_slow.lib``           tile     slow      ``make ofe_tile-abstract``       run 030
``ofe_tile/ofe_tile_typ.lib``            tile     typ       ``make ofe_tile-abstract``       run 030
``ofe_tile/ofe_tile_fast.lib``           tile     fast      ``make ofe_tile-abstract``       run 030
``ofe_tile/ofe_tile.v``                  tile     all       ``make signoff-run-tile``        run 030
``ofe_tile/ofe_tile_slow.spef``          tile     slow      ``make signoff-run-tile``        run 030
``ofe_tile/ofe_tile_typ.spef``           tile     typ       ``make signoff-run-tile``        run 030
``ofe_tile/ofe_tile_fast.spef``          tile     fast      ``make signoff-run-tile``        run 030
``ofe_tile/ofe_tile_MODE_C.sdc``         tile     each      ``make handoff``                 run 030
=======================================  =======  ========  ===============================  ===========

The top's GDS is complete. It holds the tiles' layouts, the kit's cell and
SRAM layouts and the top's own routing. The top's netlist instantiates
``ofe_tile`` four times and the FIFO macro once, and the tile's netlist holds
the tile with its three SRAM macros, so a gate-level simulation of the block
reads both with the kit's cell and SRAM models.

2. Outline and pins
===================

2.1 Outline
-----------

Both levels are rectangles with their origin at the south-west corner. The
outlines are given in the following table, as the sign-off of run 017
measured them. Every cell of either level stands inside its core.

=================  ====================  ============  ====================  ================
Level              Die (um)              Area (um2)    Core (um)             Core lower left
=================  ====================  ============  ====================  ================
``yacuiba_ofe``    3,146.40 x 2,457.00   7,730,705     3,085.92 x 2,396.52   (30.24, 30.24)
``ofe_tile``       1,523.04 x 1,016.82   1,548,658     1,513.44 x 1,009.26   (4.80, 3.78)
=================  ====================  ============  ====================  ================

The tiles and the FIFO macro stand in the top as the following table gives.
The spine runs across the die from y = 1,047.06 um to 1,407.42 um, and the
top's own cells stand only there. The top's rows cover y = 1,058.40 um to
1,394.82 um, which the sign-off of run 017 reports as a core of
3,085.92 x 336.42 um. Tiles 0 and 1 face the spine with their south edge
and tiles 2 and 3, turned by 180 degrees, with their north edge.

================================  =============  ==========================  ==========================
Instance                          Orientation    Lower left (um)             Upper right (um)
================================  =============  ==========================  ==========================
``u_tile0``                       R0             (30.24, 1,407.42)           (1,553.28, 2,424.24)
``u_tile1``                       R0             (1,593.12, 1,407.42)        (3,116.16, 2,424.24)
``u_tile2``                       R180           (30.24, 30.24)              (1,553.28, 1,047.06)
``u_tile3``                       R180           (1,593.12, 30.24)           (3,116.16, 1,047.06)
``u_event_fifo.u_ram.u_macro``    R0             (887.52, 1,115.10)          (1,573.01, 1,334.87)
================================  =============  ==========================  ==========================

2.2 Top pins
------------

All 246 signal pins of the top stand on Metal3 at the west and east die
edges, inside the band of the spine, at a pitch of 1.68 um. The west edge
carries the event input with its clock and reset, and the east edge the
stream output, the AXI4-Lite port and the other two clocks and resets. The
scan pins of each tile stand at the die edge nearer that tile. The pins
are given by group in the following table, with offsets along the edge from
the die's south-west corner to the pin centre. The exact order, layer and
offset of every pin is in ``flow/yacuiba_ofe/pin_order.txt``, which the
floorplan reads and the floorplan check holds the layout to.

==========================================================  =======  ===========  ======  ==============================
Group                                                       Edge     Layer        Pins    Offset along the edge (um)
==========================================================  =======  ===========  ======  ==============================
``ev_valid``, ``ev_ready``, ``ev_data``                     west     Metal3       34      1,176.84 to 1,232.28
``sensor_clk``, ``sensor_rst_n``                            west     Metal3       2       1,233.96 to 1,235.64
``scan_en``, ``test_mode``                                  west     Metal3       2       1,237.32 to 1,239.00
``scan_in``, ``scan_out`` bits 0 to 3, 8 to 11, 16 to 18    west     Metal3       22      1,240.68 to 1,275.96
``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``      east     Metal3       66      1,071.00 to 1,180.20
``core_clk``, ``core_rst_n``, ``axil_clk``, ``axil_rst_n``  east     Metal3       4       1,181.88 to 1,186.92
``s_axil_`` write, response and read channels               east     Metal3       98      1,188.60 to 1,351.56
``scan_in``, ``scan_out`` bits 4 to 7, 12 to 15, 19         east     Metal3       18      1,353.24 to 1,381.80
``VDD``                                                     west,    TopMetal2    160     80.24 to 2,420.24
                                                            east
``VSS``                                                     west,    TopMetal2    160     50.24 to 2,390.24
                                                            east
==========================================================  =======  ===========  ======  ==============================

The west edge holds 60 signal pins and the east edge 186. The event, stream
and AXI4-Lite pins follow the order of the interface description, with bit 0
of each bus at its south end, and the scan pins alternate between
``scan_in`` and ``scan_out`` bit by bit. The four address bits
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` have no load inside the
block, because addresses are byte addresses of 32-bit registers. For
``VDD`` and ``VSS`` the table counts pin shapes. Each of the two nets is one
pin with two shapes at each of its 80 strap ends, as section 5.1 describes.

2.3 Tile pins
-------------

The SoC never connects to a tile. For reference, the tile's pins in its own R0
frame are given in the following table. The port edge is south, and
``core_clk`` stands at its centre. The tile's pin order is in
``flow/ofe_tile/pin_order.txt``.

==================================================  =======  ========  ======  ============================
Group                                               Edge     Layer     Pins    Offset along the edge (um)
==================================================  =======  ========  ======  ============================
``evt_valid``, ``evt_data``, ``evt_credit``         south    Metal2    33      584.64 to 707.52
``tile_id``, ``core_rst_n``, scan and test pins     south    Metal2    13      711.36 to 757.44
``core_clk``                                        south    Metal2    1       761.28
``rot_pulse``, ``rot_ready``                        south    Metal2    2       765.12 to 768.96
``flow_valid``, ``flow_data``, ``flow_credit``      south    Metal2    50      772.80 to 960.96
``cfg_`` configuration inputs                       south    Metal2    22      964.80 to 1,045.44
``stat_in_valid``, ``stat_in_data``                 west     Metal3    41      6.30 to 107.10
``stat_out_valid``, ``stat_out_data``               east     Metal3    41      6.30 to 107.10
==================================================  =======  ========  ======  ============================

2.4 Port budgets
----------------

The top's constraints give each interface a share of its clock period outside
the block, as the following table shows. Every budget counts from the mean
arrival of the clock at the block's own registers of that clock, so it holds
for an SoC register whose clock arrives at the same time (section 3.2). An
input delay is the time from that edge to new data at the pin, and an output
delay is the time that the SoC needs from the pin to its capturing register.
The minimum of 0 ns means that the block expects input data to change no
earlier than that edge, and that the SoC's capturing register needs no hold
past it. The constraints are those of the ``func`` mode, with inputs driven by
an ``sg13g2_buf_4`` and outputs loaded with 10 fF.

===============  =============  ====================================  ============  ==================================  ==========
Interface        Clock          Inputs                                Input         Outputs                             Output
                                                                      delay (ns)                                        delay (ns)
===============  =============  ====================================  ============  ==================================  ==========
Event link       sensor_clk,    ``ev_valid``, ``ev_data``,            0 to 5.0      ``ev_ready``, ``scan_out[18]``      0 to 5.0
                 12.5 ns        ``sensor_rst_n``, ``scan_in[18]``
Stream           core_clk,      ``m_axis_tready``, ``core_rst_n``,    0 to 4.3      ``m_axis_tvalid``,                  0 to 4.3
                 8.51 ns        ``scan_in[17:0]``                                   ``m_axis_tdata``,
                                                                                    ``scan_out[17:0]``
AXI4-Lite        axil_clk,      every ``s_axil_`` input,              0 to 7.7      every ``s_axil_`` output,           0 to 7.7
                 17.02 ns       ``scan_in[19]``                                     ``scan_out[19]``
===============  =============  ====================================  ============  ==================================  ==========

``axil_rst_n`` is asynchronous. It reaches only the clear pins of the
register block's reset synchronizer, within a maximum delay of 8.51 ns from
the pin and with no hold check. ``scan_en`` and ``test_mode`` are constant in
each mode, so the block times no path from them. In the ``shift`` mode every
input and output has 10 ns each way against the 40 ns clock.

The output budgets hold for a load of 10 fF. An SoC wire that loads an output
with more should start with a buffer near the pin, or the block's views
should be timed again with the real load.

3. Clocks
=========

3.1 Requirements
----------------

The block has three clock pins, which the following table lists.

================  ==========  ==========  ============================================  ===============
Clock             Frequency   Period      Relation                                      Pin
================  ==========  ==========  ============================================  ===============
``core_clk``      117.5 MHz   8.51 ns     reference of the core domain                  east, Metal3
``axil_clk``      58.75 MHz   17.02 ns    ``core_clk`` divided by two in the SoC,       east, Metal3
                                          rising edges aligned
``sensor_clk``    80 MHz      12.5 ns     asynchronous to both others                   west, Metal3
================  ==========  ==========  ============================================  ===============

The SoC must divide ``axil_clk`` from ``core_clk`` so that every rising edge
of ``axil_clk`` coincides with a rising edge of ``core_clk``. It must deliver
the two pins within 200 ps of each other at every corner, counting the rising
edge of ``axil_clk`` against the ``core_clk`` edge that it was divided from.
The block times every path between the two clocks as a synchronous path and
adds these 200 ps to its setup and hold uncertainty, so it needs no
synchronizer there. ``sensor_clk`` may run at any frequency up to 80 MHz and
at any phase against the others. It crosses to the core domain only through the
FIFO's Gray-coded pointers and reset handshake, which enter two-stage
synchronizers. All clocks are timed with 0.25 ns of setup and 0.05 ns of hold
uncertainty and a derate of 5% on cell and wire delays. In the ``shift`` mode
every clock pin runs at 25 MHz (40 ns).

3.2 Insertion delay
-------------------

Each clock has a tree of its own inside the block. ``core_clk`` drives an
H-tree on Metal5 and TopMetal1 from its pin at the east end along the spine to
the die centre and on to the four tile clock pins. The top's registers that
face a tile take their clock from a branch of that tile's leaf, and the top's
other registers and the ``axil_clk`` tree are built to the insertion of the
tile registers. ``sensor_clk`` has a tree of its own.

The SoC's tree should bring the clock to its own registers that face the
block at the time at which the block's registers receive it, that is the
arrival at the block's clock pin plus the insertion of the following table.
A difference between the two comes out of the budgets of section 2.4 or adds
to them. The table gives the mean arrival over the top's own registers of each
clock, from the clock pin, as the whole top sign-off of run 017 measured it.

================  ==========  ==========  ==========
Clock             Slow (ns)   Typ (ns)    Fast (ns)
================  ==========  ==========  ==========
``core_clk``      2.311       1.454       0.979
``axil_clk``      2.262       1.409       0.950
``sensor_clk``    2.241       1.400       0.952
================  ==========  ==========  ==========

The clock check of the routed top in run 017 gave the figures of the
following table for ``core_clk`` and ``axil_clk``, with the tiles' own
registers counted through their views.

===============================================  ==============  ==============  ==========
Figure                                           Slow            Fast            Limit
===============================================  ==============  ==============  ==========
Earliest register, from the clock pin (ns)       2.034           0.886
Latest register, from the clock pin (ns)         2.424           1.122
Latest arrival at any register (ns)              2.513                           5.1
Skew across the hierarchy (ns)                   0.389           0.236           0.6
===============================================  ==============  ==============  ==========

3.3 Tile clock pins
-------------------

The H-tree's four taps reach the tile clock pins at the times of the
following table (run 017, mean of early and late), and each tile's tree takes
the clock from its pin to its registers in the time of the last column.

=============  ==========  ==========  ================================
Tile           Slow (ns)   Fast (ns)   Pin to registers, slow and fast
                                       (ns)
=============  ==========  ==========  ================================
``u_tile0``    0.836       0.367       1.198 to 1.577, 0.518 to 0.749
``u_tile1``    0.845       0.373       1.199 to 1.579, 0.519 to 0.749
``u_tile2``    0.838       0.368       1.199 to 1.578, 0.519 to 0.749
``u_tile3``    0.844       0.372       1.199 to 1.578, 0.519 to 0.749
=============  ==========  ==========  ================================

The taps lie within 8 ps of each other at the slow corner and within 5 ps
at the fast corner, against a limit of 80 ps.

3.4 Slack
---------

The top's sign-off times the top with the tile's Liberty views, and flat
timing times both levels' routed netlists and parasitics together at the
slow and fast corners. The worst slacks of run 017 are given in ns in the
following table. The tile's own sign-off in the same run read +0.209 ns of
setup slack at the slow corner and +0.114 ns of hold slack at the fast
corner.

=======  =======  ==========  ==========  ==========  ============  ==========
Mode     Check    Top, slow   Top, typ    Top, fast   Flat, slow    Flat, fast
=======  =======  ==========  ==========  ==========  ============  ==========
func     setup    +0.913      +2.080      +2.761      +0.728        +2.612
func     hold     +0.445      +0.235      +0.073      +0.423        +0.046
shift    setup    +8.131      +8.286      +8.375      +8.130        +8.374
shift    hold     +0.445      +0.235      +0.073      +0.423        +0.046
=======  =======  ==========  ==========  ==========  ============  ==========

4. Resets
=========

Each clock domain has its own active-low reset pin, as the following table
gives. The minimum low times hold with all three clocks running.

==================  ===========  ==========================================  ============================================  ==================
Reset               Clock        Assertion                                   Release                                       Minimum low time
==================  ===========  ==========================================  ============================================  ==================
``core_rst_n``      core_clk     through a two-stage synchronizer, on a      through the same synchronizer, on a           24 cycles
                                 ``core_clk`` edge. ``m_axis_tvalid`` is     ``core_clk`` edge. The tiles leave reset      (204 ns) or 4
                                 low from the third edge after the fall.     2 cycles after the top's core domain.         ``sensor_clk``
                                 ``m_axis_tdata`` is not cleared and keeps                                                 cycles, whichever
                                 its last word, unknown after power-up,                                                    is longer
                                 while ``m_axis_tvalid`` is low.
``sensor_rst_n``    sensor_clk   through a two-stage synchronizer, on a      through the same synchronizer, on a           16 cycles
                                 ``sensor_clk`` edge. ``ev_ready`` is low    ``sensor_clk`` edge. ``ev_ready`` rises       (200 ns)
                                 from the third edge after the fall.         once the FIFO's reset handshake has ended.
``axil_rst_n``      none         asynchronous. The AXI4-Lite ready and       through a two-stage reset synchronizer,       8 cycles
                                 valid outputs fall at once.                 on an ``axil_clk`` edge.                      (136 ns)
==================  ===========  ==========================================  ============================================  ==================

``core_rst_n`` and ``sensor_rst_n`` enter their synchronizers at the pins, so
the SoC may drive them from any clock. The budgets of section 2.4 apply when
it drives them from a register of their own clock. Each tile takes its reset
from a register of the top and registers it once more at its pin.

The resets need no order. A reset of one domain alone leaves the other
domains running, as section 2.2 of the specification describes. A core reset
keeps the configuration registers, and a register-block reset returns them to
their reset values, with which the engine continues. The two FIFO sides reset
each other through a request and acknowledge handshake, and ``ev_ready``
stays low until both sides have left it. While ``test_mode`` is 1, every reset
is held inactive.

5. Power
========

5.1 Supply pins
---------------

The block has one supply, ``VDD``, with its ground ``VSS``, at 1.20 V nominal.
Both are fed only at the ends of the top's TopMetal2 straps on the west and
east die edges, as the following table gives. Each strap is 5.0 um wide and
runs east to west across the whole die. The straps of the two nets alternate
every 30 um, so each net has one strap every 60 um.

=========  ===========  ========  ============================  ============  ==========
Net        Layer        Straps    Strap centres, y (um)         Strap ends    Pin shapes
=========  ===========  ========  ============================  ============  ==========
``VDD``    TopMetal2    40        80.24 + 60 k, k = 0 to 39     40 west,      160
                                                                40 east
``VSS``    TopMetal2    40        50.24 + 60 k, k = 0 to 39     40 west,      160
                                                                40 east
=========  ===========  ========  ============================  ============  ==========

In the DEF of the top's final layout, each net is one pin of 160 shapes on
TopMetal2, two at each strap end. One is a feed pin of 5.0 x 5.0 um, and the
other, inside it, is 2.0 um deep and 5.0 um wide. Both reach the die edge.
The layout checks of run 017 found all 160 shapes of each net at the west
and east die edges. The block expects to be fed at every strap end on both
edges. The SoC's TopMetal2 grid should continue each strap straight on across
the die edge.
The straps join the tiles' TopMetal1 supply pins and the spine's TopMetal1 and
Metal5 straps below them. The static drops of section 5.3 take ideal supplies
at all 160 pin shapes of each net. Feeding one edge alone was not analysed.

5.2 Power of the workload run
-----------------------------

The power of the block was computed by sign-off at the typical corner, with
the activity of the bench's workload run, and is given in the following table.
The activity comes from a run without cell delays, so glitch power is left
out. Each tile counts in the block's figure with the power of the tile's own
sign-off.

==========================================  ===============  ==========
Figure                                      Value            Run
==========================================  ===============  ==========
Block, four tiles included                  58.0 mW          017
Each tile                                   12.2 mW          017
Top's own logic and FIFO                    9.3 mW           017
Mean current from ``VDD`` at 1.20 V         48 mA            017
Leakage, top's own cells                    below 0.01 mW    017
Workload run length                         138.9 us         017
==========================================  ===============  ==========

5.3 Static drop
---------------

Each level's static drop was measured from its own supply pins, the top's
from its TopMetal2 pins and the tile's from its TopMetal1 pins. The layout
checks of run 017 read the figures of the following table. The drops of the
two levels add at a tile's cells, and the 3% limit is split 1.5% to each
level.

=================  ========  ========  ======  ==============================
Level              ``VDD``   ``VSS``   Limit   Sum at a tile cell
=================  ========  ========  ======  ==============================
``yacuiba_ofe``    0.170%    0.200%    1.5%
``ofe_tile``       0.060%    0.072%    1.5%
Both                                   3.0%    0.230% ``VDD``, 0.271% ``VSS``
=================  ========  ========  ======  ==============================

6. Layers
=========

The block uses the layers of the following table. Its LEF view obstructs every
layer from Metal1 to TopMetal2 over the whole die, so the SoC may route
nothing across the block and reaches it only at its pins. The tile's LEF
obstructs Metal1 to TopMetal1 over the whole tile in the same way.

=================  =====================  =====================  ===============================  ===================
Level              Signals                Clock tree             Supplies                         Pins
=================  =====================  =====================  ===============================  ===================
``yacuiba_ofe``    Metal1 to TopMetal1    Metal2 to TopMetal1    Metal1 rails, Metal5 and         Metal3 signals,
                                          with the H-tree on     TopMetal1 straps in the spine,   TopMetal2 supplies
                                          Metal5 and             TopMetal2 straps over the die
                                          TopMetal1
``ofe_tile``       Metal1 to Metal5       Metal2 to Metal5       Metal1 rails, Metal5 straps      Metal2 and Metal3
                                                                 over the SRAMs, TopMetal1        signals, TopMetal1
                                                                 straps                           supplies
=================  =====================  =====================  ===============================  ===================

The top routes no signal on TopMetal2, and the tile none above Metal5. The
layout checks of run 017 found no signal wire above these layers.

7. Keep-outs
============

The block keeps its cells clear of its own edges and of its macros, as the
following table gives.

======================================  ==============================================================
Keep-out                                Size
======================================  ==============================================================
Top, die edge to core                   30.24 um on each side. The tiles stand at the core edge.
Top, round each tile and the FIFO       10 um, where the top places no cell
Top, channel between the tile columns   39.84 um, holding wires and a TopMetal1 supply pair only
Top, over the tiles                     no cell or signal wire of the top, only its TopMetal2 straps
Tile, die edge to core                  4.80 um west and east, 3.78 um south and north
Tile, round each SRAM macro             10 um above and below, 40 um beside
Tile, under each SRAM macro             100 um channel holding the macro's capture registers, write
                                        decode and hold cells
Tile, west of the SRAM column           die margin closed to signals on Metal1 to Metal5
======================================  ==============================================================

The block needs no halo from the SoC beyond the SoC's own placement rules,
since its cells stand at least 30 um inside its edge. The SoC must, however,
keep the west and east die edges free of other TopMetal2 shapes from
y = 47.74 um to 2,422.74 um, where its own straps meet the supply pins of
section 5.1. It reaches the signal pins of section 2.2 on Metal3 within the
band of the spine.

8. Antennas
===========

The block has no antenna diode at its own pins. Its LEF view gives each pin
the antenna values of the block's side. An input pin carries the gate area of
the cells that it drives inside the block and the metal area of the block's
own wire to them, and an output pin the diffusion area of its driver. The
four unread address bits drive no gate. The SoC's router must check each wire
that it brings to an input pin against these values and put a diode
(``sg13g2_antennanp``) beside the pin where the check asks for one. A diode
beside every input pin is the simple choice, and it is what the top does at
the tile pins.

Inside the block, the top's route stage puts a diode beside each tile input
pin and beside each gate of the top that a tile output drives. The routed top
of run 017 holds 731 diodes, all of them placed there. The router's own
repair added no diode at the top. Where its routing found 114 nets over the
limit, it broke their wires with 115 jumpers, and the ECO stage's routing
added one more.

The tile's LEF view carries antenna values on its pins in the same way. Its
107 input pins carry the gate area behind them and the cumulative ratios that
the tile's side reaches, and most of them also the metal area of the tile's
own wire. Its 96 output pins carry the diffusion area of their drivers.
The top's router checks its own wires against these values. A net that
crosses a tile edge is checked whole, with the tile's wires and gates and
the top's wires and diodes together, only by the kit's antenna deck in its
strict form on the merged top GDS, which runs 016 and 017 ran.

The checks of the following table were run. The strict deck counts a diode
as protecting a gate on a layer only once the layers up to that layer join
them, where the kit's deck counts any diode on the net.

=======================================  ==============================  ==============  ==================
Check                                    Layout                          Result          Run
=======================================  ==============================  ==============  ==================
Router's antenna check, sign-off         routed tile database            0 nets over     017
                                                                         the rules
Router's antenna check, sign-off         routed top database             0 nets over     017
                                                                         the rules
Kit's antenna deck, strict form          merged top GDS, tiles and       0 items over    016, 017
                                         SRAMs included                  the ratio of
                                                                         200
=======================================  ==============================  ==============  ==================

9. Fill and density
===================

Both levels carry their own fill, and both pass the kit's density rules in
their sign-off runs. The fill stage (``8_fill``) follows the ECO stage. It
puts a decap cell in place of each eight-site fill cell that no signal wire
on Metal1 comes near, fills Metal1 to TopMetal2 with the router, and draws
Activ fill into the streamed GDS. The fill rules are derived from the kit's
rule values at run time. Metal2 to Metal5 take pieces from 5 um down to the
1 um that the kit's full rule deck allows, 0.42 um apart, so that the gaps
between the wires of the logic take fill too. The fill keeps the following
distances.

=========================================  ==========================================================
Keep-out                                   Distance
=========================================  ==========================================================
Signal wires, Metal1 to Metal3             0.42 um, the kit's minimum
Signal wires, Metal4 and Metal5            1.0 um
Clock wires, every metal                   2.0 um
Signal pins, their metal and the next      1.5 um, so that the level above reaches each pin
Supply straps and pins                     the kit's filler space, 3 um on TopMetal1 and TopMetal2
Tile edge                                  0.5 um inside the tile; the top keeps 0.5 um outside on
                                           Metal1 to Metal5 and 3 um on TopMetal1 and TopMetal2
TopMetal2 over a tile                      lanes of 11.4 um at a 30 um pitch for the top's straps
=========================================  ==========================================================

The tile fills TopMetal2 only in strips between the lanes. Its LEF names
the strips in comments ahead of the macro rather than as obstructions,
since pdngen keeps a block's whole area free of a layer that the block
obstructs. The top's TopMetal2 straps, at a 27 um offset and 30 um apart,
run in the lanes over all four tiles, and the DRC of the merged top GDS
holds them 3 um from the fill. The top's own TopMetal fill keeps 3 um off
the tiles' outlines, the kit's filler space on both TopMetals, so that it
stands at least 3.5 um from the tiles' fill. A level above this block may
route nothing over it, as section 6 gives.

The densities of the release 1.1 GDS files are those of run 020, in windows
of 800 um stepped by 400 um as the kit's rules place them. Metal2 and Metal3
fill keep only the kit's minimum space to wires, since at 1.0 um the logic
of a tile took too little fill and the top's windows over tile 3's logic
and the spine fell under 25%. The lowest windows of the top now read 27.2%
(Metal2), 27.0% (Metal3) and 25.5% (Metal5), against the kit's 25%; a level
above that adds no metal over the block keeps them. The SRAM macros
count with their own layouts in the density deck, which reads the whole GDS,
while the other rules of the kit treat them as black boxes.

The fill is not in the parasitic views, because the extraction does not read
it. Run 020 extracted both levels with every fill shape taken as a grounded
wire, which bounds the fill's effect: net capacitance rose 3.2% (tile) and
3.4% (top), setup slack fell at most 0.006 ns (tile) and 0.016 ns (top,
``func``; 0.056 ns in ``shift``), and hold slack moved at most +0.010 ns
(tile) and -0.007 ns (top). Timed flat on the same extractions, both levels
together lost at most 0.036 ns of setup in ``func`` and 0.004 ns of hold at
the fast corner.

10. Scan
========

Every flip-flop of the block is a scan flip-flop, and no chain mixes clocks.
The 20 chains come out on ``scan_in`` and ``scan_out``, bit n of one to bit n
of the other, as the following table gives. Bits 15:0 carry tile t's chain k
at bit 4 t + k. The lengths are those of the scan shift check on the routed
netlists of release 1.4 in run 029, which found every chain whole, in order
and with no inversion.

============  ============  ==================================  ===========  =============
Bits          Clock         Registers of                        Length       Pins at
============  ============  ==================================  ===========  =============
0 to 3        core_clk      ``u_tile0``, chains 0 to 3          705, 705,    west
                                                                706, 706
4 to 7        core_clk      ``u_tile1``, chains 0 to 3          705, 705,    east
                                                                706, 706
8 to 11       core_clk      ``u_tile2``, chains 0 to 3          705, 705,    west
                                                                706, 706
12 to 15      core_clk      ``u_tile3``, chains 0 to 3          705, 705,    east
                                                                706, 706
16, 17        core_clk      top                                 1,126 each   west
18            sensor_clk    top                                 85           west
19            axil_clk      top                                 173          east
============  ============  ==================================  ===========  =============

The chains hold 13,798 registers in all, and the longest has 1,126. A full
load therefore takes 1,126 shift cycles, 45.0 us at 40 ns.

The modes are set by two pins. In the ``func`` mode ``scan_en`` and
``test_mode`` are 0. In the ``shift`` mode both are 1 and every clock pin
runs at 25 MHz (40 ns). ``scan_en`` selects the scan input of every flip-flop
and enables every clock gate, so that gated registers shift too. ``test_mode``
holds all three resets inactive, including ``axil_rst_n``, which it masks
behind its synchronizer. The SRAM macros are not in any chain, and their BIST
ports are tied off. The ``shift`` mode is timed at 40 ns with 10 ns of input
and output delay at every pin. In that mode the top's sign-off of run 017
read +8.131 ns of setup slack at the slow corner and +0.073 ns of hold slack
at the fast corner, and flat timing in the same run +8.130 ns and +0.046 ns
(section 3.4). The scan shift check shifts all three clock pins from one
40 ns clock. Only the ``shift`` mode is constrained for test, so the capture
cycle and the change of ``scan_en`` between shift and capture are not timed.

11. Revision register
=====================

Software reads the revision of the block from the read-only register ``ID``
at offset 0x4C of the AXI4-Lite map (interface description, section 2).
Release 1.4.1 reads 0x0FE0_1400, as release 1.4 did. The upper half is the
block code 0x0FE0 and the next byte the release of the base layers, 0x14 for
release 1.4, both constants of the register block. The low byte is the metal
revision, which reads 0x00 in releases 1.4 and 1.4.1 and counts the
metal-only changes of function made on these base layers; the TopMetal fill
of release 1.4.1 is not one. A write to ``ID`` returns SLVERR and changes
nothing.

Each bit of the metal revision comes from a pair of tie cells, one tie-high
and one tie-low, that stand side by side beside the register block's read
multiplexer (``u_axil_regs.u_revision.g_bit[i].u_high`` and ``.u_low``).
The bit's net is joined to one of them, and the net runs on Metal1 and
Metal2 only, so that a revision changes the bit by moving that short net to
the other tie on the same two layers. The following table gives the wiring
of release 1.4, as ``make revision-report`` reads it from the routed top.

====  =====  =========================  ==============  ==============
Bit   Value  Tie joined                 Layers          Reader
====  =====  =========================  ==============  ==============
0-7   0      ``g_bit[i].u_low``         Metal1, Metal2  one input of the read multiplexer
====  =====  =========================  ==============  ==============

12. Spare cells and metal-only changes
======================================

Both levels carry clusters of spare cells on their base layers, so that a
functional fix found after the base masks are made needs new metal masks
only. A cluster holds two-input NAND and NOR gates, inverters, an AND-OR and
an OR-AND-invert gate, two two-input multiplexers, an exclusive OR, a
buffer, two delay cells and one scan flip-flop with asynchronous reset, with
its own tie cells. The gate inputs and the flop's D are tied low and its
reset high, and the outputs are open. The spare flops are scan flops on the
clock tree of the logic around them and are stitched into the scan chains
of that clock, so that a flop taken by a change keeps both. A change that
needs a register with an enable takes a spare flop and a multiplexer, since
no clock gate can join the tree in metal. A small cluster with delay cells
and a flop stands inside each macro channel of the tile, because a fix at a
macro input needs the input's hold delay close to the pin.

The following table gives the clusters of release 1.4 by level and clock.

=================  ================  =========  ===========  ============================================
Level              Clock             Clusters   Spare area   Regions, in the order of the data flow
=================  ================  =========  ===========  ============================================
``ofe_tile``       ``core_clk``      16         4,064 um2    port registers and queues (3), slice writer
                                                             (2), fetcher (4), Hamming array (4),
                                                             selector (1), statistics (2)
``ofe_tile``       ``core_clk``      9          1,404 um2    three in each macro channel fence
``yacuiba_ofe``    ``sensor_clk``    2          508 um2      event link, FIFO write side
``yacuiba_ofe``    ``core_clk``      11         2,794 um2    dispatcher (3), rotation controller (2),
                                                             merge (3), register block and counters (3)
``yacuiba_ofe``    ``axil_clk``      3          762 um2      register block (3)
=================  ================  =========  ===========  ============================================

The maps below show the clusters of each level (``make spare-pictures``).
``make spare-report`` gives the mix, the reach from every register to the
nearest spare flop of its clock and from each macro pin to its channel's
spares, and the reset-tree nets with room under the fanout limit of 8 that
each spare flop joins when a change takes it.

.. image:: images/ofe_tile_spares.png
   :width: 480
   :alt: spare clusters of the tile

.. image:: images/yacuiba_ofe_spares.png
   :width: 480
   :alt: spare clusters of the top

A metal-only change runs as its own stage (``make eco-ofe_tile`` and
``make eco-yacuiba_ofe`` on a case under ``tests/cases/eco/``). It starts
from the level's released ``8_fill`` database with every cell fixed,
resynthesises the changed RTL in the spare cells' functions with clock
gating off, maps each new gate to the nearest free spare of its function
and clock, and cuts only the metal between a used pin and its tie. It routes
only the changed nets, with every other net held as special wiring, and
splices the new wiring back. Antennas are mended by layer changes, and the
metal fill is redone only around the new wires with the clock keep-out.
The decap cells and the Activ fill are never redone, and any added, removed
or moved cell stops the stage. The sign-off command's ``[frozen]`` check
with ``keep = ["base_layers"]`` then holds the changed layout to the
release, and the routed clock check, flat timing and the fill bound are run
again. The stage and its cases are outside the build and CI. Release 1.3
was made with it, and ``make signoff`` runs that flow at commit
``944be78``.

13. Releases
============

The releases of the block are given in the following table. Each was signed
off whole at both levels by the sign-off command with the release bars. A
later release replaces an earlier one, and the views of section 1 are those
of release 1.4.1.

=======  ===========  ============  ==============================================
Release  Commit       ``ID``        Change
=======  ===========  ============  ==============================================
1.2      ``56c43dd``  0x0FE0_1200   spare cells, revision ties, denser fill
1.3      ``7fa1a48``  0x0FE0_1201   HIGH_WATER and ``CLEAR[1]``, in metal only on
                                    the release 1.2 base layers
1.4      ``8e37aa6``  0x0FE0_1400   new top base layers with two fixes of the top;
                                    its GDS breaks TM2Fil.b and is withdrawn
1.4.1    ``3206fa2``  0x0FE0_1400   release 1.4 with the top's TopMetal fill 3 um
                                    off the tiles
=======  ===========  ============  ==============================================

Release 1.4 keeps the tile of release 1.2 to the bit (``8_fill`` DEF sha256
``f41aee3e...``, the same views) and lays the top out anew from the RTL. It
keeps every function of release 1.3 and changes the top in two places. With
``N_MIN`` above ``N_MAX`` the lower bound now wins at every update of N,
where release 1.3 alternated between the two bounds. The register block's
configuration registers, load enables and strobes now take a copy of
``axil_rst_n`` that is asserted at an ``axil_clk`` edge, so that a
register-block reset reaches the engine only as a timed path, and the
AXI4-Lite outputs take a read presented as ``axil_rst_n`` rises one
``axil_clk`` cycle later than before (specification, section 2.2).
Release 1.4.1 is release 1.4 with the top's TopMetal1 and TopMetal2 fill
kept 3 um off the tiles' outlines, since in release 1.4's GDS the top's and
the tiles' TopMetal2 fill stood 2.5 um apart along the east edges of the
two bottom tiles, under the kit's filler space of 3 um (TM2Fil.b). No
layer below TopMetal1 and no function changes, so ``ID`` reads as in
release 1.4, whose GDS is withdrawn. Software can tell the other releases
apart by ``ID``. HIGH_WATER and ``CLEAR[1]``
are present when MAJOR is 0x14 or more, and with MAJOR 0x12 when METAL is 1
or more.

Software that sets the slice threshold reads ``FIFO_LEVEL`` at the end of
each interval. Bit 31 set means that the FIFO macro held 384 events or more at
some time since the last clear, and a write of 0x2 to ``CLEAR`` re-arms the flag
without clearing the status counters.

14. Open items
==============

The following items are open for the integration.

* The fill is not in the parasitic views, and its effect is bounded by
  run 024's extraction with grounded fill, at each level and flat (setup at
  most 0.116 ns flat in ``func``), not timed at sign-off.
* The tile's LEF names its TopMetal2 fill strips in comments, not as
  obstructions (section 9).
* The SRAM macros were checked as black boxes in DRC and LVS.
* At the top, sign-off's DRC reads each tile as a black box with its drawn
  metal and without its fill, so the filler space between the top's fill
  and the tiles' is judged by the project's fill seam check alone
  (section 9; run 030). The top's fill stage may draw fill up to 0.5 um
  from the top's outline on every layer (in release 1.4.1 its TopMetal
  fill stops 2.0 um off it), so the fill of a level above keeps at least
  2.5 um off that outline on TopMetal1 and TopMetal2 to hold the kit's
  3 um filler space there.
* The top's hold cells take 9.4% of its cell area (9.5% without the spare
  cells) against the limit of 10%, and flat hold at the fast corner is met
  with little room.
* A metal-only change can use only the spare cells of section 12, and a
  register far from a cluster costs up to 684 um of wire at the top
  (``core_clk``) and 858 um (``axil_clk``).
* The register block's clocked reset is one register after the
  synchronizer's second stage. As ``axil_rst_n`` falls it samples an
  asynchronous change, so it can resolve late in that one cycle, as a
  synchronizer's first stage does; the configuration stays in reset for at
  least seven more edges. No failure rate is computed for it.
* Some branches stay unreached by the bench: 6 of the block's 405, 2 of
  them in the tile (run 017). Run 010 lists them.
