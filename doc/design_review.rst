.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

===================================
aback-BB baseband: design review
===================================

1 Review
========

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only the faults that they
could show, R1 to R12 below. A second review of the plan raised four more
cases, S1 to S4, which the design specification settles. The plan was fixed
for every finding.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix and
the bench run or flow run that covers it. The last column is kept up to date
as the covering tests and runs land. The bench runs named here pass on the
RTL, and the scan shift simulation (R4) and sign-off timing (R12) pass on
the final layouts of runs ch-13 and top-10. R7's fix did not hold at the
first global route of bb_top and was replaced (section 3). Until the top
bench converted its FP32 stimulus by rounding to nearest even, the
simulator's conversion returned the low 32 bits of a double, so the earlier
top workload and clamp runs covered R3 and R5 with zero values only. They
now run with the intended values.

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
R1   With both FIFO pointers at 6, adc_rst_n    serious   Either reset restarts both FIFO sides        top adc_reset and
     alone cleared the write pointer, Gray 0101           through the wr_run and core_up handshake.    core_reset
     to 0000 in two bits. The read side could             Samples are dropped until both sides run,
     count 10 words in an 8-word FIFO and feed            and records are marked invalid after an ADC
     stale samples to all four channels.                  reset until FRAME_PHASE is written (design
                                                          specification, section 2.4.1).

R2   An AR to a Kalman word accepted just       serious   A core reset holds the ready outputs low and top core_reset, and
     before rst_n never got RVALID, and writes            answers an outstanding transfer with SLVERR. axi_reset with the first
     into a core in reset returned OKAY. An               An AXI reset drops a request that the core   address taken on the
     asynchronous axi_rst_n clear could hand              has not begun, and the request fields have   seventh axi_clk edge
     the core a request with some address bits            no asynchronous reset (design specification,
     cleared.                                             section 2.4.2).

R3   A line-of-sight vector written as three    serious   Geometry and noise are held in two copies    top workload with host x
     AXI writes could be sampled half old by an           switched by KF_COMMIT at an operation's      and P writes during
     update, 13% too long in the worked case. A           start. Kalman host accesses wait until the   updates, channel seeds
     host write to a covariance word between              engine is between operations, and seeds take
     the engine's read and its write-back was             effect at the transmitter's next state load.
     lost, and a channel seed written during
     the loop was overwritten.

R4   With every flip-flop in a chain, the       serious   In shift mode the synchronizers pass the     scan shift simulation with
     second stage of the core reset                       reset pin around their stages, and the       a 0011 flush through all
     synchronizer was shifted too and reset               tester holds it inactive. No chain ends on a 22 chains of the final
     every clk flip-flop, so a 0011 flush                 synchronizer's first stage.                  netlists; with the bypass
     cleared all chains within two shift edges.                                                        held off, chains 0 to 19
                                                                                                       fail

R5   With R = 2^-13 and a prior variance of     serious   Host variances are bounded so that the prior top clamp, with a tie case
     2^12 along h, S rounded to 2^12 and the              variance along a row stays within 2^16 of R. and a forced rebase; top
     posterior came out as 0, -2^-11 or 2^-12             S is clamped to at least R, each updated     status_race for the flags
     instead of about 1.2e-4. One frame later S           diagonal to p_floor, and a clamped update is
     could be negative, and P turned to NaN.              flagged.

R6   A fixed frame of 40,920 samples against a  serious   A signed frame adjustment of one sample,     top adjust, channel
     receiver clock 2 ppm off moved each pulse            steered by a loop, is applied at a frame
     by 0.082 samples a frame. The 64-sample              boundary with the slot table, and the loops
     gap was gone after 0.78 s, and a moved               carry phase over the adjusted frame.
     window loaded its state a quarter chip
     off.

R7   The column's north half, 745 um above the  serious   A height budget puts the four covariance     top-10 global route (25
     centre line, had to hold five stacked                banks in a 720 um north strip as two facing  tracks over the adjusted
     256x64 macros (594 um), two register bands           pairs, the hub at the centre line, the FMA   capacity), clean detailed
     (about 160 um) and the FMA (about 170 um),           below it and u_kfstate in the south half     route, floorplan check
     924 um in all.                                       (design specification, section 10.4).

R8   A 1,040 x 730 um channel lost 346,600 um2  serious   The channel grows to 1,170 x 810 um and the  the project's utilization
     to three macro rows with halos, which left           block to 3,250 x 1,650 um, refined from the  script (53.0%, run ch-13)
     13.7 um2 a cell at 53% (11.7 with the core           first synthesis (design specification,
     margin) against about 17.6 um2 needed.               section 10.2).

R9   The plan kept x in the covariance banks,   minor     x, u and K are held in u_kfstate, two values memory map (interface
     while the requirements put the state in              a word.                                      specification, section
     the fifth macro.                                                                                  6.2), top workload

R10  A request on axi_clk was seen on two clk   minor     A toggle handshake keeps a request pending   top phase, with random bus
     edges and could execute twice, and a one-            while the toggles differ, and no one-cycle   values outside the
     cycle core pulse between axi_clk edges was           pulse crosses the boundary (design           handshakes, and sign-off
     missed.                                              specification, section 2.2).                 timing of the related
                                                                                                       paths

R11  With a five-stage FMA and four interleaved minor     The FMA keeps four stages, whose latency     top workload, goal on
     sums, the u step grew to 350 cycles and              four interleaved sums hide exactly. A        update_cycles (2,044
     the update to 2,137, above the 2,100                 five-stage FMA would take eight sums, about  measured)
     limit.                                               2,067 cycles (design specification,
                                                          section 9).

R12  The plan gave 0.85 ns of hold for the SRAM minor     Both figures are stated, and hold repair on  sign-off hold at the slow
     inputs, but the data inputs need 1.05 ns             SRAM inputs is planned from the first run    and fast corners, runs
     at the slow corner.                                  (design specification, section 8.2).         ch-13 and top-10

S1   The phases of one frame are taken up to    serious   Each loop refers the phase that it sends to  channel workload, top
     0.92 ms apart. At a residual carrier of 1            the frame's first sample, with its carrier   adjust
     kHz two of them differ by 0.92 cycles,               frequency and the window's first-sample
     which the filter would read as range.                index (design specification, sections 4.5
                                                          and 5.3).

S2   rst_n asserted just before an axi_clk edge serious   Registers sampled across a boundary have no  top core_reset, axi_reset
     cleared the core's acknowledge and read-             asynchronous reset and are cleared in their  and adc_reset
     data registers while the slave sampled               own domain once the other side has stopped
     them, so the slave could answer OKAY with            looking, by the FIFO handshake, the AXI
     part of the word cleared.                            toggles and SLVERR on a core reset (design
                                                          specification, section 2.4).

S3   With m_axis_tready held low for five       serious   The filter takes measurements on a path of   channel stall with the
     frames, a filter fed from the stream's               its own. A channel drops whole measurement   record port check, top
     records got no measurement for 5 ms, and a           records while its one-record buffer is busy  stall with a profile cut
     channel whose record could not leave held            and counts them, and a profile whose sums    before its first word
     its loop.                                            would be reused ends with an abort word
                                                          (interface specification, sections 5.3 and
                                                          5.5).

S4   With four channels tracking the same       serious   The adjustment has one owner, the loop       channel adjust, top adjust
     transmitters, the loops could request +1,            selected by CTRL.ADJ_CH and ADJ_SLOT or the  with the owner moved to
     0 and -1 in one frame. Applied per                   host with ADJ_HOST. The slot scheduler       channel 3
     channel, loops and scheduler would                   applies it and sends the applied value to
     disagree on the frame length by one                  every loop (design specification, sections 3
     sample, a quarter-chip code error in the             and 4.2).
     next window.
==== ========================================== ========= ============================================ ==========================

3 Review of changes
===================

The first syntheses and placements changed the plan: TAPS set to 16, the
channel and block outlines computed from the measured cell area, the centre
column widened to 1,200 um, the top's own logic at about 21,000 cells, four
interleaved sums in the Kalman engine's first step, a one-record buffer for
the filter state record, the channel's port budgets and the scan chains. The
changed plan was reviewed again in the same way. The findings are listed
below. The other changes held on the reviewer's
own arithmetic.

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
F1   With the code rate in 16.16 chips per      serious   The code rate is held in units of 2^-32      channel track
     sample, one unit moved the code by 0.62              chips per sample and the code phase in
     chips a frame against the 0.02 chips of a            16.32 chips, and both loop shifts round
     2 ppm offset, and e_tau >>> KR gave -1 for           toward zero (design specification, section
     every negative error. At -2 ppm a locked             5.3).
     loop lost the code in the second frame
     and left the 16-tap window by the fourth.

F2   At 1,200 um the column still left 320      serious   Placement blockages keep cells out of the    ch-15 global route: no
     tracks of global-route overflow below                corridors beside the covariance strip and    overflow; top-12: 4 tracks
     u_cov0, because hub and Kalman logic was             the rows north of it (run record top-04).    over on single edges
     placed in the corridors and north of the             The state SRAMs keep wider pin-edge          (listed)
     strip. In run top-10 the route still ended           keep-outs and density caps at their corners,
     17 tracks over at the corners of u_kfstate           the channel's stands clear of the west core
     and the channel edges, and the channel's             edge, and the top's TopMetal1 stripes leave
     132 over at the ends of u_chstate.                   the Kalman band's vertical tracks (run
                                                          record top-11).

F3   4 x 16,634 + 20,978 = 87,514 synthesized   minor     The measured sizes stand in the design       section 13 of the design
     cells against about 77,000, with the top             specification and the README, with the       specification
     61% over its estimate.                               cause. No function is cut.

F4   Slot 3's window ending at offset 3,345     minor     Consecutive enabled windows must end at      top lostmeas
     and slot 4's at offset 99 end 164 samples            least 2,300 samples apart for every
     apart. The next measurements arrive about            measurement to reach the filter, and closer
     2,000 cycles later, while the engine still           windows lose measurements that KF_LOSTMEAS
     works on the previous four, so KF_LOSTMEAS           counts (interface specification, section
     grows by at least 2 a frame.                         4.2).
==== ========================================== ========= ============================================ ==========================

4 Review of the closure work
============================

The work that closed the layouts raised the findings below. F2 of section 3
was settled at the channel and narrowed at the top by the same work (run
record top-11).

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
F5   The global route kept back 65% of Metal2   serious   The check judges each of the 200 worst paths make rc-corr on ch-15 and
     and 50% of Metal3, a setting chosen for              by its delay and each layer by its           top-12 (listed miss)
     run time, so on the channel it priced                capacitance, 5% each. The channel's layer
     20.9% too little capacitance on Metal2 and           adjustments follow its measured layer use
     23.0% too much on Metal5 against                     (0.15, 0.15, 0.30, 0.50). The top's corridor
     extraction, and the top's path from                  nets extract at 0.138 to 0.144 fF/um against
     u_kf.reg_pr[29] to a covariance SRAM's               the fitted 0.16, which no adjustment
     data pin came out 7.3% slow. The                     corrects, so the target stays open and
     correlation check bounded only slack, so             listed (run record rc-correlation).
     it passed the channel.

F6   A channel carried 1,289 hold delay cells,  minor     The channel's SRAM clock pins are built 0.9  make cells, sign-off hold
     474 of them in front of the SRAM data and            ns early, and the routed repair keeps a hold of ch-15 and top-12
     mask pins, which hold up to 1.08 ns, while           margin of 0.05 ns, which covers the measured
     those paths kept 5.67 ns of setup slack.             drift of 0.010 ns to sign-off (design
     The routed repair then added 450 more to a           specification, section 13).
     channel whose worst hold was 5 ps short of
     its 0.1 ns margin.

F7   clk and axi_clk have separate trees, whose minor     Balanced trees (16 buffers at the axi_clk    make clock-skew on top-12
     skew costs the crossing paths up to 0.62             root) narrowed the tolerated window from
     ns, and integration had no figure for the            -0.35 to +0.84 ns down to -0.26 to +0.16 ns,
     pin skew that the crossings tolerate.                because hold repair pads each direction to
                                                          its margin under the skew it sees. The trees
                                                          stay separate, and the window is measured
                                                          and stated (integration notes, section 3).

F8   The block is delivered without metal fill, minor     Fill is left to the chip, which must fill    make density on the final
     and the kit's density deck finds Activ and           inside the block. The integration notes give GDS
     every metal below its minimum density                the block's densities and the rules that
     (Metal1 25%, Metal2 to Metal5 13 to 16%).            fill must respect.

F9   A mutant that moves the channel's dump     minor     The time is stated as free (interface        written analysis of the
     four cycles earlier survived, and the                specification, section 3.2), since records   surviving mutant
     interface specification did not say                  carry their frame, slot and transmitter.
     whether the time from a window's end to
     its records is fixed.
==== ========================================== ========= ============================================ ==========================

5 Review of release 1.1
=======================

The work on the correlation targets, block fill and the remaining misses
of release 1.0 raised the findings below. F2 stays open at the top, where
F17 takes it over, and F8 is settled by F13.

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
F10  The constraints set no transition limit,   serious   Data nets are limited to 0.600 ns and clock  make slews on the release
     so the Liberty default of 2.5 ns governed.           nets to 0.230 ns on every clock, wires over  layouts
     The top's worst paths drove 0.9 to 1 mm              1,000 um are buffered and every repair keeps
     corridor nets from buf_1 cells at 1.08 to            10% of the limit (design specification,
     1.24 ns, where a 10% capacitance error               section 10.8).
     moved one stage by over 100 ps, and 1,871
     of the top's data nets were over 0.5 ns.

F11  The channel sized its outputs for 20 fF    serious   The channel's constraints load each output   top global route of the
     while each drives about 1 mm of the top's            with 0.180 pF, so the channel drives the     release layout, make slews
     wire. Under the transition limit the top             top's wire itself.
     buffered 260 of those nets beside the
     channel pins, and its global route ran 84
     to 214 tracks over there.

F12  The layer RC was one regression over whole minor     Each layer takes its own extracted           make rc-corr (listed miss)
     nets of the channel, which priced the                capacitance per micron, fitted on each
     top's Metal4 15.5% below its extracted               level's own layout; the top was fitted
     capacitance per micron.                              twice. The path targets stay open, since
                                                          dense and sparse tracks of one layer differ
                                                          by up to 80% (run record rc-correlation,
                                                          section 11).

F13  The block went to integration unfilled     serious   Each level fills itself: metal in the        sign-off drc with density
     (F8), so chip fill would land inside it              database by the platform's rules, Activ and  (listed miss)
     after its timing was signed off.                     GatPoly on the GDS by the kit's rules. Sign-
                                                          off judges density. Metal1 to Metal5 stay
                                                          below the kit's global 35% and some 800 um
                                                          windows below 25% (run record fill).

F14  The channel's clock-tree stage read 0.171  minor     The repair behind the tree keeps its own     make margin on the release
     ns more setup slack than extraction                  margin, 0.30 ns in the channel, from the     layouts
     against a margin of 0.15 ns. The drift               largest drift measured on its worst
     lies in the placement estimates of the               endpoints (design specification, section
     data paths' wires, not in the tree.                  10.7).

F15  The view read-back's wrapper dropped the   minor     The wrapper keeps the derates and the late   make views,
     derates and took the early reference                 arrival, the top's views are written on the  make views-selftest
     arrival for output delays. The two errors            delivered SPEF, and an input may read worse
     offset each other, and scan_out[8] read              by its driver's delay into its lumped pin
     0.078 ns better in the view than in the              capacitance (run record views, section 8).
     netlist.

F16  The top's clock tree could leave the ADC   minor     The step behind the tree moves such loads    sign-off electrical check
     word clock gates on the adc_clk port's own           behind a buffer of their own.
     net, nine loads against the kit's fanout
     limit of 8.

F17  After the band and grid fixes of F2 the    minor     The south register band is 88 um and the     top global route (listed
     top's global route still ends a few tracks           stacks are three cuts wide (run record       miss)
     over its adjusted capacity, where a                  top-13). The rest stays open and listed.
     TopMetal1 stripe's via stacks cross the              Detailed routing is clean.
     Kalman band.

F18  With the transition limits and the         minor     Synthesis reads neither (they apply from     make
     channel's output load in synthesis, the              placement on), which gives 53.72%. The       check-floorplan-channel
     channel's synthesized area grew by 1%, and           layouts of this flow are not yet signed off. (CI)
     at the die-area goal its floorplan came to
     54.04% against the starting utilization of
     53% +- 1%, so the floorplan check failed
     after release 1.1 was signed off.
==== ========================================== ========= ============================================ ==========================

6 Review of release 1.2
=======================

Release 1.2 closes the density rules at both levels, and both levels pass
sign-off and its release bars (runs ch-17 and top-15). The new
implementation of both levels, which the synthesis change of F18 and the
denser fill brought, raised the findings below. F18 is settled: its
layouts are those of release 1.2.

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
F19  The block's own fill left Metal1 to Metal5 serious   Metal1 to Metal5 take the kit's least fill   kit's density deck
     below the kit's 35% global density at both           shapes (1 to 5 um, 0.42 um apart and from    (channel), make
     levels and the channel's TopMetal2 empty,            metal); the channel fills TopMetal2 in lanes density-windows, sign-off
     so the channel's sign-off was open on the            between the top's straps, the top by the     drc (runs ch-17, top-15)
     density rules and the top's LVS of the               kit's runner; the top's fill keeps 0.42 um
     channel's inside with it.                            from its edge (run record fill, section 10).
                                                          Both levels now pass sign-off.

F20  One clock trunk of the channel             minor     Closed in release 1.3: tree buffers at most  make slews (runs ch-18,
     (clknet_2_0__f_clk, sg13g2_buf_16, fanout            400 um apart at both levels, half the clock  top-16)
     6, 2,715 um) reaches 0.322 ns at the slow            wire that a buf_16 may drive within the
     corner against the 0.230 ns clock limit of           limit (design specification, section 10.8).
     the design specification, section 10.8.              Worst clock net 0.192 ns (channel) and
     The flow's wire-length repair covers data            0.197 ns (top), run record clock-tree.
     nets, and the tree builder, given no
     distance between buffers, left the trunk
     whole.

F21  The top's VSS drop is 1.111% against 1.0%  minor     Closed in release 1.3: a VDD and VSS strap   make phys (run top-16)
     in the project's grid check, at the                  pair 12 and 16.2 um inside each column edge,
     column's east edge (x 2,330 to 2,454 um, y           without vias to the rails beside the
     295 to 363 um), where the rails between              channels' pins (design specification,
     the last VSS strap (x 2,319.4 um) and                section 11). Top VDD 0.329%, VSS 0.416%,
     channel u_ch2 are fed from one side. The             least EM margin 2.1x; the cause was the
     grid is the one of release 1.1, which read           current of the drivers that release 1.2
     0.491%; the placement and its currents               sized up there (run record phys-checks,
     differ. Sign-off's IR check reads 0.161%.            section 3.7).

F22  Without the transition limits in synthesis minor     Channel closed in release 1.3: u_tapsum0     global route logs of runs
     (F18) the channel's main global route ends           stands 11.52 um off the core's west edge,    ch-18 and top-16
     17 tracks over its adjusted capacity on 17           and every global route ends clear. Top
     gcell edges, all with free tracks, where             open and listed: the corner caps of
     release 1.1 had none. The top's main route           u_kfstate no longer reach beside it, which
     now ends clear, and its incremental routes           halved the overflow (9, 5, 14 and 4 tracks,
     2, 12 and 5 tracks over (F17).                       142 in the routed repair); the rest lies on
                                                          the TopMetal1 stripes' via stacks (run
                                                          record top-11, section 9). Detailed routing
                                                          is clean.

F23  The channel's timing views, written on the minor     Closed in release 1.3: the delivered SPEF    make views, make
     router's extraction, which sees the                  is the router's extraction of the filled     filled-timing (runs ch-18,
     database fill, read 18 output ports more             database, from the sessions of the views,    top-16)
     than 0.075 ns slower at the slow corner              and the netlist is held to the filled
     than the netlist on sign-off's SPEF, which           database's timing; every channel port
     does not (worst -0.114 ns); the denser               within 0.023 ns (run record views, section
     fill of F19 doubled the difference.                  8.8).

F24  The density self-test removed the markers  minor     The case plants an M2Fil.h marker where the  make density-selftest
     of M2Fil.h from the channel's deck report,           runner names no violated rule, and removes
     which a layout that meets the density                them where it does.
     rules no longer has, so the self-test
     stopped.

F25  The congestion picture read the top's      minor     The picture reads the report only where the  make figures
     congestion report, which the main global             stage's log names it as written with the
     route writes only when it ends over                  same digest, and otherwise requires the
     capacity; a report left from an earlier              log's final congestion to be zero.
     build would have been drawn for a route
     that ended clear.
==== ========================================== ========= ============================================ ==========================

7 Review of release 1.3
=======================

Release 1.3 closes F20, F21 and F23 and the channel's part of F22, and both
levels pass sign-off and its release bars (runs ch-18 and top-16). Its
changes raised the findings below.

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
F26  Sign-off's extraction sees no metal fill,  minor     Open as a property of the sign-off command   make filled-timing
     so its slacks leave out capacitance that             (pending row filled-timing, a 'tool:'
     the delivered block has: the filled                  row). The project's check times the filled
     channel reads +0.640 ns of setup in the              databases on the router's extraction and
     router against sign-off's +0.881 ns.                 passes at both levels (run record fill,
                                                          section 11).

F27  The router's extraction of one database    minor     The delivered SPEF repeats the abstract      make views (the channel's
     varies with what the session read before             script's commands, each corner's SPEF comes  SPEF equal to its views'
     it: 341,744 against 403,681 pieces of                from the session of that corner's view, and  parasitics)
     metal on one channel database, and the               the channel's must equal its views'
     top's slow and fast sessions differ in the           parasitics byte for byte (run record views,
     sixth digit.                                         section 8.8).

F28  On output paths whose budget counts from a minor     The views' netlist sessions are held to      make views
     register's clock, the router takes that              filled timing where each check is signed
     register's early arrival and the views'              off (setup slow, hold fast); the other two
     timer its late one, so fast-corner setup             are listed, not judged.
     read 0.047 ns (channel) and 0.070 ns
     (top) apart on release 1.2.

F29  The column's edge straps dropped via       minor     The edge straps drop no vias within 20 um    make phys, global route
     stacks to the rails beside the channels'             of the channels' pins; those rails stay fed  logs of run top-16
     pins, where the top's wires fan out, and             from the inner straps, and the top's worst
     the global route after repair ran 377                VSS point lies there (0.416%) (design
     tracks over there.                                   specification, section 11).

F30  A tree-buffer distance of 200 um added 0.6 minor     400 um, half the wire that a buf_16 may      make slews
     ns of insertion delay to the channel and             drive (run record clock-tree). The top's
     left a gated subtree's root at 0.239 ns.             insertion delay still rose by 0.62 ns with
     The top's tree balances against the                  the channels' (2.732 ns), and it places
     channels' insertion delay.                           307 more hold cells; both levels pass
                                                          hold at sign-off.

F31  The congestion picture compared the        minor     The paths are compared as real paths.        make figures
     global-route log's path of the report
     with its own by name, so that a build
     folder reached through a link failed.
==== ========================================== ========= ============================================ ==========================

8 Review of release 1.4
=======================

Release 1.4 recovers area and power with the RTL, the benches and every
limit unchanged (run record area-power). Tracing the placed cells of
release 1.3 to the stages that inserted them, and the top's hold cells to
their clocks, raised the findings below. The top's part of F30 stays open
as F35.

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
F32  The stock repair after legalization        minor     The stage runs its own script, which         make cell-origin
     repaired hold against ideal clocks, before           repairs setup alone to the placement
     the tree and the SRAM clock advance were             margin (design specification, section
     built: 217 of a channel's 496 hold cells             10.7).
     and 90 of the top's came from it.

F33  The router's design repair gives every     minor     Tied pins are grouped after global           make cells (tie cells)
     macro pin a tie cell of its own: each of             placement, at most 8 within 40 um, and the
     a channel's 520 tie cells and 705 of the             shared nets are kept from later repairs
     top's held one SRAM pin.                             (design specification, section 10.9).

F34  The channel's SRAM clock advance, built    minor     The SRAM clock pins take the registers'      sign-off power
     as skew, held every register branch back             latency at both levels (design
     behind buf_16 and buf_8 trunk cells, which           specification, section 10.8); a channel
     drew 0.51 mW of the channel's clock                  takes 166 more hold cells.
     power.

F35  The top's tree balances its registers      minor     Open. Latency targets that build the         make flat-timing,
     against the channels' full insertion                 channel clock pins 0.8 ns late halve the     make cells (hold cells)
     delay, and its axi_clk tree ends about 1             hold cells but miss hold in flat timing at
     ns ahead of the clk registers at the fast            the channels' cfg_valid inputs by 0.048
     corner, so hold repair pads the AXI                  ns and cost 0.98 mW; axi_clk alone at
     request paths and short register paths               +2.0 ns took 2,611 (design specification,
     (1,431 hold cells in release 1.4).                   section 10.8; pending row top-hold-cells).

F36  The channels' timing views read hold at    minor     The latency targets stay off, and flat       make flat-timing
     the cfg_valid inputs 0.2 ns better than              timing is part of every release.
     flat timing once the top's registers
     launch 0.8 ns ahead of the channel's.
==== ========================================== ========= ============================================ ==========================

Revision 1 is a functional ECO on release 1.4 (design specification,
section 15). A review of release 1.4's documents and views, and the ECO
itself, raised the findings below.

==== ========================================== ========= ============================================ ==========================
ID   Failing case                               Severity  Fix                                          Covered by
==== ========================================== ========= ============================================ ==========================
F37  The README's target table gave the top's   minor     Every figure names the run that made it:     README, runs ch-19,
     release 1.4 power as a placeholder, and              57.49 mW (-5.6%) from top-18, and the        top-18
     its overflow row named record top-11 for             overflow row names top-18.
     figures of run top-18.

F38  The channel's views read the layer RC      major     Revision 1's views read the layer RC after   make views, make
     before extraction, which replaced the                the extraction, and then agree with flat     flat-timing
     rules' wire resistance: the inputs' hold             timing within 0.008 ns at the inputs
     requirement read 0.011 to 0.039 ns low               (integration notes, section 8.1). Release
     and the outputs up to 0.170 ns early.                1.4 keeps its views so that make rebuilds
                                                          it.

F39  The top's global-route overflow grew in    minor     Open, listed (global-route-overflow,         run record rev1-eco,
     release 1.4 (23 tracks against 9) and its            top-hold-cells). The ECO's own incremental   section 6
     hold cells rose to 1,431.                            route printed no overflow; the top's routed
                                                          repair starts 431 tracks over its
                                                          reservations against 273.

F40  The first ECO layouts of the channel       major     The ECO stages read no layer RC ahead of     ch-rev1 sign-off slack
     met the router's own timing by +0.445 ns             extraction, the new cones are repaired on    and electrical checks
     but sign-off's by +0.145 ns, with 9 slew             placement estimates, and the last gate of
     faults: the last gate of a counter bit               each cone stands beside its register
     stood 355 um from its register.                      (+0.562 ns, no slew fault).

F41  The case of a push and a pop of            minor     The sign-off bench reaches nothing inside    make counters,       
     CH_MISSED in one cycle was never seen at             the design, so the case is set up by         make rev1-equivalence
     the ports in any test, and CH_LOST and               register preload in the project's own
     CH_ABORTS would need 37 and 72 million               counter check, on the patched RTL and the
     cycles to reach 0xFFFF through them.                 channel's netlist (design specification,
                                                          section 15.2).

F42  The first counter bench preloaded the      major     The bench was rewritten without it, and the  sign-off design check,
     counters by a module bound into the                  preload moved to the own counter check.      make counters
     channel's control unit, which the sign-off
     design check refuses (the bench reaches
     inside the design).
F43  A window ended by the next window's first  major     The buffer's depth follows TAPS (design      channel bench handover,
     sample dropped a sample at TAPS = 32: the            specification, section 5.5): 14 entries at   make taps-bench
     16-entry sample buffer filled during the             the built TAPS = 16, 19 at 32.
     drain, dump, hand-over and load.

F44  Waiting profiles left out of transmitter   major     The engine chooses again when the port       channel bench order
     order when a lower transmitter completed             frees.
     after the engine had chosen.

F45  A window's measurement record could leave  major     A measurement record waits while a profile   channel bench order
     before its own profile.                              of its transmitter waits.

F46  A second cut of one transmitter's profile  major     Each transmitter holds two cut headers, and  channel bench cuts
     in one stall hid the first, which was                a third cut while both wait is counted in
     neither sent nor counted.                            CH_ABORTS (interface specification, section
                                                          5.3).

F47  A profile that ended in the cycle of its   major     The flag is set only for a profile still     channel bench cuts
     cut left the cut flag set, so the next               leaving, and cleared with the abort word.
     profile was cut with the port open.

F48  After a dropped measurement the Kalman     major     The take is made in the cycle of the sample. top bench kf_order
     engine started a waiting time update ahead
     of waiting measurements.

F49  After an AXI reset during a Kalman access  major     The detached core withdraws an access that   top bench axi_reset_kalman
     every transfer was answered SLVERR until             waits on a running operation and holds
     the engine's operation ended.                        core_ready low until its old request ends.

F50  A write whose data was held across a core  major     The dispatch of a stale write sets the       top bench core_reset_write
     reset was answered OKAY without effect.              transfer's error.

F51  A full run of the earlier RTL on this flow major     The routed repair holds data transitions to  sign-off electrical and
     failed sign-off's slow-corner transition             0.54 ns, and u_chstate stands 60 um from     clocks checks
     limit on 9 pins (0.653 ns) and its clock             u_tapsum0's back, so that their halos
     transition limit on a leaf in the gap                overlap and no cell lies in the gap (design
     behind u_tapsum0 (373 ps).                           specification, section 10.2).

F52  The skew window of the integration notes   minor     The window is measured on the delivered      make clock-skew
     was measured on an earlier release, and              layouts, and make clock-skew fails when it
     the check failed only on an empty window.            is narrower than the stated one.

F53  A measurement record held behind a profile major     A profile being cut counts as waiting from   channel bench cut_hold,
     of its transmitter left before that                  the start of the dump that cuts it (design   top bench order_resets
     profile when a later window cut it: the              specification, section 4.4).
     hold saw no waiting profile while the
     cutting dump ran.

F54  The integration notes gave port budgets,   minor     Each figure is measured on the delivered     make port-budgets,
     port-register arrivals, the reset-pin                layouts and names its run; the port budget   make port-cells,
     slack, the pin diodes, density windows and           and pin cell tables have checks of their     make density-windows
     fill distances of earlier layouts.                   own.
==== ========================================== ========= ============================================ ==========================
