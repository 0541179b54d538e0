.. ---------------------------------------------------------------------------
.. 011_top_signoff.rst
.. Top hold margin, whole top sign-off and flat timing
.. ---------------------------------------------------------------------------

==============================================
Run 011: top hold margin and sign-off
==============================================

The first whole sign-off of the routed top passed every check but the
record, with 34 ps of hold at the fast corner. Flat timing (run 009) then
missed hold on ``m_axis_tdata[5]`` by 11 ps, because the port budgets count
from the mean clock arrival, which in the flat design includes the tiles'
registers and lies 128 ps later at the fast corner. The top's hold repair
left only 34 ps against its own reference, so any later reference took the
path below zero.

The top's hold margin in its clock-tree and routing stages was raised from
0.10 to 0.20 ns, as the tile already uses after its tree, and the top was
rebuilt from its floorplan with the same tile views and GDS. The results are
given in the following table.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Top setup slack, sign-off (ns)     +0.938      +0.929
Top hold slack, sign-off (ns)      +0.034      +0.115
Hold cells, top (% of cell area)   1.8         8.7
Flat hold, fast, ``func`` (ns)     -0.011      +0.095
Flat setup, slow, ``func`` (ns)    +0.551      +0.551
Top sign-off verdict               FAIL        PASS
                                   (record)
=================================  ==========  ==========

The whole top sign-off then ended::

    figures: ... setup_slack_ns=0.92857 hold_slack_ns=0.11471 ... power_mw=58.854 ...
    SIGNOFF PASS yacuiba_ofe: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing passed in both modes at both corners (setup +0.551 ns slow,
hold +0.095 ns fast in ``func``). The clock check on the routed top read a
tap spread of 3 ps, insertion of 2.264 ns to any flop, skew across the
hierarchy of 0.368 ns (slow) and 0.143 ns (fast), and hold cells at 8.7% of
the top's cell area, all within their limits. The layout checks read static
drops of 0.170% (VDD) and 0.166% (VSS) at the top and 0.063% and 0.073% in
the tile, against 1.5% for each level.

The higher margin costs hold cells: 8.7% of the top's cell area sits close
to the 10% target. The kit's DRC deck ran inside the sign-off run without the
density rules, and the SRAMs were checked as black boxes.
