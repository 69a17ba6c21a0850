.. ===========================================================================
.. top-06-first-signoff.rst : first routed pass and full sign-off
.. ===========================================================================

==========================================
ch-09 and top-06: first routed pass
==========================================

1 Result
========

Both levels were taken from their synthesized netlists through the clock
tree, routing, fill and GDS, and the sign-off command ran every check on
each. The channel (ch-09) passed every check but the record, which wants a
first recorded run. The top (top-06) failed five checks, listed in section
3. Detailed routing ended with no violation at either level, and the
channel's DRC deck found nothing. The top's DRC was stopped after 25
minutes, in favour of the next run.

2 Flow
======

The tree is built with at most eight sinks a leaf, and the constraints are
read again behind it with the clock tree taken as built, so that the port
budgets count from the registers' mean arrival. Setup and hold are then
repaired before global routing. The channel's tree came out as below.

::

    Clock net "clk" has 4066 sinks.
    Latency 1514.6 - 1623.1 ps, skew 108.5 ps, largest slew at a register 99.2 ps

The channel's views were written from the routed layout, one corner a
session. A first set was written before the extracted parasitics were read
back into the session, so it held no wire delay. It was rewritten before
the top used it.

3 Misses at the top
===================

The top's sign-off run found the misses below.

================ ============================================================
Check            Miss
================ ============================================================
slack            setup, func, slow: -0.407 ns from u_kf.op_i[22] into the
                 FMA's first stage, 53 endpoints, -8.949 ns in all
slack            hold, shift, every corner: -1.337 ns (slow) from
                 u_adc.wr_gray[1] into its synchronizer's first stage
slack            output hold, shift: -0.108 ns (slow) at scan_out[21]
crossings        441 crossings with no entry in the configuration
structure        s_axi_araddr[1:0] and s_axi_awaddr[1:0] are never read
================ ============================================================

The setup miss came from the flow's own estimate, which read the same path
+0.041 ns after global routing. Sign-off extracts, and takes the
capacitance 12% higher at the slow corner. The shift hold miss lies on the
function-mode path between adc_clk and clk, which the scan flops' data pins
keep in the timing graph although scan_en deselects them. Shift mode had no
bound or hold exception on it. At scan_out[21], function mode timed the
port against clk, so the hold check of the adc_clk chain's output was
taken by the false path between the two clocks and never repaired.

4 Fixes
=======

The next run (top-07) took the fixes below.

* The router repairs the routed layout on extracted parasitics before
  fill. (The setting meant to have every step time the layout as sign-off
  will did not take effect, as the top-07 record says.)
* The scan ports of chains 20 (axi_clk) and 21 (adc_clk) count from their
  own clocks in both modes.
* Shift mode keeps the bounds of function mode between adc_clk and clk and
  has no hold check between them. No chain mixes clocks (scan-flush record),
  so no shift path is lost.
* The configuration relates axi_clk to clk, lists the ADC FIFO's
  synchronizers, its qualified words and the three reset synchronizers, and
  allows the two unread byte-address bits of each AXI address.
