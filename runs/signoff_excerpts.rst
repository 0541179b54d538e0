.. ---------------------------------------------------------------------------
.. signoff_excerpts.rst
.. Verdict lines of the release sign-off runs
.. ---------------------------------------------------------------------------

==========================================
Sign-off report excerpts
==========================================

1. Run 024, release 1.2
=======================

The check lines, figures and verdicts of the two whole sign-off runs that
``make signoff`` made with the release bars in a clean clone of ``56c43dd``
beside the lock folder (run 024), tile first and then the top, copied from
the logs as printed.

Tile::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  crossings    2 of 2 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 103 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  corners      12 of 12 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 1190 s
    PASS  rtl          6 of 6 items passed, 1204 s
    PASS  exceptions   3 of 3 items passed, 1234 s
    PASS  clocks       10 of 10 items passed, 1234 s
    PASS  constrained  19 of 19 items passed, 1234 s
    PASS  sdc          20 of 20 items passed, 1235 s
    PASS  lvs          10 of 10 items passed, 1440 s
    PASS  macros       7 of 7 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1696 s
    PASS  routing      6 of 6 items passed, 1717 s
    PASS  bench        15 of 15 items passed, 1720 s
    PASS  coverage     3 of 3 items passed, 2224 s
    PASS  gatesim      24 of 24 items passed, 2302 s
    PASS  mutants      2 of 2 items passed, 2410 s
    PASS  power        3 of 3 items passed, 2614 s
    PASS  ir           2 of 2 items passed, 2754 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92
        bench_candidate_columns=4 synth_cells=16327 die_area_um2=1.5487e+06
        core_area_um2=1.5275e+06 cell_area_um2=3.4981e+05
        wire_length_um=1.1241e+06 power_mw=12.598 period_ns=8.51
        setup_slack_ns=0.26808 hold_slack_ns=0.11245 timed_endpoints=13000
        exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 36 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  crossings    5 of 5 items passed, 43 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        42 of 42 items passed, 157 s
    PASS  corners      12 of 12 items passed, 161 s
    PASS  lvs          11 of 11 items passed, 1592 s
    PASS  rtl          6 of 6 items passed, 1857 s
    PASS  routing      6 of 6 items passed, 2004 s
    PASS  bench        17 of 17 items passed, 2042 s
    PASS  clocks       22 of 22 items passed, 2050 s
    PASS  constrained  19 of 19 items passed, 2050 s
    PASS  exceptions   3 of 3 items passed, 2051 s
    PASS  sdc          24 of 24 items passed, 2051 s
    PASS  macros       11 of 11 items passed, 2060 s
    PASS  coverage     3 of 3 items passed, 2072 s
    PASS  power        5 of 5 items passed, 2086 s
    PASS  ir           2 of 2 items passed, 2330 s
    PASS  gatesim      24 of 24 items passed, 2398 s
    PASS  drc          3 of 3 items passed, 2999 s
    PASS  mutants      2 of 2 items passed, 3318 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

2. Run 021, release 1.1
=======================

The check lines, figures and verdicts of the two whole sign-off runs that
``make signoff`` made with the release bars in a clean clone of ``bf53322``
beside the lock folder (run 021, release 1.1), tile first and then the top,
copied from the logs as printed.

Tile::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  crossings    2 of 2 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  macros       7 of 7 items passed, 519 s
    PASS  routing      6 of 6 items passed, 646 s
    PASS  lvs          10 of 10 items passed, 662 s
    PASS  placement    3 of 3 items passed, 694 s
    PASS  rtl          6 of 6 items passed, 787 s
    PASS  bench        15 of 15 items passed, 794 s
    PASS  power        3 of 3 items passed, 797 s
    PASS  parasitics   3 of 3 items passed, 812 s
    PASS  corners      12 of 12 items passed, 812 s
    PASS  electrical   19 of 19 items passed, 812 s
    PASS  slack        36 of 36 items passed, 812 s
    PASS  coverage     3 of 3 items passed, 847 s
    PASS  constrained  19 of 19 items passed, 859 s
    PASS  exceptions   3 of 3 items passed, 859 s
    PASS  clocks       10 of 10 items passed, 859 s
    PASS  sdc          20 of 20 items passed, 859 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  gatesim      24 of 24 items passed, 914 s
    PASS  drc          3 of 3 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 1112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=16327 die_area_um2=1.5487e+06 core_area_um2=1.5275e+06 cell_area_um2=3.4432e+05 wire_length_um=1.1103e+06 power_mw=12.215 period_ns=8.51 setup_slack_ns=0.20943 hold_slack_ns=0.1138 timed_endpoints=12950 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  crossings    5 of 5 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 371 s
    PASS  placement    3 of 3 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  grid         7 of 7 items passed, 387 s
    PASS  bench        17 of 17 items passed, 470 s
    PASS  parasitics   3 of 3 items passed, 485 s
    PASS  electrical   19 of 19 items passed, 485 s
    PASS  slack        42 of 42 items passed, 485 s
    PASS  corners      12 of 12 items passed, 485 s
    PASS  lvs          11 of 11 items passed, 577 s
    PASS  rtl          6 of 6 items passed, 886 s
    PASS  power        5 of 5 items passed, 891 s
    PASS  clocks       22 of 22 items passed, 896 s
    PASS  constrained  19 of 19 items passed, 896 s
    PASS  exceptions   3 of 3 items passed, 896 s
    PASS  sdc          24 of 24 items passed, 896 s
    PASS  coverage     3 of 3 items passed, 900 s
    PASS  macros       11 of 11 items passed, 910 s
    PASS  gatesim      24 of 24 items passed, 927 s
    PASS  routing      6 of 6 items passed, 995 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1255 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=7414 die_area_um2=7.7307e+06 core_area_um2=1.0382e+06 cell_area_um2=2.661e+05 wire_length_um=1.3025e+06 power_mw=58.423 period_ns=8.51 setup_slack_ns=0.91387 hold_slack_ns=0.083028 timed_endpoints=11187 exceptions=12 excepted_endpoints=54 max_delays_ns=8.51 match_column_cycles=368
    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

==========================================
Sign-off report excerpts, run 018
==========================================

The lines below are the check lines and verdicts of the two whole sign-off
runs that ``make signoff`` made with the release bars in a clean checkout of
``64c2b65`` (run 018), tile first and then the top. The lines were copied
from the run's log as it printed them, with the lock check's note put in
general words.

Tile::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         no lock folder beside the checkout, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 22 s
    PASS  crossings    2 of 2 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 325 s
    PASS  lvs          10 of 10 items passed, 396 s
    PASS  drc          3 of 3 items passed, 493 s
    PASS  parasitics   3 of 3 items passed, 545 s
    PASS  corners      12 of 12 items passed, 545 s
    PASS  electrical   19 of 19 items passed, 545 s
    PASS  slack        36 of 36 items passed, 545 s
    PASS  grid         7 of 7 items passed, 546 s
    PASS  rtl          6 of 6 items passed, 556 s
    PASS  routing      6 of 6 items passed, 577 s
    PASS  bench        15 of 15 items passed, 581 s
    PASS  constrained  19 of 19 items passed, 612 s
    PASS  clocks       10 of 10 items passed, 612 s
    PASS  exceptions   3 of 3 items passed, 612 s
    PASS  sdc          20 of 20 items passed, 612 s
    PASS  coverage     3 of 3 items passed, 616 s
    PASS  macros       7 of 7 items passed, 652 s
    PASS  gatesim      24 of 24 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  power        3 of 3 items passed, 958 s
    PASS  ir           2 of 2 items passed, 979 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=16327 die_area_um2=1.5487e+06 core_area_um2=1.5275e+06 cell_area_um2=3.4432e+05 wire_length_um=1.1103e+06 power_mw=12.187 period_ns=8.51 setup_slack_ns=0.20943 hold_slack_ns=0.1138 timed_endpoints=12950 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ofe_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         no lock folder beside the checkout, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 6 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  grid         7 of 7 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 12 s
    PASS  crossings    5 of 5 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  lvs          11 of 11 items passed, 369 s
    PASS  drc          3 of 3 items passed, 451 s
    PASS  bench        17 of 17 items passed, 469 s
    PASS  macros       11 of 11 items passed, 472 s
    PASS  electrical   19 of 19 items passed, 475 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  slack        42 of 42 items passed, 476 s
    PASS  corners      12 of 12 items passed, 476 s
    PASS  rtl          6 of 6 items passed, 618 s
    PASS  coverage     3 of 3 items passed, 621 s
    PASS  constrained  19 of 19 items passed, 648 s
    PASS  clocks       22 of 22 items passed, 648 s
    PASS  sdc          24 of 24 items passed, 648 s
    PASS  exceptions   3 of 3 items passed, 648 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 676 s
    PASS  power        5 of 5 items passed, 782 s
    PASS  ir           2 of 2 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=7414 die_area_um2=7.7307e+06 core_area_um2=1.0382e+06 cell_area_um2=2.6537e+05 wire_length_um=1.3061e+06 power_mw=58.005 period_ns=8.51 setup_slack_ns=0.91297 hold_slack_ns=0.072583 timed_endpoints=11187 exceptions=12 excepted_endpoints=54 max_delays_ns=8.51 match_column_cycles=368
    SIGNOFF PASS yacuiba_ofe: 30 passed; not applicable: lock, frozen, rebuilt, faults

==========================================
Sign-off report excerpts, run 019
==========================================

The check lines and verdicts of the two whole runs with the release bars on
the filled layouts of ``223aab0`` (run 019), tile first and then the top,
copied from the logs as printed, with paths cut to the run folder.

Tile::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 24 s
    PASS  crossings    2 of 2 items passed, 25 s
    PASS  grid         7 of 7 items passed, 669 s
    PASS  antenna      1 of 1 items passed, 680 s
    PASS  macros       7 of 7 items passed, 697 s
    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  electrical   19 of 19 items passed, 700 s
    PASS  corners      12 of 12 items passed, 700 s
    PASS  slack        36 of 36 items passed, 700 s
    PASS  lvs          10 of 10 items passed, 770 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  clocks       10 of 10 items passed, 810 s
    PASS  constrained  19 of 19 items passed, 810 s
    PASS  exceptions   3 of 3 items passed, 810 s
    PASS  sdc          20 of 20 items passed, 810 s
    PASS  bench        15 of 15 items passed, 811 s
    PASS  coverage     3 of 3 items passed, 1056 s
    PASS  rtl          6 of 6 items passed, 1134 s
    PASS  power        3 of 3 items passed, 1134 s
    PASS  routing      6 of 6 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1181 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 1182 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  mutants      2 of 2 items passed, 1248 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 5 s
    PASS  crossings    5 of 5 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 317 s
    PASS  placement    3 of 3 items passed, 588 s
    PASS  antenna      1 of 1 items passed, 593 s
    PASS  rtl          6 of 6 items passed, 616 s
    PASS  lvs          11 of 11 items passed, 677 s
            note: black boxes, not checked inside: ofe_tile (passed in build/signoff-runs/ofe_tile.full/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  grid         7 of 7 items passed, 818 s
    PASS  parasitics   3 of 3 items passed, 929 s
    PASS  electrical   19 of 19 items passed, 929 s
    PASS  slack        42 of 42 items passed, 929 s
    PASS  corners      12 of 12 items passed, 929 s
    PASS  routing      6 of 6 items passed, 985 s
    PASS  power        5 of 5 items passed, 993 s
    PASS  macros       11 of 11 items passed, 1009 s
    PASS  clocks       22 of 22 items passed, 1012 s
    PASS  constrained  19 of 19 items passed, 1012 s
    PASS  exceptions   3 of 3 items passed, 1012 s
    PASS  sdc          24 of 24 items passed, 1012 s
    PASS  bench        17 of 17 items passed, 1012 s
    PASS  coverage     3 of 3 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1105 s
    FAIL  drc          3 of 5 items passed, 1308 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 800.00) in yacuiba_ofe
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2400.00, 1200.00) in yacuiba_ofe
            note: black boxes, not checked inside: ofe_tile (passed in build/signoff-runs/ofe_tile.full/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1348 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL yacuiba_ofe (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

Run 026, release 1.3 candidate ``6cead24``
==========================================

The whole runs of the clean ``make signoff``:

.. code-block:: text

   SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  design       14 of 14 items passed, 4 s
   PASS  frozen       1 of 1 items passed, 210 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 1946 s
   PASS  lvs          11 of 11 items passed, 1966 s
   PASS  routing      6 of 6 items passed, 2438 s
   PASS  gatesim      24 of 24 items passed, 3443 s
   PASS  drc          3 of 3 items passed, 3128 s
   PASS  mutants      2 of 2 items passed, 4287 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS yacuiba_ofe: 32 passed; not applicable: rebuilt, faults

Run 027, release 1.3 ``7fa1a48``
================================

The check lines, figures and verdicts of the two whole sign-off runs that
the clean ``make signoff`` of ``7fa1a48`` made with the release bars beside
the lock folder (run 027), tile first and then the top, copied from the log
without their notes.

Tile::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  crossings    2 of 2 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  placement    3 of 3 items passed, 1671 s
    PASS  lvs          10 of 10 items passed, 1893 s
    PASS  routing      6 of 6 items passed, 1972 s
    PASS  equiv        6 of 6 items passed, 1977 s
    PASS  parasitics   3 of 3 items passed, 2142 s
    PASS  electrical   19 of 19 items passed, 2142 s
    PASS  corners      12 of 12 items passed, 2143 s
    PASS  slack        36 of 36 items passed, 2143 s
    PASS  drc          3 of 3 items passed, 2321 s
    PASS  bench        15 of 15 items passed, 2811 s
    PASS  rtl          6 of 6 items passed, 2848 s
    PASS  grid         7 of 7 items passed, 2870 s
    PASS  constrained  19 of 19 items passed, 2872 s
    PASS  exceptions   3 of 3 items passed, 2872 s
    PASS  clocks       10 of 10 items passed, 2872 s
    PASS  sdc          20 of 20 items passed, 2872 s
    PASS  coverage     3 of 3 items passed, 2874 s
    PASS  macros       7 of 7 items passed, 2943 s
    PASS  mutants      2 of 2 items passed, 3240 s
    PASS  power        3 of 3 items passed, 3374 s
    PASS  gatesim      24 of 24 items passed, 3438 s
    PASS  ir           2 of 2 items passed, 3450 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92
    bench_candidate_columns=4 synth_cells=16327 die_area_um2=1.5487e+06
    core_area_um2=1.5275e+06 cell_area_um2=3.4981e+05
    wire_length_um=1.1241e+06 power_mw=12.598 period_ns=8.51
    setup_slack_ns=0.26808 hold_slack_ns=0.11245 timed_endpoints=13000
    exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  crossings    5 of 5 items passed, 35 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 120 s
    PASS  slack        42 of 42 items passed, 121 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  corners      12 of 12 items passed, 124 s
    PASS  frozen       1 of 1 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 1408 s
    PASS  rtl          6 of 6 items passed, 1457 s
    PASS  clocks       22 of 22 items passed, 1493 s
    PASS  constrained  19 of 19 items passed, 1493 s
    PASS  exceptions   3 of 3 items passed, 1494 s
    PASS  sdc          24 of 24 items passed, 1494 s
    PASS  lvs          11 of 11 items passed, 1726 s
    PASS  routing      6 of 6 items passed, 3085 s
    PASS  bench        17 of 17 items passed, 3088 s
    PASS  coverage     3 of 3 items passed, 3173 s
    PASS  macros       11 of 11 items passed, 3201 s
    PASS  gatesim      24 of 24 items passed, 3202 s
    PASS  drc          3 of 3 items passed, 3271 s
    PASS  power        5 of 5 items passed, 3466 s
    PASS  mutants      2 of 2 items passed, 3520 s
    PASS  ir           2 of 2 items passed, 3612 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92
    bench_candidate_columns=4 synth_cells=7475 die_area_um2=7.7307e+06
    core_area_um2=1.0382e+06 cell_area_um2=2.7381e+05
    wire_length_um=1.3311e+06 power_mw=60.764 period_ns=8.51
    setup_slack_ns=0.80081 hold_slack_ns=0.10738 timed_endpoints=11223
    exceptions=12 excepted_endpoints=54 max_delays_ns=8.51
    match_column_cycles=368
    SIGNOFF PASS yacuiba_ofe: 32 passed; not applicable: rebuilt, faults

Run 029, release 1.4 ``8e37aa6``
================================

The check lines and verdicts of the two whole sign-off runs with the release
bars in the clean clone of run 029, tile first and then the top, copied from
the logs as printed (figure lines cut at 150 characters).

Tile::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  crossings    2 of 2 items passed, 40 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   19 of 19 items passed, 164 s
    PASS  slack        36 of 36 items passed, 164 s
    PASS  corners      12 of 12 items passed, 165 s
    PASS  macros       7 of 7 items passed, 1885 s
    PASS  routing      6 of 6 items passed, 2468 s
    PASS  antenna      1 of 1 items passed, 2498 s
    PASS  constrained  19 of 19 items passed, 2515 s
    PASS  clocks       10 of 10 items passed, 2515 s
    PASS  exceptions   3 of 3 items passed, 2516 s
    PASS  sdc          20 of 20 items passed, 2516 s
    PASS  bench        15 of 15 items passed, 2536 s
    PASS  coverage     3 of 3 items passed, 2536 s
    PASS  lvs          10 of 10 items passed, 2706 s
    PASS  rtl          6 of 6 items passed, 3229 s
    PASS  power        3 of 3 items passed, 3310 s
    PASS  mutants      2 of 2 items passed, 3413 s
    PASS  ir           2 of 2 items passed, 3425 s
    PASS  drc          3 of 3 items passed, 3614 s
    PASS  gatesim      24 of 24 items passed, 4155 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=16327 die_area_um2=1.5487e+06 core_area_um2=1.5275e+06 cell_
    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  crossings    5 of 5 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  rtl          6 of 6 items passed, 1766 s
    PASS  parasitics   3 of 3 items passed, 1795 s
    PASS  electrical   19 of 19 items passed, 1795 s
    PASS  slack        42 of 42 items passed, 1795 s
    PASS  corners      12 of 12 items passed, 1796 s
    PASS  grid         7 of 7 items passed, 1851 s
    PASS  clocks       22 of 22 items passed, 1877 s
    PASS  constrained  19 of 19 items passed, 1877 s
    PASS  exceptions   3 of 3 items passed, 1878 s
    PASS  sdc          24 of 24 items passed, 1878 s
    PASS  lvs          11 of 11 items passed, 2688 s
    PASS  coverage     3 of 3 items passed, 2707 s
    PASS  routing      6 of 6 items passed, 2728 s
    PASS  macros       11 of 11 items passed, 2729 s
    PASS  bench        17 of 17 items passed, 2749 s
    PASS  power        5 of 5 items passed, 3515 s
    PASS  ir           2 of 2 items passed, 3679 s
    PASS  drc          3 of 3 items passed, 3706 s
    PASS  gatesim      24 of 24 items passed, 4367 s
    PASS  mutants      2 of 2 items passed, 4595 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=7491 die_area_um2=7.7307e+06 core_area_um2=1.0382e+06 cell_a
    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

Run 030, release 1.4.1 ``3206fa2``
==================================

The check lines and verdicts of the two whole sign-off runs with the release
bars in the clean clone of run 030, tile first and then the top, and of the
two DRC runs with the kit's full rule deck without the release bars, copied
from the logs as printed (figure lines cut at 150 characters, notes kept for
DRC alone, build paths shortened to ``build/``).

Tile::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  crossings    2 of 2 items passed, 25 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 1313 s
    PASS  equiv        6 of 6 items passed, 1554 s
    PASS  routing      6 of 6 items passed, 2535 s
    PASS  grid         7 of 7 items passed, 2559 s
    PASS  parasitics   3 of 3 items passed, 2578 s
    PASS  electrical   19 of 19 items passed, 2578 s
    PASS  corners      12 of 12 items passed, 2578 s
    PASS  slack        36 of 36 items passed, 2578 s
    PASS  lvs          10 of 10 items passed, 2719 s
    PASS  bench        15 of 15 items passed, 3596 s
    PASS  rtl          6 of 6 items passed, 3611 s
    PASS  macros       7 of 7 items passed, 3614 s
    PASS  coverage     3 of 3 items passed, 3620 s
    PASS  constrained  19 of 19 items passed, 3620 s
    PASS  clocks       10 of 10 items passed, 3620 s
    PASS  exceptions   3 of 3 items passed, 3620 s
    PASS  sdc          20 of 20 items passed, 3621 s
    PASS  power        3 of 3 items passed, 3632 s
    PASS  gatesim      24 of 24 items passed, 3664 s
    PASS  ir           2 of 2 items passed, 3711 s
    PASS  mutants      2 of 2 items passed, 3766 s
    PASS  drc          3 of 3 items passed, 3773 s
    note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=16327 die_area_um2=1.5487e+06 core_area_um2=1.5275e+06 cell_
    SIGNOFF PASS ofe_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 8 s
    PASS  crossings    5 of 5 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 21 s
    PASS  placement    3 of 3 items passed, 1038 s
    PASS  parasitics   3 of 3 items passed, 1051 s
    PASS  electrical   19 of 19 items passed, 1051 s
    PASS  slack        42 of 42 items passed, 1051 s
    PASS  corners      12 of 12 items passed, 1051 s
    PASS  grid         7 of 7 items passed, 1075 s
    PASS  lvs          11 of 11 items passed, 1191 s
    PASS  exceptions   3 of 3 items passed, 2213 s
    PASS  constrained  19 of 19 items passed, 2213 s
    PASS  clocks       22 of 22 items passed, 2213 s
    PASS  sdc          24 of 24 items passed, 2213 s
    PASS  bench        17 of 17 items passed, 2214 s
    PASS  equiv        6 of 6 items passed, 2330 s
    PASS  drc          3 of 3 items passed, 2359 s
    note: black boxes, not checked inside: ofe_tile (passed in build/signoff-runs/ofe_tile.full/report.json)
    note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  routing      6 of 6 items passed, 2588 s
    PASS  macros       11 of 11 items passed, 2589 s
    PASS  coverage     3 of 3 items passed, 3205 s
    PASS  power        5 of 5 items passed, 3215 s
    PASS  rtl          6 of 6 items passed, 3227 s
    PASS  gatesim      24 of 24 items passed, 3238 s
    PASS  ir           2 of 2 items passed, 3332 s
    PASS  mutants      2 of 2 items passed, 3827 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=7491 die_area_um2=7.7307e+06 core_area_um2=1.0382e+06 cell_a
    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

Tile, DRC with the full rule deck (``make signoff-full-deck-tile``)::

    PASS  drc          3 of 3 items passed, 947 s
    note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ofe_tile (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,

Top, DRC with the full rule deck (``make signoff-full-deck-top``)::

    PASS  drc          3 of 3 items passed, 1319 s
    note: black boxes, not checked inside: ofe_tile (passed in build/signoff-runs/ofe_tile.full/report.json)
    note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL yacuiba_ofe (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossin
