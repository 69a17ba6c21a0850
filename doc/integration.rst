.. ===========================================================================
.. integration.rst : notes for integrating the baseband on the chip
.. ===========================================================================

======================================
aback-BB baseband: integration notes
======================================

1 Block
=======

aback-BB is the digital baseband of a four-antenna pseudolite carrier-phase
receiver in IHP SG13G2. It is delivered as one hard block, bb_top, which
contains four hardened antenna channels and 17 SRAM macros. The block runs at
132.99 MHz and is configured over AXI4-Lite. Its results leave on a 32-bit
valid/ready stream.

The views below are built by make for chip integration.

============ ===========================================================
View         Contents
============ ===========================================================
GDS          the merged layout of bb_top, channels and SRAMs included
LEF          the block's outline, pins and obstructions
Liberty      timing at the slow, typical and fast corners
Netlist      the routed netlist of bb_top
SPEF         the parasitics of each level at maximum RC (slow) and minimum
             RC (fast), extracted with the block's metal fill
SDC          the constraints of the modes func and shift, with sdc.tcl,
             which they source
============ ===========================================================

``make views`` builds them under ``build/views/<level>`` and reads each one
back (run record views). The delivered SPEF of each level is the router's
extraction of its final database, which holds the block's Metal1 to Metal5
fill, and the timing views are written on the same extraction, one session
a corner. It does not see the fill that only the GDS holds (Activ, GatPoly
and TopMetal2), and the sign-off command's own extraction sees no fill at
all, so the signed-off slacks can be better than those of the delivered
views (runs ch-24 and top-23: channel setup +0.310 ns at sign-off and
+0.122 ns on the filled database, top +0.551 and +0.480 ns). The timing
views' arcs are nominal, so the chip's timing applies its own derates to
them (0.95 early and 1.05 late in these notes). Every port of both levels
reads within 0.050 ns of the netlist on the delivered SPEF (``make
views`` on the same runs). An input whose pin carries a long net of
the block's wire may read worse at setup in the view, by the driver's
delay into that capacitance, which is safe. The reset inputs (rst_n, axi_rst_n, adc_rst_n) are bounded in the SDC
by set_max_delay with clock latency ignored, which a Liberty recovery arc
cannot hold, since it counts the clock latency inside the block. The chip
must time each reset from its pin with the block's netlist and SPEF under
that bound, or take the view's recovery slack less the latency that it
holds (run record views, section 8.5).

Ports, registers and records are given in the interface specification. The
design, its clocking and its floorplan are given in the design
specification.

The figures of these notes come from the delivered layouts, runs ch-24
(bb_channel) and top-23 (bb_top), both signed off, from the project's own
checks on them, or from the views that make builds from them. The
accuracy of the channel's views against flat timing (section 8.1) was
measured on release 1.4 and says so. Section 11 lists the source of each
figure.

2 Outline and pins
==================

The block is 3,747.84 x 1,818.18 um (6.814 mm2), long side south, as the
DIEAREA of the final DEF gives it. The design specification, section 10.6,
derives the outline. The top's rows run from y = 7.56 um to 1,810.62 um, so
two rows are left free at the north and south edges. The channels stand at
the west and east edges, and their cells lie at least 17.5 um inside the
block's outline.

Every signal pin is a Metal4 rectangle of 0.20 x 0.72 um that touches the
edge, so its centre lies 0.36 um inside. Pins are 3.84 um apart within a
group and 15.36 um apart between groups. All pins lie within the 1,200 um
span of the top's column, x = 1,273.92 to 2,473.92 um from the block's west
edge. The south pins follow the interface specification, section 3.1, and
no pin lies on the west or east edge.

The table below gives the pins as built, in order from west to east along
each edge. First and last are the x coordinates of the first and last pin
of the row, and across is the distance of the pin centres from the south
edge. The table is generated from the final DEF of run top-23 by
``scripts/integration/pin_table.py``.

===== ===== ================== ====== ==== ========== ========= ===========
Edge  Order Port               Layer  Pins First (um) Last (um) Across (um)
===== ===== ================== ====== ==== ========== ========= ===========
South 1     adc_clk            Metal4 1    1,478.40   1,478.40  0.36
South 2     ant2_i[3:0]        Metal4 4    1,493.76   1,505.28  0.36
South 3     ant2_q[3:0]        Metal4 4    1,509.12   1,520.64  0.36
South 4     ant0_i[3:0]        Metal4 4    1,524.48   1,536.00  0.36
South 5     ant0_q[3:0]        Metal4 4    1,539.84   1,551.36  0.36
South 6     ant3_i[3:0]        Metal4 4    1,555.20   1,566.72  0.36
South 7     ant3_q[3:0]        Metal4 4    1,570.56   1,582.08  0.36
South 8     ant1_i[3:0]        Metal4 4    1,585.92   1,597.44  0.36
South 9     ant1_q[3:0]        Metal4 4    1,601.28   1,612.80  0.36
South 10    axi_clk            Metal4 1    1,628.16   1,628.16  0.36
South 11    s_axi_awaddr[0:15] Metal4 16   1,643.52   1,701.12  0.36
South 12    s_axi_awvalid      Metal4 1    1,704.96   1,704.96  0.36
South 13    s_axi_awready      Metal4 1    1,708.80   1,708.80  0.36
South 14    s_axi_wdata[0:31]  Metal4 32   1,724.16   1,843.20  0.36
South 15    s_axi_wstrb[0:3]   Metal4 4    1,847.04   1,858.56  0.36
South 16    s_axi_wvalid       Metal4 1    1,862.40   1,862.40  0.36
South 17    s_axi_wready       Metal4 1    1,866.24   1,866.24  0.36
South 18    s_axi_bresp[0:1]   Metal4 2    1,881.60   1,885.44  0.36
South 19    s_axi_bvalid       Metal4 1    1,889.28   1,889.28  0.36
South 20    s_axi_bready       Metal4 1    1,893.12   1,893.12  0.36
South 21    s_axi_araddr[0:15] Metal4 16   1,908.48   1,966.08  0.36
South 22    s_axi_arvalid      Metal4 1    1,969.92   1,969.92  0.36
South 23    s_axi_arready      Metal4 1    1,973.76   1,973.76  0.36
South 24    s_axi_rdata[0:31]  Metal4 32   1,989.12   2,108.16  0.36
South 25    s_axi_rresp[0:1]   Metal4 2    2,112.00   2,115.84  0.36
South 26    s_axi_rvalid       Metal4 1    2,119.68   2,119.68  0.36
South 27    s_axi_rready       Metal4 1    2,123.52   2,123.52  0.36
South 28    m_axis_tdata[0:31] Metal4 32   2,138.88   2,257.92  0.36
South 29    m_axis_tlast       Metal4 1    2,261.76   2,261.76  0.36
South 30    m_axis_tvalid      Metal4 1    2,265.60   2,265.60  0.36
South 31    m_axis_tready      Metal4 1    2,269.44   2,269.44  0.36
North 1     clk                Metal4 1    1,756.80   1,756.80  1,817.82
North 2     rst_n              Metal4 1    1,772.16   1,772.16  1,817.82
North 3     axi_rst_n          Metal4 1    1,776.00   1,776.00  1,817.82
North 4     adc_rst_n          Metal4 1    1,779.84   1,779.84  1,817.82
North 5     scan_en            Metal4 1    1,795.20   1,795.20  1,817.82
North 6     scan_mode          Metal4 1    1,799.04   1,799.04  1,817.82
North 7     scan_in[0:21]      Metal4 22   1,814.40   1,895.04  1,817.82
North 8     scan_out[0:21]     Metal4 22   1,910.40   1,991.04  1,817.82
===== ===== ================== ====== ==== ========== ========= ===========

3 Clocks
========

3.1 Requirements
----------------

The block takes three clocks, listed below.

========= ============ ====================================================
Clock     Frequency    Requirement
========= ============ ====================================================
clk       132.99 MHz   13 x 10.23 MHz, from the chip clock generator
axi_clk   66.495 MHz   clk divided by two in the chip clock generator, with
                       its rising edges aligned to every second rising edge
                       of clk at the block's pins
adc_clk   40.92 MHz    from the ADC front end, asynchronous to clk
========= ============ ====================================================

The paths between clk and axi_clk are timed as single-cycle paths of one clk
period and carry no synchronizer (design specification, section 2.2). Any
skew between the two clock pins therefore adds to those paths.

The table below gives the skew that the crossing paths tolerate, as the
extra delay of axi_clk relative to clk at the block's pins. It is positive
when the axi_clk edge arrives later. Each limit is the worst setup or hold
slack of the crossing paths in one direction, with extracted parasitics and
propagated clocks in function mode, and the block is timed again with
axi_clk moved to each edge of the window, where the worst crossing slack
must be zero.

====== ========== ========== ========== ========== ==================
Corner clk to     clk to     axi_clk to axi_clk to Window (ns)
       axi_clk    axi_clk    clk setup  clk hold
       setup (ns) hold (ns)  (ns)       (ns)
====== ========== ========== ========== ========== ==================
slow   3.393      1.709      0.650      1.273      -1.273 to +0.650
fast   5.662      0.715      4.641      0.452      -0.452 to +0.715
Both                                               -0.452 to +0.650
====== ========== ========== ========== ========== ==================

The figures are those of the delivered layouts (runs ch-24 and top-23),
from ``make clock-skew``, which fails when the measured window is narrower
than the one stated here. The chip clock generator must therefore deliver
each axi_clk edge to the block's pin between 0.452 ns before and 0.650 ns
after the clk edge that it is aligned with. The late edge is set by setup
from axi_clk to clk at the slow corner, the early edge by hold from axi_clk
to clk at the fast corner. Sign-off times the crossings at zero skew
between the pins, so this window is the only contract on the real skew. The
two trees are separate, so their insertion delays differ, as listed below
for the registers of the top from the clock pin. Each range runs from the
least early to the greatest late arrival, so the timing derates make it
wider than the arrivals of section 3.2, which lie midway between early and
late.

========= ==================== ====== ================ ================
Clock     Sinks                Count  Slow (ns)        Fast (ns)
========= ==================== ====== ================ ================
clk       top registers        4,259  2.332 to 2.725   0.984 to 1.194
clk       crossing registers   88     2.338 to 2.686   1.005 to 1.177
axi_clk   top registers        103    1.281 to 1.425   0.503 to 0.568
axi_clk   crossing registers   43     1.281 to 1.425   0.507 to 0.568
========= ==================== ====== ================ ================

Balanced trees, with the axi_clk tree delayed to match clk, were tried and
narrowed the window, because hold repair pads each crossing direction to
its margin under the skew that it sees (design review, section 4, item
F7). The trees therefore stay separate.

3.2 Insertion delay
-------------------

Each clock has its own tree, which starts at its pin. The table below gives
the clock latency from the pin to the clock pins of the registers and SRAMs
of each level, with propagated clocks in function mode. The slow corner is
1.08 V and 125 C with maximum RC, and the fast corner 1.32 V and -40 C with
minimum RC. The channel rows span the four instances. The rows come from
flat timing of the delivered layouts (runs ch-24 and top-23, ``make
flat-timing``).

========= ==================== ====== ======================= =======================
Clock     Sinks                Count  Slow min / mean / max   Fast min / mean / max
                                      (ns)                    (ns)
========= ==================== ====== ======================= =======================
clk       top registers        4,259  2.455 / 2.509 / 2.596   1.036 / 1.080 / 1.137
clk       top SRAMs            5      2.457 / 2.491 / 2.536   1.055 / 1.083 / 1.121
clk       channel registers    4,064  2.374 / 2.451 to 2.454  1.023 / 1.059 to 1.061
          (each instance)             / 2.538                 / 1.104
clk       channel SRAMs        3      2.402 / 2.426 to 2.429  1.045 / 1.050 to 1.052
          (each instance)             / 2.443                 / 1.055
axi_clk   top registers        103    1.348 / 1.353 / 1.357   0.530 / 0.537 / 0.541
adc_clk   top registers        301    0.816 / 0.832 / 0.858   0.348 / 0.357 / 0.372
========= ==================== ====== ======================= =======================

The channel's SRAM clock pins are not built ahead of its registers
(SRAM_CLOCK_ADVANCE is 0.0), and hold into the SRAMs is met by delay cells.
The port budgets of section 4 count
from the mean clock arrival at the registers of the top, which the
constraints take at the register nearest to it. The table below gives the
registers on port paths (those that capture from an input port or launch
to an output port of section 4.1), their mean arrival and the largest
deviation of one of them from the mean over every register of the top on
that clock. It comes from the top's function-mode timing with the
channels' views in flat timing of runs ch-24 and top-23 (``make
port-budgets``).

========= ================== ============== ============== =============
Clock     Port registers     Mean, slow     Mean, fast     Largest
                             (ns)           (ns)           deviation,
                                                           slow
========= ================== ============== ============== =============
clk       68                 2.497          1.080          0.053 ns
axi_clk   95                 1.353          0.537          0.004 ns
adc_clk   32                 0.845          0.354          0.016 ns
========= ================== ============== ============== =============

4 Port budgets
==============

4.1 Budgets
-----------

The interfaces are timed against the budgets below. An input delay is the
latest arrival of the data after the rising clock edge, and an output delay
is the time that the receiver needs the data before the next rising edge.
Both have a minimum of 0 ns, so data may change at the clock edge itself.

=========== ============== ========= ============ ============ ======================
Interface   Ports          Clock     Input delay  Output delay Measured against
=========== ============== ========= ============ ============ ======================
ADC         ant*_i, ant*_q adc_clk   8.6 ns                    the adc_clk pin
AXI4-Lite   s_axi_*        axi_clk   7.5 ns       7.5 ns       mean clock arrival at
                                                               the port registers
Stream      m_axis_*       clk       3.4 ns       3.4 ns       mean clock arrival at
                                                               the port registers
=========== ============== ========= ============ ============ ======================

The block is left 24.437 - 8.6 = 15.8 ns from the ADC pins, 15.038 - 7.5 =
7.5 ns on each AXI4-Lite path and 7.519 - 3.4 = 4.1 ns on each stream path.
Every port is timed with a driver of sg13g2_buf_4 strength and a load of
20 fF. In shift mode every port has 20 ns in and out against the 50 ns shift
clock. The block's constraints limit the transition of every data net to
0.600 ns and of every clock net to 0.230 ns at the slow corner (design
specification, section 10.8), at its ports too, so the chip must deliver
its inputs and clocks within these transitions.

4.2 Use of the budgets
----------------------

The table below gives the time that the block takes of each budget in
function mode on the delivered layouts (runs ch-24 and top-23, ``make
port-budgets``). The available time is the period less the external delay
and the 0.225 ns setup uncertainty. The worst slack is that of the paths
from the input ports or to the output ports, timed on the top's netlist
and delivered SPEF with the channels' views, for setup at the slow corner
and hold at the fast corner. The block uses the available time less the
worst setup slack.

================ ========== ========== ============ ======= ============
Ports            Available  Worst      Used by the  Share   Worst hold
                 (ns)       setup      block (ns)   used    slack (ns)
                            slack (ns)
================ ========== ========== ============ ======= ============
ADC inputs       15.612     14.462     1.150        7%      0.204
AXI4-Lite inputs 7.313      4.822      2.491        34%     0.110
AXI4-Lite        7.313      6.498      0.815        11%     0.170
outputs
m_axis_tready    3.894      1.034      2.860        73%     0.299
Stream outputs   3.894      1.610      2.284        59%     0.345
================ ========== ========== ============ ======= ============

The worst paths are s_axi_wvalid into the slave's wready register,
s_axi_rdata[30] from its output register, m_axis_tready into the record
merge's skid register and m_axis_tdata[13] from the merge's output
register.

The channel's ports are registered at both ends, so each path between the
top and a channel holds one register-to-register period less the setup
uncertainty, 7.519 - 0.225 = 7.294 ns. It is shared as listed below.

=================== ===================== ====================================
Channel ports       Outside the channel   Inside the channel
=================== ===================== ====================================
Every signal port   0.60 x 7.519 =        7.294 - 4.511 = 2.783 ns: port buffer
                    4.511 ns: top         and wire to the first register, or
                    register, hub logic   clock-to-output and wire from the
                    and up to about 1 mm  last register
                    of wire
rst_n and scan_en   0.30 x 7.519 =        5.038 ns for the buffer tree that
                    2.256 ns from one     reaches every register
                    register beside the
                    pin group
=================== ===================== ====================================

The minimum delays are 0 ns, so hold at the channel's ports is met inside
the channel. Flat timing of the block with every channel in place, on the delivered
SPEF with the block's metal fill, reads +0.122 ns setup at the slow corner
and +0.072 ns hold at the fast corner (runs ch-24 and top-23, ``make
flat-timing``).

5 ADC front end
===============

The ADC front end abuts the block at the west end of the south pins and sends
adc_clk with the data, so the ADC budget counts from the clock pin. The
buses keep the front end's frozen order: adc_clk, then antennas 2, 0, 3 and 1,
each with I before Q and bit 3 first. Every bus is sampled on every rising
edge of adc_clk. The antenna order on the pins differs from the channel
order, and the block sends antenna n to channel n internally.

6 Resets
========

6.1 Sequencing
--------------

Each domain has its own active-low reset, which the block synchronizes to
its clock. At power-up all three are asserted together with the clocks
running, and they may be released in any order. Afterwards each reset may be
asserted alone, at any time. The domains are listed below.

=========== ========= ============== ==========================================
Pin         Domain    Synchronizer   Release
=========== ========= ============== ==========================================
rst_n       clk       u_rst_core     second rising edge of clk after the pin
                                     rises, the four channels included
axi_rst_n   axi_clk   u_rst_axi      second rising edge of axi_clk after the
                                     pin rises
adc_rst_n   adc_clk   u_rst_adc      second rising edge of adc_clk after the
                                     pin rises
=========== ========= ============== ==========================================

Assertion reaches the registers of a domain without a clock edge. The reset
pins are not timed against a clock. Each is held to one clk period
(7.519 ns) from the pin to its synchronizer, and at least 5.195 ns of it is
left at the slow corner (axi_rst_n, runs ch-24 and top-23, ``make
port-budgets``). Recovery and removal of the synchronized resets are met at
both levels, with at least 0.310 ns of recovery slack and 0.192 ns of
removal slack inside the channel, and 1.768 ns and 0.323 ns in the top
(sign-off, runs ch-24 and top-23).

The four-state reset check of the final netlists asserts all three resets
for 18 clk cycles at power-up, and each one alone for 16 clk cycles
afterwards. Shorter pulses have not been simulated, so every reset should
be held for at least 16 cycles of clk with all three clocks running.

6.2 Host actions
----------------

What each reset does is given in the interface specification, section 2.1.
The host's duties after each are listed below.

=========== ===================================================================
Reset       Host action after release
=========== ===================================================================
rst_n       Reload the registers, the slot table, the channel windows and the
            Kalman memories (geometry, noise, P, x and references), because
            the SRAM contents are no longer valid. Set CTRL.RUN and align the
            frame with FRAME_PHASE. A transfer that was outstanding has ended
            with SLVERR and must be repeated.
axi_rst_n   The transfer in flight has been dropped without a response and may
            or may not have taken effect. Reset the AXI4-Lite master with the
            block, or make it abandon that transfer, then repeat the access.
            The core has kept running and needs no reload.
adc_rst_n   Samples have been lost and records arrive with VALID = 0. Align
            the frame again with FRAME_PHASE. ADC_RESTARTS counts the restart.
=========== ===================================================================

The ready outputs of the AXI4-Lite slave stay low while the logic behind the
port is in reset, so the first access after a release may wait a few axi_clk
cycles.

7 Test
======

7.1 Scan chains
---------------

The block has full scan with 22 chains, stitched by location after the
first global placement. Every flip-flop is a scan flip-flop, 20,919 in all,
and every one lies on exactly one chain. The chains of the final netlists
are listed below.

======== ================= ============ ========== ============================
Chains   scan_in, scan_out Instance     Domain     Flip-flops per chain
======== ================= ============ ========== ============================
0 to 3   [3:0]             u_ch0        clk        1,016, 1,016, 1,016, 1,014
4 to 7   [7:4]             u_ch1        clk        1,016, 1,016, 1,016, 1,014
8 to 11  [11:8]            u_ch2        clk        1,016, 1,016, 1,016, 1,014
12 to 15 [15:12]           u_ch3        clk        1,016, 1,016, 1,016, 1,014
16 to 19 [19:16]           top          clk        1,065, 1,065, 1,065, 1,064
20       [20]              top          axi_clk    103
21       [21]              top          adc_clk    301
======== ================= ============ ========== ============================

No chain crosses a domain, holds a lockup latch or ends on the first stage
of a synchronizer. Each chain holds an even number of inverters, so a bit
leaves scan_out with the value that entered scan_in.

7.2 Shift protocol
------------------

Two modes are used, as listed below.

====== ========== ======== ====================================================
Mode   scan_mode  scan_en  Conditions
====== ========== ======== ====================================================
func   0          0        normal operation
shift  1          1        every clock port at 20 MHz (50 ns), every reset pin
                           held inactive (high)
====== ========== ======== ====================================================

In shift mode the reset synchronizers are bypassed, so the reset pins reach
the flip-flops directly and must be held high. Clock gates take scan_en as
their test enable, so every gated register shifts. The three clock ports may
be driven from one tester clock, and each port has 20 ns in and out of the
50 ns period. Sign-off meets setup in shift mode with 5.913 ns of slack at
the slow corner and hold with 0.046 ns at the fast corner, both in the top
(runs ch-24 and top-23).
A full load of the longest chain takes 1,065 x 50 ns = 53.25 us. While
scan_en is 0, every scan_out bit is 0.

The shift of every chain has been simulated on the final netlists with a
0011 flush and a random pattern. Capture (scan_mode = 1, scan_en = 0) has
not been simulated, and no test patterns have been generated.

7.3 SRAM test and delay pins
----------------------------

Each of the 17 SRAM macros is instantiated in its wrapper (sram_256x48,
sram_64x64 and sram_256x64), which ties its test and delay pins as listed
below. The ties are constants of the RTL and reach the macros through tie
cells.

================================================ =======
Pin                                              Tied to
================================================ =======
A_DLY                                            1
A_BIST_EN                                        0
A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN   0
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM               all 0
================================================ =======

With A_BIST_EN at 0 every macro always takes its functional ports.
The SRAMs therefore have no test access from the block's pins. Scan covers
the logic around them up to the wrapper's output register. A memory test
would need a change of the wrappers.

8 Channel partition
===================

The channel, bb_channel, is hardened once and placed four times inside
bb_top, as u_ch0 to u_ch3 with antenna n on u_ch<n>. Its outline is
1,273.92 x 888.30 um. Its 269 signal pins lie on Metal3 on its east edge,
549.78 to 865.62 um above its south edge, and its supply pins lie on
TopMetal1. Make builds its LEF and its Liberty at the slow, typical and fast
corners from its routed layout, and the top is implemented against those
views. The four places are listed below, with the origin of each instance
from the block's south-west corner.

========= ============ ===================== =============================
Instance  Orientation  Origin x, y (um)      Place
========= ============ ===================== =============================
u_ch0     R0           0, 7.56               south-west
u_ch1     MX           0, 922.32             north-west
u_ch2     MY           2,473.92, 7.56        south-east
u_ch3     R180         2,473.92, 922.32      north-east
========= ============ ===================== =============================

Every pin group thus faces the top's column next to the block's horizontal
centre line (design specification, section 10.3), and the plain channel
between the two channels of each side is 26.46 um. Chip integration sees
the channel only inside the block's views.

8.1 Accuracy of the channel's views
-----------------------------------

The channel's views read the layer RC after their extraction, since read
before it the layer RC replaces the extraction rules' wire resistance and
makes the channel's paths too fast. Written that way from the release 1.4
layouts, the views' hold and setup requirements at every input agreed
with flat timing within 0.008 ns at both corners, and their output arcs
within 0.037 ns. That comparison was not repeated on the delivered
layouts; ``make views`` reads every view back against the filled
database's timing (section 1), and flat timing of the delivered layouts
meets setup and hold (section 4.2).

9 Power
=======

9.1 Supply pins
---------------

The block has one supply, VDD and VSS. Its supply pins are its TopMetal2
straps, 4.00 um wide, which run east to west and reach both the west and
the east edge. Every strap is a pin along its whole length, in 76 shapes a
net. The straps are listed below, with y the centre line from the block's
south edge.

===== ====== ===================================== ==========================
Net   Straps y (um)                                x (um)
===== ====== ===================================== ==========================
VSS   24     21.16 + 75.60 k, k = 0 to 23          0 to 3,747.84
             (21.16 to 1,759.96)
VDD   24     58.96 + 75.60 k, k = 0 to 23          0 to 3,747.84
             (58.96 to 1,797.76)
VSS   1      914.00, in the plain channel          0 to 1,413.30 and
                                                   2,318.30 to 3,747.84
VDD   1      906.00, in the plain channel          0 to 1,413.30 and
                                                   2,318.30 to 3,747.84
===== ====== ===================================== ==========================

VDD and VSS thus alternate every 37.80 um. TopMetal2 is the top metal of the
kit, so the chip grid joins the straps at the west and east edges, in line
with them on TopMetal2, or through TopVia2 from a TopMetal1 ring outside the
block. Inside, the top's grid has vertical TopMetal1 straps 2.20 um wide
over the column and in the plain channel between the channels, with VSS and
VDD alternating every 75.60 um (151.20 um a net, the first VSS strap at x =
51.40 um), a VSS and VDD pair 12.00 and 16.20 um inside each edge of the
column (x 1,285.92, 1,290.12, 2,455.52 and 2,459.72 um), Metal1 rails, and a
Metal5 grid over each top SRAM. The TopMetal2
straps cross the channels and join each channel's vertical TopMetal1 supply
pins by vias. Both levels route signals on Metal1 to Metal5. The SRAMs' VDD!
and VDDARRAY! are joined to VDD and their VSS! to VSS.

9.2 IR drop
-----------

The static IR drop inside the block is limited to 3% per rail, shared as
listed below, because a channel cell sees the top's drop and the channel's
own. The table gives the worst drop of each level. The project's grid
check feeds every supply pin ideally and draws a toggle activity of 0.2 on
every input, so its drops are estimates. Its figures and sign-off's come
from the final layouts of runs ch-24 and top-23, whose top grid has one
TopMetal1 strap every 75.6 um, VDD and VSS in turn, and a VDD and VSS pair
just inside each edge of the column.

=========== ====== ================= ================= =================
Level       Share  Grid check,       Grid check,       Sign-off,
                   VDD               VSS               VDD / VSS
=========== ====== ================= ================= =================
bb_channel  2.0%   0.106% (1.27 mV)  0.146% (1.76 mV)  0.048% / 0.048%
bb_top      1.0%   0.530% (6.36 mV)  0.628% (7.53 mV)  0.158% / 0.224%
Block       3.0%   0.636%            0.774%            0.206% / 0.272%
=========== ====== ================= ================= =================

The edge pairs feed the rails that end at the channels from both ends,
except within 20 um of the channels' pins (y 537 to 1,281 um), where the
edge straps drop no vias to the rails and the rails are fed from the inner
straps. Release 1.2, without the edge pairs, read 1.111%
on VSS at the column's east edge (design review F21).

The drop is counted from the block's supply pins. The chip grid's drop up
to those pins is outside this budget. Both analyses hold each strap at the
supply along its whole length, so the drop along a strap from the edge
where the chip feeds it is in neither figure. It is estimated from the
kit's TopMetal2 sheet resistance of 0.0145 ohm a square: a strap of
3,747.84 x 4.00 um has 13.6 ohm, and with the block's 45.3 mA (section 9.4)
spread evenly over 24 straps and fed from both ends, its centre lies
1.89 mA x 13.6 ohm / 8 = 3.2 mV (0.27%) below its ends. This estimate
brings the block to about 0.90% of the 3% on VDD and 1.04% on VSS. A strap
fed from one edge alone would drop four times as much, so the chip grid
must feed both ends.

9.3 Electromigration
--------------------

Current density in every strap and via of both grids is held to the kit's
DC limits (DCCURRENTDENSITY AVERAGE of the technology LEF). The least
margin of each layer is listed below, over both nets and both levels, as
the project's grid check measured it on the final layouts of runs ch-24
and top-23.

=========== =========== ============ ============
Layer       Limit       Worst        Margin
=========== =========== ============ ============
Metal1      1 mA/um     0.734 mA/um  1.4x
Via1 to 4   0.4 mA      0.062 mA     6.4x
Metal4      2 mA/um     0.030 mA/um  66.8x
Metal5      2 mA/um     0.036 mA/um  55.7x
TopVia1     1.4 mA      0.093 mA     15.0x
TopMetal1   15 mA/um    0.301 mA/um  49.8x
TopVia2     10 mA       0.370 mA     27.0x
=========== =========== ============ ============

The least margin, 1.4x, lies on the top's VDD Metal1 rail at (1,506.44,
760.40) um, in the column. The
TopMetal2 straps carry no current along their length in the analysis, for
the reason given in section 9.2. With the estimate above, a strap carries
at most 1.89 mA / 2 = 0.94 mA from each end, or 0.24 mA/um against its
16 mA/um.

9.4 Power at the workload
-------------------------

The power below is an estimate for the top bench's workload run, at the
typical corner (1.20 V, 25 C), computed on the final netlists and
parasitics of runs ch-24 and top-23 (``make power`` and ``make
power-groups``). Each register, clock gate and input of the netlists takes
the toggle rate and duty that the run gives its RTL counterpart, the timer
carries them through the logic between registers, and the nets carry their
extracted parasitics. The run lasts 945.2 us (125,706 clk cycles). Glitches
are not counted, and the combinational activity is estimated rather than
simulated. The table below splits the dynamic power by group, with the
leakage of every cell apart.

=========================== ======= ========= ============= ====== ======= =======
Level                       Clock   Registers Combinational SRAMs  Leakage Total
                            (mW)    (mW)      (mW)          (mW)   (mW)    (mW)
=========================== ======= ========= ============= ====== ======= =======
bb_top, own logic           4.658   10.075    2.731         4.533  0.008   22.005
Each channel (u_ch0 to 3)   2.405   4.207 to  0.199 to      1.263  0.006   8.090 to
                                    4.226     0.213                        8.107
Block                       14.278  26.948    3.558         9.585  0.031   54.400
=========================== ======= ========= ============= ====== ======= =======

The block draws about 45.3 mA from VDD at this activity. Sign-off's own
power figure for bb_channel is 10.48 mW at the channel bench's workload
run, whose activity is higher than the top bench's.

10 Physical notes
=================

10.1 Antenna diodes at the pins
-------------------------------

Every input pin except scan_mode and four unused address bits
(s_axi_awaddr[1:0] and s_axi_araddr[1:0]) drives one buffer or inverter,
and every output pin is driven by one. scan_mode drives logic directly.
The router's antenna repair has placed a diode on 7 input nets:
m_axis_tready, scan_mode and scan_in[1], [8], [11], [13] and [16]. Inside
the block, each channel has a diode beside each of its input pins but
clk, and the top has one beside each gate that a channel output drives.
``make port-cells`` checks the pins' cells and counts the diodes on the
final DEF files of runs ch-24 and top-23. Sign-off's antenna check finds no
violation at either level, and neither does the kit's stricter antenna
deck (``make antenna-strict``) on the same layouts. The chip's wire into a
pin is not covered by these checks, so its antenna ratio must be met at
the chip level against the gate area that the block's LEF states.

10.2 Density and fill
---------------------

The block is delivered filled, and each level meets the kit's density
rules on its own. Each level fills Metal1 to TopMetal1 in its database
after the routed repair: Metal1 to Metal5 with the kit's least fill shapes
(1 to 5 um, 0.42 um apart and from metal) out to 0.42 um from the level's
edge, TopMetal1 with the platform's rules inside the core. Activ, GatPoly and TopMetal2 are filled on the GDS: Activ and
GatPoly by the kit's own fill rules, run from the kit, the top's TopMetal2
by the kit's runner too, and the channel's TopMetal2 in lanes between the
top's supply straps, by the kit's TopMetal2 fill rules. The table below
gives the global density of each layer in the final GDS of runs ch-24 and
top-23, as a percentage of the layout's extent, against the kit's global
limits, from ``make density-global``.

=========== ========== ========== ======= =======
Layer       bb_channel bb_top     Minimum Maximum
=========== ========== ========== ======= =======
Activ       38.21      37.68      35      55
GatPoly     21.44      22.02      15      -
Metal1      50.74      50.03      35      60
Metal2      40.86      43.48      35      60
Metal3      38.78      41.23      35      60
Metal4      47.41      47.78      35      60
Metal5      51.38      52.85      35      60
TopMetal1   35.92      37.53      25      70
TopMetal2   41.60      44.11      25      70
=========== ========== ========== ======= =======

Every 800 x 800 um window of both layouts lies within the kit's window
limits on Activ and Metal1 to Metal5 (``make density-windows`` on runs
ch-24 and top-23), as the table below gives in percent. Sign-off's DRC
judges the density rules, windows included, and passes on the same
layouts.

=========== ============== ============== ======= =======
Layer       bb_channel     bb_top         Minimum Maximum
            (6 windows)    (36 windows)
=========== ============== ============== ======= =======
Activ       38.46 to 39.29 35.52 to 39.46 25      65
Metal1      50.29 to 52.11 47.01 to 52.17 25      75
Metal2      39.51 to 42.68 39.26 to 51.34 25      75
Metal3      36.04 to 39.86 35.74 to 50.54 25      75
Metal4      43.20 to 50.48 40.36 to 54.19 25      75
Metal5      47.24 to 51.82 42.04 to 63.99 25      75
=========== ============== ============== ======= =======

The channel's TopMetal2 fill keeps 3.05 um from the top's TopMetal2 straps
as the top's floorplan places them over the four channel instances. A
change to the top's TopMetal2 grid or to the channels' places and
orientations needs the channel's fill to be made again
(``flow/common/tm2_lanes.tcl`` does so in the build).

The chip's fill must stay outside the block's placement boundary on every
fill layer. The block's own fill keeps at least the distances below (um)
from that boundary (runs ch-24 and top-23, ``make density-windows``),
which cover the kit's fill spacing rules to fill or metal placed just
outside it (0.42 um on Metal1 to Metal5, 3.0 um on the top metals, 1.5 um
at most for the front-end fill).

=========== ====================================================
Layer       Least distance of the block's fill from its boundary
=========== ====================================================
Activ       2.28
GatPoly     2.84
Metal1      0.46
Metal2      0.68
Metal3      0.86
Metal4      0.68
Metal5      0.68
TopMetal1   4.08
TopMetal2   2.00
=========== ====================================================

The chip's TopMetal2 fill and metal must keep 1.0 um from the block's
boundary, since the block's TopMetal2 fill comes 2.00 um inside it and the
kit wants 3.0 um.

The delivered SPEF and the timing views hold the database's metal fill
(section 1). Sign-off's extraction does not, and the Activ, GatPoly and
TopMetal2 fill is in the GDS alone, which no extraction here sees. The
filled databases meet setup and hold at both levels in the router's timing
(run record fill, section 11).

10.3 Keep-outs
--------------

Chip-level signals must not be routed over the block, because both levels
route on Metal1 to Metal5 and the grid takes TopMetal1 and TopMetal2. The
block needs no halo of its own. Its standard cells lie at least 7.56 um
inside the north and south edges and 17.5 um inside the west and east
edges, and the SRAM halos lie inside the outline.

11 Sources of the figures
=========================

The figures of these notes come from the sources below, on the delivered
layouts of runs ch-24 and top-23 unless the table names other runs.

=================================== ==========================================
Figures                             Source
=================================== ==========================================
Outline, rows, pins (section 2),    final DEF of each level, the pin table by
channel places (section 8), supply  ``scripts/integration/pin_table.py``
straps (section 9.1)
View read-back (section 1)          ``make views`` and ``make
                                    filled-timing``
Skew window and insertion delay of  ``make clock-skew``
the crossings (section 3.1)
Insertion delay (section 3.2), flat ``make flat-timing``
timing (section 4.2)
Port-register arrival (section      ``make port-budgets``, from the top's
3.2), port budgets (section 4.2),   sessions of ``make flat-timing``
reset pin timing (section 6.1)
Recovery and removal (section 6.1), sign-off's slack check
shift-mode slack (section 7.2)
Reset pulse lengths (section 6.1)   four-state reset check (run record
                                    reset-x)
Chain lengths (section 7.1)         scan shift simulation (``make
                                    scan-flush``)
Accuracy of the channel's views     flat timing of release 1.4 (run record
(section 8.1)                       views)
IR drop and electromigration        ``make phys``, sign-off's ir check
(sections 9.2, 9.3)
Strap drop and current (sections    estimate from the kit's TopMetal2 sheet
9.2, 9.3)                           resistance and the power of section 9.4
Power (section 9.4)                 ``make power``, ``make power-groups``
Pin cells and antennas (section     ``make port-cells``, sign-off's antenna
10.1)                               check and ``make antenna-strict``
Density, windows and fill distances ``make density-global``,
(section 10.2)                      ``make density-windows``
=================================== ==========================================

Figures marked as estimates rest on a model rather than on the workload
or a check of the final layout: the grid check's IR drops, the strap drop
and current, and the power.
