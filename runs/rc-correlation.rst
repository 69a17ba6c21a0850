.. ===========================================================================
.. rc-correlation.rst : layer RC fit and estimate correlation
.. ===========================================================================

==========================================================
rc-correlation: layer RC fitted to OpenRCX on the channel
==========================================================

1 Result
========

The layer RC was fitted to OpenRCX extraction of the routed channel and
written to ``flow/common/layer_rc.tcl``. The fit and the correlation were
made first on the layouts of runs ch-10 and top-07 (sections 3 and 4), and
then again on the frozen RTL's layouts of runs ch-12 and top-09 (section
6), from which the committed file now comes.

Since runs ch-13 and top-10 the flow's own estimates read the fitted file
(section 7). On those layouts, global-route estimates with the fitted
values come within 0.045 ns of the extracted slack on average over the
channel's 200 worst setup paths and 0.242 ns at most, which meets both
bounds of section 5. On the top's, which was not part of the fit, they
come within 0.067 ns on average, which meets the mean bound, and 0.475 ns
at most, which misses the bound of 0.376 ns on a single path, so ``make
rc-corr`` fails on the top. The per-layer capacitance of the global route
still misses extraction by up to 21% (section 7).

On the layouts of runs ch-12 and top-09, whose flow still estimated with
the platform's values, the fitted values came within 0.104 and 0.113 ns on
average and missed the mean bound on both levels. The platform's
``setRC.tcl`` gives 0.114 and 0.199 ns on average, optimistic by 0.062 and
0.172 ns, because it prices about 11% too little wire capacitance. The
fitted total capacitance matches extraction within 0.3% on both levels;
most of the remaining error per path comes from global routing placing
wire on other layers than detailed routing does.

2 Method
========

All figures are at the slow corner (1.08 V, 125 C) with max RC, in
function mode, with the committed constraints and propagated clocks.

The reference is extracted as sign-off extracts it. OpenROAD runs OpenRCX
with the platform's ``rcx_patterns.rules`` (the kit's
``IHP_rcx_patterns.rules``) and default settings, and every capacitance
of the SPEF is then scaled by 1.12 for max RC. On an earlier channel
layout of the same flow, the worst setup slack under this reference
(+0.377 ns) equalled the slow-corner setup slack that sign-off reported
for that layout (+0.3766 ns).

For the fit, a second extraction keeps one resistor for each wire and via
shape (``-max_res 0 -no_merge_via_res``), so that each net's length and
capacitance on each layer can be read. Net capacitance is regressed on the
per-layer length with no constant term, as the estimator sums it. Net
resistance is regressed on the per-layer length and the via count of each
cut layer. The capacitance written to the file is the nominal regression
times 1.12, because setup is signed off at max RC.

For the estimates, the router reads the final DEF, drops the routed
wires, routes the final placement globally again with
``flow/common/fastroute.tcl``, and runs ``estimate_parasitics
-global_routing`` once with ``setRC.tcl`` and once with the fitted file.
This is a fresh global route of the final layout, with its clock tree,
buffers and fill, and not the route from which the flow went on to
detailed routing.

The three sets of parasitics are timed in one OpenROAD session, one
corner each, all with the slow Liberty, so that only the parasitics
differ. The 200 worst setup paths under extraction are found again under
each estimate through the same pins and with the same edge at the
endpoint. An error is the estimate's value minus the extracted one, so a
positive slack error is optimistic.

3 Fit
=====

The table below gives the fitted values against the platform's. Lengths
are those of the channel's routed wires. R is in ohm/um (ohm a cut for
vias) and C in fF/um. C nominal is the regression on the nominal rules, C
attributed is the sum of each layer's own segments over its length, and C
fit is C nominal times 1.12.

====== =========== ====== ========== ========= ============ ====== ==========
Layer  Length um   R fit  R platform C nominal C attributed C fit  C platform
====== =========== ====== ========== ========= ============ ====== ==========
Metal2 338,457     0.4382 2.5352     0.1412    0.1404       0.1581 0.1691
Metal3 481,005     0.4429 1.5433     0.1696    0.1624       0.1900 0.1828
Metal4 373,241     0.4369 0.6314     0.1540    0.1577       0.1725 0.1665
Metal5 362,477     0.4412 0.6841     0.1413    0.1412       0.1583 0.0857
Via1   78,127 cuts 20.08  2.0000
Via2   71,209 cuts 20.06  2.0000
Via3   17,017 cuts 20.02  2.0000
Via4   9,088 cuts  20.04  2.0000
====== =========== ====== ========== ========= ============ ====== ==========

The fit covers 21,929 nets (781 on the clock tree). R2 is 0.966 for
capacitance and 1.000 for resistance. Metal1 carries no routed wire, so
its line keeps the platform's values. The platform's wire resistance is
1.4 to 5.8 times the extracted one and its via resistance a tenth of the
technology LEF's 20 ohm. Its Metal5 capacitance is about half the
extracted value, which is where most of its shortfall comes from. The
lines for placement estimates (``set_wire_rc``) are the fitted layer
values weighted by each layer's share of the routed length.

4 Correlation
=============

The table below compares slack on the 200 worst setup paths of each
level. Data is the delay from the startpoint to the endpoint, without the
clock path.

========== ========== ============== ============= =========== ========== ============ ===============
Level      Parasitics Worst slack ns Mean error ns Mean abs ns Max abs ns Data mean ns Data max abs ns
========== ========== ============== ============= =========== ========== ============ ===============
bb_channel extracted  +0.371
bb_channel platform   +0.414         +0.086        0.119       0.543      -0.078       0.460
bb_channel fit        +0.222         -0.003        0.065       0.301      +0.002       0.307
bb_top     extracted  +0.435
bb_top     platform   +0.262         +0.188        0.247       0.856      -0.159       0.786
bb_top     fit        +0.168         -0.009        0.173       0.394      +0.012       0.351
========== ========== ============== ============= =========== ========== ============ ===============

Over all endpoints, not only these paths, the router's own timer reports
a worst slack of +0.299 ns with the platform's values and +0.205 ns with
the fitted ones on the channel, and +0.182 and -0.437 ns on the top.

The table below gives the wire capacitance of each layer at max RC.
Routed is the detailed router's length, and priced is the length that the
estimate's capacitance stands for (estimated capacitance over the fitted
value).

========== ====== ========== ========= ============ ============ =======
Level      Layer  Routed um  Priced um Extracted pF Estimated pF Error %
========== ====== ========== ========= ============ ============ =======
bb_channel Metal2 338,457    283,098   53.23        44.76        -15.9
bb_channel Metal3 481,005    432,433   87.51        82.16        -6.1
bb_channel Metal4 373,241    429,267   65.91        74.05        +12.4
bb_channel Metal5 362,477    423,415   57.34        67.01        +16.9
bb_channel all    1,555,180            263.99       267.99       +1.5
bb_top     Metal2 476,927    451,524   75.90        71.39        -5.9
bb_top     Metal3 765,240    743,481   139.55       141.27       +1.2
bb_top     Metal4 760,390    831,355   141.08       143.42       +1.7
bb_top     Metal5 726,304    852,113   121.64       134.86       +10.9
bb_top     all    2,728,861            478.16       490.89       +2.7
========== ====== ========== ========= ============ ============ =======

With the platform's values the estimated total is 234.70 pF on the
channel (-11.1%) and 423.70 pF on the top (-11.4%). In the channel the
global route puts less wire on Metal2 and more on Metal4 and Metal5 than
the detailed router does, and the per-layer errors largely cancel in the
total.

On the top the fitted estimates are pessimistic on the paths with the
largest errors. Two paths from ``u_cov2.dout[18]`` into the FMA of
``u_kf`` are 0.39 ns pessimistic and exceed the 0.376 ns bound, and paths
from ``u_kf.op_i[21]`` follow at 0.31 to 0.38 ns. The cause on these nets
was not traced further.

5 Checks
========

``make rc-corr-channel`` and ``make rc-corr-top`` fail when, under the
fitted values, the mean absolute slack error exceeds 0.075 ns (1% of the
7.519 ns period) or any path's error exceeds 0.376 ns (5%).
``make rc-corr-selftest`` runs two bad cases, each of which must fail
with its own message. Both failed as required, as the table below shows.

=============================================== ============================================
Bad case                                        Result
=============================================== ============================================
Extraction of the placed channel (no wires)     fails, no routed signal net
Channel estimates with 3 times the fitted C     fails, mean 1.468 ns and largest 4.167 ns
=============================================== ============================================

The following were not checked. Hold at the fast corner with min RC and
the shift mode were not compared. Couplings count as grounded capacitance
in every set, as in sign-off's timing. The fit comes from one layout of
one level. The flow does not read ``layer_rc.tcl`` yet (it would be set as
``LAYER_PARASITICS_FILE`` in each level's ``config.mk``), so its effect
on the flow's own repair is untested.

6 Frozen RTL
============

The fit was made again on the channel of run ch-12, as the table below
shows, in the units of section 3.

====== =========== ====== ========== ========= ============ ====== ==========
Layer  Length um   R fit  R platform C nominal C attributed C fit  C platform
====== =========== ====== ========== ========= ============ ====== ==========
Metal2 340,068     0.4364 2.5352     0.1386    0.1402       0.1552 0.1691
Metal3 486,163     0.4417 1.5433     0.1702    0.1623       0.1906 0.1828
Metal4 337,930     0.4355 0.6314     0.1378    0.1506       0.1544 0.1665
Metal5 371,489     0.4423 0.6841     0.1433    0.1442       0.1605 0.0857
Via1   78,616 cuts 20.09  2.0000
Via2   71,730 cuts 20.06  2.0000
Via3   16,917 cuts 20.05  2.0000
Via4   9,025 cuts  19.98  2.0000
====== =========== ====== ========== ========= ============ ====== ==========

The fit covers 22,115 nets (767 on the clock tree), with R2 0.956 for
capacitance. The correlation on the layouts of runs ch-12 and top-09 is
given below, in ns.

========== ========== ============ ========== ======== ======= ========= ===========
Level      Parasitics Worst slack  Mean error Mean abs Max abs Data mean Data max abs
========== ========== ============ ========== ======== ======= ========= ===========
bb_channel extracted  +0.195
bb_channel platform   +0.317       +0.062     0.114    1.326   -0.087    1.341
bb_channel fit        +0.118       -0.045     0.104    0.359   +0.038    0.362
bb_top     extracted  +0.686
bb_top     platform   +0.752       +0.172     0.199    1.506   -0.149    1.507
bb_top     fit        +0.543       +0.007     0.113    0.465   +0.017    0.440
========== ========== ============ ========== ======== ======= ========= ===========

On the channel the global route again puts 22% less capacitance on Metal2
and 18% more on Metal5 than detailed routing, and the fitted total is
0.2% below extraction (0.3% on the top). The flow itself still estimates
with the platform's ``setRC.tcl``, and the fitted file is not yet read by
any stage.

7 Fit read by the flow
======================

From runs ch-13 and top-10 on, each level's settings name the fitted file
as ``LAYER_PARASITICS_FILE``, so placement, clock-tree and global-route
estimates take its values in place of ``setRC.tcl`` (design specification,
section 10.7). The fit itself is still that of section 6, from run ch-12.
The correlation on the new layouts is given below, in ns.

========== ========== ============ ========== ======== ======= ========= ===========
Level      Parasitics Worst slack  Mean error Mean abs Max abs Data mean Data max abs
========== ========== ============ ========== ======== ======= ========= ===========
bb_channel extracted  +0.609
bb_channel platform   +0.573       +0.039     0.068    0.723   -0.042    0.668
bb_channel fit        +0.518       -0.021     0.045    0.242   +0.019    0.269
bb_top     extracted  +0.755
bb_top     platform   +0.737       -0.004     0.034    0.880   -0.002    0.879
bb_top     fit        +0.404       -0.056     0.067    0.475   +0.035    0.468
========== ========== ============ ========== ======== ======= ========= ===========

The table below gives the wire capacitance of each layer at max RC, as in
section 4.

========== ====== ========= ========= ============ ============ =======
Level      Layer  Routed um Priced um Extracted pF Estimated pF Error %
========== ====== ========= ========= ============ ============ =======
bb_channel Metal2 337,108   267,831   52.56        41.56        -20.9
bb_channel Metal3 487,113   433,469   87.02        82.62        -5.1
bb_channel Metal4 331,656   390,308   57.10        60.26        +5.5
bb_channel Metal5 364,298   452,546   61.67        72.61        +17.7
bb_channel all                        258.35       257.05       -0.5
bb_top     Metal2 451,596   442,075   71.16        68.61        -3.6
bb_top     Metal3 758,961   741,943   135.17       141.41       +4.6
bb_top     Metal4 764,305   810,694   139.61       125.16       -10.3
bb_top     Metal5 752,463   888,820   124.29       142.61       +14.7
bb_top     all                        470.23       477.74       +1.6
========== ====== ========= ========= ============ ============ =======

The specification's targets are 5% on the delay of each of the 200 worst
setup paths and 5% on each layer's capacitance. The total capacitance is
within 1.6% on both levels, but the global route still lays less wire on
Metal2 and more on Metal5 than detailed routing does, so the per-layer
target is missed on Metal2, Metal4 and Metal5. On the top the largest
errors are pessimistic, on the paths from u_kf.reg_pr[29] into the data
inputs of the covariance SRAMs, whose data delay is estimated at 6.878 ns
against 6.410 ns extracted (7.3%). Their cause was not traced. Both
targets are open.

