.. ---------------------------------------------------------------------------
.. 002_first_placement.rst
.. First placement of both levels and the channel fence
.. ---------------------------------------------------------------------------

==========================================
Run 002: first placement of both levels
==========================================

The first placed tile (C = 7, working tree before the sizing decision) missed
the macro read path. One capture register landed about 800 um from its macro,
because the placer spread the channel logic into the east region, and the path
from the macro output to it missed setup by 0.60 ns. The read access alone is
6.8 ns at the slow corner, so the wire to the capture register has about
1.0 ns.

Each macro's channel module (``g_channel[k].u_channel``: capture register,
write decode and the tie cells of its pins) was then fenced into the channel
under its macro, as the floorplan of the specification places it. The read
path recovered, as the following table shows.

=================================  ========  ========
Figure                             Before    After
=================================  ========  ========
Macro read path slack (ns)         -0.60     +1.07
Tile WNS (ns)                      -0.60     +0.11
Tile TNS (ns)                      -         0
=================================  ========  ========

The worst tile path after the fence lay in the compare tree
(``g_level[2].key`` to ``g_level[4].key``, +0.11 ns). The top placed with
+0.97 ns, its worst path from the register block into the rotation controller.
Both levels had no unconstrained endpoint, and every supply pin was on its
net. Timing used ideal clocks and placement wire estimates. No clock tree,
hold repair or routing was run.
