.. ---------------------------------------------------------------------------
.. signoff_excerpts.rst
.. Verdict lines of the clean-checkout sign-off runs
.. ---------------------------------------------------------------------------

==========================================
Sign-off report excerpts, run 012
==========================================

The lines below are the check lines and verdicts of the two whole sign-off
runs that ``make signoff`` made in a clean checkout of ``fbad4a4`` (run 012),
tile first and then the top.

Tile::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 23 s
    PASS  crossings    2 of 2 items passed, 278 s
    PASS  antenna      1 of 1 items passed, 281 s
    PASS  placement    3 of 3 items passed, 282 s
    PASS  lvs          10 of 10 items passed, 363 s
    PASS  grid         7 of 7 items passed, 864 s
    PASS  macros       7 of 7 items passed, 1421 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  rtl          6 of 6 items passed, 1508 s
    PASS  power        3 of 3 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 1568 s
    PASS  coverage     3 of 3 items passed, 1785 s
    PASS  bench        15 of 15 items passed, 1786 s
    PASS  parasitics   3 of 3 items passed, 1791 s
    PASS  electrical   19 of 19 items passed, 1791 s
    PASS  corners      12 of 12 items passed, 1791 s
    PASS  slack        36 of 36 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 1801 s
    PASS  constrained  19 of 19 items passed, 1817 s
    PASS  exceptions   3 of 3 items passed, 1817 s
    PASS  clocks       10 of 10 items passed, 1817 s
    PASS  sdc          20 of 20 items passed, 1817 s
    PASS  gatesim      24 of 24 items passed, 1865 s
    PASS  mutants      2 of 2 items passed, 1973 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=15765 die_area_um2=1.5945e+06 core_area_um2=1.573e+06 cell_area_um2=3.5866e+05 wire_length_um=1.4856e+06 power_mw=12.464 period_ns=8.51 setup_slack_ns=0.16291 hold_slack_ns=0.096881 timed_endpoints=12950 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ofe_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 6 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 30 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  crossings    5 of 5 items passed, 44 s
    PASS  routing      6 of 6 items passed, 406 s
    PASS  macros       11 of 11 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 485 s
    PASS  lvs          11 of 11 items passed, 488 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  electrical   19 of 19 items passed, 785 s
    PASS  corners      12 of 12 items passed, 785 s
    PASS  slack        42 of 42 items passed, 785 s
    PASS  power        5 of 5 items passed, 796 s
    PASS  rtl          6 of 6 items passed, 1217 s
    PASS  constrained  19 of 19 items passed, 1236 s
    PASS  clocks       22 of 22 items passed, 1236 s
    PASS  exceptions   3 of 3 items passed, 1236 s
    PASS  sdc          24 of 24 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 1313 s
    PASS  bench        17 of 17 items passed, 1901 s
    PASS  ir           2 of 2 items passed, 2250 s
    PASS  coverage     3 of 3 items passed, 2258 s
    PASS  gatesim      24 of 24 items passed, 2312 s
    PASS  mutants      2 of 2 items passed, 2592 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_event_cycles=3 bench_match_cycles=92 bench_candidate_columns=4 synth_cells=7414 die_area_um2=7.9369e+06 core_area_um2=1.0532e+06 cell_area_um2=2.6126e+05 wire_length_um=1.2745e+06 power_mw=58.854 period_ns=8.51 setup_slack_ns=0.92857 hold_slack_ns=0.11471 timed_endpoints=11187 exceptions=12 excepted_endpoints=54 max_delays_ns=8.51 match_column_cycles=368
    SIGNOFF PASS yacuiba_ofe: 31 passed; not applicable: frozen, rebuilt, faults

Project scripts::

    signoff: signoff-build-tile passed in 53 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 23 s
    PASS  crossings    2 of 2 items passed, 278 s
    PASS  antenna      1 of 1 items passed, 281 s
    PASS  placement    3 of 3 items passed, 282 s
    PASS  lvs          10 of 10 items passed, 363 s
    PASS  grid         7 of 7 items passed, 864 s
    PASS  macros       7 of 7 items passed, 1421 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  rtl          6 of 6 items passed, 1508 s
    PASS  power        3 of 3 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 1568 s
    PASS  coverage     3 of 3 items passed, 1785 s
    PASS  bench        15 of 15 items passed, 1786 s
    PASS  parasitics   3 of 3 items passed, 1791 s
    PASS  electrical   19 of 19 items passed, 1791 s
    PASS  corners      12 of 12 items passed, 1791 s
    PASS  slack        36 of 36 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 1801 s
    PASS  constrained  19 of 19 items passed, 1817 s
    PASS  exceptions   3 of 3 items passed, 1817 s
    PASS  clocks       10 of 10 items passed, 1817 s
    PASS  sdc          20 of 20 items passed, 1817 s
    PASS  gatesim      24 of 24 items passed, 1865 s
    PASS  mutants      2 of 2 items passed, 1973 s
    PASS  record       17 of 17 items passed, 0 s
    signoff: signoff-run-tile passed in 1975 s
    signoff: signoff-build-top passed in 53 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 6 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 30 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  crossings    5 of 5 items passed, 44 s
    PASS  routing      6 of 6 items passed, 406 s
    PASS  macros       11 of 11 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 485 s
    PASS  lvs          11 of 11 items passed, 488 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  electrical   19 of 19 items passed, 785 s
    PASS  corners      12 of 12 items passed, 785 s
    PASS  slack        42 of 42 items passed, 785 s
    PASS  power        5 of 5 items passed, 796 s
    PASS  rtl          6 of 6 items passed, 1217 s
    PASS  constrained  19 of 19 items passed, 1236 s
    PASS  clocks       22 of 22 items passed, 1236 s
    PASS  exceptions   3 of 3 items passed, 1236 s
    PASS  sdc          24 of 24 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 1313 s
    PASS  bench        17 of 17 items passed, 1901 s
    PASS  ir           2 of 2 items passed, 2250 s
    PASS  coverage     3 of 3 items passed, 2258 s
    PASS  gatesim      24 of 24 items passed, 2312 s
    PASS  mutants      2 of 2 items passed, 2592 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    signoff: signoff-run-top passed in 2594 s
    signoff: floorplan-checks passed in 4 s
    signoff: clock-check-routed passed in 2 s
    signoff: clock-check-fails passed in 3 s
    signoff: scan-shift-tile passed in 4 s
    signoff: scan-shift-top passed in 6 s
    signoff: scan-shift-fails passed in 2 s
    signoff: reset-x-tile passed in 1 s
    signoff: reset-x-top passed in 3 s
    signoff: reset-x-fails passed in 1 s
    signoff: layout-checks passed in 11 s
    signoff: layout-checks-fails passed in 2 s
    signoff: flat-timing passed in 14 s
    16 passed, 0 failed
