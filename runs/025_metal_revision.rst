.. ---------------------------------------------------------------------------
.. 025_metal_revision.rst
.. Run 025: metal revision 1 on the release 1.2 base
.. ---------------------------------------------------------------------------

=====================================================
Run 025: metal revision 1 on the release 1.2 base
=====================================================

Release 1.3 carries one functional change of the top, the HIGH_WATER flag
with its clear bit ``CLEAR[1]``, in metal only on the base layers of
release 1.2, with metal revision 1 in ``ID``. This run rebuilt the base,
made the change with the metal-only stage of run 023 and mended the stage
where the change showed faults. The runs were made in the working checkout
from ``99e0cf7`` to ``784af14``.

Base rebuild
============

``flow/base.sh`` took release 1.2 from the history with ``git archive
56c43dd`` and ran its own ``make signoff`` steps for the tile, the tile's
extraction and the top at 6 threads. Both DEF files equal the release's:

.. code-block:: text

   pass  ofe_tile/8_fill.def  f41aee3e4a9b03c7dab4a1e0eed9d393cbb1480680c1e87075ed3af96f95a5d1
   pass  yacuiba_ofe/8_fill.def  2df271cb4d654d96bf9903a10df1a9e13c18b1384e841d05ff10ea246f710411
   Base check passed: build/base/1.2/src/build holds the release of 56c43ddfc4e1f9deac7e6295a695a3ff6caec98d

The rebuild took 16 to 18 minutes. ``make base-check-fails`` saw the check
stop on a sum with its last digit changed and on a commit that is not in
the history:

.. code-block:: text

   FAIL  ofe_tile/8_fill.def  f41aee3e...f95a5d1, release f41aee3e...f95a5d0
   Base check FAILED: the rebuilt base differs from the release
   Base check FAILED: release commit 0000000000000000000000000000000000000000 is not in this repository's history

A first attempt built the top with ``make ofe_tile-fill yacuiba_ofe-fill``,
which times the top against views of the placed tile, since the routed tile
did not exist when make read the makefiles. It was stopped before the top
was built. Release 1.2's own ``make signoff`` builds the routed tile, extracts
it and only then builds the top, which ``flow/base.sh`` now does.

Faults of the stage, and their fixes
====================================

The following table gives the attempts in order. Each used the same base
and the RTL of ``rtl/``.

====  ==============================================  ==============================================  ==================================
Try   Seen                                            Cause                                           Fix
====  ==============================================  ==============================================  ==================================
1     The flag took ``spare_dispatch0_flop0``, the    A new register had no place to aim for (MR-5)   The stage aims a new register at
      first ``core_clk`` flop of the list, 1,100 um                                                   the centre of the registers of its
      from the read multiplexer                                                                       data cone and loads
2     The strobe's cone used the event port           A care mask of two random vectors out of        16,384 vectors, a quarter at 1 in
      ``ev_data[0]`` for ``wdata[1]``                 1,024 for an AND of a six-bit decode and        8 and a quarter at 7 in 8, and no
                                                      three strobes                                   match on fewer than 64
3     ``equiv`` failed: ``u_status_counters.          The OR-AND gate's reset input took a release    No release net is taken for a
      high_water`` has no partner, and the read       net equal to the core reset on every vector,    wanted one that depends on any
      data bit 31 differs                             the reset ANDed with a term of some 40          register or port outside the
                                                      dispatcher and rotation-controller bits that    wanted net's support; test_mode is
                                                      is 0 on about one vector in 3,000               no longer held
4     The strobe's and the read data's gates came     The gate search ignored clocks                  Gates come from clusters of the
      from ``core_clk`` clusters                                                                      register's own clock
5     Three AO-21 spares were unreachable in two      The metal fill was held in the scratch route    The route leaves the fill out, and
      tries; the third took one 600 um away, and      session and blocked the pin access ("pins or    the finish step redoes it about
      ``u_event_fifo.level[8]`` then drove            wires hemmed in by obstructions", under a       the new wires as before
      311.7 fF against the limit of 300 fF            ``sg13g2_a21o_1``)
====  ==============================================  ==============================================  ==================================

The random vectors of try 3 matched the reset on all 16,384 of them, also
with the bias of try 2: ``_05066_``, a NOR of three NAND terms of the
dispatcher's credits and the rotation controller's ready flags, was 0 on
every vector. The support test does not depend on the vectors.

The change
==========

Try 6, at ``784af14``, routed at the first attempt. The patch record:

.. code-block:: text

   Spare gates
     spare_regs_axil0_ao210       ao21   regs_axil0   X = ((A1*A2)+B1)    data of u_axil_regs.s_axil_rdata[31]
     spare_regs_core0_ao210       ao21   regs_core0   X = ((A1*A2)+B1)    cone of u_status_counters.high_water
     spare_regs_core0_oai210      oai21  regs_core0   Y = !((A1+A2)*B1)   cone of u_status_counters.high_water
     spare_regs_core1_nor21       nor2   regs_core1   Y = !(A+B)          cone of u_status_counters.high_water
     spare_regs_axil2_inv1        inv    regs_axil2   Y = !(A)            cone of u_axil_regs.clear_high_water
     spare_regs_axil2_nand20      nand2  regs_axil2   Y = !(A*B)          cone of u_axil_regs.clear_high_water
     spare_regs_axil2_nor20       nor2   regs_axil2   Y = !(A+B)          cone of u_axil_regs.clear_high_water
   Spare flops
     spare_regs_core0_flop0       flop   regs_core0   u_status_counters.high_water, 151 um from its aim
     spare_regs_axil2_flop0       flop   regs_axil2   u_axil_regs.clear_high_water, 171 um from its aim
   Notes
     net u_axil_regs.metal_revision[0] moves from ...g_bit[0].u_low/L_LO to ...g_bit[0].u_high/L_HI
     u_axil_regs.s_axil_rdata[31] takes its new data from one AND-OR gate of spare_regs_core0_flop_q and _00912_
   Edits  28 pin connections, 7 new nets

The stage reported each routed net before detailed routing (length of the
global route by layer, and the antenna ratio that the longest layer's
length would give against the net's gate area):

.. code-block:: text

   Net                              HPWL um Route um  Layers (um)                                   Antenna ratio
   eco_net0                           460.9    583.2  Metal1 14, Metal2 36, Metal3 202, Metal4 151, Metal5 180  178.2
   eco_net2                           184.6    309.6  Metal1 14, Metal2 14, Metal3 58, Metal4 79, Metal5 144    119.1
   eco_net3                           189.1    266.4  Metal1 14, Metal2 14, Metal3 180, Metal4 58               159.2
   net2535                            284.6    410.4  Metal1 14, Metal2 36, Metal3 36, Metal4 151, Metal5 173   162.1
   u_axil_regs.metal_revision[0]      115.3    381.6  Metal1 187, Metal2 194                                    160.8

The picture below (``make eco-picture``) shows the routed nets of the change
over the register block, with the clusters whose spares it took named.

.. image:: ../doc/images/yacuiba_ofe_metal_revision.png
   :width: 640
   :alt: changed nets and taken spares of metal revision 1

Release nets that gain a branch keep their wires and have no global route
of their own (``no guides`` in the record). ``eco_net0`` is the read data's
new bit 31, from the AND-OR gate of ``regs_axil0`` to ``s_axil_rdata[31]``.
The router's antenna check found no violation after the route, and the
stage's splice kept every cell:

.. code-block:: text

   ECO antennas  0 after the first route
   ECO fill  373 shapes removed beside new wires, 120 added, 0 new ones dropped at keep-outs
   ECO cells  every cell of the start has its name, cell, place and orientation

On that layout, sign-off with ``--only frozen,equiv,slack,electrical,antenna``
passed every item: ``frozen`` (``base_layers``, 0 changes), ``equiv`` (6 of
6), setup +0.801 ns at the slow corner and hold +0.107 ns at the fast
corner in ``func``, as in release 1.2. The check's figure ``cells_removed``
reads 1, although the start and final netlists that it wrote hold the same
95,329 instances; run 027 gives the cell it counts.

These figures are those of the working checkout at 4 threads. The stage
runs at 6 threads from ``d04fe01`` on, whatever the command line gives, and
the release run (run 026) gives the released figures.

Mask layers
===========

``make gds-layers`` compared the top GDS of try 6 with that of release 1.2
layer by layer, counting shapes in each cell with the placed via cells
written out:

.. code-block:: text

   Activ.drawing            1/0   base        594       594        0        0  same
   Activ.filler             1/22  base      11114     11114        0        0  same
   GatPoly.drawing          5/0   base        509       509        0        0  same
   Cont.drawing             6/0   base       4355      4355        0        0  same
   Metal1.drawing           8/0   metal    166399    166392       59       52  changed
   Metal2.drawing          10/0   metal    403733    403768      122      157  changed
   Metal3.drawing          30/0   metal    228407    228570       36      199  changed
   Metal5.drawing          67/0   metal     47525     47634        0      109  changed
   TopMetal1.drawing      126/0   metal     12621     12682        0       61  changed
   TopMetal2.drawing      134/0   metal      3883      3883        0        0  same
   Placed cells with base layers changed: 0
   GDS comparison passed: the base layers and the placed cells are the same

Without the fill in the route, the router used TopMetal1 for some of the
new wires, so TopVia1, TopMetal1 and its fill change too. ``make
gds-layers-fails`` sees the comparison fail on a planted GatPoly box. A first
version counted placed via cells as changed cells and failed the change; via
cells, which hold no base layer, are now written out on their layers.

Checks on the changed top
=========================

On the DEF of try 6 (sha256 ``ea8367c7...``), which the stage gave again at
6 threads in the working checkout and in the release run, the following
passed in the working checkout: a whole sign-off run's DRC with density,
LVS, equiv, crossings, routing and frozen (its design check failed on the
bench's 13th run, see below, and the run was stopped after DRC), the spare
report (9 used, 231 left, hold cells 9.58% and 9.72%), the revision report
(``Metal revision of the ties: 0x01``, bit 0 on ``g_bit[0].u_high`` on
Metal1 and Metal2), the scan shift of all 20 chains (``SCAN PASS 20 chains``,
the floorplan check finding 2,503 of 2,503 scan registers stitched, the two
taken spare flops among them) and the density report (lowest 800 um
windows of the top: Metal2 33.4%, Metal3 32.5%, Metal4 41.6%, Metal5
30.5%).

The routed clock check passed its limits but read other figures than on
the release 1.2 top, with no clock wire changed:

=========================  ============  ============
Figure                     Release 1.2   Release 1.3
=========================  ============  ============
Tap spread, slow and fast  1 ps          4 ps
Insertion, slow            2.660 ns      2.984 ns
Skew, slow                 0.478 ns      0.481 ns
Skew, fast                 0.286 ns      0.386 ns
=========================  ============  ============

Neither database has an ``8_fill.spef``, so the check estimates from
placement at both. The tap arrival at ``u_tile0`` is 0.804 ns on the release
database and 1.026 ns on the changed one. The changed database lacked the
release's layer resistances (Metal1 0.135 against 1.367 in the database's
units); a finish step that sourced the stage resistances gave them back but
the same 2.984 ns, and was not kept. Both hold the same 1,195 clock nets and
9 with non-default rules. The cause was found in run 027: the check
estimated from placement, and those estimates depend on what the database
holds besides its wires. Extracted from the wires, both tops read the same
figures.

Hand-off constraints
====================

Release 1.2's clean run failed ``handoff-sdc-check`` on the top at the slow
corner, outputs 0.2515 ns (setup, ``func``), 0.2510 ns (setup, ``shift``)
and 0.2500 ns (hold) lower than sign-off against an allowance of 0.250 ns.
The check's comment put the difference down to the clock path that an
output's register shares with the reference register. That is not its
cause. On the tile, ``flow_data[20]`` times in sign-off's report against the
reference register's clock path at its late arrival:

.. code-block:: text

   10.2140 ^ u_match_engine.u_fetcher.g_window_row[4].row_q[9]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   -0.2500    9.9640   clock uncertainty
    0.0000    9.9640   clock reconvergence pessimism
   -6.0000    3.9640   output external delay
              0.2681   slack (MET)

while the hand-off file counted an output's maximum from the reference
register's early arrival and its minimum from the late one. The difference
is the early and late spread of the reference register's whole clock path,
10% of its insertion delay with the 5% derates: 0.163 ns on the tile (early
1.541 ns, late 1.704 ns at the slow corner) and about 0.25 ns on the top,
whose reference register lies about 2.5 ns down the tree. It therefore grew
with the top tree's insertion delay, from 0.232 ns in release 1.0 and
0.243 ns before release 1.1 (runs 019 and 020) to 0.2515 ns, and none of the
three suspected changes (spare flops on the top tree, the evened tile tree,
the output registers' leaves) acts on it other than through that delay;
which of them moved the top's mean arrival was not separated.

Naming sign-off's reference pins in the hand-off file instead of numbers
was tried first (``a9b9a6c``) and gave the tile's outputs the same 0.126 ns
shortfall at the slow corner in the check's session. The hand-off file now
takes the late arrival with an output's maximum and the early one with its
minimum (``flow/handoff_sdc.tcl``), and the check holds outputs to
sign-off within 2 ps like every other end. On the tile of this run:

.. code-block:: text

   pass  setup outputs          hand-off    0.2685  sign-off    0.2681  difference  +0.0004 ns
   pass  hold outputs           hand-off    0.9276  sign-off    0.9274  difference  +0.0002 ns
   pass  setup outputs          hand-off    1.4413  sign-off    1.4415  difference  -0.0002 ns   (fast)
   pass  hold outputs           hand-off    0.1488  sign-off    0.1486  difference  +0.0002 ns   (fast)

``make handoff-sdc-check-fails`` fails the sign-off form, a copy with 0.20 ns
more hold uncertainty and a copy whose output maxima are 10 ps larger
(``FAIL  setup outputs  hand-off 0.2585  sign-off 0.2681  difference
-0.0096 ns``).

Bench runs
==========

The top's whole sign-off run in the working checkout failed ``design``
(``bench/runs: 13 runs (at most 12)``) with the new bench run
``high_water`` as a run of its own. The high-water cases now run within
the ``axil`` run, which passes (``BENCH PASS``, 3.0 s), and ``+test=high_water``
stays for the 13 hand mutants, all of which the bench kills.

Pictures
========

``doc/images/yacuiba_ofe_routed.png`` shows the release 1.3 top (DEF
``ea8367c7...``), drawn by ``flow/scripts/picture.tcl`` with the command of
``make pictures``, run directly so that make did not read the stage stamps;
``doc/images/yacuiba_ofe_metal_revision.png`` is made by ``make eco-picture``.

Not run here
============

The whole sign-off runs of the change, the tile trial's whole run, the
project's scripts on the released layouts and the hand-off views are those
of the release run, run 026.
