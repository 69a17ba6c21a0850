.. ===========================================================================
.. signoff-excerpts.rst : sign-off report excerpts of revision 2
.. ===========================================================================

================================
Sign-off excerpts, revision 2
================================

1 Runs
======

The runs below are the full sign-off runs of revision 2's layouts, ch-22
and top-21, built by ``make`` at commit 4cf8022 (final DEF checksums
f4e9a48b... and 71fa3b03...), each with ``--record``. No run with
``--release`` was made. The lines that each run printed are given below
without the notes, as the runs' console output gave them. The excerpts of
release 1.5's runs are in this file at commit d489084.

2 bb_channel, run ch-22
=======================

::

    signoff 1.6d: bb_channel (block, ihp-sg13g2); logs in build/signoff/bb_channel
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 13 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 32 s
    PASS  crossings    2 of 2 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 179 s
    PASS  corners      12 of 12 items passed, 181 s
    PASS  electrical   19 of 19 items passed, 181 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  routing      6 of 6 items passed, 210 s
    PASS  bench        14 of 14 items passed, 235 s
    PASS  macros       11 of 11 items passed, 254 s
    PASS  exceptions   3 of 3 items passed, 276 s
    PASS  constrained  19 of 19 items passed, 276 s
    PASS  clocks       10 of 10 items passed, 276 s
    PASS  sdc          20 of 20 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  gatesim      22 of 22 items passed, 291 s
    PASS  power        3 of 3 items passed, 297 s
    PASS  lvs          11 of 11 items passed, 316 s
    PASS  rtl          7 of 7 items passed, 319 s
    PASS  mutants      2 of 2 items passed, 335 s
    PASS  ir           2 of 2 items passed, 345 s
    PASS  drc          3 of 3 items passed, 655 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=17066 die_area_um2=1.1316e+06 core_area_um2=1.0533e+06 cell_area_um2=4.3482e+05 wire_length_um=1.6655e+06 power_mw=10.331 period_ns=7.519 setup_slack_ns=0.48801 hold_slack_ns=0.081052 timed_endpoints=25154 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS bb_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 bb_top, run top-21
====================

::

    signoff 1.6d: bb_top (block, ihp-sg13g2); logs in build/signoff/bb_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  crossings    5 of 5 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        42 of 42 items passed, 79 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  clocks       22 of 22 items passed, 126 s
    PASS  constrained  19 of 19 items passed, 130 s
    PASS  exceptions   3 of 3 items passed, 131 s
    PASS  sdc          22 of 22 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  macros       11 of 11 items passed, 374 s
    PASS  routing      6 of 6 items passed, 500 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  rtl          6 of 6 items passed, 574 s
    PASS  bench        17 of 17 items passed, 576 s
    PASS  gatesim      24 of 24 items passed, 646 s
    PASS  power        5 of 5 items passed, 684 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  lvs          11 of 11 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1703 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=2044 synth_cells=21078 die_area_um2=6.8142e+06 core_area_um2=6.7576e+06 cell_area_um2=5.3089e+05 wire_length_um=2.7711e+06 power_mw=58.639 period_ns=7.519 setup_slack_ns=0.42332 hold_slack_ns=0.092091 timed_endpoints=25559 exceptions=15 excepted_endpoints=166 max_delays_ns=7.519
    SIGNOFF PASS bb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
