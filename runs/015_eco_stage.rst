.. ---------------------------------------------------------------------------
.. 015_eco_stage.rst
.. Timing repair after detailed routing
.. ---------------------------------------------------------------------------

==============================================
Run 015: ECO stage after detailed routing
==============================================

Each level now has a stage ``7_eco`` behind its routed database
(``flow/scripts/eco.tcl``, ``make ofe_tile-eco`` and ``make yacuiba_ofe-eco``).
It reads ``6_route.odb`` with the slow and fast libraries, the level's
``func`` and ``shift`` constraints as four scenes, and the parasitics that
the kit's extraction rules give for the routed wires. The shift mode is timed
with the scan enable and the test mode free, as the repair stages time it,
because the timer skips the limit checks on nets held constant and sign-off
does not. The stage prints the worst and total setup and hold slack of each
scene and the pins over their slew and capacitance limits. When nothing
fails, it writes ``7_eco.odb`` and ``7_eco.def`` unchanged and says so.

When something fails, the stage removes the fill and repairs on the routed
wires inside an incremental global route: limits first, then setup, then
hold, each aiming 30 ps past zero. New cells join their channel fence, and
every cell that the repairs left where it was is locked during legalization.
Every net whose pins changed or moved loses its wires, the incremental global
route is closed, and the router routes those nets again. Antennas are
checked, the fill goes back in, and the stage extracts and times the result
once more. The GDS of each level, its routed picture, the tile's views, the
routed clock check, both sign-off configurations and the routed layout that
``make signoff`` checks now come from ``7_eco``.

Builds
======

All builds were made in a scratch folder from copies of the last full
build's databases. A setting named below was changed in a copy of the tile's
settings only. Cases 5 and 6 were routed again with the working tree's route
stage, which joins repair cells to their channel fences, and cases 7 and 8
start from case 5.

====  ============================================================  ============
Case  Layout                                                        Rerun
====  ============================================================  ============
1     Top of the last full build                                    none
2     Tile of the last full build                                   none
3     Tile, ``route_hold_margin`` 0.0                               route
4     Tile, ``setup_margin`` -0.20                                  tree, route
5     Tile, working tree's route stage                              route
6     Tile, ``hold_margin`` and ``route_hold_margin`` -0.01          tree, route
7     Case 5 with four inverters on output paths made weak          none
8     Case 7 with ``set_max_transition 0.35`` in ``func.sdc``        none
====  ============================================================  ============

Case 3 did not fail. The route stage's repair still padded the ends that met
hold narrowly, and sign-off read +0.099 ns of hold and +0.158 ns of setup on
the routed tile. Case 4 did not fail either (sign-off setup +0.061 ns). An
earlier version of the stage, which held the scan enable in the shift mode,
found nothing failing on either and left both unchanged. A hold
margin just under zero at both the tree and the route stage (case 6) turns
the padding off, and that tile missed hold once extracted. For a setup
failure, case 7 took the worst ``flow_data`` output paths and gave
``rebuffer7753`` and ``rebuffer8285`` (``sg13g2_inv_8``) and ``rebuffer7752``
and ``rebuffer7756`` (``sg13g2_inv_4``) the master ``sg13g2_inv_1``, with
their nets routed again. Case 8 tests the slew repair, with a limit that no
real layout here breaks.

The stage ran as ``make ofe_tile-eco`` runs it, in each case's own copy.
Sign-off ran on each repaired case before and after the stage, after it with
a copy of ``signoff/ofe_tile.toml`` whose ``def`` names ``7_eco.def``::

    make ofe_tile-eco
    signoff run signoff/ofe_tile.toml --only slack,electrical --out so_before
    signoff run ofe_tile_eco.toml --only slack,electrical --out so_after

Hold repair (case 6)
====================

The stage found the fast corner short of hold in both modes and an
overloaded buffer in the scan enable tree. Figures of the stage are its own,
on its extraction.

==================================  =============  =============
Figure                              Before         After
==================================  =============  =============
Setup WNS, slow, ``func`` (ns)      +0.337         +0.335
Setup WNS, fast, ``func`` (ns)      +1.440         +1.439
Setup WNS, slow, ``shift`` (ns)     +27.827        +27.825
Setup WNS, fast, ``shift`` (ns)     +28.930        +28.929
Hold WNS, slow, ``func`` (ns)       +0.069         +0.117
Hold WNS, fast, ``func`` (ns)       -0.119         +0.051
Hold TNS, fast, ``func`` (ns)       -0.308         0
Hold WNS, slow, ``shift`` (ns)      +0.069         +0.117
Hold WNS, fast, ``shift`` (ns)      -0.119         +0.051
Slew violations                     0              0
Capacitance violations              1              0
Cells added, resized, removed       -              255, 27, 0
Nets routed again                   -              494
Router violations, first pass, end  -              69, 0
Antenna violations                  0              0
Stage runtime (s)                   -              4.0
Sign-off setup slack (ns)           +0.348         +0.347
Sign-off hold slack (ns)            -0.112         +0.060
Sign-off ``slack``                  FAIL           PASS
Sign-off ``electrical``             FAIL           PASS
==================================  =============  =============

Before the stage, sign-off failed hold at the fast corner in both modes
(three endpoints, -0.239 ns in all) and at the typical one (one endpoint,
-0.036 ns), all on ``stat_in_valid``. Its electrical check failed
``port_buffers``, because that input met its register with no buffer between.
The hold cells of the stage stand there now, and both checks passed::

    PASS  electrical   19 of 19 items passed, 37 s
    PASS  slack        36 of 36 items passed, 37 s
    figures: period_ns=8.51 setup_slack_ns=0.3466 hold_slack_ns=0.059888

The repaired layout, streamed to GDS from ``7_eco.def``, then passed
sign-off's placement, antenna, equivalence, routing, LVS and DRC checks
(``--only placement,routing,antenna,drc,lvs,equiv``, 9 minutes). The DRC run
left out density, and the SRAMs were checked as black boxes::

    PASS  routing      6 of 6 items passed, 122 s
    PASS  lvs          10 of 10 items passed, 333 s
    PASS  drc          3 of 3 items passed, 548 s

Limit and setup repair (cases 5, 7 and 8)
=========================================

Case 5 is the tile as the working tree's route stage leaves it. Sign-off
failed its electrical check at nine scan enable pins in the first channel
(2.702 ns against 2.507 at the slow corner), behind ``rebuffer899``, a
``sg13g2_buf_1`` of the scan enable tree. The stage read that buffer at
0.37 pF against its 0.30 pF load limit and made two cells larger, after which
sign-off passed.

====================================  ===============  ===============  ===============
Figure                                Case 5 after     Case 7 after     Case 8 after
====================================  ===============  ===============  ===============
Setup WNS, slow, before (ns)          +0.097           -0.091           -0.091
Setup WNS, slow, after (ns)           +0.097           +0.042           +0.099
Hold WNS, fast, after (ns)            +0.085           +0.085           +0.051
Pins over the limits, before          1                1                3,866
Pins over the limits, after           0                0                22
Cells added, resized                  0, 2             0, 4             891, 278
Nets routed again                     6                10               2,123
Router violations, first pass, end    26, 0            22, 0            1,072, 0
Stage runtime (s)                     5.0              5.9              9.0
Sign-off setup slack, before (ns)     +0.175           -0.028           not run
Sign-off setup slack, after (ns)      +0.174           +0.111           not run
Sign-off hold slack, after (ns)       +0.094           +0.094           not run
Sign-off verdict, before              FAIL             FAIL             not run
Sign-off verdict, after               PASS             PASS             not run
====================================  ===============  ===============  ===============

Sign-off failed case 7 on ``output_setup`` at the slow corner, on
``flow_data[0]``, and on the slew of case 5, and passed both after the stage.
In case 8 the stage buffered and sized for the 3,866 pins over the limits,
routed clean, and ended with ``ECO result  still failing: max_slew``, so a
repair that falls short is reported, not hidden.

Layouts of the last full build
==============================

On the top (case 1) the stage found nothing failing and wrote a
``7_eco.def`` byte for byte equal to ``6_route.def`` in 1.6 s. Sign-off's
slack and electrical checks passed on it (setup +0.929 ns, hold +0.115 ns),
and the routed clock check on the top's ``7_eco`` gave the figures of run 011.

On the tile of the last full build (case 2) the stage read two scan enable
buffers, ``rebuffer900`` and ``rebuffer921``, at 0.32 to 0.34 pF against
their 0.30 pF limit, which sign-off passes. It made four cells larger and
routed clean, but stopped at the final placement check. The working tree
joins the channel modules' repair cells to their fences, and 68 such cells
of that older route stage stand outside them. A tile routed by the working
tree's route stage (case 5) has them inside, and the stage ran through.

=================================  ==========  ==========  ==========  ==========
Figure                             Case 1      Case 5      Case 6      Case 7
=================================  ==========  ==========  ==========  ==========
Setup WNS, slow, stage (ns)        +0.909      +0.097      +0.335      +0.042
Setup WNS, slow, sign-off (ns)     +0.929      +0.174      +0.347      +0.111
Hold WNS, fast, stage (ns)         +0.118      +0.085      +0.051      +0.085
Hold WNS, fast, sign-off (ns)      +0.115      +0.094      +0.060      +0.094
=================================  ==========  ==========  ==========  ==========

The stage reads hold within 9 ps of sign-off, and setup at the tile's output
ports 60 to 80 ps below it. Sign-off times each corner in a session of its
own, and its port budgets then count from a reference register chosen at
that corner alone, where the stage chooses one for both corners together.
In a trial on an earlier build of case 7, reading the constraints again
after extraction took the stage's setup from -0.095 to -0.152 ns, further
from sign-off's -0.030, so the stage reads them once, as the route stages
do. It therefore repairs setup a little early on these layouts.

Not run
=======

No whole sign-off ran on a repaired layout, so the frozen, gate-level,
power and drop checks were not run on one. The project's scan shift, reset,
flat timing and equivalence targets were not run on the new databases. The
top was run only in its no-op case, and with the command that
``make yacuiba_ofe-eco`` gives, since the scratch build's top route stamp did
not match its inputs. The antenna repair after the new routes was not
exercised, because no case broke an antenna rule.
