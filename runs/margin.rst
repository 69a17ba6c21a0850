.. ===========================================================================
.. margin.rst : setup margin by stage against extracted slack
.. ===========================================================================

=====================================================
margin: setup margin by stage on ch-13 and top-10
=====================================================

1 Result
========

The setup slack of every stage from synthesis to global route was measured
on the stage databases of runs ch-13 and top-10 and held against sign-off's
extracted setup slack, as the design specification, section 10.7, defines.
Every stage of both levels is covered, and ``make margin`` passes with its
self-test.

These runs are the first with the stage margins of section 10.7 and with
the layer RC fitted to extraction in the flow's own estimates. On the
signed-off layouts before them (runs ch-12 and top-09), the flow held no
setup margin at any stage, and none of the channel's six stages and two of
the top's were covered (section 3).

The table below gives the channel's stages against its extracted setup
slack of +0.609 ns. All figures are in ns.

================== ========= ====== ============= ====== ====== =======
Stage              Stage WNS TNS    Extracted WNS Drift  Margin Covered
================== ========= ====== ============= ====== ====== =======
Synthesis          +1.310    0.000  +0.609        -0.701 0.800  yes
Floorplan          +1.124    0.000  +0.609        -0.515 0.800  yes
Global placement   -0.159    -0.518 +0.609        +0.768 0.000  yes
Detailed placement +0.755    0.000  +0.609        -0.146 0.700  yes
Clock tree         +0.606    0.000  +0.609        +0.003 0.150  yes
Global route       +0.559    0.000  +0.609        +0.050 0.150  yes
================== ========= ====== ============= ====== ====== =======

The table below gives the top's stages against its extracted setup slack
of +0.755 ns.

================== ========= ======== ============= ======== ====== =======
Stage              Stage WNS TNS      Extracted WNS Drift    Margin Covered
================== ========= ======== ============= ======== ====== =======
Synthesis          -108.414  -433.656 +0.755        +109.169 0.800  yes
Floorplan          -112.550  -450.198 +0.755        +113.305 0.800  yes
Global placement   -3.818    -178.640 +0.755        +4.573   0.000  yes
Detailed placement +0.962    0.000    +0.755        -0.207   0.700  yes
Clock tree         +0.284    0.000    +0.755        +0.471   0.150  yes
Global route       +0.677    0.000    +0.755        +0.078   0.150  yes
================== ========= ======== ============= ======== ====== =======

At the top's synthesis and floorplan the worst check is u_ch0/rst_n, which
the reset multiplexer drives with 4,228 pins before any buffer exists, so
those two figures say nothing of the layout.

2 Method
========

The stage databases are those of the flow's results folder of each level
(``1_synth.odb`` to ``5_1_grt.odb``). OpenROAD cannot read them, so each is
timed in the router, in a session of its own, with OpenROAD's commands
only. Each session reads the slow corner's Liberty of the level (for the
top with the channel's slow view), the database, the committed
function-mode constraints and the layer RC that the level's settings name,
and then estimates parasitics as the stage table of section 10.7 gives.
Before an estimate the session checks that every cell is placed and
afterwards that the worst slack has moved, and it stops on any cell
without Liberty, on a failed step or on a stage with no setup endpoint.
The stage slack covers the setup checks at registers, SRAMs and channel
instances.

The extracted slack is the item ``setup/func/slow_1p08V_125C`` of each
level's sign-off report. Before judging, the check confirms by checksum
that the flow's final DEF beside the stage databases is the DEF that
sign-off judged, and that the constraints, and at the top the channel's
slow view, are those that sign-off read. The margins are read from the
settings: SYNTH_SETUP_MARGIN (Makefile) at synthesis and the floorplan, 0
at global placement, PLACE_SETUP_MARGIN at detailed placement and
SETUP_SLACK_MARGIN at the clock tree and global route (``config.mk`` of
each level).

3 Trials
========

The margins were chosen from the trial layouts below. Each was taken to
GDS, and its extracted slack is that of sign-off's slack check alone (in
ns, slow corner, function mode). Trial C is the flow of runs ch-13 and
top-10, which gave the same layouts.

===== ===================================== ================ ================
Trial Flow                                  bb_channel setup bb_top setup
===== ===================================== ================ ================
ch-12 platform layer RC, no margins         +0.195           +0.686
A     fitted layer RC, no margins           +0.766           +0.270
B     fitted RC, margins 0.5 / 0 / 0.15     +0.581           +0.348
C     fitted RC, margins 0.8 / 0.7 / 0.15   +0.609           +0.755
===== ===================================== ================ ================

Margins are given as synthesis / detailed placement / clock tree and global
route. In trial B the repair after legalization kept SETUP_SLACK_MARGIN,
0.15 ns. The drifts that were not covered are listed below, in ns.

===== ========== ================== ======= ======
Trial Level      Stage              Drift   Margin
===== ========== ================== ======= ======
ch-12 bb_channel Synthesis          -1.037  0
ch-12 bb_channel Floorplan          -0.854  0
ch-12 bb_channel Global placement   -0.014  0
ch-12 bb_channel Detailed placement -0.218  0
ch-12 bb_channel Clock tree         -0.042  0
ch-12 bb_channel Global route       -0.241  0
ch-12 bb_top     Detailed placement -0.230  0
ch-12 bb_top     Global route       -0.139  0
A     bb_channel Synthesis          -0.466  0
A     bb_channel Floorplan          -0.283  0
A     bb_channel Detailed placement -0.066  0
B     bb_channel Synthesis          -0.657  0.5
B     bb_channel Detailed placement -0.193  0.15
B     bb_top     Detailed placement -0.623  0.15
===== ========== ================== ======= ======

The platform's layer RC priced the long nets behind the SRAM read pins too
light: on the channel's worst path of ch-12 the first net carried 73 fF
under the global-route estimate and 113 fF extracted, and the estimates
after placement and global route read 0.22 and 0.24 ns better than
sign-off. With the fitted layer RC the
drifts behind the tree fell to within 0.1 ns. Before the tree the clocks are
ideal, and in trial B the top's worst extracted path, from the AXI request
toggle into u_regs.core_wdata[27], lost 0.62 ns to the skew between the
axi_clk and clk trees, which is why the repair after legalization keeps
0.7 ns. The top's stages of trial A were not measured. Synthesis and the
floorplan time no wires, and their drift is the wire delay that the later
repairs partly win back.

4 Self-test
===========

``make margin-selftest`` judges the channel's measured stages again under
stated margins. Margins 1 ps above each measured drift must pass, and each
bad case below must fail with its own message. All did.

===================================================== ======================================
Case                                                  Message
===================================================== ======================================
Margin 10 ps short at the stage that needs most       stage STAGE: margin ... does not cover
                                                      the drift of ...
Sign-off report without the extracted figure          no extracted setup slack
Sign-off report of another final DEF                  not of the signed-off layout
Global-route estimate on the clock tree database      grt: global_routing estimate
Check over the stages with that session in place      stage grt could not be timed
Placement estimate on the floorplan database          cells are unplaced
===================================================== ======================================

5 Final layouts
===============

The check ran again on the stage databases of runs ch-15 and top-12, in the
clean-checkout run of ``make signoff``. The top's six stages are covered.
The channel's clock-tree stage is not: its drift is -0.171 ns against a
margin of 0.15 ns, so ``make margin`` fails. The table below gives the
channel's stages against its extracted setup slack of +1.161 ns, in ns.

================== ========= ======= ============= ====== ====== =======
Stage              Stage WNS TNS     Extracted WNS Drift  Margin Covered
================== ========= ======= ============= ====== ====== =======
Synthesis          +1.310    0.000   +1.161        -0.149 0.800  yes
Floorplan          +1.124    0.000   +1.161        +0.037 0.800  yes
Global placement   -3.270    -42.722 +1.161        +4.431 0.000  yes
Detailed placement +0.848    0.000   +1.161        +0.313 0.700  yes
Clock tree         +1.332    0.000   +1.161        -0.171 0.150  no
Global route       +1.043    0.000   +1.161        +0.118 0.150  yes
================== ========= ======= ============= ====== ====== =======

The table below gives the top's stages against its extracted setup slack
of +0.462 ns.

================== ========= ======== ============= ======== ====== =======
Stage              Stage WNS TNS      Extracted WNS Drift    Margin Covered
================== ========= ======== ============= ======== ====== =======
Synthesis          -101.161  -404.644 +0.462        +101.623 0.800  yes
Floorplan          -105.094  -420.377 +0.462        +105.556 0.800  yes
Global placement   -3.038    -69.567  +0.462        +3.500   0.000  yes
Detailed placement +0.474    0.000    +0.462        -0.012   0.700  yes
Clock tree         +0.169    0.000    +0.462        +0.293   0.150  yes
Global route       +0.362    0.000    +0.462        +0.100   0.150  yes
================== ========= ======== ============= ======== ====== =======

The channel's clock tree now builds the SRAM clock pins 0.9 ns early, and
the stage times that tree with placement estimates. Which paths make up the
drift was not traced. The channel was built
once more with 0.2 ns behind the tree and after global route, which would
cover the drift. That changed the channel's final layout (its DEF differs
from ch-15's), so the margin stays at 0.15 ns in the signed-off flow, and
the miss is listed in signoff/pending. The channel's clock-tree stage kept
+1.332 ns of slack, far above either margin, and its extracted slack is
+1.161 ns.

6 Release layouts
=================

The channel's repair behind the tree now keeps its own margin
(CTS_SETUP_MARGIN, 0.30 ns; design specification, section 10.7). Its
cause was traced on a trial layout of the release flow: at the channel's
30 worst extracted endpoints the clock-tree stage read the data paths 0.01
to 0.24 ns faster than extraction, while the launch and capture clock
arrivals agreed within 0.02 ns. On the worst endpoint
(u_loop.x_result[24]) the data path took 5.446 ns at the stage and 5.601
ns extracted, and the skew 0.135 against 0.154 ns. The drift lies in the
placement estimates of the data paths' wires, not in the tree or the SRAM
clock advance. The check ran on the stage databases of runs ch-16 and
top-14, in the clean-checkout run of ``make signoff``. The table below
gives the channel's stages against its extracted setup slack of +1.162 ns,
in ns.

================== ========= ===== ============= ====== ====== =======
Stage              Stage WNS TNS   Extracted WNS Drift  Margin Covered
================== ========= ===== ============= ====== ====== =======
Synthesis          +1.236    0.000 +1.162        -0.074 0.800  yes
Floorplan          +1.075    0.000 +1.162        +0.087 0.800  yes
Global placement   +0.700    0.000 +1.162        +0.462 0.000  yes
Detailed placement +0.859    0.000 +1.162        +0.303 0.700  yes
Clock tree         +1.156    0.000 +1.162        +0.006 0.300  yes
Global route       +1.004    0.000 +1.162        +0.158 0.150  yes
================== ========= ===== ============= ====== ====== =======

The table below gives the top's stages against its extracted setup slack
of +0.564 ns. The top's full sign-off run had not finished its DRC when
this was recorded, so the extracted slack is that of a run of the sign-off
command's slack check alone on the same build, which ``make margin``'s
report read in place of the full run's report.

================== ========= ======== ============= ======== ====== =======
Stage              Stage WNS TNS      Extracted WNS Drift    Margin Covered
================== ========= ======== ============= ======== ====== =======
Synthesis          -101.508  -406.033 +0.564        +102.072 0.800  yes
Floorplan          -105.432  -421.730 +0.564        +105.996 0.800  yes
Global placement   -3.966    -422.375 +0.564        +4.530   0.000  yes
Detailed placement +0.490    0.000    +0.564        +0.074   0.700  yes
Clock tree         +0.472    0.000    +0.564        +0.092   0.150  yes
Global route       +0.533    0.000    +0.564        +0.031   0.150  yes
================== ========= ======== ============= ======== ====== =======

Every stage of both levels is covered, and the channel's clock-tree stage,
which release 1.0 missed by 0.021 ns, now drifts +0.006 ns against its
0.30 ns margin.

7 Release 1.2
=============

The check ran on the stage databases of runs ch-17 and top-15 (release
1.2), against the extracted setup slack of each level's full sign-off
run. The tables below give the stages in ns.

================== ========= ===== ============= ====== ====== =======
bb_channel stage   Stage WNS TNS   Extracted WNS Drift  Margin Covered
================== ========= ===== ============= ====== ====== =======
Synthesis          +1.310    0.000 +1.226        -0.084 0.800  yes
Floorplan          +1.124    0.000 +1.226        +0.102 0.800  yes
Global placement   -3.853    -43.4 +1.226        +5.079 0.000  yes
Detailed placement +0.818    0.000 +1.226        +0.408 0.700  yes
Clock tree         +1.066    0.000 +1.226        +0.160 0.300  yes
Global route       +1.125    0.000 +1.226        +0.101 0.150  yes
================== ========= ===== ============= ====== ====== =======

================== ========= ======== ============= ======== ====== =======
bb_top stage       Stage WNS TNS      Extracted WNS Drift    Margin Covered
================== ========= ======== ============= ======== ====== =======
Synthesis          -101.179  -404.715 +0.795        +101.974 0.800  yes
Floorplan          -105.103  -420.413 +0.795        +105.898 0.800  yes
Global placement   -1.955    -203.968 +0.795        +2.750   0.000  yes
Detailed placement +0.517    0.000    +0.795        +0.278   0.700  yes
Clock tree         +0.712    0.000    +0.795        +0.083   0.150  yes
Global route       +0.677    0.000    +0.795        +0.118   0.150  yes
================== ========= ======== ============= ======== ====== =======

Every stage of both levels is covered. The channel's clock-tree stage now
drifts +0.160 ns against its 0.30 ns margin (+0.006 ns in release 1.1).
Its global placement stage reads -3.853 ns (+0.700 ns in release 1.1); it
has no margin of its own, and the repair after it covers it. The cause of
that change was not traced. The top's synthesis and floorplan stages end
at u_ch0/rst_n, a channel's reset input, as in section 6.

8 Release 1.3
=============

The check ran on the stage databases of runs ch-18 and top-16 (release
1.3), against the extracted setup slack of each level's full sign-off
run. The tables below give the stages in ns.

================== ========= ===== ============= ====== ====== =======
bb_channel stage   Stage WNS TNS   Extracted WNS Drift  Margin Covered
================== ========= ===== ============= ====== ====== =======
Synthesis          +1.310    0.000 +0.881        -0.429 0.800  yes
Floorplan          +1.124    0.000 +0.881        -0.243 0.800  yes
Global placement   +0.695    0.000 +0.881        +0.186 0.000  yes
Detailed placement +0.843    0.000 +0.881        +0.038 0.700  yes
Clock tree         +0.967    0.000 +0.881        -0.086 0.300  yes
Global route       +0.668    0.000 +0.881        +0.213 0.150  yes
================== ========= ===== ============= ====== ====== =======

================== ========= ======== ============= ======== ====== =======
bb_top stage       Stage WNS TNS      Extracted WNS Drift    Margin Covered
================== ========= ======== ============= ======== ====== =======
Synthesis          -102.015  -408.060 +0.569        +102.584 0.800  yes
Floorplan          -105.947  -423.789 +0.569        +106.516 0.800  yes
Global placement   -0.141    -0.167   +0.569        +0.710   0.000  yes
Detailed placement +0.601    0.000    +0.569        -0.032   0.700  yes
Clock tree         +0.324    0.000    +0.569        +0.245   0.150  yes
Global route       +0.664    0.000    +0.569        -0.095   0.150  yes
================== ========= ======== ============= ======== ====== =======

Every stage of both levels is covered (``make margin`` passes). A negative
drift is extraction reading worse than the stage, which the stage's margin
must cover. The channel's clock-tree stage now drifts -0.086 ns against its
0.30 ns margin (+0.160 ns in release 1.2), and its synthesis stage -0.429
ns against 0.800 ns (-0.084 ns in release 1.2). The top's global-route
stage drifts -0.095 ns against 0.15 ns. The top's synthesis and floorplan
stages end at u_ch0/rst_n, as in section 6.

9 Not checked
=============

- Only setup in function mode at the slow corner is compared. Hold, shift
  mode and the other corners have no drift record.
- Output ports and recovery checks are outside the stage slack.
- The extracted slack is taken from the sign-off report and not measured
  again. Detailed routing, the repair on extracted parasitics and fill are
  not stages of the table.
- The stages are timed with sign-off's constraints, which hold scan_en at
  0. The flow times them with scan_en free.
- The drifts are those of one run of each level and three trials, and
  another netlist or floorplan can drift further.
