.. ===========================================================================
.. signoff-excerpts.rst : sign-off report excerpts of the final runs
.. ===========================================================================

=====================================
Sign-off excerpts, ch-15 and top-12
=====================================

1 Runs
======

A clean checkout of commit e0c96bd was built with ``make`` and signed off
with ``make signoff SIGNOFF_ARGS=--record``, which ran the sign-off command
on the channel (run ch-15), then on the top (run top-12), and then the
project's own checks. The sign-off command then ran again with
``--release`` on each level of the same build. The lines that each run
printed are given below, without its notes. The excerpts are taken from
the runs' console output.

2 bb_channel, run ch-15
=======================

The channel's run printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  crossings    2 of 2 items passed, 358 s
    PASS  parasitics   3 of 3 items passed, 381 s
    PASS  electrical   19 of 19 items passed, 381 s
    PASS  corners      12 of 12 items passed, 381 s
    PASS  slack        42 of 42 items passed, 382 s
    PASS  bench        10 of 10 items passed, 443 s
    PASS  macros       11 of 11 items passed, 517 s
    PASS  coverage     3 of 3 items passed, 522 s
    PASS  gatesim      14 of 14 items passed, 542 s
    PASS  power        3 of 3 items passed, 584 s
    PASS  routing      6 of 6 items passed, 606 s
    PASS  exceptions   3 of 3 items passed, 653 s
    PASS  clocks       10 of 10 items passed, 654 s
    PASS  constrained  19 of 19 items passed, 654 s
    PASS  sdc          20 of 20 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 679 s
    PASS  ir           2 of 2 items passed, 710 s
    PASS  lvs          11 of 11 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1771 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=16692
        die_area_um2=1.1316e+06 core_area_um2=1.0533e+06
        cell_area_um2=4.2033e+05 wire_length_um=1.6045e+06 power_mw=10.732
        period_ns=7.519 setup_slack_ns=1.161 hold_slack_ns=0.089913
        timed_endpoints=25146 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS bb_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 bb_top, run top-12
====================

The top's run printed the lines below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    5 of 5 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  macros       11 of 11 items passed, 245 s
    PASS  electrical   19 of 19 items passed, 245 s
    PASS  corners      12 of 12 items passed, 274 s
    PASS  slack        42 of 42 items passed, 274 s
    PASS  exceptions   3 of 3 items passed, 449 s
    PASS  clocks       22 of 22 items passed, 452 s
    PASS  constrained  19 of 19 items passed, 452 s
    PASS  sdc          22 of 22 items passed, 453 s
    PASS  bench        15 of 15 items passed, 663 s
    PASS  routing      6 of 6 items passed, 778 s
    PASS  gatesim      20 of 20 items passed, 798 s
    PASS  coverage     3 of 3 items passed, 802 s
    PASS  rtl          6 of 6 items passed, 840 s
    PASS  power        5 of 5 items passed, 949 s
    PASS  lvs          11 of 11 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  mutants      2 of 2 items passed, 1279 s
    PASS  drc          3 of 3 items passed, 2478 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=2044 synth_cells=21214
        die_area_um2=6.8142e+06 core_area_um2=6.7576e+06
        cell_area_um2=5.1606e+05 wire_length_um=2.8274e+06 power_mw=60.908
        period_ns=7.519 setup_slack_ns=0.46234 hold_slack_ns=0.078031
        timed_endpoints=25566 exceptions=15 excepted_endpoints=170
        max_delays_ns=7.519
    SIGNOFF PASS bb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

4 Release runs
==============

The release run of the channel printed the lines below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  crossings    2 of 2 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  bench        10 of 10 items passed, 199 s
    PASS  parasitics   3 of 3 items passed, 243 s
    PASS  corners      12 of 12 items passed, 244 s
    PASS  electrical   19 of 19 items passed, 244 s
    PASS  slack        42 of 42 items passed, 245 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  routing      6 of 6 items passed, 352 s
    PASS  macros       11 of 11 items passed, 422 s
    PASS  gatesim      14 of 14 items passed, 438 s
    PASS  exceptions   3 of 3 items passed, 440 s
    PASS  constrained  19 of 19 items passed, 441 s
    PASS  clocks       10 of 10 items passed, 441 s
    PASS  sdc          20 of 20 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  rtl          7 of 7 items passed, 504 s
    PASS  lvs          11 of 11 items passed, 558 s
    PASS  power        3 of 3 items passed, 575 s
    PASS  drc          3 of 3 items passed, 620 s
    PASS  ir           2 of 2 items passed, 639 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=16692
        die_area_um2=1.1316e+06 core_area_um2=1.0533e+06
        cell_area_um2=4.2033e+05 wire_length_um=1.6045e+06 power_mw=10.732
        period_ns=7.519 setup_slack_ns=1.161 hold_slack_ns=0.089913
        timed_endpoints=25146 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS bb_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run of the top printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  crossings    5 of 5 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   19 of 19 items passed, 200 s
    PASS  corners      12 of 12 items passed, 201 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  macros       11 of 11 items passed, 252 s
    PASS  clocks       22 of 22 items passed, 386 s
    PASS  constrained  19 of 19 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 387 s
    PASS  sdc          22 of 22 items passed, 388 s
    PASS  coverage     3 of 3 items passed, 419 s
    PASS  bench        15 of 15 items passed, 637 s
    PASS  rtl          6 of 6 items passed, 651 s
    PASS  routing      6 of 6 items passed, 769 s
    PASS  gatesim      20 of 20 items passed, 892 s
    PASS  power        5 of 5 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  lvs          11 of 11 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  mutants      2 of 2 items passed, 1315 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=2044 synth_cells=21214
        die_area_um2=6.8142e+06 core_area_um2=6.7576e+06
        cell_area_um2=5.1606e+05 wire_length_um=2.8274e+06 power_mw=60.908
        period_ns=7.519 setup_slack_ns=0.46234 hold_slack_ns=0.078031
        timed_endpoints=25566 exceptions=15 excepted_endpoints=170
        max_delays_ns=7.519
    SIGNOFF PASS bb_top: 31 passed; not applicable: frozen, rebuilt, faults
