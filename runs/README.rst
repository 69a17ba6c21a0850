.. ===========================================================================
.. README.rst : implementation run records
.. ===========================================================================

====================
Implementation runs
====================

1 Placed runs
=============

Each row below is one run of the flow to placement. Setup figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 225 ps setup uncertainty, hold figures
at the corner named, and all of them with ideal clocks and placement
parasitics, since no clock tree exists yet. Overflow is the global placer's
final density overflow. Area is the design area that the placed database
reports, macros included. The RTL changed between the runs, so each row
records its own cell and register count.

======== =================== ======== ===== ======= ======= ================== ======== =========== ==================
Run      Stage reached       Cells    Regs  WNS ns  TNS ns  Hold ns slow/fast  Overflow DRC         Area um2
======== =================== ======== ===== ======= ======= ================== ======== =========== ==================
ch-01    detailed placement  22,720   4,035 -0.325  -0.325  -0.591 / -0.244    0.099    not routed  not recorded
ch-02    detailed placement  22,720   4,035 -0.209  -0.209  -0.579 / -0.238    0.099    not routed  not recorded
ch-03    detailed placement  18,976   4,244 +0.036  0.000   -0.577 / -0.236    0.100    not routed  629,425
ch-04    detailed placement  19,398   4,328 -0.096  -0.382  -0.625 / -0.259    0.099    not routed  635,891
ch-05    detailed placement  19,398   4,328 +0.668  0.000   -0.626 / -0.258    0.099    not routed  636,193
ch-06    detailed placement  19,548   4,427 +0.397  0.000   -0.622 / -0.258    0.099    not routed  642,289
top-01   detailed placement  19,548   4,271 -2.812  -147.70 -0.311 / -0.125    0.100    not routed  5,810,740
top-02   detailed placement  19,548   4,271 -1.133  -13.431 -0.432 / -0.180    0.099    not routed  5,802,418
ch-07    detailed placement  16,608   4,047 +0.048  0.000   -0.645 / -0.267    0.099    not routed  594,144
top-03   detailed placement  21,119   4,662 +0.332  0.000   +0.107 / +0.048    0.099    not routed  not recorded
top-04   detailed routing    21,119   4,662 +0.701  0.000   +0.121 / +0.049    0.100    0           5,455,514
ch-08    detailed placement  16,634   4,063 +0.535  0.000   +0.122 / +0.056    0.099    not routed  595,476
top-05   detailed placement  20,987   4,662 +0.406  0.000   +0.041 / +0.062    0.099    not routed  5,460,815
======== =================== ======== ===== ======= ======= ================== ======== =========== ==================

The ch runs are of bb_channel, and the top runs are of bb_top,
whose area includes the four channels. The changes from one run to the next
were:

- ch-02: rst_n and scan_en take 30% of the period outside, not 60%.
- ch-03: the outline follows the synthesized area, and each scan output is
  gated by scan_en.
- ch-04: the macro placer's soft blockages over the halos and the dump band
  are removed, and scan_en counts from the clock edge in the flow.

- ch-05: the SRAM capture logic is moved beside the read-data pins after
  global placement.
- ch-06: later RTL, with no change to the flow. The worst path is the one
  from scan_en through a scan output gate to scan_out[0], which exists only
  in the flow, where scan_en is free. The worst path of function mode is an
  SRAM read into its capture register (+0.58 ns).

- top-01: the first floorplan and placement of the top, on a 900 um column.
- top-02: the top's column is 1,200 um wide. The worst path of function mode
  is the AXI slave's register read (-0.707 ns), and the 18 scan outputs
  that fail are reached only with scan_en free.
- ch-07: TAPS is 16, not 24 (16,608 cells against 19,407), the nearest
  accepted value to the planned 16,000.
- top-03: the channel views of ch-07, and setup and hold repair on the
  legal placement before the clock tree. Before the repair the top's worst
  path was the FMA's first stage (-1.487 ns, TNS -90.353), where an operand
  multiplexer cell of the smallest size drove the Booth encoders (1.74 ns,
  0.15 pF). The repair sized it up and gave +0.332 ns.
- top-04: the corridors beside the covariance strip and the rows north of
  it hold no cells, so that the placed global route ends 13 tracks over
  its reserved capacity, not 250. The netlist is later than that of
  top-02, setup and hold are repaired on the legal placement, and the
  layout was taken on through detailed routing, which ended with no
  violation. The row gives the placed figures.
- ch-08: the code rate and phase at 2^-32 chips (design specification,
  section 5.3), and setup and hold repair on the legal placement. Starting
  utilization 53.54%; the placed netlist is proved equal to the RTL with
  scan_en held at 0.
- top-05: the channel views of ch-08 with the flow of top-04, taken to
  detailed placement. The die is 3,740.16 x 1,818.18 um.

In ch-04 the worst setup path is the rst_n tree again (recovery at
u_tapsum1.dout[18], -0.096 ns). Placement repair built it of 24 buffers in
series from the north-east pin group to the south-west corner, where about
eight would serve. In ch-05 the same tree came out with 1.07 ns to spare,
and the worst path is an SRAM read into its capture register (+0.668 ns).

Cells are those of the synthesized netlist, buffers and the three SRAMs
included. The hold figures are before any hold repair, which comes with the
clock tree. Most of the slow-corner figure is the SRAMs' address and data
hold (up to 1.05 ns) at their inputs.

2 Routed runs
=============

From ch-09 and top-06 on, each run takes its level through the clock tree,
routing, fill and GDS, and the sign-off command then runs in full on the
result. The figures below are sign-off's, after extraction: setup at the
slow corner with max RC, hold at the slow and fast corners, both in function
mode. Overflow is the excess of the flow's global route over the capacity
that the layer adjustments leave, at the end of its main route (up to
top-09 every such edge still had free tracks, and from top-10 on four
edges of the top are short of tracks). The figures of ch-13 and top-10
were first recorded as 31 and 25, counts of the route's earlier
iterations, and are corrected here. DRC is the count of the kit's deck and
the router's checker together (rt marks the router's alone), and area is
the die's.
The trials ch-A to top-B ran sign-off's slack check alone, and n/r marks
figures that were not recorded. The DRC of top-14 had not ended when
release 1.1 was recorded, and the run was stopped there. For top-15 the
overflow is that of the route's final congestion report; the last overflow
line that the route printed before it read 4 tracks on 4 edges, before one
clock net gave up its non-default rule in the route's last iterations.

======== ================= ======= ======= ================== ======== ======= ============ ==============
Run      Stage reached     WNS ns  TNS ns  Hold ns slow/fast  Overflow DRC     Area um2     Verdict
======== ================= ======= ======= ================== ======== ======= ============ ==============
ch-09    GDS, sign-off     +0.377  0.000   +0.206 / +0.021    113      0       1,128,212    FAIL (record)
top-06   GDS, sign-off     -0.407  -8.949  met / met          81       not run 6,800,208    FAIL
ch-10    GDS, sign-off     +0.371  0.000   +0.317 / +0.087    113      0       1,128,212    PASS
top-07   GDS, sign-off     +0.435  0.000   met / +0.108       6        not run 6,800,208    FAIL
ch-11    GDS, sign-off     +0.333  0.000   +0.302 / +0.100    n/r      0       1,128,212    PASS
top-08   GDS, sign-off     met     0.000   met / met          n/r      not run 6,800,208    stopped
ch-12    GDS, sign-off     +0.195  0.000   +0.322 / +0.095    94       0       1,128,638    PASS
top-09   GDS, sign-off     +0.686  0.000   +0.256 / +0.094    284      0       6,802,030    PASS
ch-A     GDS, slack        +0.766  0.000   +0.252 / +0.082    n/r      not run 1,128,638    slack only
top-A    GDS, slack        +0.270  0.000   +0.227 / +0.037    n/r      not run 6,802,030    slack only
ch-B     GDS, slack        +0.581  0.000   +0.352 / +0.110    n/r      not run n/r          slack only
top-B    GDS, slack        +0.348  0.000   +0.364 / +0.119    n/r      not run n/r          slack only
ch-13    GDS, sign-off     +0.609  0.000   +0.224 / +0.088    132      0       1,131,623    PASS
top-10   GDS, sign-off     +0.755  0.000   +0.370 / +0.115    17       0       6,814,256    PASS
ch-14    GDS, slack        +0.757  0.000   n/r / +0.116       0        0 (rt)  1,131,623    slack only
top-11   GDS, slack        +0.741  0.000   n/r / +0.126       0        0 (rt)  6,814,248    slack only
ch-15    GDS, sign-off     +1.161  0.000   +0.287 / +0.090    0        0       1,131,623    PASS
top-12   GDS, sign-off     +0.462  0.000   +0.221 / +0.078    4        0       6,814,248    PASS
ch-16    GDS, sign-off     +1.091  0.000   +0.351 / +0.094    0        0       1,131,623    OPEN
top-14   GDS, sign-off     +0.564  0.000   +0.270 / +0.091    1        stopped 6,814,248    stopped
ch-17    GDS, sign-off     +1.226  0.000   +0.321 / +0.095    17       0       1,131,623    PASS
top-15   GDS, sign-off     +0.795  0.000   +0.216 / +0.052    0        0       6,814,248    PASS
ch-18    GDS, sign-off     +0.881  0.000   +0.315 / +0.092    0        0       1,131,623    PASS
top-16   GDS, sign-off     +0.569  0.000   +0.268 / +0.081    9        0       6,814,248    PASS
ch-19    GDS, sign-off     +0.562  0.000   +0.208 / +0.078    0        0       1,131,623    PASS
top-17   GDS, sign-off     +0.574  0.000   +0.148 / +0.088    5        0       6,814,248    PASS
top-18   GDS, sign-off     +0.446  0.000   +0.245 / +0.089    23       0       6,814,248    PASS
ch-rev1  ECO, sign-off     +0.562  0.000   +0.208 / +0.079    ECO      0       1,131,623    PASS
top-rev1 ECO, sign-off     +0.445  0.000   +0.245 / +0.089    ECO      0       6,814,248    PASS
ch-20    GDS, slack        +0.523  0.000   n/r / +0.079       n/r      M3.j    1,131,623    FAIL
top-19   GDS, slack        +0.380  0.000   n/r / +0.090       n/r      not run 6,814,248    slack only
ch-21    GDS, sign-off     +0.644  0.000   n/r / +0.097       n/r      0       1,131,623    PASS
top-20   GDS, slack        +0.485  0.000   n/r / +0.096       n/r      not run 6,814,248    stopped
ch-22    GDS, sign-off     +0.488  0.000   +0.258 / +0.081    2        0       1,131,623    PASS
top-21   GDS, sign-off     +0.423  0.000   +0.255 / +0.092    13       0       6,814,248    PASS
ch-23    GDS, slack        +0.310  0.000   n/r / +0.093       1        M3.j    1,131,623    density FAIL
top-22   GDS, slack        +0.451  0.000   n/r / +0.104       n/r      not run 6,814,248    stopped
ch-24    GDS, sign-off     +0.310  0.000   +0.275 / +0.093    1        0       1,131,623    PASS
top-23   GDS, sign-off     +0.551  0.000   +0.186 / +0.046    22       0       6,814,248    PASS
======== ================= ======= ======= ================== ======== ======= ============ ==============

The changes from one run to the next were:

- ch-09, top-06: the first routed pass. The clock trees are built with the
  constraints read again behind them, and the top puts diodes on every net
  across the channel edge. Every check ran except the top's DRC, which was
  stopped for the next run.
- ch-10, top-07: the router repairs the routed layout on extracted
  parasitics. (A setting meant to have every step time the layout as
  sign-off will was also passed from here to top-09, but the stock stage
  scripts never applied it, as a clean build without it showed. It has
  been removed.) In the top, the scan ports of
  the axi_clk and adc_clk chains count from their own clocks, shift mode
  keeps the bounds of function mode between adc_clk and clk, and the
  sign-off configuration lists the crossings. The top's DRC was again
  stopped for the next run.
- ch-11, top-08: the channel puts a diode beside each input pin, and its
  slow and fast views take 12% more and less capacitance (run record
  top-07). The channel signed off. The top's run was stopped in DRC for the
  frozen RTL. n/r: the global route's overflow was not recorded.
- ch-12, top-09: the frozen RTL, in which the channel holds rec_valid and
  its word until the transfer is seen and a KF_STATUS read clears only the
  flags that it returns. The channel's outline grows by one site to
  1,270.56 um.
- ch-A, top-A: trials in which the flow's estimates take the layer RC
  fitted to extraction, with no setup margin. Only sign-off's slack check
  ran. The channel gained 0.57 ns of setup, and the top lost 0.42 ns on an
  AXI crossing path behind the tree and 0.06 ns of hold at the fast corner.
- ch-B, top-B: trials with the fitted layer RC, synthesis against a clock
  tightened by 0.5 ns and a setup margin of 0.15 ns in every repair. Only
  sign-off's slack check ran.
- ch-13, top-10: the fitted layer RC, and the stage margins of the design
  specification, section 10.7: synthesis against a clock tightened by
  0.8 ns, 0.7 ns after legalization and 0.15 ns behind the tree and after
  global route (margin record). The netlists change with the synthesis
  margin, and the channel's outline grows by seven sites to 1,273.92 um.
  The layouts equal those of a third trial that was checked for slack
  only.
- ch-14, top-11: the global-route overflow at the ends of the state SRAMs
  is cleared by the floorplan (run record top-11). Only sign-off's slack
  check ran.
- ch-15, top-12: the channel's SRAM clock pins are built 0.9 ns early, its
  global-route layer adjustments follow its measured layer use, the top's
  TopMetal1 stripes alternate VDD and VSS, and the routed repair runs as a
  stage of its own with a hold margin of 0.05 ns (run records top-11 and
  eco). Both levels were built and signed off from a clean checkout of
  commit e0c96bd (``make signoff SIGNOFF_ARGS=--record``).

- ch-16, top-14: release 1.1. Each level estimates with its own layer
  RC, priced at each layer's own extracted capacitance per micron; the
  constraints limit transitions (0.600 ns data, 0.230 ns clock) and
  wires over 1 mm are buffered; the channel's outputs are loaded with the
  top's wire (0.180 pF); the top's global-route adjustments follow its
  detailed routing; both levels are filled; the channel's clock-tree
  repair keeps 0.30 ns; the top's south register band is 88 um (run
  records rc-correlation, section 11, fill and top-13). Both levels were
  built from a clean checkout of commit 8acbdce (``make``), and ``make
  signoff SIGNOFF_ARGS=--record`` ran there. The channel's run ended OPEN
  on the density rules, and its release run failed on them. The top's run
  passed or opened every check but DRC, whose filled layout had not
  finished after about 80 minutes, and was stopped there with the top's
  release run, so the top has no verdict. Its slack figures come from a
  slack-only run of the sign-off command on the same build. A later commit
  keeps the transition limits and the channel's output load out of
  synthesis, since the channel's floorplan had come to 54.04% against 53%
  +- 1%; its layouts are not signed off (design review, F18). The trial layouts that led to
  them, each built by the full flow, are given in the run record
  rc-correlation, section 11.1, and the run record top-13.

- ch-17, top-15: release 1.2. Synthesis reads neither the transition
  limits nor the channel's output load (review finding F18); Metal1 to
  Metal5 are filled with the kit's least fill shapes, TopMetal2 on the GDS
  at both levels, and the top's fill keeps 0.42 um from its edge (run
  record fill, section 10). Both levels were built with ``make -j4``, and
  every sign-off run ran on a checkout without local changes. The
  channel's full run ran at commit 7562b30 with ``--record`` and passed;
  the top's full run and both release runs ran at commit dd38cc5, which
  does not change the channel's layout, and passed. A fresh clone of
  43010aa built into an empty folder gave the same final DEF files and
  GDS files of the same content. Both levels are signed off. The channel's main
  global route ends 17 tracks over on edges with free tracks, and the top's
  ends clear.
- ch-18, top-16: release 1.3. Clock-tree buffers at most 400 um apart at
  both levels (run record clock-tree), a VDD and VSS TopMetal1 strap pair
  inside each edge of the top's column (run record phys-checks, section
  3.7), u_tapsum0 off the channel's west core edge and the top's corner
  caps at u_kfstate moved north (run record top-11, section 9), and the
  top's layer RC fitted again (run record rc-correlation, section 14). The
  channel's full run ran at commit c813397 with ``--record`` and its
  release run at 1eadc30, which adds only its record; the top's full run ran at
  947e547 with ``--record`` and its release run at d4a3b47, which adds its
  record, the delivered SPEF's recipe, the congestion picture's script and
  the pictures, none of which changes a layout. Both levels pass sign-off
  and its release bars. Every global route of the channel ends clear; the
  top's main route ends 9 tracks over on 5 edges with free tracks.

- ch-19, top-17, top-18: release 1.4 (run record area-power). Tied pins
  share tie cells, timing-driven placement keeps no trial repairs, the
  repair after legalization is a stage of its own that repairs setup alone
  to 0.30 ns, the routed repair keeps 0.30 ns and recovers area and power
  above it, and the SRAM clock pins are not built early. The channel's
  full run ran at commit bc29d9a with ``--record`` and a first release
  run at 91c7e19. top-17 added clock latency targets to the top's tree (channel
  clock pins 0.8 ns late, axi_clk at 2.0 ns) and passed sign-off at
  91c7e19 with ``--record``, but flat timing missed hold at the channels'
  cfg_valid inputs (run record flat-timing, section 8.3), so its release
  run was stopped and the targets were taken out. top-18 is the top without
  them: its full run ran at b4caac0 with ``--record``, on a layout built
  in a clean clone whose final DEF equals that of ``make`` at b4caac0.
  The release runs of both levels ran at 276106a, which adds the top's
  record and three own checks to ``make own-checks``, on both levels built
  by ``make`` into an empty build folder at that commit: the top's final
  DEF has the checksum of top-18's (f2d95e34...).

- ch-rev1, top-rev1: revision 1, a functional ECO on the final databases
  of ch-19 and top-18 (run record rev1-eco). No main global route runs, so
  the overflow column reads ECO: the ECO's incremental route printed no
  overflow, and the top's routed repair started 431 tracks over its
  reservations. Their full runs ran with ``--record`` on the layouts of
  ``make rev1``.

- ch-20, top-19: release 1.5's RTL on the flow of revision 2 before its
  last two changes. Sign-off's electrical check failed on 9 channel pins
  (0.653 ns), its clocks check on a clock leaf in the gap behind u_tapsum0
  and its drc check on the channel's Metal3 density (run record rev2).
- ch-21, top-20: revision 2's RTL, with the routed repair holding data
  transitions to 0.54 ns and a hard blockage in the gap. The channel passed
  sign-off, but its floorplan check read 54.36% starting utilization.
- ch-22, top-21: revision 2, with u_chstate 60 um from u_tapsum0's back
  (run record rev2).
- ch-23, top-22: revision 3's RTL on revision 2's flow. Sign-off's slack,
  clocks and electrical checks passed at both levels, but the kit's
  density deck (``make density-global``) read the channel's Metal3 at
  34.71% against 35% (M3.j), so no full sign-off was run (run record rev3).
- ch-24, top-23: revision 3, with the channel's Metal1 to Metal5 fill out
  to 0.42 um from its edge (run record rev3). The delivered layouts, signed
  off by ``make signoff SIGNOFF_ARGS=--record``.

The routed runs pinned the router's threads with NUM_CORES: 6 for the
channel and 8 for the top from ch-10 on (``make final-channel
NUM_CORES=6``, ``make final-top NUM_CORES=8``). Another count gives
another layout, so the Makefile now sets these counts for each level
whatever NUM_CORES says.

A clean clone of commit 5012eea built both levels again with these
counts (``make final-channel NUM_CORES=6``, then ``make final-top
NUM_CORES=8``). Both synthesized netlists and both final DEF files have
the checksums that the sign-off reports of ch-12 and top-09 record, and
both GDS files equal the signed-off ones once the dates in their library
and structure headers are cleared. The rebuild of both levels took four
minutes on 15 cores.

The layouts of ch-13 and top-10 were built again in the same way from a
clean clone of commit cafc1b7, by the test command, and both final DEF
files have the checksums of the signed-off ones.

3 Records
=========

The runs that decided something have their own record:

- ``ch-01-reset-budget.rst``: the reset and scan-enable trees need a port
  budget of their own.
- ``ch-03-outline.rst``: the channel outline follows the synthesized area.
- ``ch-05-capture.rst``: SRAM capture logic is placed beside the pins.
- ``top-01-floorplan.rst``: the top's keep-outs by side, scan stitching
  before pin placement and the core reset region.
- ``top-02-column.rst``: the top's column is widened to 1,200 um, so that
  global routing passes the covariance strip.
- ``top-04-global-route.rst``: the corridors beside the covariance strip
  are kept free of cells, which clears most of the top's routing overflow.
- ``top-06-first-signoff.rst``: the first routed pass of both levels, and
  what the top's first full sign-off run found.
- ``top-07-signoff-aim.rst``: the repair on extracted parasitics, and the
  routed top's antenna faults at the channel pins.
- ``margin.rst``: the setup margin of each stage against its drift to
  extracted slack, and the trials ch-A to top-B that set the margins and
  brought the fitted layer RC into the flow.
- ``top-11-overflow.rst``: the global-route overflow at the ends of the
  state SRAMs and along the top's TopMetal1 stripes.
- ``eco.rst``: the routed repair as a stage of its own, and its changes on
  the final layouts.
- ``top-13-register-band.rst``: the top's last overflow in the register
  band between u_cov0 and u_cov1.
- ``fill.rst``: metal fill in the database and Activ and GatPoly fill by
  the kit's rules, at both levels.
- ``clock-tree.rst``: the distance between clock-tree buffers at both
  levels.
- ``area-power.rst``: where the placed cells and the power of release 1.3
  came from, and the changes and trials of release 1.4 that recover them.
- ``rev1-eco.rst``: revision 1, the functional ECO on release 1.4, its
  changed cones, layout changes, timing and trials.
- ``rev2.rst``: revision 2, its mends, tests and runs.
- ``rev3.rst``: revision 3, its mend, tests and runs.
- ``signoff-excerpts.rst``: the lines of the sign-off runs of release 1.5,
  of release 1.4 and of revision 1.

The project's own checks keep records of their own: ``scan-flush.rst``,
``reset-x.rst``, ``flat-timing.rst``, ``phys-checks.rst``,
``rc-correlation.rst``, ``power.rst``, ``views.rst`` and ``density.rst``.
