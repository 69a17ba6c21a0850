.. ===========================================================================
.. ch-01-reset-budget.rst : channel reset and scan-enable port budget
.. ===========================================================================

======================================
ch-01: reset and scan-enable budgets
======================================

1 Result
========

The first placement of the channel gave every input port 60% of the clk
period outside the channel (4.511 ns), as for the data ports. The worst
setup path was the reset, not logic::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_chstate.dout[24]$_DFFE_PN0P_ (recovery check against rising-edge clock clk)
                              4.51    4.51 ^ input external delay
         6    0.13    0.22    0.28    5.24 ^ load_slew5568/X (sg13g2_buf_4)
         ...
                                      7.38   data arrival time
                             -0.24    7.06   library recovery time
                                     -0.33   slack (VIOLATED)

rst_n reaches all 4,035 registers of the channel through a buffer tree of
about a dozen levels, which does not fit in the 2.78 ns left inside the
channel. scan_en, which the flow leaves free so that shift paths get hold
repair, had the same form one level shorter.

2 Fix
=====

The top drives rst_n and scan_en each from one register beside the pin
group, so their outside share was cut to 30% of the period (2.256 ns),
which leaves 5.04 ns to the tree inside. The data ports keep 60%.

3 Before and after
==================

The table below compares the two runs on the same netlist.

=================== ========= =========
Figure              ch-01     ch-02
=================== ========= =========
rst_n input delay   4.511 ns  2.256 ns
WNS (slow)          -0.325    -0.209
worst path          rst_n     u_ctrl.target_q[0] to u_loop.adj_req[0]
next worst (clk)    +0.25     +0.55
=================== ========= =========

The remaining miss in ch-02 was one logic path in ``ch_loop`` (a compare
of about 30 levels ending in a NOR4 with a 1 ns slew), which was handed to
the RTL. In ch-03, on later RTL, it no longer appears.

4 Not checked
=============

Hold figures are before repair and with ideal clocks. Recovery and removal
at the fast corner were not looked at.
