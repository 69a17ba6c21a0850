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
SPEF         the extracted parasitics of bb_top
SDC          the constraints of the modes func and shift
============ ===========================================================

Ports, registers and records are given in the interface specification. The
design, its clocking and its floorplan are given in the design
specification.

2 Outline and pins
==================

The block is 3,747.84 x 1,818.18 um, long side south (design
specification, section 10.6). All pins lie within the 1,200 um span of the
top's column, x = 1,273.92 to 2,473.92 um from the block's west edge, as
listed below.

====== ========================================================================
Edge   Pins
====== ========================================================================
South  adc_clk, the four ADC buses, axi_clk, AXI4-Lite and the stream, west to
       east in the order of the interface specification, section 3.1
North  clk, rst_n, axi_rst_n, adc_rst_n, scan_mode, scan_en, scan_in[21:0] and
       scan_out[21:0]
West   none
East   none
====== ========================================================================

The block's grid reaches TopMetal2, so chip-level signals are not routed over
the block.

3 Clocks
========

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
skew between the two clock pins therefore adds to those paths. The skew that
they tolerate will be given from the first sign-off timing.

4 Port budgets
==============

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
clock.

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
the channel.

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

Each domain has its own active-low reset, which the block synchronizes to
its clock. At power-up all three are asserted together with the clocks
running, and they may be released in any order. Afterwards each reset may be
asserted alone, at any time. What each reset does is
given in the interface specification, section 2.1. The host's duties after
each are listed below.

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

The block has full scan with 22 chains of at most 1,200 flip-flops each,
stitched after placement. Two modes are used, as listed below.

====== ========== ======== ====================================================
Mode   scan_mode  scan_en  Conditions
====== ========== ======== ====================================================
func   0          0        normal operation
shift  1          1        every clock port at 20 MHz (50 ns), every reset pin
                           held inactive
====== ========== ======== ====================================================

The chain map is given in the interface specification, section 3.1. In shift
mode the reset synchronizers are bypassed, so the reset pins reach the
flip-flops directly and must be held inactive. The chain lengths are
delivered with the views once the chains are stitched.

8 Channel partition
===================

The channel, bb_channel, is hardened once and placed four times inside
bb_top, as u_ch0 to u_ch3 with antenna n on u_ch<n>. Its outline is
1,273.92 x 888.30 um, with its pins on the east edge at the north end, on Metal3,
and its supply pins on TopMetal1. Make builds its LEF and its Liberty at the
slow, typical and fast corners from its routed layout, and the top is
implemented against those views. The four places use the orientations R0
(south-west), MX (north-west), MY (south-east) and R180 (north-east), so that
every pin group faces the top's column next to the block's horizontal centre
line (design specification, section 10.3). Chip integration sees the channel
only inside the block's views.

9 Power
=======

The block has one supply, VDD and VSS, with its supply pins on TopMetal2. The
top's grid runs on TopMetal1 and TopMetal2 and reaches each channel's
TopMetal1 grid from TopMetal2. Both levels route signals on Metal1 to Metal5.

The static IR drop inside the block is limited to 3% per rail, shared as
listed below, because a channel cell sees the top's drop and the channel's
own.

=========== =========
Level       IR drop
=========== =========
bb_channel  2.0%
bb_top      1.0%
Block       3.0%
=========== =========

The drop is counted from the block's supply pins. The chip grid's drop up to
those pins is outside this budget. Current density is held to the kit's DC
electromigration limits.

10 Figures still open
=====================

No figure in these notes comes from a run yet. The items below will be
filled from the named runs as they are made.

=================================== ==========================================
Item                                Source
=================================== ==========================================
Cell counts and area                first synthesis of both levels
Final outline                       RTL freeze, from the channel's cell area
Setup, hold and port timing         first sign-off run of each level
Tolerated clk to axi_clk skew       first sign-off run of bb_top
IR drop and electromigration        first sign-off run of each level
Chain lengths                       scan stitching after global placement
Power                               activity of the top bench's workload run
=================================== ==========================================
