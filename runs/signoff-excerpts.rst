.. ===========================================================================
.. signoff-excerpts.rst : sign-off report excerpts of the final runs
.. ===========================================================================

===================================
Sign-off excerpts, ch-13 and top-10
===================================

1 bb_channel, run ch-13
=======================

The channel's full sign-off run on the layout of run ch-13 printed the
lines below (notes left out). It ran with ``--record``, which wrote the
figures to ``runs/signoff.csv``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  bench        10 of 10 items passed, 184 s
    PASS  macros       11 of 11 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 244 s
    PASS  electrical   19 of 19 items passed, 247 s
    PASS  crossings    2 of 2 items passed, 250 s
    PASS  corners      12 of 12 items passed, 250 s
    PASS  slack        42 of 42 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  routing      6 of 6 items passed, 358 s
    PASS  gatesim      14 of 14 items passed, 380 s
    PASS  exceptions   3 of 3 items passed, 415 s
    PASS  constrained  19 of 19 items passed, 417 s
    PASS  clocks       10 of 10 items passed, 417 s
    PASS  sdc          20 of 20 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  power        3 of 3 items passed, 430 s
    PASS  rtl          7 of 7 items passed, 456 s
    PASS  ir           2 of 2 items passed, 508 s
    PASS  lvs          11 of 11 items passed, 519 s
    PASS  drc          3 of 3 items passed, 1407 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=16692
            die_area_um2=1.1316e+06 core_area_um2=1.0533e+06
            cell_area_um2=4.3132e+05 wire_length_um=1.5202e+06 power_mw=11.029
            period_ns=7.519 setup_slack_ns=0.60911 hold_slack_ns=0.087669
            timed_endpoints=25146 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS bb_channel: 29 passed; not applicable: frozen, rebuilt, levels,
            faults, record

2 bb_top, run top-10
====================

The top's full sign-off run on the layout of run top-10 printed the lines
below (notes left out), also with ``--record``. The channel was read as its
views, and its own run above stands for its inside.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  crossings    5 of 5 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 186 s
    PASS  slack        42 of 42 items passed, 212 s
    PASS  corners      12 of 12 items passed, 212 s
    PASS  macros       11 of 11 items passed, 364 s
    PASS  clocks       22 of 22 items passed, 368 s
    PASS  constrained  19 of 19 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 368 s
    PASS  sdc          22 of 22 items passed, 369 s
    PASS  bench        15 of 15 items passed, 678 s
    PASS  routing      6 of 6 items passed, 715 s
    PASS  coverage     3 of 3 items passed, 762 s
    PASS  rtl          6 of 6 items passed, 788 s
    PASS  power        5 of 5 items passed, 790 s
    PASS  gatesim      20 of 20 items passed, 806 s
    PASS  ir           2 of 2 items passed, 982 s
    PASS  lvs          11 of 11 items passed, 1049 s
    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 2495 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=2044 synth_cells=21104 die_area_um2=6.8142e+06
            core_area_um2=6.7576e+06 cell_area_um2=5.1849e+05
            wire_length_um=2.7273e+06 power_mw=62.063 period_ns=7.519
            setup_slack_ns=0.75465 hold_slack_ns=0.11494 timed_endpoints=25567
            exceptions=15 excepted_endpoints=172 max_delays_ns=7.519
    SIGNOFF PASS bb_top: 30 passed; not applicable: frozen, rebuilt, faults,
            record
