.. ---------------------------------------------------------------------------
.. README.rst
.. Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

==========
Runs
==========

Each run that decided something has a short record in this folder. The
following table lists the runs in order. Timing is at the slow corner
(1.08 V, 125 C), and hold at the fast corner once a clock tree exists. Before
the clock tree, timing uses ideal clocks and wire estimates from placement.
The state ``277e5c3`` + tree is the first complete RTL in the working tree
above that commit.
Cell area counts standard cells without the SRAM macros. A dash marks a figure
that the stage reached does not give. Overflow is that of global placement up
to placement, and the number of gcell edges over their adjusted capacity in
global routing after that. From run 007 on, the figures are sign-off's, but
runs 013 and 015 give the layout tool's own extracted figures.

===  ==================  ============  =============  ========  ========  ========  ========  ===  ===============
Run  State               Level         Stage reached  WNS (ns)  TNS (ns)  Hold WNS  Overflow  DRC  Cell area (um2)
===  ==================  ============  =============  ========  ========  ========  ========  ===  ===============
001  ``277e5c3`` + tree  both          synthesis      +0.05     0         -         -         -    295,560 (C=7)
002  working tree        ``ofe_tile``  placement      +0.11     0         -         0.0997    -    295,682 (C=7)
002  working tree        top           placement      +0.97     0         -         0.0995    -    170,403
003  ``df8a2d9``         ``ofe_tile``  placement      +0.50     0         -         0.0990    -    256,353 (C=4)
003  ``df8a2d9``         top           placement      +0.38     0         -         0.0995    -    168,022
004  ``df8a2d9``         both          mutants        -         -         -         -         -    -
005  working tree        ``ofe_tile``  clock tree     +0.26     0         +0.09     -         -    331,157 (C=4)
006  working tree        ``ofe_tile``  route          +0.10     0         +0.08     14        0    351,132 (C=4)
007  working tree        ``ofe_tile``  sign-off       +0.18     0         +0.10     14        0    351,132 (C=4)
008  working tree        ``ofe_tile``  sign-off       +0.16     0         +0.10     104       0    358,662 (C=4)
009  working tree        both          flat timing    +0.55     0         -0.01     -         -    -
010  working tree        both          mutants        -         -         -         -         -    -
011  working tree        top           sign-off       +0.93     0         +0.11     6         0    261,260
011  working tree        both          flat timing    +0.55     0         +0.10     -         -    -
012  ``fbad4a4``         both          sign-off       +0.16     0         +0.10     -         0    358,662 (tile)
013  ``028352e``         ``ofe_tile``  route, ECO     +0.18     0         +0.12     0         0    345,455 (C=4)
013  ``028352e``         top           route, ECO     +0.94     0         +0.14     0         0    -
014  ``8e23a3d``         both          mutants        -         -         -         -         -    -
015  working tree        ``ofe_tile``  ECO            +0.35     0         +0.06     -         0    -
016  ``3ebc239``         top           antenna deck   -         -         -         -         -    -
017  ``92bfb36``         ``ofe_tile``  sign-off       +0.21     0         +0.11     0         0    344,319 (C=4)
017  ``92bfb36``         top           sign-off       +0.91     0         +0.07     0         0    265,374
017  ``92bfb36``         both          flat timing    +0.73     0         +0.05     -         -    -
018  ``64c2b65``         both          sign-off       +0.21     0         +0.11     0         0    344,319 (tile)
019  ``223aab0``         ``ofe_tile``  sign-off       +0.21     0         +0.11     0         0    344,319 (C=4)
019  ``223aab0``         top           sign-off       +0.91     0         +0.08     0         2    266,100
020  ``72e9c88``         ``ofe_tile``  sign-off       +0.21     0         +0.11     0         0    344,319 (C=4)
020  ``72e9c88``         top           sign-off       +0.91     0         +0.08     0         0    266,100
021  ``bf53322``         both          sign-off       +0.21     0         +0.11     0         0    344,319 (tile)
022  ``b94f307``         ``ofe_tile``  sign-off       +0.27     0         +0.11     0         -    349,805 (C=4)
022  ``b94f307``         top           sign-off       +0.80     0         +0.11     0         -    273,815
023  ``f6513ac``         both          ECO, frozen    +0.80     0         +0.11     0         -    unchanged
024  ``56c43dd``         both          sign-off       +0.27     0         +0.11     0         0    349,805 (tile)
025  ``784af14``         top           ECO, sign-off  +0.80     0         +0.11     0         0    unchanged
026  ``6cead24``         both          sign-off       +0.80     0         +0.11     0         0    unchanged
027  ``7fa1a48``         both          sign-off       +0.80     0         +0.11     0         0    unchanged
028  ``2b8335a``         ``ofe_tile``  ECO, sign-off  +0.27     0         +0.11     0         0    unchanged
===  ==================  ============  =============  ========  ========  ========  ========  ===  ===============

The records are the following.

=====  ==========================================  =====================================================
Run    Record                                      Decision
=====  ==========================================  =====================================================
001    ``001_first_synthesis.rst``                 ``CANDIDATE_COLUMNS`` = 4 from the cell counts
002    ``002_first_placement.rst``                 capture registers fenced into the macro channels
003    ``003_placement_c4.rst``                    outline re-derived at C = 4; top grid channel straps
004    ``004_first_mutants.rst``                   mutants in CI; survivors listed for better tests
005    ``005_tile_clock_tree.rst``                 no root buffer distance; SRAM clock pins kept on the net
006    ``006_tile_hold_margin.rst``                hold margin 0.20 ns after the tree, 0.10 on global routes
007    ``007_tile_first_signoff.rst``              SRAM data inputs over their slew limit after routing
008    ``008_tile_macro_feeds.rst``                buffers under the SRAM pins and behind their drivers
009    ``009_flat_timing.rst``                     both levels timed flat; stream output 11 ps short of hold
010    ``010_mutants_answered.rst``                texture, ties and statistics runs; both mutant bars met
011    ``011_top_signoff.rst``                     top hold margin 0.20 ns; both levels signed off
012    ``012_make_signoff.rst``                    clean rebuild and SIGNOFF PASS at both levels; design signed off
013    ``013_tile_congestion.rst``                 channel decode kept per macro; both global routes without overflow
014    ``014_mutant_cases.rst``                    match latency checked cycle-exactly; set-pixel count proved
015    ``015_eco_stage.rst``                       ECO stage after detailed routing, shown on three failing tiles
016    ``016_strict_antenna.rst``                  strict antenna deck on the merged top GDS in make signoff
017    ``017_release_signoff.rst``                 release bars; channel clock leaves moved into their fences
018    ``018_release.rst``                         release 1.0: clean make signoff, SIGNOFF PASS at both levels
019    ``019_fill_density.rst``                    fill stage and density rules; tile SIGNOFF PASS, top two density windows short
020    ``020_minimum_space_fill.rst``              Metal2 and Metal3 fill at the minimum space; density clean at both levels
021    ``021_release.rst``                         release 1.1: clean make signoff, SIGNOFF PASS at both levels
022    ``022_base_layers.rst``                     spare cells, revision ties, stage RC, dense fill, even tile tree
023    ``023_metal_eco.rst``                       metal-only ECO stage tried on both levels
024    ``024_release.rst``                         release 1.2: clean make signoff at both levels
025    ``025_metal_revision.rst``                  metal revision 1 on the rebuilt base; stage and hand-off fixes
026    ``026_release_candidate.rst``               release 1.3 candidate: SIGNOFF PASS at both levels, scripts not ended
027    ``027_release.rst``                         release 1.3: clean make signoff, SIGNOFF PASS at both levels
028    ``028_after_release.rst``                   metal-only stage held to iterations; tile trial through sign-off
029    ``029_release.rst``                         release 1.4: new top with two RTL fixes, SIGNOFF PASS at both levels
030    ``030_release.rst``                         release 1.4.1: top TopMetal fill 3 um off the tiles; full rule deck
031    ``031_hash_check.rst``                      recorded DEF hashes rebuilt; run 030's top hash corrected
=====  ==========================================  =====================================================
