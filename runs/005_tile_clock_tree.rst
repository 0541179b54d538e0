.. ---------------------------------------------------------------------------
.. 005_tile_clock_tree.rst
.. The tile's clock tree and the SRAM clock pins
.. ---------------------------------------------------------------------------

=========================================
Run 005: the tile's clock tree
=========================================

The tile's tree is built from ``core_clk`` at the centre of the south edge,
with leaf clusters of 8 for the fanout limit of the library. The first trees
took a buffer distance at the root, as is usual on this kit. The tree builder
raises any distance to 40 rows (151 um), and with it the trunk from the south
pin to the north-west corner took 19 to 22 levels of buffers::

    [INFO CTS-0018]     Created 1191 clock buffers.
    [INFO CTS-0102]  Path depth 20 - 22
    [INFO CTS-0901]  Latency 2740.3 - 4055.5 ps, skew 1315.1 ps, largest slew at a register 497.1 ps

Without a distance the trunk has 6 to 8 levels. The SRAM clock pins were
first taken off the net before the tree and hung on the nearest leaf with room
for one more sink after it, so that the macros would not get a tree of their
own. Every leaf near the pins was full, so each macro ended on a leaf about
420 um away, and the register skew rose to 477 ps. Left on the net, each
SRAM clock pin gets a leaf buffer of its own, with an arrival among those of
its capture registers. The stage now keeps the pins on the net and stops if
a macro is clocked from anything other than a leaf buffer.

The trees are compared in the following table, with estimated wires at the
slow corner.

==============================  =======  =======  ===============  =======  =================
Tree                            Buffers  Levels   Insertion (ns)   Skew     Slew at registers
==============================  =======  =======  ===============  =======  =================
Root distance 160 um            1191     20 - 22  2.74 - 4.06      1315 ps  497 ps
SRAM pins moved after the tree  523      7 - 8    1.18 - 1.66      477 ps   715 ps
SRAM pins on the net            581      6 - 8    1.13 - 1.42      297 ps   248 ps
==============================  =======  =======  ===============  =======  =================

With the pins on the net the SRAMs are clocked at 0.99 ns (slow) and 0.41 ns
(fast), against 1.05 to 1.50 ns and 0.44 to 0.72 ns at the registers, by
``report_clock_latency`` with derates. ``report_clock_skew`` reads 1.08 ns,
because it pairs a register with a clock gate's clock pin, which the tree
reaches early. The skew bound of 0.30 ns (``cts_max_skew``) keeps the tree
from spending skew on data paths.
