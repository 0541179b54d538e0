.. ---------------------------------------------------------------------------
.. 001_first_synthesis.rst
.. First synthesis of both levels and the sizing decision
.. ---------------------------------------------------------------------------

===========================================
Run 001: first synthesis and sizing
===========================================

The tile was synthesized at each allowed value of ``CANDIDATE_COLUMNS`` with
the slow library and wire loads from the technology LEF, and the top with the
tile as a black box. The RTL was that of the first complete tile and top, in
the working tree on top of ``277e5c3``. The counts are given in the following
table.

===  ======  =====  ================  ====================
C    Cells   Flops  Logic area (um2)  Estimated slack (ns)
===  ======  =====  ================  ====================
4    15,110  2,863  251,540           +0.06
5    16,571  3,100  273,824           +0.02
6    17,326  3,177  285,343           +0.01
7    18,247  3,254  295,560           +0.05
===  ======  =====  ================  ====================

The synthesis log shows the tightest paths (tools/logs/candidate_columns.log)::

    C = 4: the latest path runs from u_slice_roles.rotate to u_match_engine.u_fetcher.older_row[4]
    C = 7: the latest path runs from u_match_engine.u_fetcher.tag[2][1] to u_match_engine.u_fetcher.older_aligned[54]

The specification plans 15,000 cells per tile, and C = 4 comes nearest (0.7% over),
so C is set to 4. The fetcher, the writer with its 465 word flags and the
compare tree don't shrink with C, and each column costs about 560 cells. The
top's own logic came to 7,413 cells, 3,600 below the planned 11,000, with
nothing padded.

Not checked in this run: timing with real wires, scan and clock gates in the
timing, and the count with C = 5 and 6 after later RTL changes.
