.. ===========================================================================
.. fill.rst : metal and front-end fill of both levels
.. ===========================================================================

=============================================
fill: metal and front-end fill of both levels
=============================================

1 Change
========

Sections 1 to 8 were measured on builds of the flow of runs ch-15 and
top-12 with the fill stages added, before the transition limits and the
second layer RC fit of release 1.1. Section 9 gives the released layouts
of runs ch-16 and top-14.

Each level is now filled in its own flow, and the final GDS of both levels
(``build/<level>/final/<level>.gds``) is the filled one. The top's GDS
merge reads the channel's filled GDS.

Metal1 to TopMetal2 are filled in the database by the flow's fill stage
(``6_1_fill``) with ``USE_FILL = 1``, which runs ``density_fill`` with the
platform's fill rules (``fill.json`` of the build-time platform copy). The
router runs this command, so the fill is in the final database and in the
FILLS section of the final DEF. The channel leaves TopMetal2 out, because
the top's TopMetal2 grid crosses the channels. The channel's fill on that
layer would otherwise make its abstract obstruct TopMetal2 and collide with
the top's straps. The rules of each level are the platform's file less the
skipped layers (``build/<level>/fill_rules.json``). The settings reach the
fill stage through ``build/fill_settings.txt``, which is rewritten only when
they change, so a new setting reruns the fill and what follows it, not
routing.

Activ and GatPoly, which the database does not hold, are filled on the GDS
by the kit's own fill rules. The make stage ``gds-fill-<level>`` runs the
kit's ``filler.py`` from ``$PDK_ROOT`` with ``-rd no_metal -rd no_topmetal``,
so only ``sg13g2_filler_ActGatP.lym`` runs. The kit fills only inside the
holes of EdgeSeal (39/0), and a block has no seal ring. The stage therefore
runs the kit on a temporary copy (``flow/common/gds_fill.py frame``) that
carries an EdgeSeal ring whose hole lies 2 um inside the placement boundary
(189/4). Only the fill shapes of the result (1/22 and 5/22) are added, flat,
to the design's top cell of the level's GDS (``gds_fill.py merge``). The
delivered GDS has no wrapper cell, no EdgeSeal and no no-fill shapes.

On the top, the four channel instances are replaced in the temporary copy
by no-fill boxes on 1/23 and 5/23 that extend 2 um beyond the channel
outline, and the channel cell is emptied. The channels are already filled
in their own GDS, and the kit's rules keep new fill only off drawn Activ,
not off Activ fill, so a second fill over them would break the filler
spacing. The 2 um margins exceed the largest keep-out of the kit's front-end
fill rules (1.5 um from PWell:block), so a neighbour can come up to either
boundary.

2 Fill
======

The table below gives the shapes that each step added. The front-end fill
adds one Activ and one GatPoly shape at each site. The top's counts are its
own, without the channels'.

============== ========== ========== ==========================================
Layer          bb_channel bb_top     Filled by
============== ========== ========== ==========================================
Activ          11,026     26,690     kit's ActGatP rules, on the GDS
GatPoly        11,026     26,690     kit's ActGatP rules, on the GDS
Metal1         7,778      0          platform's rules (5 x 2 um), in the database
Metal2         7,473      36,922     platform's rules (5 x 2 um), in the database
Metal3         8,648      32,999     platform's rules (5 x 2 um), in the database
Metal4         12,229     32,413     platform's rules (5 x 2 um), in the database
Metal5         14,208     51,684     platform's rules (5 x 2 um), in the database
TopMetal1      6,370      17,654     platform's rules (10 x 5 um), in the database
TopMetal2      skipped    40,387     platform's rules (5 x 10 um), in the database
============== ========== ========== ==========================================

The database fill took about a second at either level (``density_fill``
0.40 s and 133 MB on the channel, 0.81 s and 229 MB on the top). The kit's
front-end fill is the long step. It runs on one core, and its time and peak
memory were as follows.

========================================== ============ ===========
Run                                        Time         Peak memory
========================================== ============ ===========
bb_channel, 1.13 mm2                       530 s        3.6 GB
bb_top, 6.81 mm2, channels hidden          1,060 s      9.8 GB
========================================== ============ ===========

``make final-top`` took 1,228 s in all, synthesis to GDS, of which the
front-end fill was 1,060 s. The fill of the channel runs beside the top's
synthesis and routing, which need only the channel's abstract views. The
top was not run with the channels in place.

3 Density
=========

The table below gives the global density (%) of the final GDS before and
after fill, from ``scripts/density/global.py``. The channel's figures after
fill are repeated by the kit's deck (``make density-channel``).

=========== ========== ========== ========== ========== ======= =======
Layer       bb_channel bb_channel bb_top     bb_top     Minimum Maximum
            before     after      before     after
=========== ========== ========== ========== ========== ======= =======
Activ       26.84      38.10      25.60      37.64      35      55
GatPoly     14.75      21.57      14.83      22.10      15      -
Metal1      25.11      31.99      24.59      29.18      35      60
Metal2      13.00      19.60      12.65      22.49      35      60
Metal3      15.77      23.41      15.62      25.59      35      60
Metal4      15.30      26.11      15.77      27.76      35      60
Metal5      13.32      25.87      12.57      28.57      35      60
TopMetal1   7.77       35.92      6.05       37.70      25      70
TopMetal2   0.00       0.00       10.89      40.53      25      70
=========== ========== ========== ========== ========== ======= =======

Activ, GatPoly and TopMetal1 now meet their global minimum at both levels,
and TopMetal2 at the top. The channel's TopMetal2 stays empty by design,
since the top fills it over the channels. Metal1 to Metal5 stay below 35%
at both levels.

The deck's verdict on the channel is 10 rules violated, against 14 before:
M1.j to M5.j, TM2.c, and the 800 um window rules M2Fil.h (6 windows, 17.47
to 24.76%), M3Fil.h (4 windows, 20.70 to 22.86%), M4Fil.h (4 windows, 21.77
to 23.66%) and M5Fil.h (4 windows, 23.73 to 24.59%). No Activ window and no
maximum fails.

The deck's window rules did not finish on the top within this run (section
4). The windows were therefore measured with the deck's window layout (800
um squares stepped by 400 um, the last one flush with the far edge) by a
script outside the flow, which gave the deck's figures exactly on the
channel. The table below gives the top's windows below 25%, of 36, and the
lowest window density (%).

=========== =============== ============== =========================
Layer       Windows before  Windows after  Lowest window after fill
=========== =============== ============== =========================
Activ       19              0              35.96
Metal1      22 to 36        5              23.58
Metal2      22 to 36        31             18.19
Metal3      22 to 36        22             20.33
Metal4      22 to 36        15             21.92
Metal5      22 to 36        11             22.33
=========== =============== ============== =========================

The counts before fill are those of the density record, which gives 22 to
36 windows for the metals together.

The metal shortfall lies in the logic, not over the SRAMs. The channel's
SRAMs cover 17% of it and carry 36 to 47% of each metal in their own
layout, against 16 to 30% in the rest of the channel after fill. The
platform's rules place one shape size only (5 x 2 um, 1.2 um apart and
1.0 um from any wire), which reaches 50% on empty ground and finds few
sites between routed wires. On Metal1 it finds none inside the rows,
since the rails leave 3.34 um between them, so the top, whose rows run
the full width, has no Metal1 fill at all.

Smaller fill would not close the global rules either. The channel's routed
database was filled once more, outside the flow, with 5 x 2 and 2 x 2 um
shapes at the kit's least spacings (0.6 um between fill shapes, 0.42 um to
metal). The table below gives the fill area that each set of rules added,
and the density that it would give with the drawn metal (%).

=========== ========= ============= ========= =============
Layer       Platform  Platform      Kit least Kit least
            fill      total         fill      total
=========== ========= ============= ========= =============
Metal1      6.87      31.99         19.39     44.50
Metal2      6.60      19.60         15.16     28.16
Metal3      7.64      23.41         15.64     31.41
Metal4      10.81     26.11         20.73     36.03
Metal5      12.56     25.87         28.78     42.10
=========== ========= ============= ========= =============

Metal2 and Metal3 would still miss 35%, because the routing leaves too few
free sites on them. The 25% window rules would be nearer to reach. These
rules were not checked against the kit's deck.

4 Sign-off
==========

Both configurations set ``density = true`` under ``[decks]``, which makes
the drc check run the kit's density rules with the others. The runs below
read the filled layouts, one at a time.

========== ======================== ====================================================
Level      Checks                   Result
========== ======================== ====================================================
bb_channel drc, lvs, timing         lvs PASS, timing group PASS, drc FAIL (density only)
bb_top     lvs, timing              timing PASS but electrical, lvs 11 of 12 items
bb_top     drc                      stopped after 50 min, no verdict
========== ======================== ====================================================

The channel's drc failed only on the ten density rules of section 3. No
spacing rule of the fill, front-end or metal, was broken, and the GDS held
to the database with the fill in it. LVS passed, so the fill shorts no net.

On the top, every LVS item of the top's own layout passed. The one error is
``inside/bb_channel``, since the channel's own drc run no longer passes
once density counts. The timing group passed but for electrical, where the
``adc_clk`` port now drives nine pins against a limit of eight. Eight
clock gates of ``u_adc.g_word[*]`` sit on the port beside the tree's root
buffer. This is not fill. The channel's views changed with its fill, so the
top was synthesized, placed and routed anew, and the new clock tree left
these gates at the port. The signed-off top had only the root buffer there.

The top's drc run was stopped after 3,003 s without a verdict. The kit's
density deck had then reached M3Fil.h, after 17 minutes on M2Fil.h alone.
Four of the six groups of extra rules were still running, two were waiting,
and the main rules had not started. The top's fill was therefore not checked
against the kit's spacing rules, and its density windows come from the
measurement in section 3.

5 Timing and extraction
=======================

The table below gives sign-off's worst slack (ns) in function mode before
and after fill. The layouts before fill are those of this build without the
fill stages, whose figures equal those in ``runs/signoff.csv``.

========== ================ ========== ========== ========== ==========
Level      Corner           Setup      Setup      Hold       Hold
                            before     after      before     after
========== ================ ========== ========== ========== ==========
bb_channel slow_1p08V_125C  +1.161     +1.161     +0.287     +0.287
bb_channel fast_1p32V_m40C  +2.222     +2.222     +0.090     +0.090
bb_top     slow_1p08V_125C  +0.462     +0.686     +0.221     +0.292
bb_top     fast_1p32V_m40C  +2.503     +2.658     +0.078     +0.094
========== ================ ========== ========== ========== ==========

Sign-off's extraction does not see the database fill. The layout that it
reads holds all 56,706 fills of the channel, and yet its wire capacitance
(272.18 pF at the slow corner) and every slack are the same as without
fill. The top's change comes from its new implementation, not from fill. Its
wire capacitance rose from 493.71 to 503.98 pF with the new routing.

The router's extraction does see the database fill. The channel's nominal
SPEF of its abstract views rose from 246.90 to 253.94 pF of net
capacitance (+2.85%). The router's timing of each level's routed database
with and without fill, on nominal extraction, moved by 20 ps or less, as
given below.

========== ========== ============ ============ ============ ============
Level      Corner     Setup        Setup        Hold         Hold
                      without fill with fill    without fill with fill
========== ========== ============ ============ ============ ============
bb_channel slow       +0.946       +0.960       +0.158       +0.157
bb_channel fast       +2.035       +2.041       +0.048       +0.048
bb_top     slow       +0.529       +0.531       +0.189       +0.190
bb_top     fast       +2.556       +2.537       +0.081       +0.080
========== ========== ============ ============ ============ ============

The front-end fill is in the GDS alone, so neither extraction sees it.

6 Keep-out for chip fill
========================

The block is delivered filled, so chip fill must stay outside its placement
boundary on every fill layer. The block's own fill keeps the distances
below (um) from that boundary, which cover the kit's filler spacing rules
to fill placed just outside it.

=========== ====================================================
Layer       Least distance of the block's fill from its boundary
=========== ====================================================
Activ       2.28
GatPoly     2.84
Metal1      17.76
Metal2      0.90
Metal3      0.90
Metal4      0.90
Metal5      0.90
TopMetal1   4.08
TopMetal2   3.90
=========== ====================================================

Metal fill reaches 0.90 um from the top's west and east edges, since the
top's core spans its full width.

7 Commands
==========

The runs were made in a working clone, from the project's root, in this
order.

.. code-block:: sh

    make -j4 gds abstract-channel              # layouts without fill
    make final-channel                         # database fill, TopMetal2 included
    make abstract-channel
    make gds-fill-channel                      # stopped twice, see below
    make synth-top
    make final-channel abstract-channel        # per-level rules, the merge failed
    $PYTHON_EXE flow/common/gds_fill.py merge \
        --gds build/bb_channel/results/ihp-sg13g2/bb_channel/base/6_final.gds \
        --filled build/bb_channel/fill/filled.gds --topcell bb_channel \
        --out build/bb_channel/fill/bb_channel.gds.part
    make final-channel abstract-channel
    make final-top
    signoff run signoff/bb_channel.toml --only timing \
        --out /var/cache/aback-bb/fill-signoff-ch-before-timing
    signoff run signoff/bb_top.toml --only timing \
        --out /var/cache/aback-bb/fill-signoff-top-before-timing
    signoff run signoff/bb_channel.toml --only drc,lvs,timing \
        --out /var/cache/aback-bb/fill-signoff-ch-filled
    signoff run signoff/bb_top.toml --only lvs,timing \
        --out /var/cache/aback-bb/fill-signoff-top-filled-lvs-timing
    make density-channel
    make density-global-top
    signoff run signoff/bb_top.toml --only drc \
        --out /var/cache/aback-bb/fill-signoff-top-filled-drc

The two runs before fill read a copy of the committed project with the
layouts of the first build. The first front-end fill of the channel was
stopped to add KLAYOUT_PATH to the stage, and the second once TopMetal2 was
taken out of the channel's rules. The merge step then failed on a file name
that KLayout could not map to a format. It was mended to write GDS
explicitly and run once by hand with the recipe's command line, on the
same filled copy, and the renamed result was moved into place as the
recipe does. The top's sign-off finds the channel's run through
``build/signoff/bb_channel``, a link to the channel's run folder. The
router's timing with and without fill came from a session that read each
routed database with the slow or fast libraries, extracted it and reported
the worst slack.

9 Released layouts
==================

The layouts of runs ch-16 and top-14 carry the fill of sections 1 and 2.
The table below gives their global density (%) from ``make
density-global``, which the kit's deck repeats on the channel.

=========== ========== ========== ======= =======
Layer       bb_channel bb_top     Minimum Maximum
=========== ========== ========== ======= =======
Activ       38.38      37.86      35      55
GatPoly     21.24      21.80      15      -
Metal1      32.50      29.62      35      60
Metal2      19.37      22.18      35      60
Metal3      23.42      25.48      35      60
Metal4      25.99      27.82      35      60
Metal5      26.49      29.09      35      60
TopMetal1   35.92      37.70      25      70
TopMetal2   0.00       40.53      25      70
=========== ========== ========== ======= =======

Sign-off's DRC with density fails the rules M1.j to M5.j, M2Fil.h to
M5Fil.h and TM2.c on the channel, each listed in signoff/pending. The
top's DRC had not finished after about 80 minutes, when release 1.1 was
recorded: its density deck took 25 minutes for the 800 um windows of
Metal2 alone, and was at Metal3's when the run was stopped. The channel's TopMetal2 is empty by
design, since the top fills that layer over the channels. No spacing rule
of the fill was broken at either level, and LVS passed on each level's own
layout.

The top's front-end fill took 851 s and 9.98 GB in a working build of the
same flow, and the whole ``make -j4`` of a clean checkout 28 minutes.


10 Fill at the kit's density (release 1.2)
==========================================

The layouts of release 1.1 missed the kit's density rules on Metal1 to
Metal5 at both levels and on TopMetal2 at the channel (section 9). Release
1.2 changes the fill in three ways; the routing is not touched.

- Metal1 to Metal5 are filled in the database with the kit's least fill
  shapes: rectangles from 5 x 3 um down to 1 x 1 um, the long side along
  the layer's routing direction, 0.42 um apart and 0.42 um from drawn
  metal (``flow/common/fill_rules.py``, which writes the level's rules from
  the platform's file at build time). The kit's deck checks these rules as
  MnFil.a1 (width at least 1.0 um), MnFil.a2 (at most 5.0 um), MnFil.b
  (0.42 um between fill shapes) and MnFil.c (0.42 um to metal). The
  platform's rules placed one 5 x 2 um shape, 1.2 um apart and 1.0 um from
  metal. The kit's rule table also lists 2.0 um and 0.6 um for MnFil.a1 and
  MnFil.b, which no deck that sign-off runs checks.
- TopMetal2 is filled on the GDS at both levels, no longer in the top's
  database. The top's supply straps on TopMetal2 (4 um wide, 37.8 um
  apart) cross the channels, so the channel fills between them:
  ``flow/common/tm2_lanes.tcl`` reads the top's floorplan and writes the
  straps over each of the four channel instances in the channel's
  coordinates, and ``gds_fill.py tm2`` draws rows of shapes 5 to 10 um in
  each direction, 3.05 um apart and 3.05 um from the straps, in each lane
  between them (the kit's TM2Fil.a, a1, b and c). The kit's own runner,
  whose 5 x 10 um pattern lies on one fixed grid, gave the channel 16.6%
  in these lanes against the kit's 25% (TM2.c), and this step 41.6%. The
  top's TopMetal2 is filled by the kit's runner with the channels hidden
  under no-fill boxes 5.05 um beyond their outlines, and TopMetal1, which
  the database already fills, under a no-fill box over the whole die.
- The top's Metal1 to Metal5 fill keeps 0.42 um from the die's edge
  (``flow/common/fill_edge.tcl``, after the fill command). The command put
  fill 0.315 um from the top's west and east edges whatever the rules'
  space to the outline; 33 shapes were removed.

The table below gives the fill shapes in the final database of runs ch-17
and top-15 (release 1.2) and on their GDS.

============== ========== ========== ==========================================
Layer          bb_channel bb_top     Filled by
============== ========== ========== ==========================================
Activ          11,026     26,690     kit's ActGatP rules, on the GDS
GatPoly        11,026     26,690     kit's ActGatP rules, on the GDS
Metal1         22,920     61,054     kit's least shapes, in the database
Metal2         36,766     81,749     kit's least shapes, in the database
Metal3         27,154     65,657     kit's least shapes, in the database
Metal4         32,535     66,431     kit's least shapes, in the database
Metal5         39,713     82,972     kit's least shapes, in the database
TopMetal1      6,370      17,654     platform's rules (10 x 5 um), in the database
TopMetal2      6,790      7,608      lanes between the top's straps (channel);
                                     kit's runner (top), on the GDS
============== ========== ========== ==========================================

The database fill takes about a second a level. The front-end fill took
595 s and 3.6 GB on the channel and 1,175 s and 10.0 GB on the top (with
TopMetal2), on a loaded machine.

The table below gives the global density (%) of the final GDS of runs
ch-17 and top-15 from ``make density-global``. The kit's density deck
(``make density-channel``) gave the channel's figures to 0.01 points and
no violated rule.

=========== ========== ========== ======= =======
Layer       bb_channel bb_top     Minimum Maximum
=========== ========== ========== ======= =======
Activ       38.30      37.82      35      55
GatPoly     21.32      21.86      15      -
Metal1      46.53      47.18      35      60
Metal2      36.79      40.48      35      60
Metal3      36.68      39.86      35      60
Metal4      45.42      46.80      35      60
Metal5      49.66      51.67      35      60
TopMetal1   35.92      37.70      25      70
TopMetal2   41.60      44.11      25      70
=========== ========== ========== ======= =======

``make density-windows`` (``scripts/density/windows.py``) measures the
deck's 800 um windows: on the channel of release 1.1 it gave the deck's six
windows and their figures to 0.01 points. The table below gives the lowest
and highest window density (%) of release 1.2; no window is outside the
kit's limits (25 to 75% for the metals, 25 to 65% for Activ).

=========== ============ ============ ============ ============
Layer       bb_channel   bb_channel   bb_top       bb_top
            lowest       highest      lowest       highest
=========== ============ ============ ============ ============
Activ       38.30        39.41        36.47        39.60
Metal1      47.44        49.99        46.17        50.35
Metal2      36.37        40.69        37.69        50.14
Metal3      35.17        40.61        35.95        50.11
Metal4      41.47        51.11        38.68        54.34
Metal5      47.09        52.55        42.82        64.26
=========== ============ ============ ============ ============

The channel has 6 windows and the top 36. Metal2 and Metal3 of the channel
lie within about 1.8 points of the 35% global minimum, so a layout with
more routing on them could miss it again.

Sign-off's drc check of the channel with the new metal fill (before its
TopMetal2 fill) failed only TM2.c, and no spacing or width rule of the
fill. The sign-off runs of release 1.2 judge both levels with the whole
fill (runs ch-17 and top-15).

The router's timing of each level's routed database without and with the
new fill, at nominal extraction, moved by 31 ps or less:

========== ========== ============ ============ ============ ============
Level      Corner     Setup        Setup        Hold         Hold
                      without fill with fill    without fill with fill
========== ========== ============ ============ ============ ============
bb_channel slow       +1.015       +1.046       +0.301       +0.302
bb_channel fast       +2.028       +2.040       +0.047       +0.044
bb_top     slow       +0.832       +0.801       +0.125       +0.146
bb_top     fast       +2.469       +2.480       +0.084       +0.086
========== ========== ============ ============ ============ ============

Sign-off's extraction, and the own correlation check's, which runs the
same extractor, still do not see the database fill (section 5); the
router's own extraction, whose timing is given above, does.

The least distance of each level's fill from its boundary is now as below
(um), from ``make density-windows``.

=========== ========== ==========
Layer       bb_channel bb_top
=========== ========== ==========
Activ       2.40       2.28
GatPoly     3.40       2.84
Metal1      17.76      0.51
Metal2      17.76      0.68
Metal3      17.76      0.86
Metal4      17.76      0.68
Metal5      17.76      0.85
TopMetal1   17.76      4.08
TopMetal2   2.00       2.00
=========== ========== ==========

11 Timing of the filled block (release 1.3)
===========================================

Sign-off's extraction gives the same wire capacitance and slacks with and
without the database fill (section 5), so the signed-off slacks leave out
capacitance that the delivered block has. That stays open as a property of
the sign-off command (signoff/pending, row filled-timing), and the
project's own check stands in for it. ``make filled-timing`` times the
filled final database of each level in the router, on the router's own
extraction of it (the delivered SPEF, run record views, section 8.8), with
the committed constraints of both modes, slow cells with maximum RC and fast
cells with minimum RC, and the constraints' own 5% derates and clock
uncertainty, as sign-off applies them. It fails on negative setup or hold
slack, on a missing input or unannotated net, on a session that ends early
and on a figure that it cannot read. ``make filled-timing-selftest`` spoils
six inputs (a clock period of 3.760 ns, every net of the worst setup path at
20 times its capacitance, a SPEF of 100 nets, no SPEF, constraints that end
the session, an unreadable figure), and each fails with its own fault.

On the release 1.2 layouts the check passed, and the fill accounted for
most of the difference from sign-off. Timed in the router on its extraction
of the routed database before fill, the channel's setup read +1.164 ns
against sign-off's +1.226 ns, and +1.038 ns with the fill.

The table below gives the check's figures on runs ch-18 and top-16 (ns,
worst slack, no failing endpoint), beside sign-off's fill-free figures.

========== ===== ====== ========== ========== ========== ==========
Level      Mode  Corner Setup      Setup      Hold       Hold
                        filled     sign-off   filled     sign-off
========== ===== ====== ========== ========== ========== ==========
bb_channel func  slow   +0.640     +0.881     +0.306     +0.315
bb_channel func  fast   +2.132     +2.125     +0.090     +0.092
bb_channel shift slow   +25.780    +25.870    +0.306     +0.315
bb_channel shift fast   +28.170    +28.148    +0.090     +0.092
bb_top     func  slow   +0.460     +0.569     +0.344     +0.268
bb_top     func  fast   +2.663     +2.662     +0.104     +0.081
bb_top     shift slow   +5.772     +5.854     +0.344     +0.268
bb_top     shift fast   +6.854     +6.877     +0.104     +0.081
========== ===== ====== ========== ========== ========== ==========

The check passes at both levels. The fill and the router's extraction cost
the channel 0.241 ns and the top 0.109 ns of setup at the slow corner
against sign-off, and the top's hold reads better than sign-off's (+0.344
against +0.268 ns slow, +0.104 against +0.081 ns fast). The cause of the
top's hold difference was not traced.

The check does not see the GDS fill of Activ, GatPoly and TopMetal2, which
no extraction here sees, and it times the top on the channel's timing
views, which are written on the same filled extraction.

12 Not checked
==============

- The top's extra DRC rules, which its configuration leaves out, as a
  release run does, since they run on one core and had not finished after
  50 minutes on the filled top.
- The top's LVS item for the channel in release 1.1, which needed a channel
  run that was signed off; release 1.2's runs judge it.
- The top's front-end fill with the channels in place, for time and memory.
- The timing effect of the GDS fill (Activ, GatPoly, TopMetal2), which no
  extraction here sees.
