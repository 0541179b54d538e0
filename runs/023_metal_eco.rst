.. ---------------------------------------------------------------------------
.. 023_metal_eco.rst
.. Metal-only ECO stage tried on both levels
.. ---------------------------------------------------------------------------

==================================================
Run 023: metal-only ECO on both levels
==================================================

The stage for metal-only changes (``flow/scripts/eco_metal.tcl`` with
``flow/eco_patch.py``, ``flow/eco_def.py`` and ``flow/eco_gds.py``) was tried
once on each level of release 1.2 with a small change kept under
``tests/cases/eco/``, by ``make eco-ofe_tile`` and ``make eco-yacuiba_ofe``
into ``build/eco/``. Nothing of it is released, and ``rtl/`` is untouched.
The start databases were those of run 022 (``b94f307``, ``THREADS=6``).
The release run rebuilt the tile to the bit. The released top differs from
that top by the antenna bridges of ``92427e5`` on 26 nets, so the top's
trial was repeated on the released top with the stage of ``f6513ac``; it took
the same spares, changed 22 nets and no wire of any other net, and passed
``[frozen]``, ``equiv`` and the routed clock check (tap spread 4 ps, skew
across the hierarchy 0.481 ns slow and 0.386 ns fast). The figures below are
of the first top, where not said otherwise.

Cases
=====

In the tile, the abandon flag of the statistics unit, a bit of the own word
behind a clock gate, moves into a register of its own that also loads on
``abandoned``. At the top, bit 31 of the read data flags a read of an
unmapped address, a register behind the register block's read path, and
the metal revision goes from 0 to 1: ``metal_revision[0]`` moves from its
tie-low to its tie-high. Each case's patch was resynthesised with clock
gating off in the spare cells' functions.

Cells used and nets routed
==========================

===============  ==================================================  ============  =================
Level            Spares used                                         Nets routed   Other nets' wires
===============  ==================================================  ============  =================
``ofe_tile``     ``stats0``: flop (the new register), mux2 (its      10, 4 more    0 changed
                 enable), inv, two nor2; all on ``core_clk``         only cut
``yacuiba_ofe``  two nand2 and a nor2 of ``regs_axil1``, ao21 of     19, 4 more    0 changed
                 ``regs_axil0`` (``axil_clk``), ao21 of ``merge0``   only cut
                 and ``regs_core1`` (``core_clk``); the revision
                 bit's net moved to its tie-high on Metal1 and
                 Metal2
===============  ==================================================  ============  =================

Every cell of the start kept its name, master, place and orientation, the
release's Activ fill was copied unchanged (``0 shapes differ``), and no
antenna was left. The fill was cleared beside the new wires and refilled
there: 64 shapes removed and 38 added in the tile, 186 removed and 61
added at the top. ``make revision-report`` on the changed top read bit 0
on ``g_bit[0].u_high``, on Metal1 and Metal2.

Checks after the stage
======================

The sign-off configurations of the cases hold the changed layouts to the
release with ``[frozen]`` and ``keep = ["base_layers"]``, and prove them
equal to the changed RTL::

    ofe_tile     PASS  equiv   6 of 6 items passed    PASS  frozen  1 of 1 items passed
    yacuiba_ofe  PASS  equiv   6 of 6 items passed    PASS  frozen  1 of 1 items passed

``--only slack,electrical`` passed on both changed layouts: the tile read
+0.268 ns of setup and +0.112 ns of hold and the top +0.801 and +0.107 ns,
as their releases do. At the top the routed
clock check passed (tap spread 16 ps slow, skew across the hierarchy
0.494 ns slow and 0.297 ns fast, hold cells 9.58% and 9.72%). The worst
slacks, in ns, on the stage's own extraction (technology LEF vias, the
sign-off capacitance scale), and through the spares alone:

===============  ==============  =========  ========  ==============
Level            Corner, check   Release    Changed   Through spares
===============  ==============  =========  ========  ==============
``ofe_tile``     slow setup      +0.076     +0.076    +2.639
``ofe_tile``     fast hold       +0.096     +0.096    +0.210
``yacuiba_ofe``  slow setup      +0.673     +0.673    +3.591
``yacuiba_ofe``  fast hold       +0.122     +0.122    +0.126
===============  ==============  =========  ========  ==============

The fill bound on the changed layouts (fill taken as ground) moved setup
by at most -0.074 ns (top, ``shift``) and hold by at most -0.005 ns.
Flat timing passed with each changed level beside the other's release:
the changed tile with the release top read +0.733 ns of setup (slow) and
+0.102 ns of hold (fast), and the changed top with the release tile +0.756
and +0.121 ns.

Faults found
============

The first runs at the top found four faults of the stage, which were
fixed in ``f6513ac``. The fill was cleared beside new wires only on Metal1,
at TopMetal2's spacing, because the spacings were read with one regular
expression that matched one pair. One Metal1 spacing violation was left
next to a spare's output pin that the router could not reach without moving
a held net; the stage now leaves out the spares named near a violation and
routes the patch again (the second try routed clean). The patch tapped two
release nets that already had 8 loads, which ``--only slack,electrical``
failed (``rebuffer2246/X 9 (at most 8)``); release nets at the fanout limit
are no longer tapped. The final routing check's report was not read; the
stage now stops on it, and did so on a planted short.

Not run
=======

DRC with density, LVS and the antenna deck were not run on the changed
layouts, so their density windows after the refill are not measured (the
top lost 36 Metal5 fill shapes beside the new wires and took none back).
The fanout limit of the patch repeats the library's limit of 8. The top's
revision tie that no bit uses keeps an open net in the changed DEF.
