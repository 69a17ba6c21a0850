.. ===========================================================================
.. top-13-register-band.rst : global-route overflow in the south register band
.. ===========================================================================

==================================================
top-13: global-route overflow in the register band
==================================================

1 Result
========

The top's main global route now ends with no overflow. Run top-12 ended it
4 tracks over the adjusted capacity, on four single gcell edges in the
register band between u_cov0 and u_cov1. The incremental routes after the
repairs of design, timing and power end 13, 11 and 2 tracks over, against
19, 19 and 9 in top-12, so not every global route of the flow is clear yet.
Their edges are single tracks, and most of them lie in the Kalman band, the
hub and along the channel edges (section 7). The channel was not changed,
and its main route and its three incremental routes still end with no
overflow. The top was taken to GDS, and detailed routing and the routed
repair ended with no violation.

2 Cause
=======

The overflow figures of top-12 were read from the router's summary lines in
the global-route log. The main route ended as follows::

    [INFO GRT-9039] 1 nets give up their rules.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_0_clk
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The congestion report of the main route places all four edges in the
register band, next to the VDD stripe of TopMetal1 at x 2,092.6 um, as in
these two entries::

    violation type: Horizontal congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (2080.8000, 1152.0000) - (2088.0000, 1159.2000) on Layer -
    violation type: Horizontal congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (2088.0000, 1202.4000) - (2095.2000, 1209.6000) on Layer -

The stripe drops a via stack to every VDD rail it crosses, one every
7.56 um and so one in almost every gcell row. A stack of five cuts has a
Metal3 pad of 1.93 by 0.20 um and a Metal5 pad and fill of 1.93 by 0.62 um,
and together they take 3 of the 22 horizontal tracks from both edges of
the gcell column that holds it. The other stripes that cross the band
(x 2,017.0, 2,168.2 and 2,243.8 um) cost the same, but the band carries its
most wire between x 2,020 and 2,090 um.

The SRAMs block Metal1 to Metal4, and no vertical layer lies above Metal5,
so every net that joins the band to another band passes an end of u_cov0
or u_cov1 and runs along the band on Metal3 and Metal5. The band is
81.56 um high between the macro edges, which gives about eleven gcell rows
of 19 tracks at the stripe. The table below sorts the 223 nets that cross
x 2,088 um inside the band by the places they join, from the route guides
and the placement of top-12.

======================================================= ====
Nets crossing x 2,088 um in the band                    Nets
======================================================= ====
North pair read words to the merge gates in the band    96
Band to the hub and the Kalman datapath                 45
Band, hub and north band                                9
Channel outputs to gates placed in the band             17
Within the band                                         46
Clock nets                                              5
Other                                                   5
======================================================= ====

The north pair's read registers feed the a22oi merge gates that the placer
puts in the top rows of the south band, at x 1,940 to 2,030 um, and the
merged words go on to the Kalman datapath. Both take the east end of u_cov0,
the nearer one, and then the band. So do the outputs of u_ch3 to a group
of nand2 gates that the placer put in the band's lowest row, although
their loads lie in the Kalman band. The band's cells are sparse (one to six
a gcell), and their pins and registers account for only the 46 local nets.
The clock nets keep their double spacing (CTS_NDR_0) in the band, which
costs about five more tracks.

During the main route four further edges were short of physical tracks, not
only of adjusted capacity. They lie at the pins of u_ch0 and u_ch1 (x 1,267.2
to 1,274.4 um, y 799.2 and 1,015.2 um), where the channel edge stands
0.48 um inside a gcell and leaves 2 or 3 tracks for clknet_leaf_0_clk, with
its double spacing, and two smp_index nets. They clear when that clock net
gives up its rule at the end of the route, in top-12 and in every trial of
this record.

3 Fix
=====

The changes are listed below.

================================ ================================================
Script                           Change
================================ ================================================
``flow/bb_top/macro_place.tcl``  The south register band is set to 88 um instead
                                 of 80 um, and the pin keep-outs of u_cov0 and
                                 u_cov1 to 14 um instead of 10 um. u_cov1 and the
                                 north pair stand 7.56 um higher, the band
                                 measures 89.12 um between the macro edges
                                 instead of 81.56 um, and its rows of cells
                                 span 61.12 um instead of 61.56 um.
``flow/bb_top/pdn.tcl``          The via stacks from TopMetal1 down to the Metal1
                                 rails are three cuts wide instead of five, so
                                 their Metal2 to Metal5 pads are 1.11 um long
                                 instead of 1.93 um.
================================ ================================================

The north band, the die, the layer adjustments, the stripe positions and
widths, and the channel are unchanged. Two cuts would leave the Metal3 pad
at 0.140 um2, below the minimum area of 0.144 um2, and the grid generator
then patches every stack on Metal3, which the supply layers of the
floorplan check do not allow.

The router's derated resources of its first pass rise as listed below.

========== ========== ==========
Layer      top-12     top-13
========== ========== ==========
Metal2     165,951    166,847
Metal3     282,833    283,193
Metal4     397,344    400,495
Metal5     571,745    576,078
========== ========== ==========

At the stripe at x 2,092.6 um the horizontal edges of the band keep 20
tracks instead of 19, and 204 nets cross x 2,088 um in its twelve gcell
rows, 78 of them read words of the north pair. The covariance strip ends at
1,698.82 um, and the rows north of it stay blocked.

4 Figures
=========

The table below compares top-12 with this run. Overflow is in tracks over
the adjusted capacity. Stage WNS is the setup slack of the stage database
at the slow corner, as the design specification, section 10.7, defines it.
Routed slack is the router's own after its repair on extracted parasitics.

======================================= ================ ================
Figure                                  top-12           top-13
======================================= ================ ================
Overflow, main route                    4                0
Overflow after the three repairs        19, 19, 9        13, 11, 2
Gcell edges over, main route            4                0
Edges short of tracks, main route       4                4
Global route wirelength (um)            3,458,967        3,443,940
Routed wirelength (um)                  2,827,438        2,813,659
Detailed routing violations             0                0
Stage WNS, detailed placement (ns)      +0.474           +0.492
Stage WNS, clock tree (ns)              +0.169           +0.159
Stage WNS, global route (ns)            +0.362           +0.436
Routed setup / hold slack (ns)          +0.478 / +0.104  +0.597 / +0.111
Worst IR drop of the top                0.504%           0.481%
Least margin of Via1 to Via4            10.9x            7.0x
Least margin of Metal1                  2.1x             1.9x
======================================= ================ ================

The current density margins are the least over both levels and both nets.
The clock-tree stage loses 0.010 ns and stays 0.009 ns above its margin of
0.15 ns. The other stages and the routed slack gain. The stacks of three
cuts carry up to 0.057 mA a cut against a limit of 0.4 mA, and the worst
Metal1 rail, 0.528 mA/um against 1 mA/um, lies beside a VSS stack in the
Kalman band.

The figure below maps the top's wire demand after its last global route,
one pixel block a gcell, with the macros outlined.

.. image:: ../doc/figures/bb_top_congestion_after.png

The edge marked in red, in the hub at x 2,160 um and y 893 um, is one that
the main route's congestion report keeps from an earlier round. The route's
summary and its final layer table report no overflow.

5 Trials
========

Each trial ran the top to global route on the channel views of top-12. The
stack trials keep the south band's pin keep-outs of 14 um, or 16 um at
92 um. The table below lists the overflow of the main route and of the three
incremental routes, and the stage WNS at detailed placement, clock tree and
global route.

=============================================== ================ ======================
Top trial                                       Overflow         Stage WNS (ns)
=============================================== ================ ======================
top-12 settings                                 4; 19, 19, 9     +0.474, +0.169, +0.362
Both bands 88 um, keep-outs 10 um               9; 14, 29, 13    not measured
Both bands 88 um, keep-outs 14 um               1; 30, 54, 10    +0.161, +0.187, +0.318
South band 84 um, keep-outs 12 um               2; 14, 43, 31    +0.341, +0.549, +0.444
South band 88 um, keep-outs 14 um               0; 54, 19, 7     +0.497, +0.170, +0.558
South band 92 um, keep-outs 16 um               0; 37, 53, 14    +0.630, +0.331, +0.425
South band 88 um, stacks of two cuts            1; 8, 30, 3      +0.530, +0.396, +0.542
As above, stacks on the routing tracks          1; 8, 14, 0      +0.516, +0.176, +0.468
South band 88 um, stacks of one cut on tracks   5; 13, 30, 5     +0.519, +0.190, +0.527
South band 88 um, five cuts on tracks           1; 32, 14, 9     +0.652, +0.165, +0.392
South band 92 um, stacks of two cuts on tracks  0; 13, 31, 5     +0.090, +0.261, +0.246
South band 88 um, stacks of three cuts (top-13) 0; 13, 11, 2     +0.492, +0.159, +0.436
=============================================== ================ ======================

A taller band with rows for cells drew more logic into it, and 241 nets
crossed x 2,088 um. The trial with two-cut stacks on the routing tracks
failed the floorplan check on the Metal3 patches of section 3, and the other
stack trials were judged at global route only. Every trial moves the whole
placement, and the incremental routes changed by tens of tracks between
trials whose main routes differ little, so single runs do not rank trials
closer than that.

6 Checks
========

The floorplan check of the top passed at the placed stage, and the grid
check (IR drop and current density) passed at both levels on the final
layouts. The channel's floorplan check was not run, since no shared file
changed.

7 Not checked
=============

The incremental routes still end over capacity. After the repair of design
the 13 edges lie in the Kalman band (5), in the lowest row of the south
register band at the stripes (4), along the channel edges (3) and in the
hub (1). After the repair of timing 4 of the 11 lie along the column
edges, 4 in the Kalman band, 2 in the hub and 1 in the register band. The
two left after power recovery lie in the Kalman band at x 2,052 um and in
the hub beside the stripe at x 2,168.2 um, where the hub's own logic fills
the horizontal tracks. Detailed routing closed without a violation. The
routed repair's own incremental routes start from routes rebuilt from the
saved guides, which it reports 238 tracks over (245 in top-12), and these
figures do not compare with those of the global route.

The full sign-off, flat timing and the own checks other than the two above
were not run on these layouts. The channel was built once from the
unchanged flow and not again for the trials. The design specification, section 10.4, still gives
80 um for both register bands and 317.6 um for a facing pair, and the
integration notes, section 9.3, still give the current density margins of
top-12.
