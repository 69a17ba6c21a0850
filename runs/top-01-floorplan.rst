.. ===========================================================================
.. top-01-floorplan.rst : first floorplan and placement of bb_top
.. ===========================================================================

================================================
top-01: first floorplan and placement of the top
================================================

1 Run
=====

The top was synthesized from the full RTL (19,548 cells, 4,271 registers)
and taken through floorplan, power grid, pin placement, scan stitching,
global and detailed placement. The four channels entered as the abstract
and timing views written from the channel's placed database (1,323.84 x
922.32 um). All timing below uses those views, ideal clocks and placement
parasitics, so every figure is an estimate.

2 Floorplan
===========

The outline follows the channel abstract, as the table below shows.

============================== ==================
Figure                         Value
============================== ==================
Die                            3,547.68 x 1,886.22 um
Column between the channels    900.00 um
Plain channel between stacks   26.46 um
Corridor beside each SRAM      57.60 um
Covariance strip               1,073.11 to 1,728.23 um
Die centre line (hub centre)   943.11 um
============================== ==================

The macros were placed as listed below (lower-left corners in um).

================= ================== ===========
Instance          Location           Orientation
================= ================== ===========
u_ch0             0, 7.56            R0
u_ch1             0, 956.34          MX
u_ch2             2,223.84, 7.56     MY
u_ch3             2,223.84, 956.34   R180
u_cov0.u_macro    1,381.44, 1,069.74 MX
u_cov1.u_macro    1,381.44, 1,270.08 R0
u_cov2.u_macro    1,381.44, 1,409.94 MX
u_cov3.u_macro    1,381.44, 1,606.50 R0
u_kfstate.u_macro 1,381.44, 521.64   MX
================= ================== ===========

The floorplan check passed on the placed design::

    ok:   183 ports in order on the bottom edge
    ok:   6 scan chains, longest at most 1200
    ok:   all 4271 scan flops are chained
    ok:   supply straps on Metal1 Metal5 TopMetal1 TopMetal2 only

3 Decisions
===========

3.1 Keep-outs by side
---------------------

A uniform 40 um halo would leave no rows in the 80 um register bands
between facing SRAM pin edges. The SRAM backs and ends therefore keep
40 um, the pin edges 10 um, and the channels' inner edges 10.08 um, all as
hard blockages. The floorplan targets of the top hold every macro to 10 um.

3.2 Rows cut at the macro edges
-------------------------------

With rows cut 10 um around each macro, no row remained in the plain
channels, and the core that the DEF reports shrank to the column. The check
then read the channels as lying outside the core and facing its edge. Rows
are now cut at the macro edges, so the rows keep spanning the die, and the
plain channels are covered by blockages instead.

3.3 Chains stitched before the pins are placed
----------------------------------------------

In a trial on an earlier netlist, with the pins placed during the
floorplan, the flow skipped its
pin-free global placement, so the chains were stitched after the
timing-driven one. That placement had already sized some flops up to
sg13g2_sdfrbpq_2, which the stitch did not take::

    FAIL: 13 of 4555 scan flops are in no chain

The pins are now placed just before the flow's pin step, and the chains
are stitched after the pin-free placement, where no cell is sized. The
chain output gates that the stitch adds come after the power grid, so the
stitch hook joins them to the supplies. Before that, the flow check
reported 12 unconnected supply pins (scan_out_16_gate/VDD and the like).
In this run it found every macro placed on the site grid and both supply
nets connected.

3.4 Core reset synchronizer at the hub
--------------------------------------

The core reset synchronizer went wherever the placer took it, once near
the rst_n pin on the north edge, once in the interface band, and the
recovery checks at the far end of the tree failed by up to 1.26 ns. An
inclusive region of 120 x 80 um at the hub centre now holds its three
registers. Register regions for the two covariance register bands and the
state band were tried as well and rejected. The table below gives two
placements of each variant (two random seeds of the global placer) on the
same netlist, with the previous channel views (1,320.00 x 914.76 um).

============================== =============== =============== ==============
Variant                        Seed 2 WNS/TNS  Seed 3 WNS/TNS  Recovery WNS
============================== =============== =============== ==============
No region                      -1.963/-307.1   -2.110/-73.9    -1.51 / +0.75
Core reset region              -1.615/-60.8    -1.530/-50.6    -0.21 / +1.34
Core reset and band regions    -4.089/-574.3   -3.193/-302.7   -0.74 / -1.16
============================== =============== =============== ==============

With the band regions, the capture registers stayed within 60 um of their
macros (18 of 320 further, against 120), but their enable and hold
multiplexers, which carry no hierarchical name in the flat netlist, were
left behind, and the placer strung long buffer chains on the read enable.
Moving the gate on each read-data pin after global placement, as the
channel does, changed the read path by -0.24 and +0.06 ns on the same two
seeds, so the top does not use it either.

4 Timing at placement
=====================

The table below gives the placed figures (ns).

=========================== =========== ===========
Figure                      Slow        Fast
=========================== =========== ===========
Setup WNS                   -2.812      +1.128
Setup TNS                   -147.702    0.000
Hold WNS (before repair)    -0.311      -0.125
Failing setup endpoints     153
Recovery WNS                +0.054
=========================== =========== ===========

The worst setup paths all lie in the FMA's third stage, which counts the
leading zeros of the product and selects the shift in one cycle::

    u_kf.u_fma.s3_shift[4]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)  6.86  9.67  -2.81 (VIOLATED)
    u_kf.u_fma.s3_zero$_DFF_PP0_/D (sg13g2_sdfrbpq_1)      6.93  9.46  -2.53 (VIOLATED)
    u_kf.u_fma.result[18]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   6.71  9.01  -2.30 (VIOLATED)

The worst of them runs through 28 gates, and four of its nets carry 0.05
to 0.08 pF, a few hundred um of wire each, which cost about 2.5 ns. The
column held the top's cells at high density, so the FMA spread along it
(top-02). Other groups by their worst path are listed below.

=================================== =========
Paths                               WNS (ns)
=================================== =========
SRAM read data to capture register  -0.85
SRAM read enable to capture mux     +1.83
Top registers to channel inputs     +0.56
Channel outputs to top registers    -0.09
axi_clk                             +3.09
=================================== =========

Placements with other seeds of the global placer differ by up to about
1 ns of WNS (section 3.4), so these figures mark the order of the misses,
not their size.

5 Not checked
=============

Clock tree, routing, IR drop and the power grid's current density were not
run. The flow check failed on the function-mode constraints, because the
three reset inputs carry a set_max_delay and no input delay, and on the
shift-mode constraints, because its gap report holds one warning line and
no gap. The read-data pins of every SRAM break the capacitance limit of
their Liberty view (stated as 6.4e-14 pF), 320 pins in all, as in the
channel. The early sign-off run on the placed DEF passed its constraint
checks::

    PASS  constrained  19 of 19 items passed, 44 s
    PASS  exceptions   3 of 3 items passed, 44 s
    PASS  sdc          22 of 22 items passed, 44 s
