.. ===========================================================================
.. top-04-global-route.rst : bb_top corridors kept free of cells
.. ===========================================================================

=====================================================
top-04: corridors beside the strip kept free of cells
=====================================================

1 Result
========

The top was placed from the current netlist (21,119 cells, 4,662
registers) with setup repair on the legal placement, and then globally
routed on the placed database. The route ended 250 tracks over the
reserved capacity on 199 gcell edges. After the clock tree the same
layout ended 1,464 tracks over. The blockages of section 3 bring the
placed route down to 13 tracks and the route after the clock tree to 83,
and the placed slow-corner WNS rises from +0.332 to +0.701 ns. Overflow 0
was not reached.

2 Cause
=======

The overflow lay in two places. Most of it was vertical, in the east
corridor at the foot of the strip (y 1,000 to 1,060 um), where the
congestion report read as below.

::

    violation type: Vertical congestion
        comment: capacity:17 usage:21 congestion:4
        bbox = (2268.0000, 1029.6000) - (2275.2000, 1036.8000) on Layer -

The rest was vertical as well, in the west corridor beside u_kfstate
(y 550 to 620 um). Both are cut lines, where every net between the logic
north and south of a macro must pass through a corridor of about 207 um.
With the reservations of ``flow/common/fastroute.tcl``, such a corridor
carries about 490 vertical tracks. The global routes crossed the foot of
the east corridor with 540 nets and the west corridor beside u_kfstate
with 499.

The load came from cells placed in the corridors, not from the register
bands' buses. The placer had put 31,483 um2 of cells in the west corridor
beside the strip (mostly the slot scheduler) and 23,181 um2 in the east one
(FMA, record merge and unnamed hub logic). Register band 1 also held hub
registers of the record merge. The table below counts the nets that join
cells of a register band to cells south of the strip.

======================== ================ =========
Placement                Band 1           Band 2
======================== ================ =========
Without the keep-outs    144              0
top-04                   17               0
======================== ================ =========

The band's own read and write words therefore need few corridor tracks.
The nets of those corridor cells run to the hub, so each one crossed the
cut line.

3 Fix
=====

``flow/bb_top/macro_place.tcl`` now blocks both corridors beside the
strip, from the bottom of u_cov0's back keep-out (991.94 um) to the top of
the core, and the rows north of u_cov3's back keep-out. North of the hub,
cells can then sit only in the two register bands. The placer's free area
falls from 1,411,942 to 1,093,562 um2, and the cells take 0.44 of it.

4 Figures
=========

The table below compares run top-04 with the same flow without the
keep-outs, which was placed among the trials of this run on the same
netlist and channel views. Sections 1 and 2 quote that placement for the
figures before the fix. Overflow is in tracks over the reserved capacity.
Placed and routed WNS are at the slow corner with ideal clocks. Seed 2 is
a second draw of the global placer.

=================================== ============ ============
Figure                              Without      top-04
=================================== ============ ============
Cells in the corridors (um2)        54,664       0
Nets across the east corridor foot  540          291
Nets across the corridor at y 600   499          343
Placed route overflow, seed 1       250          13
Placed route overflow, seed 2       588          12
Overflow after the clock tree       1,464        83
After the routing stage's repairs   1,491        48
Placed WNS, seed 1 (ns)             +0.332       +0.701
Global route WNS, seed 1 (ns)       +0.324       +0.688
Placed WNS, seed 2 (ns)             +0.660       +0.712
Global route WNS, seed 2 (ns)       +0.567       +0.737
=================================== ============ ============

The worst placed path of top-04 ends at the channel input of u_ch1
(+0.70 ns), and with global-route parasitics at the covariance address
register of the Kalman datapath::

    u_kf.cov_addr_q[6]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.93    6.24    0.69 (MET)
    u_kf.op_a[11]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.96    6.24    0.72 (MET)

The layout of top-04 was also taken through the clock tree, global routing
with its repairs and detailed routing. Detailed routing ended with no
violation. With propagated clocks and global-route parasitics the slow WNS
is -0.471 ns (TNS -1.943 ns). All nine failing endpoints are scan outputs
(scan_out[12] worst), whose paths exist only in the flow, where scan_en is
free. The worst path of function mode is the reset into u_ch3 at 0.00 ns.
The floorplan check and the flow check passed in both modes.

5 Trials not kept
=================

Two further changes were tried on top of the keep-outs. The placer's
routability target was lowered from 1.0 to 0.9, which moved the overflow
but left 13 tracks. The state memory was moved 70 um south, so that its
corners clear the lowest pins of u_ch0 and u_ch2 (553.9 um). That left 4
tracks on the placed route, but 431 and 1,211 tracks after the clock tree
in two placements, because the scheduler then filled the west corridor
beside the memory.

6 Not checked
=============

The 13 remaining tracks lie on single gcell edges, one track over each.
Five are at the north-west corner of u_kfstate, where wires from the
lowest pins of u_ch0 turn east into the Kalman band, and most of the rest
are among the Kalman registers of the hub. After the clock tree, 32 tracks
lie along the west channel edge beside u_cov0, where the nets from u_ch1's
pins run down to the hub. Those pins span 920 to 1,257 um, far longer
than the planned pin group at the hub. The reservations of Metal2 (0.65)
and Metal3 (0.50) were not changed, although detailed routing closed with
them. The register bands were left without partial blockages, since they
now hold only their own registers and band logic. The column width of
1,200 um was not revisited. IR drop, current density and sign-off timing
were not run on the routed layout.
