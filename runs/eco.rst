.. ===========================================================================
.. eco.rst : routed repair as a stage of its own
.. ===========================================================================

==============================================
eco: the routed repair as a stage of its own
==============================================

1 Change
========

The last timing repair of each level, on extracted parasitics, used to run
inside detailed routing as the stage's closing hook. It is now a make stage
of its own (``make eco-channel``, ``make eco-top``) between detailed routing
and fill. Detailed routing keeps its database as ``5_2_detail_route.odb``.
The stage loads that database with the routing constraints, repairs setup
to a margin of 0 ns and hold to 0.1 ns on extracted parasitics, and writes
``5_2_eco.odb``. Only the nets whose pins change are rerouted, on the wires
that detailed routing left. Fill reads the repaired database under the
stock name ``5_2_route.odb``.

The two margins are set in the Makefile and reach the stage through
``build/eco_settings.txt``, which is rewritten only when they change. A new
margin or a new stage script therefore reruns the repair, fill and the
final database, and not detailed routing. This was seen on the channel with
a hold margin of 0.12 ns, which reran the stage alone (hold +0.122 ns, 473
cells added), and the default margin then gave the same database as before.

The stage writes ``reports/ihp-sg13g2/<level>/base/5_2_eco.rpt``. It holds
setup and hold slack before and after the repair, each from a full
extraction of the database, the router's DRC, wiring and antenna counts,
and the names of the cells added, removed and resized and of the nets
rerouted. The stage stops the flow when DRC, wiring or antenna faults or
unrouted nets remain after the repair. ``make eco-selftest-channel`` moves
three NAND gates 4.8 um off their wires in a copy of the detailed route and
runs the stage on it without the repair. The stage stopped, as required::

    routed_repair.tcl: faults remain: drc 42, wiring 40, unrouted nets

The same planted layout, repaired, came out clean, since the repair
reroutes faulty nets too.

2 Results
=========

The figures below come from ``make gds`` in a clean clone, which built
both levels in 6 min 7 s. A rebuild in the working clone gave the same
final DEF files. The table gives the stage's own report for each level.

=================== ========== ========== ========== ==========
Figure              Channel    Channel    Top        Top
                    before     after      before     after
=================== ========== ========== ========== ==========
Setup WNS (ns)      +0.603     +0.603     +0.230     +0.229
Setup TNS (ns)      0          0          0          0
Hold WNS (ns)       +0.083     +0.103     +0.061     +0.127
Hold TNS (ns)       0          0          0          0
DRC violations      0          0          0          0
Wiring faults       0          0          0          0
Antenna violations  0          0          0          0
=================== ========== ========== ========== ==========

The changes that the stage made are listed below. Every added cell is a
hold buffer, and most resized cells are delay cells made slower for hold.

=============================== ================== ==================
Change                          Channel            Top
=============================== ================== ==================
Cells added                     403 (buf_1)        852 (846 buf_1)
Cells removed                   0                  0
Cells resized                   150                25
Nets rerouted                   1,060 of 22,181    1,800 of 29,685
Nets rerouted that are new      403                852
Stage run time                  13 s               32 s
=============================== ================== ==================

3 Comparison with the signed-off layouts
========================================

Neither final layout is the same as the signed-off one. The table below
gives the MD5 sums of the final DEF files and sign-off's slack check
(``--only slack``) of each. The signed-off figures are those of the full
sign-off runs of ch-13 and top-10.

========== =========== ================================ ========= =========
Level      Layout      Final DEF MD5                    Setup ns  Hold ns
========== =========== ================================ ========= =========
Channel    ch-13       763b764ace52fa4c52c33c50ebad4f3e +0.609    +0.088
Channel    this build  02a98aee8c58719b32b04a53813b0b83 +0.609    +0.088
Top        top-10      82937e6af3adb0ba9381206e056ce5b0 +0.755    +0.115
Top        this build  d4283818d6d0d88f6d5a3c66cb4789e1 +0.211    +0.122
========== =========== ================================ ========= =========

The channel's detailed route is the same as in ch-13, and its repair ends
at the same slack. The stage starts from the stored database rather than
from the routing session, so its first round took other cells (499 hold
buffers and 237 resized cells, against 495 and 247 in ch-13).

The top lost 0.54 ns of setup before the stage ran. The channel's new
layout gives new channel views, which the top's synthesis reads, so the
top was synthesized, placed and routed anew. Its worst path runs from
``u_regs.request_toggle`` (axi_clk) to ``u_regs.core_addr[8]`` (clk) through
nine delay cells that hold repair placed before routing. The stage touched
none of them. To tell the stage from the new views, the top was also built
once with the channel views of ch-13. Its synthesized netlist was then the
same as top-10's, and its detailed route read +0.767 ns setup and +0.058 ns
hold, as in top-10. The stage took that route to +0.767 ns and +0.121 ns,
the figures of the repair in top-10, with 551 cells added and 30 resized.
Its final DEF (MD5 2b1ed2b2010076fbc22fe2bfb7266004) also differs from
top-10's.

4 Not checked
=============

- Only sign-off's slack check was run on the new layouts. DRC, LVS,
  antenna, electrical and the other checks were not run, and the router's
  own DRC count after the stage is the only DRC figure here.
- The own checks (equivalence, flat timing, stage margins, RC correlation,
  physical checks) were not rerun on the new layouts.
- The top built on the ch-13 views was not timed by sign-off.
- The self-test was run on the channel only.

5 Final layouts
===============

The hold margin of the stage was then lowered to 0.05 ns. With 0.1 ns the
stage added 450 delay cells to a channel whose worst hold after detailed
routing was +0.095 ns, 5 ps short of the margin, and sign-off read that
channel's hold 0.010 ns below the router's figure, the top's 0.005 ns
below. The earlier steps still repair hold to 0.1 ns. On the final layouts
of runs ch-15 and top-12 the stage reported the changes below.

=================== ========== ========== ========== ==========
Figure              Channel    Channel    Top        Top
                    before     after      before     after
=================== ========== ========== ========== ==========
Setup WNS (ns)      +1.005     +1.005     +0.478     +0.478
Hold WNS (ns)       +0.095     +0.095     +0.040     +0.104
DRC violations      0          0          0          0
Cells added         0                     53
Cells resized       0                     6
Nets rerouted       0                     110
=================== ========== ========== ========== ==========

The channel needed no change. At the top the stage added 53 hold cells and
resized 6 cells, rerouted 110 nets and left no DRC, wiring or antenna
fault. Sign-off's figures of these layouts are in the run table.

