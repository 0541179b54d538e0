.. ---------------------------------------------------------------------------
.. 009_flat_timing.rst
.. First flat timing of the top with its routed tiles
.. ---------------------------------------------------------------------------

=============================================
Run 009: flat timing across both levels
=============================================

The top's sign-off times each tile by its Liberty view and leaves out the
paths inside it, and the tile's sign-off counts its ports against budgets.
``make flat-timing`` times both levels as one design instead. The top's
routed netlist is linked with the tile's routed netlist as the module of
``u_tile0`` to ``u_tile3``, the top's parasitics are read at the top and the
tile's under each instance path, and the top's constraints of each mode are
read on the result. Their port budgets count from the mean clock arrival,
which in the flat design takes in the tiles' registers too. Each mode and
corner has a session of its own, because with several corners loaded the
latency of the generated ``axil_clk`` mixes them. The script fails on a file
that it can't read, a loaded net without parasitics or a negative slack.

Both levels came from their whole sign-off runs on the working tree: the
tile of run 008 (SIGNOFF PASS) and the top routed on that tile's views,
whose run passed every check but the record. Each run wrote its final
netlist and its parasitics at each corner. Every loaded net of the flat
design carried parasitics. The only drivers without them are those of nets
without loads, the four unread address bits and the FIFO's write-port
outputs.

======  ======  =========  =========  ========  ========  =================
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Failing endpoints
======  ======  =========  =========  ========  ========  =================
func    slow    +0.551     0          +0.188    0         0
func    fast    +2.798     0          -0.011    -0.011    1 (hold)
shift   slow    +8.045     0          +0.188    0         0
shift   fast    +8.346     0          -0.011    -0.011    1 (hold)
======  ======  =========  =========  ========  ========  =================

Slacks are in ns. The worst setup path, +0.551 ns, lies inside ``u_tile2``
in the compare tree. The tile's own sign-off reads +0.163 ns on the output
``flow_data[24]`` against its 6.0 ns budget, while in the flat design no
tile output has less than +4.432 ns to the merge registers. Every path
across the tile boundary has room, as the following table shows. The first
hop of the statistics chain has no path, since the top drives the chain's
head idle.

==================================  =====================  ====================
Path (``func``)                     Setup, slow (ns)       Hold, fast (ns)
==================================  =====================  ====================
Top register to tile register       +3.841                 +0.545
Tile register to top register       +4.432                 +0.686
``u_tile0`` to ``u_tile1``          +4.221                 +1.053
``u_tile1`` to ``u_tile3``          +3.855                 +1.156
``u_tile3`` to ``u_tile2``          +4.184                 +1.051
``u_tile2`` to top                  +4.564                 +0.779
==================================  =====================  ====================

The run failed on one endpoint, the stream output ``m_axis_tdata[5]``, by
11 ps of hold at the fast corner in both modes::

    hold      -0.011     -0.011   1
    whole design    min    -0.011  u_merge.m_axis_tdata[5]$_DFF_P_/Q -> m_axis_tdata[5]

The path lies within the top, whose own sign-off passes it with a hold
slack of at least +0.034 ns. The difference is the reference of the port
budget. The output delay counts from the mean clock arrival, which the
top's run takes over its own registers (0.902 ns at the fast corner) and
the flat run over the tiles' registers as well, whose reference register
sees the clock at 1.030 ns. The later reference leaves the output's
minimum delay 0.128 ns less room. Whether the stream budget is to count
from the top's registers or from all of the engine's is to be settled in
the constraints. Until then the flat run fails on it.

An earlier top layout of the working tree, taken through sign-off's
parasitics check alone, failed in ``shift`` instead. Ten first stages of
the FIFO's read-side synchronizer missed hold by up to 38 ps at the fast
corner, since the shift constraints have no exception between
``sensor_clk`` and ``core_clk``. The layout of the top's whole run meets
those paths at both corners.
