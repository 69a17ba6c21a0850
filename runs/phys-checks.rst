.. ===========================================================================
.. phys-checks.rst : utilization, outline, pins, IR-drop share and EM
.. ===========================================================================

==================================================
phys-checks: utilization, outline, IR drop and EM
==================================================

1 Result
========

Both levels pass every physical check on the final layouts of runs ch-13
and top-10 (``build/bb_channel/final/bb_channel.def`` and
``build/bb_top/final/bb_top.def``, routed, with clock tree, stitched chains
and fill), as they did on those of ch-10 and top-07 and of ch-12 and
top-09. ``make phys`` ran both levels in about 4 minutes, and ``make
phys-selftest`` failed the bad cases on all 20 planted faults in 5
seconds. Section 3.4 and the placed figures
were measured on the layouts of ch-10 and top-07 only.

The grid analysis of the top closed as follows in top-10::

    ok:   bb_top VDD: worst drop 1.91 mV (0.159%) at FILLER_216_5125/VDD, limit 1.0%
    ok:   bb_top VSS: worst drop 1.36 mV (0.113%) at _33632_/VSS, limit 1.0%
    bb_top: IR drop and current density within limits

2 Method
========

2.1 Utilization
---------------

The starting utilization is the standard-cell area of the synthesized
netlist over the free core area. Synthesis buffers are left out, because
the floorplan removes all of them (804 of 804 in the channel), and every
flip-flop is counted at the area of sg13g2_sdfrbpq_1, which replaces it.
Cell areas are the LEF sizes. The free area is the core less the union of
every macro and partition grown by the level's halo (40 um in the channel,
10 um in the top) and every hard placement blockage, each clipped to the
core. The final utilization is the placed standard-cell area of the layout
without filler and decap cells over the same free area. The channel's
starting utilization must lie within 1 point of 53%. The top has no target,
so its figures are only reported, and either level fails when a figure
cannot be computed.

2.2 Outline and pins
--------------------

The top must have an aspect between 1.8:1 and 2.2:1 with the long side
south, four channel instances in the four places with the orientations R0
(south-west), MX (north-west), MY (south-east) and R180 (north-east), and a
plain channel of 0 to 30 um between the two channels of each side. The
column is the span between the channels' inner edges, and each SRAM in it
must leave corridors of at least 50 um on both sides. Each channel's pin
group must lie on the edge that faces the column, in the half of the
channel next to the block's horizontal centre line.

The south pins are checked against the order of the interface
specification, built from its table and not from the flow's pin script.
Pins must lie on Metal4 within the column, 3.84 um apart inside a group and
15.36 um apart between groups. The five north groups (clk, the resets,
scan_en with scan_mode, scan_in and scan_out) may stand in any order along
the edge but must each be contiguous on the same spacing, with buses in bit
order. No signal pin may lie on the west or east edge. The channel's 269
signal pins must lie on Metal3 on its east edge, within the 320 um below
the north edge of its core, at least one Metal3 pitch (0.42 um) apart.

2.3 IR drop and current density
-------------------------------

OpenROAD's analyze_power_grid runs on each supply net with the typical
corner's Liberty, the function-mode constraints (propagated clocks on the
final layouts) and a toggle activity of 0.2 on every input. The grid
resistances are those of the kit's technology LEF, as in sign-off. Each net
is fed over its block pins on their highest layer (TopMetal1 in the
channel, TopMetal2 in the top). In the top, each channel instance draws the
channel's own total power, spread over its supply pins, and the channel's
Liberty view is not read, so its power is not counted twice. The worst drop
over all supply pins of a level must stay within its share of the 3% budget
(2.0% of 1.2 V in the channel, 1.0% in the top).

Every grid segment's current is divided by the width of the special wire
or pin shape that holds it, and every via's current by its number of cuts.
The result is compared with DCCURRENTDENSITY AVERAGE of the technology LEF,
in mA/um of width for routing layers and mA per cut for cut layers. A
segment on no known shape fails the check if it carries current.

3 Figures
=========

3.1 Utilization and outline
---------------------------

The table below gives the utilization and outline figures of the final
layouts of runs ch-10 and top-07, of the frozen RTL's runs ch-12 and top-09
and of runs ch-13 and top-10, whose synthesis keeps the setup margin of the
design specification, section 10.7.

=============================== ==================== ==================== ====================
Figure                          ch-10, top-07        ch-12, top-09        ch-13, top-10
=============================== ==================== ==================== ====================
Channel starting utilization    53.01%               53.00%               52.99%
Channel final utilization       60.63%               60.89%               61.04%
Channel free area               703,392 um2          703,800 um2          706,657 um2
Top starting utilization        39.12%               38.92%               39.17%
Top final utilization           46.26%               46.13%               46.17%
Top free area                   1,123,131 um2        1,123,131 um2        1,123,131 um2
Die                             3,740.16 x 1,818.18  3,741.12 x 1,818.18  3,747.84 x 1,818.18
Aspect                          2.057:1              2.058:1              2.061:1
Plain channels (west, east)     26.46 um, 26.46 um   26.46 um, 26.46 um   26.46 um, 26.46 um
Column                          1,200.00 um          1,200.00 um          1,200.00 um
SRAM corridors, least           207.36 um            207.36 um            207.36 um
Channel pins, y                 549.78 to 828.66 um  549.78 to 864.78 um  549.78 to 867.30 um
=============================== ==================== ==================== ====================

The starting figures come from the synthesized netlists. In ch-13 the
channel's 15,980 synthesized cells without buffers and SRAMs take 374,432
um2, and the top's 20,035 take 439,880 um2 after 1,069 buffers are left
out. The top
pins, the channel orientations and the pin groups were as specified in
both runs.

3.2 IR drop
-----------

The table below gives the worst static drop of each level. The top's
figure includes the drop at the channels' supply pins, which is the part
of the top that a channel cell sees.

=============================== ============= ============= ============= ==========
Figure                          ch-10, top-07 ch-12, top-09 ch-13, top-10 Limit
=============================== ============= ============= ============= ==========
Channel power                   49.0 mW       39.2 mW       47.1 mW
Channel VDD drop                0.113%        0.085%        0.119%        2.0%
Channel VSS drop                0.118%        0.079%        0.091%        2.0%
Top power, own cells            54.5 mW       72.0 mW       49.9 mW
Top VDD drop                    0.109%        0.442%        0.159%        1.0%
Top VSS drop                    0.104%        0.366%        0.113%        1.0%
=============================== ============= ============= ============= ==========

The top's worst drop in top-09 lay at x = 1,337 um, y = 495 um, in the
west part of the column beside the state memory, and its own power rose by
a third from top-07 and fell again by a third in top-10. The power comes
from the grid analysis's own estimate with an activity of 0.2 on every
input, which follows the netlist's buffering closely, and none of these
changes was traced further.

3.3 Current density
-------------------

The table below gives the worst current density on each layer of the final
layouts of runs ch-13 and top-10, over both nets. The margin is the limit
over the worst value. In ch-12 and top-09 the least margin was 1.7x, on the
top's Metal1.

=========== ============ ======= ============ ======= ============
Layer       Channel      Margin  Top          Margin  Limit
=========== ============ ======= ============ ======= ============
Metal1      0.270 mA/um  3.7x    0.270 mA/um  3.7x    1 mA/um
Via1 to 4   0.0122 mA    32.7x   0.0154 mA    26.0x   0.4 mA
Metal4      0.007 mA/um  278.1x  0.010 mA/um  194.9x  2 mA/um
Metal5      0.015 mA/um  135.2x  0.012 mA/um  169.8x  2 mA/um
TopVia1     0.029 mA     49.1x   0.038 mA     36.4x   1.4 mA
TopMetal1   0            n/a     0.247 mA/um  60.6x   15 mA/um
TopVia2                          0.209 mA     47.9x   10 mA
TopMetal2                        0            n/a     16 mA/um
=========== ============ ======= ============ ======= ============

Most of the worst Metal1 segments lie on cell pin shapes 0.26 um wide. The
top's worst TopMetal1 segment lies on a channel's supply pin. The top's
supply pins cover its TopMetal2 straps, and the channel's cover its
TopMetal1 straps, so no current runs along those straps in the analysis of
their own level.

3.4 Flow resistances
--------------------

The final layouts were also analysed with the flow's layer resistances
(``make PHYS_LAYER_RC=$PWD/build/platform/ihp-sg13g2/setRC.tcl
PHYS_DIR=$PWD/build/phys/flow_rc phys-top-grid``). Their Metal1 is about
ten times as resistive as the kit's LEF, and their vias have a tenth of its
resistance. The table below compares the worst drops.

=============================== ============ ============ ==========
Figure                          Kit's LEF    Flow's RC    Limit
=============================== ============ ============ ==========
Channel VDD drop                0.113%       0.529%       2.0%
Channel VSS drop                0.118%       0.329%       2.0%
Top VDD drop                    0.109%       0.348%       1.0%
Top VSS drop                    0.104%       0.190%       1.0%
=============================== ============ ============ ==========

Both levels keep their shares with either set. The check itself judges the
kit's LEF only.

3.5 Final layouts
-----------------

The checks ran again on the final layouts of runs ch-15 and top-12, in the
clean-checkout run of ``make signoff``, and pass at both levels. The
utilization check first failed there (60.62% against 53.0%), because it
counted the channel's 25% density cap at u_chstate's north-east corner as a
hard blockage. A blockage that only caps density now leaves its area free,
and the channel starts at 53.19% of a free core of 703,955 um2. The table
below gives the other figures that moved.

=============================== ============ ============
Figure                          bb_channel   bb_top
=============================== ============ ============
Starting utilization            53.19%       40.62%
Final utilization               59.71%       47.52%
IR drop, VDD                    0.128%       0.281%
IR drop, VSS                    0.151%       0.504%
IR share                        2.0%         1.0%
Least current-density margin    2.7x         2.1x
                                (Metal1)     (Metal1)
=============================== ============ ============

The top's drop and its Metal1 margin moved because its TopMetal1 straps now
stand one every 75.6 um, VDD and VSS in turn, so each rail runs twice as
far between straps of its net (run record top-11).

3.6 Release 1.2
---------------

On the final layouts of runs ch-17 and top-15 (release 1.2) the checks
gave the figures below. The top's VSS drop fails its 1.0% share, at the
column's east edge, where the rails between the last VSS strap (x 2,319.4
um) and the channel u_ch2 are fed from one side (design review F21); the
grid is that of release 1.1.

=============================== ==================== ====================
Figure                          bb_channel           bb_top
=============================== ==================== ====================
Starting utilization            53.19%               40.50%
Final utilization               61.67%               49.83%
Free core area                  703,955 um2          1,085,540 um2
IR drop VDD, grid check         0.144% (1.73 mV)     0.510% (6.12 mV)
IR drop VSS, grid check         0.144% (1.73 mV)     1.111% (13.34 mV), FAIL
EM, least margin                3.2x (Metal1, VDD)   1.3x (Metal1, VSS)
Outline, pins, orientations     as specified         as specified
=============================== ==================== ====================

3.7 Release 1.3
---------------

The top's VSS drop of release 1.2 came from an unchanged grid and a changed
placement at the column's east edge. The rails between the last VSS strap
(x 2,319.4 um) and channel u_ch2 (x 2,473.9 um) were 154.5 um long and fed
from the strap's side only, as in release 1.1. Release 1.2's transition
limits sized up and buffered the logic that the placer put there. The table
below compares the cells between those x positions over y 280 to 380 um
and the current that the VSS rails carried east of the strap, from the
grid check of each release's final layout.

=============================== ============== ==============
Figure                          Release 1.1    Release 1.2
=============================== ============== ==============
Cells (no fill or taps)         492            626
Cells of drive 2 or more        15             103
Cell area                       7,417 um2      7,980 um2
VSS current east of the strap   0.271 mA       0.641 mA
Largest current on one rail     0.099 mA       0.202 mA
Top's VSS drop                  0.504%         1.111%
=============================== ============== ==============

Release 1.1's layout was checked again for this table, with the channels'
current power, so its drop reads 0.504% against the 0.491% of its own
record. The current on those rail ends rose 2.4 times, and a rail end's drop grows
with its current and with the square of its length (design specification,
section 11). The grid of release 1.3 puts a VDD and VSS strap pair 12 and
16.2 um inside each column edge, so that the rail ends beside the channels
are at most 18.4 um long. Within 20 um of the channels' pins (y 537 to
1,281 um) the edge straps drop no vias to the rails, and those rails stay
fed from the inner straps. The figures below are from the final layouts of
runs ch-18 and top-16.

=============================== ============ ============ ============ ============
Figure                          ch-17        ch-18        top-15       top-16
=============================== ============ ============ ============ ============
Starting utilization            53.19%       53.36%       40.50%       40.63%
Final utilization               61.67%       61.97%       49.83%       49.98%
Free core area (um2)            703,955      701,665      1,085,540    1,085,540
IR drop VDD, grid check         0.144%       0.126%       0.510%       0.329%
IR drop VSS, grid check         0.144%       0.174%       1.111%       0.416%
EM, least margin                3.2x         2.8x         1.3x         2.1x
                                (Metal1,     (Metal1,     (Metal1,     (Metal1,
                                VDD)         VSS)         VSS)         VSS)
IR drop, sign-off VDD / VSS     0.044% /     0.035% /     0.136% /     0.133% /
                                0.054%       0.062%       0.161%       0.151%
Outline, pins, orientations     as specified as specified as specified as specified
=============================== ============ ============ ============ ============

In the region of release 1.2's worst point (x 2,319 to 2,474 um, y 280 to
380 um) the top's VSS drop fell from 13.34 to 0.96 mV. The top's worst
points now lie at the column's west edge within the channels' pin band
(VSS, x 1,307 um, y 839 um), where the edge straps have no vias to the
rails, and in the Kalman band (VDD, x 1,676 um, y 843 um). The least EM
margin is on a Metal1 rail beside the VSS strap at x 1,563.4 um (0.47 mA/um
against 1.0 mA/um). The channel's grid is unchanged, and its figures moved
with its new placement.


4 Self-test
===========

The bad cases in ``tests/cases/phys`` are listed below. ``make
phys-selftest`` passes only when every check fails on each of its planted
faults.

=================== =========================================================
Case                Planted faults
=================== =========================================================
bad_top.def         aspect 1.33:1, north-west partition R0, 115.64 um plain
                    channel, an SRAM wider than the column, pin groups on
                    the wrong edges, a south pin on Metal3, clk on the west
                    edge
bad_pins.def        two swapped ADC bits, 11.52 um between the AW and W
                    groups
bad_channel.def     a pin on the west edge, two pins 0.2 um apart, one pin
                    fewer than specified, no supply nets for the grid step
bad_netlist.v       starting utilization far below 53%
bad_grid/           a 2.5% drop on VDD, Metal1 at 2.27 mA/um, Via1 at 0.71
                    mA a cut, Metal2 at 2.5 mA/um, current on a segment
                    with no shape
=================== =========================================================

5 Not checked
=============

The activity of 0.2 on the inputs is a stated figure, not the workload's
activity that sign-off's power check uses, so the drops are estimates.

A channel's supply pins are joined in the top's analysis through its
instance terminal, which ties all of them together, and the channel's own
analysis holds all its TopMetal1 pins at the supply. The drop along a
channel's TopMetal1 straps between the top's TopMetal2 crossings is thus in
neither figure.

The cut limits are read as mA per cut, which equals the current of a
minimum-width Metal2 wire at its own limit (0.2 um x 2 mA/um = 0.4 mA). If
they were read as mA/um2, a Via1 to Via4 cut of 0.0361 um2 would allow
0.0144 mA, which the channel's rail vias reach (0.0145 mA) and the top's
keep with a margin of 1.39.
