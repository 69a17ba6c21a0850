.. ===========================================================================
.. top-02-column.rst : bb_top column widened to 1,200 um
.. ===========================================================================

=====================================
top-02: column widened to 1,200 um
=====================================

1 Result
========

The placed top of top-01 failed global routing. Every wire between the
covariance register bands and the logic south of the strip must pass beside
the SRAMs, since the macros block Metal1 to Metal4 and Metal5 runs east to
west. The two corridors of 57.6 um could not carry them::

    [WARNING GRT-1285] 1441 nets must cross the edge of the area from (0.0, 1072.8)
    to (2224.8, 1519.2) um, but at these settings the router counts 554 tracks
    across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Counting the nets that cross the bottom edge of u_cov0 gave 1,059, of which
79 belong to the record merge and most of the rest are unnamed logic nets.
The column was too small for the top as synthesized. Its cells take about
450,000 um2, twice the planned 228,800 um2, largely because 4,271 scan
flops take 63.5 um2 each. The placer therefore filled the register bands
and the free rows north of the strip with hub and Kalman logic, whose nets
then crossed the strip.

2 Fix
=====

The column was widened from 900 to 1,200 um (TOP_COLUMN_WIDTH), which makes
each corridor 207.4 um wide and adds about 560,000 um2 of rows. The die
becomes 3,847.68 x 1,886.22 um, 2.04 to 1, closer to the 2:1 outline asked
for than the 1.88 to 1 of top-01. Nothing else changed. The table below
compares the widths on the same netlist and channel views, each placed
once.

=================================== ========= ========= =========
Column width (um)                   900       1,100     1,200
=================================== ========= ========= =========
Free area of the placer (um2)       926,505   1,313,430 1,501,138
Cell area over free area            0.49      0.34      0.30
Global route overflow (tracks)      39,340    4,417     320
Gcell edges short of tracks         16,735    331       0
WNS at placement, slow (ns)         -2.812    -1.861    -1.133
TNS at placement, slow (ns)         -147.70   -38.70    -13.43
=================================== ========= ========= =========

A column of 1,300 um cut the overflow to 10 tracks, but its placement came
out worse (-1.771 ns, TNS -164.1 ns), so 1,200 um was kept. A second seed of
the global placer at 1,200 um gave -0.893 ns and 326 tracks of overflow.
The free area of the 900 um column is that of a placement with the previous
channel views (1,320.00 x 914.76 um).

3 Timing at placement
=====================

The table below gives the placed figures of top-02 (ns), with ideal clocks,
placement parasitics and the channel's abstract views, so all are
estimates.

=========================== =========== ===========
Figure                      Slow        Fast
=========================== =========== ===========
Setup WNS                   -1.133      +1.149
Setup TNS                   -13.431     0.000
Hold WNS (before repair)    -0.432      -0.180
Failing setup endpoints     19
Recovery WNS                +1.860
=========================== =========== ===========

Of the 19 failing endpoints, 18 are scan outputs. Their paths start at
scan_en, pass the channel's scan output gate and end at the north edge::

    scan_out[11] (output)    3.53    4.67   -1.13 (VIOLATED)
    scan_out[6] (output)     3.53    4.64   -1.10 (VIOLATED)

These paths exist only in the flow, where scan_en is left free. In
function mode scan_en is 0, and in shift mode the port budget is 20 ns. The
remaining endpoint is the register read multiplexer of the AXI slave, whose
address decode runs through 17 cells::

    u_regs.response_rdata[10]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)  6.92  7.62  -0.71 (VIOLATED)

The groups that the floorplan serves all meet, as listed below.

=================================== =========
Paths                               WNS (ns)
=================================== =========
SRAM read data to capture register  +0.51
SRAM read enable to capture mux     +4.45
FMA stages                          +0.38
Top registers to channel inputs     +0.05
Channel outputs to top registers    +0.03
=================================== =========

With global-route parasitics the slow-corner WNS is -0.53 ns and the TNS
-2.43 ns. The floorplan and scan check passed again, and so did the early
sign-off run on the placed DEF::

    PASS  constrained  19 of 19 items passed, 32 s
    PASS  exceptions   3 of 3 items passed, 31 s
    PASS  sdc          22 of 22 items passed, 32 s

4 Not checked
=============

The remaining overflow of 320 tracks lies in the west corridor just below
u_cov0 (1,454 to 1,483 um, 1,080 to 1,109 um), at 110% of the routing
capacity, with no gcell edge short of tracks. Partial blockages over the
corridors beside the strip were tried and not kept. At 50% and 20% cell
density they left 431 and 71 tracks of overflow, but the slow WNS fell to
-2.151 and -1.600 ns. Detailed routing, clock tree, IR drop and current
density were not run. The flow check still fails on the constraints, as in
top-01.
