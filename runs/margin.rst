.. ===========================================================================
.. margin.rst : setup margin by stage on the signed-off layouts
.. ===========================================================================

==================================================
margin: setup margin by stage on ch-12 and top-09
==================================================

1 Result
========

The setup slack of every stage from synthesis to global route was measured
on the stage databases of the signed-off layouts (runs ch-12 and top-09) and
held against sign-off's extracted setup slack, as the design specification,
section 10.7, defines. The flow holds no setup margin at any stage, so a
stage is covered only where its slack is no better than the extracted one.
None of the channel's six stages is covered, and the top's detailed
placement and global route are not, so ``make margin`` fails on both
levels. The self-test passes.

The table below gives the channel's stages against its extracted setup
slack of +0.195 ns. All figures are in ns.

================== ========= ===== ============= ====== ====== =======
Stage              Stage WNS TNS   Extracted WNS Drift  Margin Covered
================== ========= ===== ============= ====== ====== =======
Synthesis          +1.232    0.000 +0.195        -1.037 0.000  no
Floorplan          +1.049    0.000 +0.195        -0.854 0.000  no
Global placement   +0.209    0.000 +0.195        -0.014 0.000  no
Detailed placement +0.413    0.000 +0.195        -0.218 0.000  no
Clock tree         +0.237    0.000 +0.195        -0.042 0.000  no
Global route       +0.436    0.000 +0.195        -0.241 0.000  no
================== ========= ===== ============= ====== ====== =======

The table below gives the top's stages against its extracted setup slack
of +0.686 ns.

================== ========= ======== ============= ======== ====== =======
Stage              Stage WNS TNS      Extracted WNS Drift    Margin Covered
================== ========= ======== ============= ======== ====== =======
Synthesis          -104.012  -416.047 +0.686        +104.698 0.000  yes
Floorplan          -107.988  -431.954 +0.686        +108.674 0.000  yes
Global placement   -2.762    -303.731 +0.686        +3.448   0.000  yes
Detailed placement +0.916    0.000    +0.686        -0.230   0.000  no
Clock tree         +0.221    0.000    +0.686        +0.465   0.000  yes
Global route       +0.825    0.000    +0.686        -0.139   0.000  no
================== ========= ======== ============= ======== ====== =======

The check prints one line for each stage that is not covered, such as::

    FAIL margin: bb_channel: stage grt: margin 0.000 ns does not cover the drift of -0.241 ns (stage WNS +0.436 ns, extracted +0.195 ns)
    FAIL margin: bb_top: stage placed: margin 0.000 ns does not cover the drift of -0.230 ns (stage WNS +0.916 ns, extracted +0.686 ns)

2 Method
========

The stage databases are those of the flow's results folder of each level
(``1_synth.odb`` to ``5_1_grt.odb``). OpenROAD cannot read them, so each is
timed in the router, in a session of its own, with OpenROAD's commands
only. Each session reads the slow corner's Liberty of the level (for the
top with the channel's slow view), the database, the committed
function-mode constraints and the platform's layer RC, and then estimates
parasitics as the stage table of section 10.7 gives. Before an estimate the
session checks that every cell is placed and afterwards that the worst
slack has moved, and it stops on any cell without Liberty, on a failed
step or on a stage with no setup endpoint. The stage slack covers the
setup checks at registers, SRAMs and channel instances (8,364 endpoints at
the channel's placed stages and 10,564 at the top's).

The extracted slack is the item ``setup/func/slow_1p08V_125C`` of each
level's sign-off report. Before judging, the check confirms by checksum
that the flow's final DEF beside the stage databases is the DEF that
sign-off judged, and that the constraints, and at the top the channel's
slow view, are those that sign-off read. The margins are 0 at synthesis,
floorplan, global placement and detailed placement, and the level's
``SETUP_SLACK_MARGIN`` from ``flow/<level>/config.mk`` (0.0) at the clock
tree and global route.

No stage database holds the router's setting that was meant to aim every
step at sign-off, and no stage log reports it. The Makefile passed it to
the stock flow in these runs, but the stock stage scripts never applied it,
and it has since been removed (``tools/README.rst``). The slacks measured
here are therefore those that the flow itself worked to. At the channel, the
repair after legalization reported +0.413 ns, as measured here, and the
repairs behind the tree and on the global routes reported +0.237 and
+0.441 ns before their hold buffers, against +0.237 and +0.436 ns here.

3 Causes
========

At the channel's detailed placement, clock tree and global route, the worst
path is the one that sign-off reports, the read of the state SRAM into
u_chstate.dout[9]. The estimate gives the long net behind the SRAM's read
pin less load than extraction does, as these lines of the global-route
estimate (load in pF) and of sign-off (load in fF) show::

    1    0.073    0.463    0.428    7.440 ^ rebuffer802/X (sg13g2_buf_1)
    1    0.007    0.074    0.276    7.715 ^ rebuffer803/X (sg13g2_buf_1)
                                    0.436   slack (MET)

    1  112.5660    0.7122    0.6019    7.6726 ^ rebuffer802/X (sg13g2_buf_1)
    1    9.3507    0.0911    0.3430    8.0156 ^ rebuffer803/X (sg13g2_buf_1)
                                       0.1949   slack (MET)

The two buffers take 0.241 ns more at sign-off (73 fF against 113 fF on the
first net), the launch clock 0.061 ns and the gates behind them 0.010 ns
more, and the capture clock makes up 0.071 ns. This is the shortfall of the
platform's layer RC that the rc-correlation record measured. Synthesis and
the floorplan time no wires at all, and their drift is the whole wire delay
that the later repairs partly win back.

At the top's detailed placement and global route, the worst path is again
the one that sign-off reports, the read of u_kfstate into its capture
register. Its data arrives 0.050 ns later at sign-off, mostly on the first
net, which carries 45 fF under the global-route estimate and 58.5 fF
extracted (0.299 against 0.359 ns). The capture clock arrives 0.082 ns
earlier at sign-off, which costs the rest. Behind the tree, the worst path
runs from the AXI request toggle into u_regs.core_wdata[9] through hold
buffers that the same step added, at +0.221 ns, below the extracted slack,
so that stage is covered. At synthesis and the floorplan the worst check is u_ch0/rst_n,
which the reset multiplexer drives with 4,228 pins (19.7 pF) before any
buffer exists. Those two figures say nothing of the layout.

The margins below would have covered the drifts of these layouts. Drifts
change from run to run, so they are a lower bound rather than a setting,
and this record changes no setting.

================== =============== ===============
Stage              bb_channel (ns) bb_top (ns)
================== =============== ===============
Synthesis          1.037           0
Floorplan          0.854           0
Global placement   0.014           0
Detailed placement 0.218           0.230
Clock tree         0.042           0
Global route       0.241           0.139
================== =============== ===============

4 Self-test
===========

``make margin-selftest`` judges the channel's measured stages again under
stated margins. Margins 1 ps above each measured drift must pass, and each
bad case below must fail with its own message. All did.

===================================================== ======================================
Case                                                  Message
===================================================== ======================================
Margin 10 ps short at the stage that needs most       stage synth: margin 1.027 ns does not
(synthesis)                                           cover the drift of -1.037 ns
Sign-off report without the extracted figure          no extracted setup slack
Sign-off report of another final DEF                  not of the signed-off layout
Global-route estimate on the clock tree database      grt: global_routing estimate
Check over the stages with that session in place      stage grt could not be timed
Placement estimate on the floorplan database          16416 cells are unplaced
===================================================== ======================================

5 Runtime
=========

A session takes 0.3 to 1.1 s on a channel database and 0.3 to 2.3 s on a
top database, with 4 threads. ``make margin`` runs both levels and the
self-test in 20 s.

6 Not checked
=============

- Only setup in function mode at the slow corner is compared. Hold, shift
  mode and the other corners have no drift record.
- Output ports and recovery checks are outside the stage slack. Sign-off
  reports them at +1.249 and +0.693 ns at the channel.
- The extracted slack is taken from the sign-off report and not measured
  again. Detailed routing, the repair on extracted parasitics and fill are
  not stages of the table.
- The stages are timed with sign-off's constraints, which hold scan_en at
  0. The flow times them with scan_en free, and its own figures differ
  where a scan path is worst (the top's repair after legalization ended at
  -1.563 ns on u_ch2/scan_en).
- The drifts are those of one run of each level.
