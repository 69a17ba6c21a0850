.. ===========================================================================
.. signoff-excerpts.rst : sign-off report excerpts of revision 3
.. ===========================================================================

================================
Sign-off excerpts, revision 3
================================

1 Runs
======

The runs below are the full sign-off runs of revision 3's layouts, ch-24
and top-23, built by ``make`` at commit 2a67458 (final DEF checksums
fe6345ee... and 064a4667...), and run by ``make signoff
SIGNOFF_ARGS=--record``. No run with ``--release`` was made. The lines
that each run printed are given below without the notes, as the runs'
console output gave them. The excerpts of revision 2's runs are in this
file at commit 2e68346, and those of release 1.5's at commit d489084.

2 bb_channel, run ch-24
=======================

::

    signoff 1.6d: bb_channel (block, ihp-sg13g2); logs in build/signoff/bb_channel
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 7 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 22 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  corners      12 of 12 items passed, 50 s
    PASS  electrical   19 of 19 items passed, 50 s
    PASS  slack        42 of 42 items passed, 53 s
    PASS  crossings    2 of 2 items passed, 57 s
    PASS  macros       11 of 11 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  exceptions   3 of 3 items passed, 92 s
    PASS  clocks       10 of 10 items passed, 93 s
    PASS  constrained  19 of 19 items passed, 94 s
    PASS  sdc          20 of 20 items passed, 95 s
    PASS  bench        15 of 15 items passed, 202 s
    PASS  routing      6 of 6 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  rtl          7 of 7 items passed, 240 s
    PASS  power        3 of 3 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  mutants      2 of 2 items passed, 295 s
    PASS  ir           2 of 2 items passed, 296 s
    PASS  lvs          11 of 11 items passed, 301 s
    PASS  drc          3 of 3 items passed, 640 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=17064 die_area_um2=1.1316e+06 core_area_um2=1.0533e+06 cell_area_um2=4.3735e+05 wire_length_um=1.7409e+06 power_mw=10.481 period_ns=7.519 setup_slack_ns=0.30998 hold_slack_ns=0.092804 timed_endpoints=25154 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS bb_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 bb_top, run top-23
====================

::

    signoff 1.6d: bb_top (block, ihp-sg13g2); logs in build/signoff/bb_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  crossings    5 of 5 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  slack        42 of 42 items passed, 82 s
    PASS  macros       11 of 11 items passed, 117 s
    PASS  clocks       22 of 22 items passed, 530 s
    PASS  constrained  19 of 19 items passed, 530 s
    PASS  sdc          22 of 22 items passed, 535 s
    PASS  exceptions   3 of 3 items passed, 535 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  lvs          11 of 11 items passed, 685 s
    PASS  rtl          6 of 6 items passed, 694 s
    PASS  bench        17 of 17 items passed, 698 s
    PASS  coverage     3 of 3 items passed, 722 s
    PASS  gatesim      24 of 24 items passed, 767 s
    PASS  power        5 of 5 items passed, 792 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 1753 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=2044 synth_cells=21125 die_area_um2=6.8142e+06 core_area_um2=6.7576e+06 cell_area_um2=5.3148e+05 wire_length_um=2.8045e+06 power_mw=59.575 period_ns=7.519 setup_slack_ns=0.55124 hold_slack_ns=0.045886 timed_endpoints=25559 exceptions=15 excepted_endpoints=166 max_delays_ns=7.519
    SIGNOFF PASS bb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
