.. ===========================================================================
.. rev2.rst : revision 2, mended RTL laid out in full
.. ===========================================================================

====================================
rev2: mended RTL, both levels again
====================================

1 Change
========

Revision 2 mends eight faults that release 1.5 showed at its ports
(design specification, section 15.1; review findings F43 to F50) and reads
ID[15:8] = 0x02. The mends add logic and state to the channel (a cut header
queue of two slots a transmitter, a sample buffer sized from TAPS) and
change the top's Kalman take and AXI reset handling, so both levels were
laid out again from their RTL rather than changed by an ECO. The revision 1
ECO flow stays in ``eco/`` and runs at commit d489084. The runs are ch-20
to ch-22 and top-19 to top-21.

2 Faults and mends
==================

Each fault has a test in the patched benches that fails on release 1.5's
RTL and passes on revision 2's. The table below lists them.

============================ ============================================= =====================
Fault                        Cause and mend                                Test
============================ ============================================= =====================
Sample lost after a window   ch_ctrl held 16 samples; a window ended by    channel handover, at
ended by the next first      the next first sample keeps that sample at    TAPS 32 in make
sample (TAPS 32)             the head for TAPS + 19 cycles. The depth is   taps-bench
                             now derived from TAPS (14 at 16, 19 at 32).
Profiles out of transmitter  ch_dump held its choice while the port was    channel order
order                        busy; it now chooses again while the header
                             has not been taken.
Measurement record ahead of  the record stream took the buffered record    channel order
its own profile              whatever profiles waited; it now waits while
                             a profile of its transmitter waits.
Second cut hides the first   one cut header a transmitter; now two slots   channel cuts
                             (u_tapsum1 243 - tx and 255 - tx), and a
                             third cut while both wait is counted.
Profile cut with the port    engine_abort was set in the cycle in which    channel cuts
open                         the last word was taken; it now is not.
Time update ahead of waiting mq_take was registered, so idle_time saw no   top order_resets
measurements                 measurement in the cycle after a drop; the
                             take is now made in the cycle of the sample.
SLVERR after an AXI reset    the detached core kept core_ready high while  top order_resets
during a Kalman access       it waited on the engine; it now withdraws a
                             waiting access and holds core_ready low until
                             its old request ends.
OKAY without effect for a    the stale write's error was lost at dispatch; top order_resets
write held across a core     abort now keeps it for the response.
reset
============================ ============================================= =====================

The failures on release 1.5 were: channel order "records left as M5 P10
P0" and "P1 M1 P3 M6 P6"; cuts "3 profile(s) queued during the stall never
sent" and a new profile left as its header and an abort word; handover at
TAPS 32 one of 40 samples lost (word 6 read 39); top kf_order 4 updates
against 6 in the model; axi_reset_kalman all four transfers SLVERR;
core_reset_write the LOST_RECORDS and reference writes answered OKAY. Each
part was run alone on release 1.5; the combined top run order_resets (its
three parts in one run, since the sign-off bench takes at most 12) was run
on revision 2 only. The channel bench's stall test, whose cut before the
first word an early version of the record hold-off no longer reached, now
stalls the port again in the cycle in which the abort word is taken, which
reaches that cut in either order; the unchanged test also passes on the
final RTL.

3 Runs
======

The runs below took both levels from synthesis to GDS. Figures are
sign-off's, setup at the slow corner and hold at the fast corner, function
mode.

====== ================ ========== ========== =========================================
Run    RTL and flow     Setup ns   Hold ns    Result
====== ================ ========== ========== =========================================
ch-20  release 1.5      +0.523     +0.079     electrical: 9 pins over 0.600 ns (worst
                                              load_slew34007/A 0.653 ns); clocks: a leaf
                                              of 2.7 mm at 373 ps; drc: M3.j, Metal3
                                              33.94% against 35%
top-19 release 1.5      +0.380     +0.090     slack and electrical passed
ch-21  revision 2       +0.644     +0.097     SIGNOFF PASS (29 checks), Metal3 36.70%;
                                              floorplan check 54.36% starting
                                              utilization, beyond 53% +- 1%
top-20 revision 2       +0.485     +0.096     slack, electrical and clocks passed;
                                              stopped for ch-22
ch-22  revision 2       +0.488     +0.081     SIGNOFF PASS (29 checks), Metal3 36.19%,
                                              starting utilization 53.33%
top-21 revision 2       +0.423     +0.092     SIGNOFF PASS (30 checks)
====== ================ ========== ========== =========================================

ch-20 is release 1.5's RTL on this flow, whose channel views read the layer
RC after extraction. Its electrical faults were nets that the routed
repair left just under 0.600 ns in the router's extraction, which sign-off
reads with 12% more wire capacitance at the slow corner: load_slew34007
drives a net from north of u_chstate to the dump band, which must pass east
of the macros, and hold34642 drives a hold buffer 480 um away. The routed
repair now holds data transitions to 0.54 ns (ECO_SLEW_LIMIT), which
passed the electrical check on the same layout at the cost of 0.070 ns of
setup. Its clock fault was a leaf of eight u_loop flops that legalization
had put into the 20 um gap between u_tapsum0 and u_chstate, whose only
mouth is 650 um east; the leaf took 2.7 mm of wire. A hard blockage over
the gap mended it, and ch-21 put u_chstate 60 um from u_tapsum0's back
instead, so that their halos overlap and no row lies between them. The
Metal3 density of ch-20 (33.94%, 34.47% with the blockage) was not
mended by a change; the revision 2 layouts read 36.19% (channel) and 39.50% (top).

ch-21 passed sign-off, but the floorplan check read a starting utilization
of 54.36% against 53% +- 1%: the mends added 345 synthesized cells (2,675
um2), and the die is held at the outline goal. The overlapping halos of
ch-22 free 12,960 um2 of core, which gives 53.33%.

4 Not checked
=============

- The project's equivalence jobs of the channel failed to decide (exit 2)
  on ch-21's netlists, whose RTL read past the sample buffer's array; with
  that read removed they prove the synthesized, placed and final netlists
  of ch-22.
- The top bench's order_resets run was not run on release 1.5's RTL as one
  run; its three parts were, alone, before they were joined.
- The whole ``make signoff`` target was not run as one command; its parts
  ran as separate make targets and sign-off runs.
