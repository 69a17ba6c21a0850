.. ===========================================================================
.. signoff-excerpts.rst : sign-off report excerpts of release 1.5
.. ===========================================================================

==============================
Sign-off excerpts, release 1.5
==============================

1 Runs
======

Release 1.5 is commit 2d8708b. Its release runs ran at that commit on the
layouts that ``make`` and ``make rev1`` built, release 1.4's with the
final DEF checksums of runs ch-19 and top-18. The full runs of revision 1
(ch-rev1, top-rev1) ran with ``--record`` on the same layouts, with the
files of commit dfcf73b. The lines that each run printed are given below
without the notes, each cut to one line, as the runs' console output gave
them.

2 bb_channel, release run at 2d8708b
====================================

The run printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    6 of 6 items passed, 13 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  crossings    2 of 2 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  bench        10 of 10 items passed, 158 s
    PASS  corners      12 of 12 items passed, 168 s
    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  macros       11 of 11 items passed, 188 s
    PASS  exceptions   3 of 3 items passed, 206 s
    PASS  clocks       10 of 10 items passed, 206 s
    PASS  constrained  19 of 19 items passed, 206 s
    PASS  sdc          20 of 20 items passed, 206 s
    PASS  routing      6 of 6 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  gatesim      14 of 14 items passed, 287 s
    PASS  power        3 of 3 items passed, 306 s
    PASS  rtl          7 of 7 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 335 s
    PASS  ir           2 of 2 items passed, 367 s
    PASS  lvs          11 of 11 items passed, 392 s
    PASS  drc          3 of 3 items passed, 478 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=16692 die_area_um2=1.1316e+06 core...
    SIGNOFF PASS bb_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 bb_top, release run at 2d8708b
================================

The run printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  crossings    5 of 5 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  electrical   19 of 19 items passed, 114 s
    PASS  corners      12 of 12 items passed, 115 s
    PASS  slack        42 of 42 items passed, 115 s
    PASS  macros       11 of 11 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  constrained  19 of 19 items passed, 221 s
    PASS  clocks       22 of 22 items passed, 221 s
    PASS  exceptions   3 of 3 items passed, 223 s
    PASS  sdc          22 of 22 items passed, 225 s
    PASS  bench        15 of 15 items passed, 426 s
    PASS  routing      6 of 6 items passed, 540 s
    PASS  gatesim      20 of 20 items passed, 549 s
    PASS  coverage     3 of 3 items passed, 563 s
    PASS  rtl          6 of 6 items passed, 574 s
    PASS  power        5 of 5 items passed, 582 s
    PASS  ir           2 of 2 items passed, 723 s
    PASS  lvs          11 of 11 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=2044 synth_cells=21060 die_area_um2=6.8142e+06 core_area_um2=6.7576e...
    SIGNOFF PASS bb_top: 31 passed; not applicable: frozen, rebuilt, faults

4 bb_channel_rev1, run ch-rev1 with --record
============================================

The run printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 24 s
    PASS  crossings    2 of 2 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  bench        11 of 11 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 100 s
    PASS  electrical   19 of 19 items passed, 100 s
    PASS  corners      12 of 12 items passed, 102 s
    PASS  slack        42 of 42 items passed, 105 s
    PASS  frozen       7 of 7 items passed, 117 s
    PASS  macros       11 of 11 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 182 s
    PASS  constrained  19 of 19 items passed, 182 s
    PASS  clocks       10 of 10 items passed, 182 s
    PASS  sdc          20 of 20 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  routing      6 of 6 items passed, 188 s
    PASS  gatesim      16 of 16 items passed, 191 s
    PASS  power        3 of 3 items passed, 206 s
    PASS  rtl          7 of 7 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 228 s
    PASS  ir           2 of 2 items passed, 247 s
    PASS  lvs          11 of 11 items passed, 270 s
    PASS  drc          3 of 3 items passed, 608 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=16745 die_area_um2=1.1316e+06 core...
    SIGNOFF PASS bb_channel_rev1: 30 passed; not applicable: rebuilt, levels, faults, record

5 bb_top_rev1, run top-rev1 with --record
=========================================

The run printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 68 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  electrical   19 of 19 items passed, 106 s
    PASS  corners      12 of 12 items passed, 107 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  crossings    5 of 5 items passed, 116 s
    PASS  clocks       22 of 22 items passed, 161 s
    PASS  constrained  19 of 19 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 162 s
    PASS  sdc          22 of 22 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  frozen       7 of 7 items passed, 220 s
    PASS  bench        16 of 16 items passed, 527 s
    PASS  macros       11 of 11 items passed, 527 s
    PASS  routing      6 of 6 items passed, 527 s
    PASS  gatesim      22 of 22 items passed, 592 s
    PASS  rtl          6 of 6 items passed, 614 s
    PASS  coverage     3 of 3 items passed, 614 s
    PASS  power        5 of 5 items passed, 618 s
    PASS  ir           2 of 2 items passed, 703 s
    PASS  lvs          11 of 11 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 886 s
    PASS  drc          3 of 3 items passed, 1647 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=2044 synth_cells=21078 die_area_um2=6.8142e+06 core_area_um2=6.7576e...
    SIGNOFF PASS bb_top_rev1: 31 passed; not applicable: rebuilt, faults, record

6 bb_channel_rev1, release run at 2d8708b
=========================================

The run printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 32 s
    PASS  frozen       7 of 7 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  bench        11 of 11 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  corners      12 of 12 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        42 of 42 items passed, 207 s
    PASS  crossings    2 of 2 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  gatesim      16 of 16 items passed, 307 s
    PASS  exceptions   3 of 3 items passed, 333 s
    PASS  clocks       10 of 10 items passed, 333 s
    PASS  constrained  19 of 19 items passed, 333 s
    PASS  sdc          20 of 20 items passed, 333 s
    PASS  power        3 of 3 items passed, 342 s
    PASS  rtl          7 of 7 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 360 s
    PASS  ir           2 of 2 items passed, 393 s
    PASS  lvs          11 of 11 items passed, 408 s
    PASS  drc          3 of 3 items passed, 461 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=16745 die_area_um2=1.1316e+06 core...
    SIGNOFF PASS bb_channel_rev1: 31 passed; not applicable: rebuilt, levels, faults

7 bb_top_rev1, release run at 2d8708b
=====================================

The run printed the lines below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  crossings    5 of 5 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  corners      12 of 12 items passed, 110 s
    PASS  slack        42 of 42 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  clocks       22 of 22 items passed, 182 s
    PASS  constrained  19 of 19 items passed, 182 s
    PASS  exceptions   3 of 3 items passed, 182 s
    PASS  sdc          22 of 22 items passed, 187 s
    PASS  macros       11 of 11 items passed, 250 s
    PASS  frozen       7 of 7 items passed, 264 s
    PASS  routing      6 of 6 items passed, 449 s
    PASS  bench        16 of 16 items passed, 460 s
    PASS  gatesim      22 of 22 items passed, 555 s
    PASS  rtl          6 of 6 items passed, 606 s
    PASS  coverage     3 of 3 items passed, 607 s
    PASS  power        5 of 5 items passed, 639 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  lvs          11 of 11 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1797 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_update_cycles=2044 synth_cells=21078 die_area_um2=6.8142e+06 core_area_um2=6.7576e...
    SIGNOFF PASS bb_top_rev1: 32 passed; not applicable: rebuilt, faults


8 Frozen checks of the release runs
===================================

The frozen check of each release run of revision 1 gave the figures and
items below, against release 1.4's final DEF.

=============== ===== ======= ======= ===== ====== =====================================================================
Configuration   Added Removed Resized Moved Nets   Items
=============== ===== ======= ======= ===== ====== =====================================================================
bb_channel_rev1 135   54      0       0     322    ports, pins, pin_order, outline, clock_tree, placement, listed: pass
bb_top_rev1     8     6       0       0     50     ports, pins, pin_order, outline, clock_tree, placement, listed: pass
=============== ===== ======= ======= ===== ====== =====================================================================
