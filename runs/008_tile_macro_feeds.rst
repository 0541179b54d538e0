.. ---------------------------------------------------------------------------
.. 008_tile_macro_feeds.rst
.. Buffers at the SRAM inputs and the tile's sign-off
.. ---------------------------------------------------------------------------

==============================================
Run 008: SRAM input buffers and sign-off
==============================================

The SRAM pins of run 007 are now fed through a ``sg13g2_buf_4`` placed in the
channel under each input pin whose net spans more than 150 um, 369 pins in
all. These buffers go in after hold repair, because a first try put them in
ahead of it, and hold repair then placed its delay cells between buffer and
pin at the far end of the wire, which left six address pins over the limit.
The wires to these buffers still go round the macro column, up to 3.6 mm for
a span the estimates read as 0.7 mm, and broke the load limit of the
``sg13g2_buf_1`` repeaters that drove them. Each such wire now starts at a
``sg13g2_buf_16`` behind its driver, 75 in all. Both kinds are held with
``set_dont_touch``.

Two other cures were tried and dropped. A wire-length limit of 400 um in
``repair_design`` before and after global routing added 1,517 buffers, raised
the global-route overflow from 14 to 592 gcell edges, and ended at -0.56 ns
of setup. The same limit after the tree alone still left the address and data
pins at up to 1.34 ns.

A first version put a second strong buffer behind the first on nets that
feed two macros (91 in all). On that layout the whole sign-off passed every
check but one: the pending row for mutants, which the bench now catches, had
to go. With one strong buffer a net (75), the last whole run, with that row
removed, gave SIGNOFF PASS, and its figures are recorded in
``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS ofe_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  ==========  ==========
Figure (sign-off)                      Run 007     Run 008
=====================================  ==========  ==========
SRAM pins over the slew limit (slow)   78          0
Setup WNS, slow (ns)                   +0.18       +0.16
Hold WNS, fast (ns)                    +0.10       +0.10
Cell area (um2)                        351,132     358,662
Utilization                            51.0%       51.4%
Wire length (m)                        1.428       1.486
Global-route overflow (gcell edges)    14          104
Router violations, DRC markers         0, 0        0, 0
Power (mW)                             12.4        12.5
=====================================  ==========  ==========

The overflow is that of the global route after the repair on its estimates;
every edge over its adjusted capacity still had free tracks, and the detailed
route ended clean in 34 s. Of the overflowing gcells, 20 lie at the east
mouth of the lowest channel and one at the middle channel's, where the write
data turns in. Density was not checked by the DRC run, and the SRAMs were
checked as black boxes.
