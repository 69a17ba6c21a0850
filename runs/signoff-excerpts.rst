.. ===========================================================================
.. signoff-excerpts.rst : sign-off report excerpts of the final runs
.. ===========================================================================

=====================================
Sign-off excerpts, ch-16 and top-14
=====================================

1 Runs
======

A clean checkout of release 1.1 was built with ``make`` and signed off
with ``make signoff SIGNOFF_ARGS=--record``, which ran the sign-off command
on the channel (run ch-16), then on the top (run top-14), and then the
project's own checks. The sign-off command also ran with ``--release`` on
each level of the same build. The lines that each run printed are given
below, with the failing and open items but without the notes, each item
cut to one line. The excerpts are taken from the runs' console output.

2 bb_channel, run ch-16
=======================

The channel's run printed the lines below.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  crossings    2 of 2 items passed, 121 s
    PASS  macros       11 of 11 items passed, 197 s
    PASS  bench        10 of 10 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  corners      12 of 12 items passed, 223 s
    PASS  slack        42 of 42 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 355 s
    PASS  exceptions   3 of 3 items passed, 378 s
    PASS  constrained  19 of 19 items passed, 378 s
    PASS  clocks       10 of 10 items passed, 378 s
    PASS  sdc          20 of 20 items passed, 379 s
    PASS  gatesim      14 of 14 items passed, 416 s
    PASS  routing      6 of 6 items passed, 424 s
    PASS  power        3 of 3 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 467 s
    PASS  rtl          7 of 7 items passed, 495 s
    PASS  ir           2 of 2 items passed, 522 s
    PASS  lvs          11 of 11 items passed, 566 s
    OPEN  drc          3 of 13 items passed, 1333 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in bb_channel, (400.00, 488.30) in bb_c
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M3Fil.h: 4 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 400.00) in bb_channel, (800.00, 488.30) in bb_c
            fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M4Fil.h: 4 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 400.00) in bb_channel, (800.00, 488.30) in bb_c
            fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 488.30) in bb_channel, (873.92, 400.00) in bb_c
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (636.96, 444.15) in bb_channel [open: the channel draws no TopMetal2 and leaves that layer's fill to the top, 
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=17231 die_area_um2=1.1316e+06 core_area_um2=1.0533e+06 cell_area_um2=4.3946e+05 wire_length_um=1.5723e+06 power_mw=11.007 period_ns=7.519 setup_slack_ns=1.091 hold_sla
    SIGNOFF OPEN bb_channel (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

3 bb_top, run top-14
====================

The top's run printed the lines below before it was stopped in its DRC check, about 80 minutes into the check, when release 1.1 was recorded. The checks levels, goals, faults and record had not run.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  macros       11 of 11 items passed, 202 s
    PASS  crossings    5 of 5 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 246 s
    PASS  electrical   19 of 19 items passed, 247 s
    PASS  corners      12 of 12 items passed, 252 s
    PASS  slack        42 of 42 items passed, 253 s
    PASS  bench        15 of 15 items passed, 1053 s
    PASS  clocks       22 of 22 items passed, 1059 s
    PASS  exceptions   3 of 3 items passed, 1059 s
    PASS  constrained  19 of 19 items passed, 1144 s
    PASS  routing      6 of 6 items passed, 1359 s
    PASS  rtl          6 of 6 items passed, 1359 s
    PASS  sdc          22 of 22 items passed, 1363 s
    PASS  gatesim      20 of 20 items passed, 1417 s
    PASS  coverage     3 of 3 items passed, 1455 s
    PASS  power        5 of 5 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1667 s
    OPEN  lvs          11 of 12 items passed, 1766 s
            error inside/bb_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first [open: the channel's own run is open on the density rules ab
    PASS  mutants      2 of 2 items passed, 1905 s

4 Release runs
==============

The channel's release run printed the lines below. A release run allows
nothing open, so the density rules that the pending list holds fail it.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    2 of 2 items passed, 108 s
    PASS  macros       11 of 11 items passed, 302 s
    PASS  bench        10 of 10 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 416 s
    PASS  electrical   19 of 19 items passed, 420 s
    PASS  corners      12 of 12 items passed, 423 s
    PASS  slack        42 of 42 items passed, 501 s
    PASS  routing      6 of 6 items passed, 689 s
    PASS  coverage     3 of 3 items passed, 704 s
    PASS  gatesim      14 of 14 items passed, 765 s
    PASS  power        3 of 3 items passed, 818 s
    PASS  exceptions   3 of 3 items passed, 833 s
    PASS  constrained  19 of 19 items passed, 834 s
    PASS  clocks       10 of 10 items passed, 834 s
    PASS  sdc          20 of 20 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 849 s
    PASS  rtl          7 of 7 items passed, 876 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  lvs          11 of 11 items passed, 954 s
    FAIL  drc          3 of 13 items passed, 1280 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in bb_channel, (400.00, 488.30) in bb_c
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M3Fil.h: 4 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 400.00) in bb_channel, (800.00, 488.30) in bb_c
            fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M4Fil.h: 4 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 400.00) in bb_channel, (800.00, 488.30) in bb_c
            fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (636.96, 444.15) in bb_channel [open: the channel's own fill leaves Metal1 to Metal5 below the kit's minimum global
            fail rule/M5Fil.h: 3 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 488.30) in bb_channel, (873.92, 400.00) in bb_c
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (636.96, 444.15) in bb_channel [open: the channel draws no TopMetal2 and leaves that layer's fill to the top, 
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_missed_samples=0 bench_cycles=65949 synth_cells=17231 die_area_um2=1.1316e+06 core_area_um2=1.0533e+06 cell_area_um2=4.3946e+05 wire_length_um=1.5723e+06 power_mw=11.007 period_ns=7.519 setup_slack_ns=1.091 hold_sla
    SIGNOFF FAIL bb_channel (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The top's release run ran beside the top's run of section 3 and was
stopped after its LVS and mutant checks, before its DRC ended, to leave
the machine to that run. It had printed the lines below. Its LVS check
reports the channel's inside as an error, since no signed-off run of the
channel exists.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  macros       11 of 11 items passed, 242 s
    PASS  crossings    5 of 5 items passed, 247 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 260 s
    PASS  corners      12 of 12 items passed, 270 s
    PASS  slack        42 of 42 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  exceptions   3 of 3 items passed, 442 s
    PASS  clocks       22 of 22 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 443 s
    PASS  sdc          22 of 22 items passed, 446 s
    PASS  bench        15 of 15 items passed, 790 s
    PASS  routing      6 of 6 items passed, 923 s
    PASS  gatesim      20 of 20 items passed, 1155 s
    PASS  coverage     3 of 3 items passed, 1183 s
    PASS  power        5 of 5 items passed, 1216 s
    PASS  rtl          6 of 6 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1467 s
    ERROR lvs          11 of 12 items passed, 1624 s
    PASS  mutants      2 of 2 items passed, 1716 s
