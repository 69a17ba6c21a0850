.. ===========================================================================
.. rev3.rst : revision 3, record hold mended and laid out in full
.. ===========================================================================

===========================================
rev3: record hold mended, both levels again
===========================================

1 Change
========

Revision 3 mends one fault of revision 2 (design specification, section
15.1; review finding F53) and reads ID[15:8] = 0x03. The mend adds logic to
the channel, so both levels were laid out again from their RTL. No ECO or
metal-only flow of an earlier revision is needed by this one; the revision
1 ECO flow stays in ``eco/`` and runs at commit d489084. The runs are ch-23
and ch-24, top-22 and top-23.

2 Fault and mend
================

A measurement record that the channel holds behind a waiting profile of its
transmitter must leave after that profile (interface specification,
section 5.3). The dump of the transmitter's next window cleared the
profile's pending bit at its start pulse but set the cut header's
cut_pending bit only at its last step, TAPS + 4 cycles later. In between,
profile_wait showed no profile of that transmitter, the hold in ch_ctrl
ended, and the record left ahead of the cut profile's header and abort
word. A cut profile now counts as waiting from the start of the dump that
cuts it (ch_dump, dump_cut_wait), which covers every state in which a
profile of the transmitter is owed to the port: pending until its header
is taken, being cut from the dump's start, and queued as a cut header
until its abort word is taken. A profile whose header has been taken holds
the port until its last word.

The table below lists the tests, each of which fails on revision 2's RTL
(commit 2e68346) and passes on revision 3's.

==================== ======================================================
Test                 Case and result on revision 2
==================== ======================================================
channel cut_hold     a record of transmitter 10 waits at the stalled port,
                     transmitter 0's record is dropped behind it, the port
                     opens for that record and three words of transmitter
                     0's profile, and transmitter 8's record is held behind
                     its profile, which the next window cuts before its
                     first word. Revision 2: "measurement record 12170000
                     of window 2 left before profile 22170000 of window 2"
                     at TAPS 16, 24 and 32; the 12 random rounds that
                     follow fail in every round.
top order_resets,    channel 0 alone, slots 0 to 2 with transmitters 9, 1
part cut_hold        and 5, INT_PERIOD 0 and KF_EN 0, m_axis stalled through
                     frame 2. Revision 2: transmitter 5's frame-1 record
                     (0x114B0001) leaves before its cut profile.
==================== ======================================================

The channel bench now checks at every measurement record's header, in every
run, that no profile of its transmitter from the same or an earlier window
is still owed. The sign-off bench takes at most 12 runs, so the channel's
cut_hold is its twelfth run, and the top's test is the fourth part of
order_resets.

3 Runs
======

The runs below took both levels from synthesis to GDS. Figures are
sign-off's, setup at the slow corner and hold at the fast corner, function
mode.

====== ================ ========== ========== =========================================
Run    RTL and flow     Setup ns   Hold ns    Result
====== ================ ========== ========== =========================================
ch-23  revision 3       +0.310     +0.093     slack, clocks and electrical passed;
                                              Metal3 34.71% against 35% (M3.j)
top-22 revision 3       +0.451     +0.104     slack, clocks and electrical passed;
                                              stopped for top-23
ch-24  revision 3, fill +0.310     +0.093     SIGNOFF PASS (29 checks), Metal3
       to the edge                            38.78%
top-23 revision 3, fill +0.551     +0.046     SIGNOFF PASS (30 checks)
       to the edge
====== ================ ========== ========== =========================================

ch-23 met timing, but its Metal3 global density read 34.71% (16.72%
wires and 17.99% fill) against the kit's 35% minimum, which sign-off's
DRC judges; revision 2's layout read 36.19% (16.17% and 20.02%). The fill
command fills the core alone, so the channel's 17.5 um ring between core
and edge had no metal fill. A second fill pass over the die with the
Metal1 to Metal5 rules, whose shapes are kept 0.42 um from the channel's
edge as the top's are, brought Metal3 to 38.78% (22.07% fill) on ch-24.
Larger fill shapes (up to 5 x 5 um) were tried on ch-23's routed database
first and added only 0.96% of Metal3 fill. The fill leaves sign-off's
slacks unchanged, since its extraction does not see it. Flat timing on the
delivered SPEF reads +0.122 ns setup (+0.222 ns on revision 2), on the
channel's path from u_ctrl.read_pointer to u_carrier.mix_i.

The new fill rebuilt the channel's views, so the top was laid out again as
top-23. Its axi_clk tree came out with 1.35 ns of insertion at the slow
corner, against 0.44 ns on top-22 and 0.41 ns on revision 2, with nine
levels and 23 buffers for 103 sinks; the cause was not traced. The port
budgets count from the mean arrival, so the AXI4-Lite ports are not
affected, and the clk to axi_clk skew window widened to -0.452 to
+0.650 ns (integration notes, section 3.1).

The own checks ran after both sign-off runs in the same ``make signoff``
command. All passed except these, which are listed in signoff/pending:
``make margin`` on the channel (the synthesis margin of 0.800 ns against a
drift of -0.944 ns) and ``make rc-corr`` at both levels. ``make
power-groups`` first failed there for want of the power session's output,
since its target did not name ``power``; with that prerequisite added it
passed on its own.

4 Not checked
=============

- The channel's rule check in the bench relies on the bench's own window
  numbering and sees only the order of the port's words; it does not
  probe the hold inside the design.
- A third, dropped cut while a record is held, and a core reset during a
  hold, are not in any test.
- The channel's cut_hold sweep varies the stall point and ready rate but
  not free random stalls, which the bench's drop prediction does not
  model.
