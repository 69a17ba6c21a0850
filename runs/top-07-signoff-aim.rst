.. ===========================================================================
.. top-07-signoff-aim.rst : repair on extracted parasitics
.. ===========================================================================

=================================================
ch-10 and top-07: repair on extracted parasitics
=================================================

1 Result
========

With a last repair on extracted parasitics, the channel (ch-10) signed off with every check
passed and its first record written. The top (top-07) met setup and hold in
both modes at every corner, with the figures below from sign-off's slack
check, and its crossings and structure checks passed.

======================= ========== ==========
Figure                  top-06     top-07
======================= ========== ==========
Setup, func, slow       -0.407 ns  +0.435 ns
Hold, func, fast        met        +0.108 ns
Hold, shift, slow       -1.337 ns  met
Routed repair estimate  none       +0.190 ns
======================= ========== ==========

The routed repair's own estimate (+0.190 ns) was 0.25 ns below sign-off's
figure, so the router now reads the layout slightly worse than sign-off.

These runs also passed the router a setting meant to have every step time
the layout as sign-off will. The stock stage scripts never applied it: no
stage database holds it, and a later clean build of both levels without it
gave the same final DEF files. The gain above comes from the repair on
extracted parasitics alone.

2 Antenna faults
================

Sign-off's antenna check found two nets over the limit at the top, both on
Metal4 into a channel input pin:

::

    net2803 on Metal4 at u_ch1/win_slot[0] (ratio 301.09, at most 200.00)
    net8179 on Metal4 at u_ch3/cfg_wdata[8] (ratio 204.44, at most 200.00)

The top had placed a diode beside every channel input pin, but the pins
that enter the column beside the covariance strip face corridors that hold
no cells. Legalization moved those diodes to the nearest free row, up to
85 um away, where the router joined them to the pin's wire only through
Metal5. The channel now places its own diode just inside each input pin,
which its abstract states as diffusion area at the pin, and the top keeps
diodes only beside the gates that a channel output drives.

3 Channel views
===============

Flat timing of both levels (flat-timing record) read the channel's outputs
0.147 to 0.288 ns later at the slow corner than the top read them through
the channel's views. The views had been written from nominal parasitics at
every corner. The slow view now takes every capacitance 12% higher and the
fast view 12% lower, as sign-off's corners do.

4 Not run
=========

The top's DRC deck was stopped once more for the next run. The top's LVS
stopped on the channel instance, since the channel's own sign-off run on
the same GDS had not finished. Its bench, gate-level and mutant checks
failed on a top bench that was being changed at the time, and are not
counted as results of this layout.
