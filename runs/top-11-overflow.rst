.. ===========================================================================
.. top-11-overflow.rst : global-route overflow cleared at macro corners
.. ===========================================================================

=====================================================
ch-14 and top-11: global-route overflow at macro ends
=====================================================

1 Result
========

The global route of the channel now ends with no overflow, after the main
route and after each of the three repairs that follow it. The main global
route of the top also ends with no overflow, but the incremental routes
after the top's repairs still leave 15, 17 and 5 tracks over the adjusted
capacity, each on a single gcell edge with free tracks. Runs ch-13 and
top-10 ended their main routes 132 and 17 tracks over. Both levels were
taken to GDS, detailed routing ended with no violation, and sign-off's
slack check passed at both levels. The full sign-off was not run.

2 Overflow before
=================

The figures of this section are those of the signed-off layouts of ch-13
and top-10, read from their global-route logs and congestion reports. The
router reports the overflow of a gcell edge by direction, so vertical edges
stand for Metal2 and Metal4 and horizontal ones for Metal3 and Metal5. Its
final layer table puts almost all of it on the two layers with the largest
reservations, as listed below.

========== ======= ======= ======= =======
Level      Metal2  Metal3  Metal4  Metal5
========== ======= ======= ======= =======
bb_channel 71      46      6       9
bb_top     9       8       0       0
========== ======= ======= ======= =======

The channel's main route ended 132 tracks over on 97 gcell edges. Its
congestion report groups them in two places, as the table below shows.
Capacity is the router's adjusted capacity of one edge, in tracks.

=============================== ================== ================= ===== ====== ========
Place                           x (um)             y (um)            Edges Tracks Capacity
=============================== ================== ================= ===== ====== ========
West end of u_chstate           7.2 to 14.4        489.6 to 561.6    10    10     17
North-east corner of u_chstate  777.6 to 900.0     532.8 to 727.2    80    122    8 to 22
=============================== ================== ================= ===== ====== ========

The top's main route ended 17 tracks over on 16 edges, four of them short
of tracks until a clock net gave up its wider rule. The incremental routes
after the repairs ended 24, 42 and 22 tracks over. The main route's edges
lay as listed below.

================================= =================== =================== ===== ====== ========
Place                             x (um)              y (um)              Edges Tracks Capacity
================================= =================== =================== ===== ====== ========
North-west corner of u_kfstate    1,476.0 to 1,641.6  597.6 to 633.6      4     4      13, 19
North-east corner of u_kfstate    2,260.8 to 2,268.0  597.6 to 604.8      1     2      4
West column edge, u_ch0 pins      1,281.6 to 1,303.2  626.4 to 662.4      5     5      13, 19
East column edge, u_ch2 pins      2,426.4 to 2,433.6  633.6 to 640.8      1     1      14
Foot of the west strip corridor   1,461.6 to 1,490.4  1,008.0 to 1,029.6  5     5      19 to 22
================================= =================== =================== ===== ====== ========

3 Cause
=======

Every overflow lies where wires must pass the end of an SRAM. The SRAMs
block Metal1 to Metal4, and no vertical layer lies above Metal5, so a
macro row cuts all vertical routing across its width.

In the channel, u_chstate (784.48 um wide) stands above u_tapsum0 (596.48
um), and the nets between the loop north of it and the correlator and dump
band south of it can only pass its two ends. Sixteen nets, driven by cells
placed north-west of the macro and loading gates in the dump band, ran
down the 17.8 um die margin at the west end, which holds two gcells of
vertical tracks. The rest turned at the north-east corner, where the
loop's registers and the correlator sums met. The macro's east edge lay
3.04 um into a gcell, which kept 8 of its 17 vertical tracks, in the
corner that every turning wire crossed::

    violation type: Vertical congestion
        comment: capacity:8 usage:13 congestion:5
        bbox = (799.2000, 554.4000) - (806.4000, 561.6000) on Layer -

In the top, u_kfstate cuts the column between the interface band and the
Kalman band, and the wires between them pass its two 40 um end keep-outs
and turn at its north corners. Three things took tracks there. Its pin
edge kept only 10 um, so Kalman cells stood against the pins and used the
Metal2 tracks next to them. A TopMetal1 strap of the column grid ran
through each end keep-out (x 1,450.0 and 2,281.6 um), and its via stacks
down to the Metal1 rails, one a row, took 4 of the 17 vertical tracks of
their gcell column, which is the capacity 13 of the table above. Along the
channel edges the 10 um keep-out left the cells of the Kalman band close to
the lowest pins of u_ch0 and u_ch2, whose Metal3 wires turn there.

The reservations of Metal2 (0.65) and Metal3 (0.50) set the capacity that
these edges exceeded, and detailed routing closed at both levels in every
run with them. They were left as they are.

4 Fix
=====

The changes are listed below, by level.

========== ======================================== ================================================
Level      Script                                   Change
========== ======================================== ================================================
bb_channel ``flow/bb_channel/macro_place.tcl``      u_chstate stands 18.72 um east of the core edge
                                                    (x 36.48 um), which gives its west end 36 um of
                                                    tracks and puts its east edge 0.16 um past a
                                                    gcell boundary (820.96 um)
bb_channel ``flow/bb_channel/macro_blockages.tcl``  cells within 160 um of the north-east corner of
                                                    u_chstate are held to 25% density
bb_top     ``flow/bb_top/macro_place.tcl``          the pin edge of u_kfstate keeps 30 um, cells
                                                    within 120 um of its north corners are held to
                                                    40% density, and the strips along the channel
                                                    edges are 20.16 um deep
bb_top     ``flow/bb_top/pdn.tcl``                  TopMetal1 offset 51.4 um, so that its straps
                                                    lie over u_kfstate (x 1,487.8 and 2,243.8 um)
                                                    and clear of its end keep-outs
========== ======================================== ================================================

The die, the channel pins rule, the halos of the covariance macros and the
layer reservations are unchanged. The channel's free core falls from
706,657 to 703,955 um2, and its starting utilization is 53.7%, within the
target of 53% +- 1%. The floorplan check passed at the floorplan and
placed stages of the channel and the placed stage of the top.

5 Figures
=========

The table below compares runs ch-13 and top-10 with this run. Overflow is
in tracks over the adjusted capacity, for the main route and then after
the repairs of design, timing and power. Stage WNS is the setup slack of
the stage database at the slow corner, as the design specification,
section 10.7, defines it. Routed slack is the router's own, after its
repair on extracted parasitics, and sign-off slack is that of sign-off's
slack check.

======================================= ================ ================ ================ ================
Figure                                  ch-13            ch-14            top-10           top-11
======================================= ================ ================ ================ ================
Overflow, main route                    132              0                17               0
Overflow after the three repairs        98, 81, 81       0, 0, 0          24, 42, 22       15, 17, 5
Gcell edges over, main route            97               0                16               0
Global route wirelength (um)            1,968,608        2,079,744        3,351,312        3,343,810
Routed wirelength (um)                  1,520,178        1,623,271        2,727,330        2,737,421
Detailed routing violations             0                0                0                0
Stage WNS, detailed placement (ns)      +0.755           +0.848           +0.962           +0.796
Stage WNS, clock tree (ns)              +0.606           +0.730           +0.284           +0.170
Stage WNS, global route (ns)            +0.559           +0.665           +0.677           +0.559
Routed setup / hold slack (ns)          +0.603 / +0.103  +0.764 / +0.127  +0.767 / +0.121  +0.638 / +0.129
Sign-off setup / hold slack (ns)        +0.609 / +0.088  +0.757 / +0.116  +0.755 / +0.115  +0.741 / +0.126
======================================= ================ ================ ================ ================

The channel spends 5.6% more global-route wire, since the density caps and
the offset spread the loop and move the turns away from the corner. Every
stage slack of both levels stays above its margin (0.70 ns at detailed
placement, 0.15 ns at the clock tree and global route), and the top's
clock-tree stage is the closest, 0.02 ns above it.

The figures below map the top's wire demand after its last global route,
one pixel block a gcell, with the macros outlined and every edge still
over capacity marked in red. The first is top-10 and the second top-11.

.. image:: ../doc/figures/bb_top_congestion_before.png

.. image:: ../doc/figures/bb_top_congestion_after.png

Both are generated by ``flow/common/congestion_map.py`` from the final DEF,
the route guides and the last congestion report of each run, and reduced
to 800 px and 32 colours.

6 Trials
========

Each idea was judged by a flow run to global route, on the views of the
channel in use at the time. The table below gives the top's trials. The
first two ran on the channel views of ch-13 and the rest on those of ch-14,
which move the channel pins, so the two groups are not directly
comparable.

================================================= ============================ ==============
Top trial                                         Overflow (main, 3 repairs)   Stage WNS grt
================================================= ============================ ==============
top-10 settings                                   17; 24, 42, 22               +0.677
Pin edge 30 um, channel strips 20.16 um           2; 28, 11, 3                 +0.312
As above, 40% over the corridors beside u_kfstate 35; 128, 109, 69             +0.456
Pin edge and strips, on the ch-14 views           21; 34, 48, 27               +0.587
With the TopMetal1 offset                         2; 19, 16, 3                 +0.602
With corner caps of 120 um at 30%                 0; 11, 32, 8                 +0.488
With corner caps of 160 um at 25%                 1; 38, 563, 329              -0.501
With corner caps of 120 um at 40% (top-11)        0; 15, 17, 5                 +0.559
================================================= ============================ ==============

A density cap of 50% over the whole Kalman and hub bands was also tried.
Detailed placement then failed, since the core reset synchronizer's region
lies inside it.

The channel's trials are listed below. Offset is the distance of u_chstate
from the west core edge, and the corner cap was east of the halo only
until the last trial, which centres it on the corner.

==================================================== ============================ ==============
Channel trial                                        Overflow (main, 3 repairs)   Stage WNS grt
==================================================== ============================ ==============
ch-13 settings                                       132; 98, 81, 81              +0.559
Corner cap 120 um at 40%                             35; 38, 26, 26               +0.475
Offset 10.08 um, corner cap 120 um at 40%            9; 9, 8, 8                   +0.557
Offset 10.08 um, corner cap 160 um at 30%            7; 3, 3, 3                   +0.445
Offset 10.08 um, corner cap 240 by 200 um at 25%     5; 4, 4, 4                   +0.550
Offset 11.04 um, corner cap 160 um at 30%            12; 9, 10, 2                 +0.813
Offset 11.04 um, corner cap 200 um at 30%            20; 20, 7, 7                 +0.701
Offset 17.28 um, corner cap 160 um at 30%            4; 6, 3, 3                   +0.698
Offset 17.28 um, corner cap 160 um at 20%            6; 3, 3, 3                   +0.875
Offset 24.48 um, corner cap 160 um at 30%            12; 11, 9, 9                 +0.780
Offset 18.72 um, corner cap 160 um at 20%            5; 4, 3, 3                   +0.746
u_chstate on the north core edge, facing south       70; 69, 52, 52               +0.438
Offset 18.72 um, centred cap 160 um at 25% (ch-14)   0; 0, 0, 0                   +0.665
==================================================== ============================ ==============

The offsets of 10.08, 17.28 and 24.48 um put the macro's east edge 1.28 um
into a gcell, and that sliver gcell, with 2 tracks, overflowed in each of
them. The trial with u_chstate on the north edge had neither offset nor
cap, and the same nets then turned round the west end of u_tapsum0.

7 Not checked
=============

The top's incremental routes after its repairs are not clear. The repair
of design adds about 130 buffers and the hold repair about 130 more, and
their 5 to 17 remaining edges lie scattered in the Kalman band and along
the channel edges, one track each. Detailed routing closed without a
violation. When a route ends clear, the router's congestion report still
lists the edges of an earlier iteration, so the overflow figures of this
record are read from the router's summary lines, not from those reports. The full sign-off, IR drop and the own checks were not run
on these layouts. The margin check will need the extracted slacks above,
since the top's clock-tree stage sits 0.02 ns above its margin. The
design specification, sections 10.2 and 10.6, still place u_chstate on
the west core edge and give the free core of ch-13.

8 Final layouts
===============

The layouts that went to sign-off (runs ch-15 and top-12) also build the
channel's SRAM clock pins early and take the channel's global-route layer
adjustments from its measured layer use (run record rc-correlation). Both
change the channel's layout and so the channel views that the top reads.
With them the channel's global route still ends clear, but the top's ended
12 tracks over after its main route, on single edges in a column at x 1,670
to 1,677 um through the Kalman band and one at x 1,634 um. Those columns
are TopMetal1 stripes: 1,676.8 um is a VSS stripe and 1,639.0 um a VDD
stripe of the 75.6 um pitch. Each stripe drops a via stack to every rail
it crosses, and in the band, with its cells at 81% of the free rows, one
vertical track short is enough to overflow.

TopMetal1 now keeps one stripe every 75.6 um instead of a pair, VDD and
VSS in turn (pitch 151.2 um for each net), on the former VDD positions, so
the offset still keeps the stacks out of u_kfstate's end keep-outs. The
top's IR drop stays far below its 1% share (run record phys-checks). The
table below gives the main global route's overflow.

======================================== ============== ==============
Layout                                   Channel        Top
======================================== ============== ==============
ch-14 / top-11 (this record)             0              0
With the channel changes, stripes 75.6   0              12, 4 edges
                                                        short
Stripes alternating (ch-15 / top-12)     0              4, 4 edges
                                                        short
======================================== ============== ==============

On top-12 the main route's last four overflowing edges, one track each,
lie in the register band between u_cov0 and u_cov1 (x 2,081 to 2,095 um,
y 1,152 to 1,210 um), no longer on the stripes. The four edges short of
tracks appear in every top run of this record and of top-10, and were not
located. The top's last overflow stays listed
(signoff/pending).


9 Release 1.3
=============

Release 1.3 asks for no overflow in any global route of the flow: the main
route and the three incremental routes after the repairs in the global-route
stage, and the incremental route of the routed repair. The table below gives
each level's overflow (tracks over the adjusted capacity, all on edges with
free tracks) with the flow's placement, before and after the fixes of this
section. The top's columns both have the grid and clock trees of release
1.3. The channel's column before has the trial tree of 200 um (run record
clock-tree, section 3).

==================================== ============ ============ ============ ============
Global route                         bb_channel   bb_channel   bb_top       bb_top
                                     before       after        before       after
==================================== ============ ============ ============ ============
Main route                           17           0            1            9 (5 edges)
After repair_design                  17           0            9            5 (4 edges)
After repair_timing                  17           0            40           14
After power recovery                 17           0            26           4
Routed repair                        not run      0            206          142 (135 edges)
Setup / hold at global route (ns)    +0.970/0.100 +0.498/0.100 +0.67/0.10   +0.66/0.10
==================================== ============ ============ ============ ============

The channel's 17 edges, one track each on Metal2 and Metal4, lay at x 0 to
7.2 um and y 274 to 396 um, in the 17.5 um die margin beside u_tapsum0,
which stood flush with the core's west edge. The nets between the dump band
and the loop north of u_chstate pass the macro's west end, where only the
margin carried vertical tracks (52 route guides at y 330 against about 51
tracks). u_tapsum0 now stands 11.52 um east of the core edge, one gcell less
than u_chstate, so that the starting utilization stays within 54% (53.90% in
the floorplan check), and the margin carries 47 guides against about 86
tracks. A region adjustment was tried first, but in this router it can only
cut capacity. Every global route of the channel now ends clear, the routed
repair's included, and detailed routing is clean. With the final tree of
400 um the flush layout also ended clear (setup +1.194 ns at global route),
but with the margin's gcells exactly at capacity (20, 22 and 9 guides), and
a change of the grid's via stacks overflowed it again by 17 tracks, so the
offset is kept for the margin that it gives. The setup at global route
moves by about 0.5 ns from one placement seed to another (+0.498, +0.912
and +1.024 ns with the offset), so the figures of the table above differ
within that noise.

The top's overflow has three causes, located on the congestion reports and
density maps.

- Vertical edges along the column's edges (x 1,281 to 1,353 and 2,376 to
  2,462 um, y 562 to 700 um), where the channels' lowest pins fan out. The
  40% density caps at u_kfstate's north corners reached 120 um down beside
  the macro, and the placer leaves a capped area nearly empty. The cells of
  u_sched and u_merge (west) and u_kf.u_fma (east) were packed at 80 to 117%
  into the 67 um strips between the caps and the channels' keep-out. The
  caps now begin at the north edge of the macro's pin keep-out (y 636.4 um),
  so they still cover the turns at the corners but no longer the corridors.
- Edges on the columns of the TopMetal1 stripes (x 1,411.1 um and every
  75.6 um), whose via stacks to the rails take 3 of 21 horizontal and 5 of
  18 vertical tracks. In the Kalman band, the hub and the interface band
  the remaining edges lie almost all on these columns. Cell-free lanes under
  the stripes did not help, so the load is passing traffic.
- The 560 to 700 hold buffers that the repairs add in the dense bands, after
  which the incremental route is the worst.

The corner caps' change halved the top's overflow (76 tracks in the four
routes of the global-route stage to 32, and from 39 and 59 to 33 and 31 at
two other placement seeds), with setup and hold at global route unchanged.
The main route alone reads worse at the flow's seed (9 tracks on 5 edges,
on the stripe columns at x 1,864.7 and 2,242.7 um). A Metal5 reservation of
0.25 instead of 0.35 gave 11, 26, 45 and 18 tracks and was dropped. The
router's incremental routes make up to three passes whatever the main
route's iterations are.

The routed repair's figure counts the finished wires of a clean detailed
route against the global route's reservations. Before it reroutes anything,
the top's routed wires already stand 254 tracks over those reservations
(249 in release 1.2). Layer adjustments of zero in the repair's session
were ignored by its route (254 and 142 again).

The top's overflow stays open (signoff/pending). The remaining causes are
the stripes' via stacks across the dense bands and the hold buffers. Fewer
stacks there would cost the top's IR drop, stripes moved off the densest
columns would change the grid, and lower reservations on Metal3 would move
the correlation figures; none was tried in this release. Detailed routing is
clean at both levels. The congestion pictures of both levels are in
``doc/figures`` (``make figures``).
