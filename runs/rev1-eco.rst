.. ===========================================================================
.. rev1-eco.rst : revision 1 functional ECO on release 1.4
.. ===========================================================================

=====================================
rev1: functional ECO on release 1.4
=====================================

1 Change
========

Revision 1 stops the channels' event counters CH_MISSED, CH_LOST and
CH_ABORTS at 0xFFFF and makes ID[15:8] read 0x01 (interface specification,
section 4). It is built as an ECO on the final databases of release 1.4
(runs ch-19 and top-18, commit 276106a), as the design specification,
section 15.2, describes. The runs below are ch-rev1 and top-rev1.

2 Changed cones
===============

The cone comparison of the old and new synthesized netlists
(``build/rev1/<level>/eco/cones.txt``) gave the figures below.

============================== ============ ============
Figure                         bb_channel   bb_top
============================== ============ ============
Sinks compared                 13,196       16,165
Internal nets proved equal     9,734        13,485
Solver queries                 10,616       14,920
Registers changed              48           1
Gates of the new cones         123          7
Cone leaves                    73           18
of which layout gates reused   26           10
Gates of the old cones         178          60
============================== ============ ============

The 48 channel registers are the 16 bits of u_ctrl.missed_count,
u_ctrl.lost_count and u_ctrl.abort_count, and the top's one register is
bit 8 of u_regs.global_word, exactly the lists in ``eco/``. Of the old
cones' gates, those that drove nothing after the registers moved were
removed: 54 in the channel and 6 on the top. The others also feed
registers that did not change, and stay.

3 Layout changes
================

The table below gives the sign-off command's frozen check of each level
against release 1.4's final DEF. Every kept item passed: ports, pins, pin
order, outline, clock tree and placement, with the removed gates listed
under except.

============================== ============ ============
Figure                         bb_channel   bb_top
============================== ============ ============
Cells added                    135          8
Cells removed                  54           6
Cells resized                  0            0
Start cells moved              0            0
Nets rerouted                  322          50
Goal for cells added           at most 439  at most 604
============================== ============ ============

In the channel, 123 of the added cells are the new cones and 12 are
buffers and resized copies that the cone repair on placement estimates
added. The routed repair that follows found nothing to repair at either
level (0 cells added, resized or removed, 0 nets rerouted). Of the start
fillers, 168 in the channel and 14 on the top stood where new cells went,
and the rest came back under their own names.

4 Timing
========

The table below compares sign-off's slack of release 1.4 with revision 1's
(worst of both modes, slow corner with maximum RC for setup, fast corner
with minimum RC for hold).

========== ================ ================ =====================
Level      Figure           Release 1.4      Revision 1
========== ================ ================ =====================
bb_channel setup (slow)     +0.562 ns        +0.562 ns
bb_channel hold (slow)      +0.208 ns        +0.208 ns
bb_channel hold (fast)      +0.078 ns        +0.079 ns
bb_top     setup (slow)     +0.446 ns        +0.445 ns
bb_top     hold (fast)      +0.089 ns        +0.089 ns
========== ================ ================ =====================

The channel's worst setup path is again u_carrier.mix_q[7], which the ECO
does not touch. The worst new path, from u_ctrl.read_pointer[1] through
the missed-sample logic to u_ctrl.missed_count[1], reads +0.694 ns.

5 What was tried
================

The channel's ECO took six trials, each judged by sign-off's slack and
electrical checks on the routed ECO layout.

===== ============================================================ ======== ================
Trial Change                                                       Setup    Slew
===== ============================================================ ======== ================
1     new cells at the mean of every pin they connect to, routed   +0.145   9 pins over
      repair alone
2     new cells at the registers they feed, then averaged with     +0.102   26 pins over
      their drivers and loads
3     no layer RC read ahead of extraction in the ECO stages       +0.213   26 pins over
4     whole extraction in every round of the routed repair         +0.212   26 pins over
5     repair of the new cones alone on placement estimates, start  +0.448   none
      cells and nets held
6     the last gate before each register kept beside it           +0.562   none
===== ============================================================ ======== ================

In trials 1 to 4 the last gate of u_ctrl.missed_count[0]'s cone stood
355 um from its register, since the counter's bits lie in a strip about
700 um tall, and its nand2_1 drove 61 fF. The router's own timing of the
routed repair read the path at +0.445 ns, 0.23 ns better than sign-off.
In trial 3 the ECO stages stopped reading the fitted layer RC ahead of
extraction, which the views had shown to replace the rules' resistance
(integration notes, section 8.1); that alone moved the path by 0.11 ns.
Trial 4 changed nothing and was taken back, so the routed repair's script
is that of release 1.4. Trial 5 repaired the new nets before routing, and
trial 6 kept the last gates beside their registers. The top needed one
trial.

6 Routing
=========

The ECO's incremental global route printed no overflow at either level.
The routed repair's incremental routes start from the finished wires: on
the top they read 431 tracks over the reservations at the start (release
1.4's repair read 273 at its start and 357 at its end) and the repair then
routed nothing; on the channel 14 tracks. Detailed routing is clean at
both levels (0 DRC, wiring and antenna faults at the end of each stage).
The top's figure counts against the condition that the overflow must not
grow, and stays listed (pending row global-route-overflow).

7 Own checks
============

The project's own checks ran on revision 1's layouts with ``REVISION=rev1``
(the default), as separate make targets, and all passed. Their figures are
given below, beside release 1.4's where they differ.

=================== ====================================================== ==============================
Check               Revision 1                                             Release 1.4
=================== ====================================================== ==============================
flat-timing         setup +0.250 ns (slow), hold +0.077 ns (fast), goals   the same
                    +0.200 / +0.027 met
filled-timing       channel +0.257 / +0.091 ns, top +0.387 / +0.088 ns,    +0.257 / +0.090, +0.388 /
                    goals met                                              +0.088
views               every port within 0.019 ns (channel) and 0.030 ns      release 1.4's views
                    (top) of the netlist; the channel's SPEF equals its
                    abstract's
phys                channel 53.49% starting utilization, IR 0.118% /       53.36%; top IR 0.344% /
                    0.152%, top IR 0.348% / 0.451%, least EM margin 2.3x   0.452%
power (own)         52.25 mW for the block at the workload                 not compared
antenna-strict      no finding at either level                             the same
density             no rule of the channel's deck broken, no window out    the same
                    of limits (the top's full deck not run)
scan-flush          22 top chains and the channel's, no wrong or unknown   the same
                    bit
reset-x             0 of 4,062 channel flops and 0 of 20,912 flat flops    the same
                    unknown after reset
cells               channel 22,017 placed (+81), top 30,184 (+2)           21,936, 30,182
slews               channel 0.491 / 0.212 ns, top 0.517 / 0.218 ns (data   channel 0.465 / 0.212
                    / clock)
rev1-counters       20 checks on the patched RTL and on the channel's      fails, as its self-test
                    netlist                                                requires
=================== ====================================================== ==============================

The channel's placed count grows by 81, the 135 added cells less the 54
removed.

8 Unchecked
===========

Sign-off's bench reaches nothing inside the design, so CH_LOST and
CH_ABORTS are brought to their ceiling, and a push and a pop of CH_MISSED
in one cycle are set up, only in the own counter check ``make
rev1-counters`` (design specification, section 15.4). That check runs on the
patched RTL and on the channel's final netlist, not on the synthesized or
top netlists. On the top no counter reaches its ceiling, and channel 3's
missed count is checked as a range. The project's equivalence job of the
top's final netlist of revision 1 ends undecided (pending row
rev1-top-equivalence); sign-off's equiv and rtl checks prove that netlist.
