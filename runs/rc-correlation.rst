.. ===========================================================================
.. rc-correlation.rst : layer RC fit and estimate correlation
.. ===========================================================================

==========================================================
rc-correlation: layer RC fitted to OpenRCX on the channel
==========================================================

1 Result
========

The layer RC was fitted to OpenRCX extraction of the routed channel and
written to ``flow/common/layer_rc.tcl`` (one file a level since section 11). The fit and the correlation were
made first on the layouts of runs ch-10 and top-07 (sections 3 and 4), and
then again on the frozen RTL's layouts of runs ch-12 and top-09 (section
6), from which the committed file now comes.

Since runs ch-13 and top-10 the flow's own estimates read the fitted file
(section 7). ``make rc-corr`` now holds the global-route estimates to the
targets of the design specification: the data path delay of each of the
200 worst setup paths of each level within 5% of its extracted delay, and
the capacitance of each routing layer within 5% of the extracted one
(section 8). On the layouts of runs ch-13 and top-10, with the global-route
settings that built them, the check fails on both levels. Every channel
path is within 5% (worst +4.9%), but the channel's Metal2, Metal3, Metal4
and Metal5 are off by -20.9%, -9.2%, +5.1% and +23.0%. On the top six
paths are off by more than 5% (worst -7.7%, and +7.3% on the paths from
u_kf.reg_pr[29] into the covariance SRAMs), and Metal4 and Metal5 are off
by -9.8% and +16.8%.

The per-layer error has two causes of similar size (section 9). The
global route lays less wire than detailed routing on Metal2 and Metal3
and more on Metal5, and the fitted capacitance of a layer, a regression
coefficient, differs from the capacitance per micron that extraction
gives that layer by up to -10% on the channel and -15% on the top. The
top's worst paths cross the SRAM strip on long Metal4 and Metal5 nets,
where the global route detours and prices more capacitance per micron than
extraction finds in the sparse corridors. Of three global-route models,
one for the channel alone keeps every channel path within 5% and brings
the channel's layers to within 8.4%. It is left in
``flow/common/fastroute.tcl``. The channel rebuilt with it routes without
violations, but two of its paths miss 5%, and both targets remain open.
On the final layouts of runs ch-15 and top-12 the layers' lengths agree
within 10%, and the check still fails at both levels: 13 and 16 paths
beyond 5% (worst -10.6% and +8.2%), Metal4 and Metal5 off by up to 14%
(section 10).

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
fitted values, any of the 200 paths has a data path delay more than 5% off
its extracted delay, any routing layer's capacitance is more than 5% off,
the mean absolute slack error exceeds 0.075 ns (1% of the 7.519 ns period)
or any path's slack error exceeds 0.376 ns. Each limit exceeded prints its
own line starting with ``FAIL report:``. ``make rc-corr-selftest`` runs
three bad cases, each of which must fail with its own message. All three
failed as required, as the table below shows (section 8.4).

=============================================== =====================================================
Bad case                                        Result
=============================================== =====================================================
Extraction of the placed channel (no wires)     fails, no routed signal net
Channel estimates with 3 times the fitted C     fails, 117 paths over 5%, layers +172% to +227%,
                                                slack error mean 0.969 ns and largest 4.934 ns
Estimated paths listed in reverse order         fails, path 1 takes other pins
=============================================== =====================================================

The following were not checked. Hold at the fast corner with min RC and
the shift mode were not compared. Couplings count as grounded capacitance
in every set, as in sign-off's timing. The fit comes from one layout of
one level.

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


8 Delay and layer targets
=========================

8.1 Measures
------------

The check holds each level to the targets of the design specification.
For each of the 200 worst setup paths under extraction, the data path
delay under the fitted global-route estimates must lie within 5% of the
extracted one, and for each of Metal2 to Metal5 the estimated wire
capacitance must lie within 5% of the extracted capacitance of that layer.
The slack bounds of section 5 are kept.

The data path delay is the data arrival time at the endpoint less the
arrival of the launching clock edge at the launching clock pin (a
register's CLK, an SRAM's A_CLK or a channel's clk). It holds the
clock-to-output arc with its load, which the older "data" figure of
sections 4 to 7 left out, and every net up to the endpoint. For a path
from an input port it starts at the port. The clock tree is left out of
the judged delay, because its latency appears at both launch and capture
and the two errors cancel up to the last branches. Taking the full
arrival would count the launch latency without the capture latency that
offsets it in slack. The launch and capture latency errors are printed
beside the delay errors, and they reach 0.36 ns on the top, where the
estimated tree is slower at both ends alike.

Each path is found under the estimates through the same pins, with the
same edge at the endpoint, and the report then compares the whole pin
list of the data path from the launching clock pin. A path that takes
other pins under the estimates fails the check.

8.2 Reference global route
--------------------------

The estimates come from a fresh global route of the final placement, as
before, and not from the global-route database that the flow saved before
detailed routing (``5_1_grt``, which only the router reads). After that
database the flow still repairs timing, inserts antenna diodes and fills
the rows, so its netlist is not
the extracted one and many of the 200 paths would not exist in it pin for
pin. Its drift to extraction mixes the model's error with the changes that
followed, and that drift is what the setup margin by stage covers (design
specification, section 10.7). The fresh route keeps the netlist, the
placement and the clock tree of the extracted layout, so the comparison
isolates the global-route model and its parasitics. The router reads the
checked layer RC before it routes, as the flow does, since it weighs layer
resistance when it assigns layers.

``RC_FASTROUTE`` names the global-route settings to judge (default
``flow/common/fastroute.tcl``), so that another model can be judged
without editing the flow.

8.3 Present layouts
-------------------

On the layouts of runs ch-13 and top-10, with the settings that built them
(Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15), the check fails on both
levels. The channel reports:

.. code-block:: text

   FAIL report: bb_channel Metal2 capacitance 41.57 pF under fit against 52.56 pF extracted, -20.9% exceeds 5%
   FAIL report: bb_channel Metal3 capacitance 79.05 pF under fit against 87.02 pF extracted, -9.2% exceeds 5%
   FAIL report: bb_channel Metal4 capacitance 60.02 pF under fit against 57.10 pF extracted, +5.1% exceeds 5%
   FAIL report: bb_channel Metal5 capacitance 75.82 pF under fit against 61.67 pF extracted, +23.0% exceeds 5%

The top reports, among others:

.. code-block:: text

   FAIL report: bb_top path 86 u_kf.reg_pr[29]$_DFF_PP0_/Q -> u_cov3.u_macro/A_DIN[11]: data path 7.212 ns under fit against 6.723 ns extracted, +7.3% exceeds 5%
   FAIL report: bb_top path 96 u_regs.core_state[1]$_DFFE_PP0P_/Q -> u_regs.response_rdata[11]$_DFFE_PP_/D: data path 5.375 ns under fit against 5.824 ns extracted, -7.7% exceeds 5%
   FAIL report: bb_top Metal4 capacitance 125.94 pF under fit against 139.61 pF extracted, -9.8% exceeds 5%
   FAIL report: bb_top Metal5 capacitance 145.11 pF under fit against 124.29 pF extracted, +16.8% exceeds 5%
   FAIL report: bb_top slack error under fit, mean 0.071 ns and largest 0.535 ns, exceeds 0.075 and 0.376 ns

These figures were made by the same scripts and commands as ``make
rc-corr``, with ``RC_FASTROUTE`` naming the settings of those runs, and
are given below.

========== ========= ======== ========= ========= ========= ========= ========= =========
Level      Paths     Mean abs Worst     Metal2    Metal3    Metal4    Metal5    Slack max
           over 5%   delay %  delay %   C %       C %       C %       C %       ns
========== ========= ======== ========= ========= ========= ========= ========= =========
bb_channel 0         0.68     +4.92     -20.9     -9.2      +5.1      +23.0     0.285
bb_top     6         0.72     -7.71     -4.0      +2.4      -9.8      +16.8     0.535
========== ========= ======== ========= ========= ========= ========= ========= =========

Before the router read the checked layer RC ahead of routing, the same
settings gave -20.9%, -5.1%, +5.5% and +17.7% on the channel's layers and
nine top paths over 5% (worst +7.1%).

8.4 Self-test
-------------

``make rc-corr-selftest`` adds a third bad case to the two of section 5,
the estimated path reports of the channel in reverse order, which must fail
because path 1 then takes other pins. The case with three times the fitted
capacitance must now fail with a path line, a layer line and a slack line.

9 Global-route model
====================

9.1 Layer use
-------------

The table below compares the wire that detailed routing laid on each layer
(from the extraction's segments) with the global route's length and with
the length that the estimate priced, on the layouts of runs ch-13 and
top-10 with the settings that built them. Own C is the layer's extracted
capacitance over its routed length, at max RC, and fit C the value of
``layer_rc.tcl``, in fF/um.

========== ====== ========= ========= ========= ======= ====== ======== =========
Level      Layer  Routed um Global um Priced um Length  Own C  Fit C    C error
                                                error %                 %
========== ====== ========= ========= ========= ======= ====== ======== =========
bb_channel Metal2 337,108   254,246   267,867   -20.5   0.1559 0.1552   -0.5
bb_channel Metal3 487,113   397,050   414,773   -14.9   0.1786 0.1906   +6.7
bb_channel Metal4 331,656   387,608   388,763   +17.2   0.1722 0.1544   -10.3
bb_channel Metal5 364,298   454,174   472,550   +29.7   0.1693 0.1605   -5.2
bb_top     Metal2 451,596   428,362   439,966   -2.6    0.1576 0.1552   -1.5
bb_top     Metal3 758,961   692,626   726,409   -4.3    0.1781 0.1906   +7.0
bb_top     Metal4 764,305   756,176   815,752   +6.7    0.1827 0.1544   -15.5
bb_top     Metal5 752,463   837,007   904,388   +20.2   0.1652 0.1605   -2.9
========== ====== ========= ========= ========= ======= ====== ======== =========

The error of a layer's capacitance is the product of its length error and
its C error. On the channel the estimate prices 20% less wire on Metal2
and 30% more on Metal5 than detailed routing lays, and the total global
route length is within 2% of the routed one. Detailed routing uses each layer at a similar share of its
tracks (14.3% of Metal2, 18.1% of Metal3, 14.1% of Metal4 and 13.5% of
Metal5 in the channel), while the settings leave the global router 35% of
Metal2 and 85% of Metal5. On the top the lengths are within 7% except
Metal5, but Metal4 is priced 15.5% below its own capacitance, which
misses the target even at the right length. The fitted values are
regression coefficients over whole nets and differ from each layer's own
capacitance per micron by up to 10% in the channel they were fitted to.
The top's Metal4 carries the buses through the corridors beside the SRAM
strip and couples more (0.1827 fF/um against 0.1722 in the channel).

9.2 Worst top paths
-------------------

The paths from u_kf.reg_pr[29] into the data inputs of the covariance
SRAMs (paths 15, 16, 86 and 87) gain 0.43 to 0.49 ns under the estimates.
Three nets carry most of it, as the table below shows for path 15 (global
route with the settings of runs ch-13 and top-10).

=============== ============= ============= ============ ============ ============
Net             Routed um     Global um     Extracted fF Estimated fF Stage delay
                M2/M3/M4/M5   M2/M3/M4/M5                             ps ext/est
=============== ============= ============= ============ ============ ============
u_kf.reg_pr[29] 42/71/0/0     19/77/39/0    16.8         23.8         466/488
_02182_         4/10/302/597  66/11/221/661 126.4        152.6        577/664
net7648         0/3/423/607   3/132/441/508 149.0        175.1        828/945
=============== ============= ============= ============ ============ ============

The nets _02182_ and net7648 run from y = 872 um to y = 1,514 um at x =
1,760 um, across the SRAM strip. The SRAMs block Metal1 to Metal4 and
Metal5 is horizontal, so no vertical wire crosses a macro, and both routers
take the nets round the strip's ends. The global route lays 46 and 50 um
more than detailed routing, and on net7648 132 um of it on Metal3, whose
fitted C is the highest. Extraction finds only 0.138 and 0.144 fF/um on
these two nets, 10% below the fitted Metal4 and Metal5 values, because the
corridor wires have few neighbours. The estimate of net7648 is 26 fF high,
which slows the slew at the output of its buf_1 driver from 1.08 to 1.24 ns and costs 117 ps
in that stage and 11 ps in the next.

The opposite error appears on path 96 (u_regs.core_state[1] to
u_regs.response_rdata[11], -7.7%). Its nets _14675_ and _14676_ between
the Kalman state SRAM and the covariance strip extract at 0.25 and 0.27
fF/um on Metal4 and Metal5, against about 0.16 fitted, which points to
dense neighbouring wires, and their stages are estimated 121 and 192 ps
short. Neither error comes from the global route's layers; both come
from a capacitance per micron that depends on the local wire density,
which the layer values cannot express.

9.3 Attempts
------------

Three models were judged on the final placements of runs ch-13 and top-10,
each by a fresh global route with the model's settings against the
extraction of the routed layout. The router ran on 4 threads, while other
work loaded the machine, so its run times are indicative. Overflow is
given as tracks over the adjusted capacity on the number of GCell edges
concerned. No edge was short of physical tracks in any run. The router
offers no setting of the GCell size, so all attempts keep its default.

Attempt 1 takes one proportional step from the settings of runs ch-13
and top-10. Each layer's remaining capacity is scaled by the ratio of
routed to global-route length on the channel, which gives Metal2 0.54,
Metal3 0.39, Metal4 0.27 and Metal5 0.32. The channel's layers moved by
only a third of the step (Metal2 from -20.9% to -14.1%), because the
channel is congested and the assignment follows the congested edges more
than the capacities. The top, which is sparse, moved far, and its Metal4
fell to -18.4%.

Attempt 2 sets each layer's capacity in proportion to the wire that
detailed routing laid on it per track, with the tracks counted by the
router on the channel (248,735, 301,649, 248,735 and 330,275 GCell-edge
tracks). Scaled to 0.85 on Metal3, the most used, this gives Metal2 0.29,
Metal3 0.15, Metal4 0.30 and Metal5 0.42. It brought the channel's layers
to within 8.6% and its overflow down to 64 tracks, but the top moved
wire down to Metal2 and Metal3 (+22.0% and +19.8%).

Attempt 3 gives each level its own values. The channel takes Metal2 and
Metal3 at 0.15, Metal4 at 0.30 and Metal5 at 0.50, a further step from
attempt 2 along the response measured between attempts 1 and 2. The top
takes Metal2 0.63, Metal3 0.44, Metal4 0.23 and Metal5 0.42, interpolated
between the top's three measured responses to bring each layer's length
to the routed one. On the channel Metal3 and Metal5 came within 5%, and
Metal2 and Metal4 stayed at -7.7% and -8.4%, of which -0.5% and -10.3%
are the fitted C. On the top the lengths came within 9.4%, but the
capacitance of Metal3 rose to +11.7%, the router took 48.9 s against 7.6
s, with 150 tracks of overflow, and ten paths missed 5%.

The table below compares the attempts with the settings of runs ch-13 and
top-10 (before). Layer columns give the capacitance error in %.

========== ======= ====== ====== ====== ====== ====== ======= ====== ======== ==========
Level      Model   Metal2 Metal3 Metal4 Metal5 Paths  Worst   Mean   Overflow Router
                                               > 5%   delay % abs %  tracks/  s
                                                                     edges
========== ======= ====== ====== ====== ====== ====== ======= ====== ======== ==========
bb_channel before  -20.9  -9.2   +5.1   +23.0  0      +4.92   0.68   119/91   1.5
bb_channel 1       -14.1  -3.7   -1.1   +17.1  1      +6.51   0.73   155/125  3.2
bb_channel 2       -8.6   +1.7   -8.4   +8.0   0      -4.13   0.74   64/40    1.4
bb_channel 3       -7.7   +4.8   -8.4   +3.6   0      +3.59   0.79   102/63   1.3
bb_top     before  -4.0   +2.4   -9.8   +16.8  6      -7.71   0.72   4/4      7.6
bb_top     1       +9.4   +10.3  -18.4  +8.6   7      -8.11   0.76   29/29    13.2
bb_top     2       +22.0  +19.8  -25.5  -2.1   6      +7.72   0.75   2/2      3.7
bb_top     3       -5.8   +11.7  -7.6   +2.2   10     -8.45   0.74   150/140  48.9
========== ======= ====== ====== ====== ====== ====== ======= ====== ======== ==========

The largest slack error was 0.285, 0.358, 0.233 and 0.223 ns on the
channel and 0.535, 0.544, 0.523 and 0.701 ns on the top, in the order of
the table.

9.4 Settings left in the flow
-----------------------------

``flow/common/fastroute.tcl`` now takes the channel's values of attempt 3
and keeps the older values for the top, chosen by ``DESIGN_NAME``. With
it, ``make rc-corr`` on the layouts of runs ch-13 and top-10 reports the
top as in section 8.3 and the channel as follows:

.. code-block:: text

   FAIL report: bb_channel Metal2 capacitance 48.54 pF under fit against 52.56 pF extracted, -7.7% exceeds 5%
   FAIL report: bb_channel Metal4 capacitance 52.29 pF under fit against 57.10 pF extracted, -8.4% exceeds 5%
   FAIL report: bb_channel under fit: data path error mean 0.79% and worst +3.59% over 200 paths, layer capacitance worst 8.4%, slack error mean 0.048 ns and largest 0.223 ns, 2 limits exceeded

No attempt improved the top as a whole, since its lengths were already
close and its errors come from the fitted C and the corridor density of
section 9.2. The channel's values leave the global router 85% of Metal2
and Metal3, more than detailed routing can use next to the pins, so the
channel was built again with them from the synthesized netlist of run
ch-13 (``make final-channel``), to see that detailed routing still
completes.

The flow's own global route of that build ended 85 tracks over on 51
GCell edges, against 132 on 97 in run ch-13, and detailed routing ended
with no violations. Its routed length is 1,502,690 um against 1,520,178
um. Under the extraction of section 2 its worst setup slack at the slow
corner is +0.726 ns (+0.609 ns in run ch-13). The check on this layout gives the figures
below.

========================= ====== ====== ====== ====== ====== ======= ====== =========
Layout                    Metal2 Metal3 Metal4 Metal5 Paths  Worst   Mean   Slack max
                          C %    C %    C %    C %    > 5%   delay % abs %  ns
========================= ====== ====== ====== ====== ====== ======= ====== =========
Run ch-13                 -7.7   +4.8   -8.4   +3.6   0      +3.59   0.79   0.223
Rebuilt with the settings -8.0   +4.0   -8.2   +5.1   2      -6.31   0.78   0.345
========================= ====== ====== ====== ====== ====== ======= ====== =========

Two paths now miss 5% (u_dump.dump_step[3] to u_dump.sram0_din[22] at
+6.2%, u_loop.step[4] to u_loop.operand_a[4] at -6.3%), so the channel
also fails the path target on its own new layout. The rebuilt channel
was not signed off, the top was not built on it, and hold, antennas and
the other checks of that layout were not run.

Neither target can be met by the global route's layers alone. The fitted
C would have to price each layer at its own capacitance per micron (the
C attributed of sections 3 and 6), which keeps the total and removes the
coefficient errors of section 9.1, and the corridor nets of the top would
need a capacitance that follows the local density. Both are open.

10 Final layouts
================

The check was run on the final layouts of runs ch-15 and top-12, whose
channel takes the layer adjustments of attempt 3 and builds its SRAM clock
pins early. Both levels fail it. The table below gives the figures under
the fitted layer RC.

=================================== ============ ============
Figure                              bb_channel   bb_top
=================================== ============ ============
Paths beyond 5% of their delay      13 of 200    16 of 200
Worst path delay error              -10.6%       +8.2%
Mean absolute path delay error      2.34%        1.93%
Metal2 capacitance error            -2.0%        +0.0%
Metal3 capacitance error            +2.0%        +0.9%
Metal4 capacitance error            -13.8%       -14.0%
Metal5 capacitance error            +10.3%       +13.3%
Total wire capacitance error        -1.1%        -0.2%
Slack error, mean / largest (ns)    0.115/0.435  0.109/0.579
=================================== ============ ============

Lengths now agree by layer within 10% at both levels (the channel's Metal4
is priced at 391,951 um against 397,039 um routed), yet Metal4 and Metal5
miss by 10 to 14%. The remaining error is the second cause of section 9:
the fitted capacitance of a layer is a regression coefficient over all
layers, and it differs from the capacitance per micron that extraction
gives that layer alone. The channel's worst paths are short paths from
u_loop.measured to the meas_phase ports (about 1.1 ns), where a 0.1 ns
difference in the output load is 8 to 11%. The top's worst are the
covariance write-data paths into the SRAMs and u_regs.request_toggle to
u_regs.core_wdata, both through the corridors beside the covariance strip.

Three models of the global route have been tried, and the targets stay
open in signoff/pending with these figures. A fourth step would fit each
layer's capacitance per micron on its own, which changes the estimates
that every repair of the flow reads, and was not made.


11 Attempts at the named causes
===============================

11.1 Overview
-------------

Three further attempts were made, each at one of the causes of sections
9 and 10, and each was judged by ``make rc-corr`` on a layout that the
flow built with the change. The table below gives the figures under the
fitted layer RC in the order of the attempts. Layer columns give the
capacitance error in %, and the slack error is the mean and the largest
over the 200 paths, in ns.

================================= ========== ====== ======= ======= ====== ====== ====== ====== =============
Layout                            Level      Paths  Worst   Mean    Metal2 Metal3 Metal4 Metal5 Slack error
                                             > 5%   delay % abs %                               mean/largest
================================= ========== ====== ======= ======= ====== ====== ====== ====== =============
ch-15, top-12 (before)            bb_channel 13     -10.6   2.34    -2.0   +2.0   -13.8  +10.3  0.115/0.435
Attempt 4 alone                   bb_channel 23     -14.06  2.25    +3.0   -2.4   -3.2   +9.0   0.082/0.434
Attempts 4 and 5                  bb_channel 10     -8.72   1.86    +0.1   -1.3   -0.2   +5.1   0.084/0.245
With the channel's output load    bb_channel 5      -8.62   1.91    -1.3   -4.2   +1.6   +11.1  0.086/0.244
ch-15, top-12 (before)            bb_top     16     +8.2    1.93    +0.0   +0.9   -14.0  +13.3  0.109/0.579
Attempt 4 alone                   bb_top     37     +8.57   1.83    +2.1   +0.5   +6.9   +22.9  0.087/0.518
Attempts 4 and 5                  bb_top     7      +7.17   1.18    -3.1   -2.6   +6.5   +17.5  0.107/0.521
With the top's band and grid      bb_top     12     +9.98   1.14    -1.5   -4.1   +3.2   +21.4  0.075/0.693
With the top's layer adjustments  bb_top     2      +5.31   0.82    -6.6   +2.0   +8.3   +10.5  0.094/0.370
With the channel's output load    bb_top     2      +6.40   0.81    -3.6   -0.8   +8.6   +13.0  0.049/0.411
================================= ========== ====== ======= ======= ====== ====== ====== ====== =============

Each row after the first builds on the one above it, except attempt 4
alone, which changed only the layer RC on the flow of runs ch-15 and
top-12. The channel's layout did not change between attempts 4 and 5 and
the top's band and layer adjustments, so its figures repeat there and are
not listed again. The figures of the released layouts are those of
section 12.

11.2 Attempt 4: each layer's own capacitance
--------------------------------------------

``scripts/rc_corr/fit.py`` now writes each layer's capacitance as its own
extracted capacitance per micron at maximum RC, the sum of the layer's
segment capacitance over its length (the attributed C of section 3),
times 1.12. Resistance is fitted as before. Every net's capacitance lies
on its routing layers' segments, so the layer values add up to the
extracted total. Each level is fitted on its own routed layout (``make
rc-fit-channel``, ``make rc-fit-top``) and reads its own file
(``flow/bb_channel/layer_rc.tcl``, ``flow/bb_top/layer_rc.tcl``). The
first fit, from the layouts of runs ch-15 and top-12, gave the values
below in fF/um, against the single regression file of section 6.

====== ========== ========== ========== ========== ==========
Layer  Channel    Change %   Top        Change %   Before
====== ========== ========== ========== ========== ==========
Metal2 0.1588     +2.3       0.1585     +2.1       0.1552
Metal3 0.1791     -6.0       0.1798     -5.7       0.1906
Metal4 0.1768     +14.5      0.1831     +18.6      0.1544
Metal5 0.1598     -0.4       0.1703     +6.2       0.1605
====== ========== ========== ========== ========== ==========

Alone, on the flow of runs ch-15 and top-12, the change brought the
channel's Metal4 from -13.8% to -3.2%. The paths did not follow. The
channel's worst path moved to -14.1% and 23 paths missed 5%, and on the
top the global route's surplus on Metal5, now priced at 0.170 fF/um, rose
to +22.9%. The layer values remove the coefficient error but leave each
layer's length error and each net's departure from its layer's mean in
place, which section 11.4 traces.

The layouts built with the first fit moved the fit by less than 2% on
every layer of the channel (largest -1.9% on Metal4) but by -2.6% on the
top's Metal4 and +2.5% on its Metal5. The top was therefore fitted once
more, on its layout with fill, and the released layouts were built with
that second fit (section 12).

11.3 Attempt 5: transition and wire length
------------------------------------------

The constraints now limit data transitions to 0.600 ns and clock
transitions to 0.230 ns on every clock, every repair keeps 10% of the limit
in hand, and wires over 1,000 um are buffered after the first repair at
placement (design specification, section 10.8). The table below gives the
transitions of the extracted layouts at the slow corner.

=========================== ========== ========== ========== ==========
Figure                      Channel    Channel    Top        Top
                            ch-15      ch-16      top-12     top-14
=========================== ========== ========== ========== ==========
Worst data transition (ns)  1.571      0.455      1.772      0.512
Data nets over 0.5 ns       834        0          1,871      2
Data nets over 0.6 ns       574        0          1,402      0
Worst clock transition (ns) 0.166      0.193      0.175      0.212
=========================== ========== ========== ========== ==========

``make slews`` gives these figures from the extracted layout and fails on
any net over its limit. The top's worst data net is ``net11177``, 393 um
from a buf_1, at 0.512 ns.

Before the change the channel's outputs drove the top's wires to the hub
from cells sized for 20 fF, and 260 of the top's nets over 0.6 ns were
driven by a channel pin. With the limit in place the top buffered them
beside the channel's pins, and its global route ran 84 to 214 tracks over
its capacity there. The channel's constraints now load every output with
0.180 pF, about 1 mm of the top's wire and one gate, so that the channel
sizes its own output drivers. The top's overflow at the channel edge then
went, and both levels' figures improved (table of section 11.1).

The worst path errors fell from -10.6% to -8.6% on the channel and from
+8.2% to +6.4% on the top, and the count of paths beyond 5% from 13 to 5
and from 16 to 2. The placed cells rose by about 1,400 a channel and 2,900
on the top, most of them buffers that timing-driven placement inserts for
the transition limit in its trial placements and keeps (design
specification, section 13). A trial that kept none of them
(GPL_KEEP_OVERFLOW = 0) saved 330 cells a channel and 1,160 on the top,
but the channel's routed setup slack fell from +1.067 to +0.341 ns and
the top's correlation worsened to 36 paths beyond 5%, so it was dropped.

11.4 Attempt 6: remaining path errors
-------------------------------------

The remaining errors were traced stage by stage, comparing each net's
capacitance, transition and stage delay under extraction and under the
estimate. Four causes were found.

- **Parallel runs on one layer.** The channel's output buses to the
  meas_phase ports run side by side on Metal5 to the east edge. Net
  ``net2180`` (248 um, 243 um of it on Metal5) extracts at 0.283 fF/um
  against 0.160 priced, and the next stage's net at 0.23 fF/um, which makes
  the path from u_loop.measured[3] to meas_phase[3] 8.7% fast under the
  estimate. The SRAM read words in both levels and the loop's operand
  fan-out (``_02548_``, 0.278 fF/um on Metal4) behave alike. A layer's
  capacitance per micron is a mean over sparse and dense tracks, and the
  estimator has no term for the neighbours of a net.
- **Sparse corridors.** On the top the long nets beside the covariance
  strip extract at 0.14 fF/um (``net10931``, 1,042 um, 148.8 fF extracted
  against 234.5 fF estimated), the opposite error.
- **Detours at a macro's pin edge.** The read words of u_kfstate leave its
  pins on Metal2 inside the pin-edge keep-out, and the global route lays
  them 45% longer than detailed routing (``net12522``, 284 um routed, 70.3
  fF estimated against 42.8 fF), which makes those paths up to 26%
  slow in their data stages.
- **Layer assignment.** The top's global route laid 21% more wire on Metal5
  than detailed routing and 4% less on Metal3. The top's adjustments now
  leave the global router more of Metal2 and Metal3 and less of Metal4 and
  Metal5 (0.55, 0.40, 0.25 and 0.35, ``flow/common/fastroute.tcl``), which
  brought its paths beyond 5% from 12 to 2 and Metal5 from +21.4% to
  +10.5%.

The output load of the channel (section 11.3) and the top's layer
adjustments were kept. The first two causes need a capacitance that
follows the local wire density, which the layer RC cannot express, and
the third needs a global route that models pin access inside a keep-out.
No spacing rule was added for the dense buses, since it would widen them
for the estimate's sake alone. The targets stay open, as section 12 gives.

12 Released layouts
===================

The layouts of runs ch-16 and top-14 (release 1.1) were built with the
first fit for the channel and the second for the top, with fill. The check
drops the metal fill with the routed wires before its fresh global route,
since the flow's global route runs before fill; left in place, the fill
blocked the router's tracks and moved the channel's Metal3 from -4.2% to
+13.5%. OpenROAD's extraction, which the check and sign-off use, does not
see the metal fill (run record fill). The table below gives the figures
against those of release 1.0.

=================================== ============ ============ ============ ============
Figure                              bb_channel   bb_channel   bb_top       bb_top
                                    ch-15        ch-16        top-12       top-14
=================================== ============ ============ ============ ============
Paths beyond 5% of their delay      13 of 200    4 of 200     16 of 200    6 of 200
Worst path delay error              -10.6%       -11.13%      +8.2%        +8.05%
Mean absolute path delay error      2.34%        1.71%        1.93%        1.68%
Metal2 capacitance error            -2.0%        -1.5%        +0.0%        +5.7%
Metal3 capacitance error            +2.0%        -3.2%        +0.9%        +5.5%
Metal4 capacitance error            -13.8%       +1.0%        -14.0%       +2.2%
Metal5 capacitance error            +10.3%       +9.1%        +13.3%       +12.5%
Slack error, mean / largest (ns)    0.115/0.435  0.079/0.254  0.109/0.579  0.096/0.460
=================================== ============ ============ ============ ============

The failing lines of ``make rc-corr`` on these layouts are the following:

.. code-block:: text

   FAIL report: bb_top path 99 u_kf.u_fma.s2_product[2]$_DFF_PP0_/Q -> u_kf.u_fma.s3_shift[2]$_DFF_PP0_/D: data path 6.205 ns under fit against 5.883 ns extracted, +5.5% exceeds 5%
   FAIL report: bb_top path 104 u_kf.phase[1]$_DFFE_PP0P_/Q -> u_kf.cov_addr_q[7]$_DFF_PP0_/D: data path 6.158 ns under fit against 5.851 ns extracted, +5.2% exceeds 5%
   FAIL report: bb_top path 119 u_kf.reg_pr[28]$_DFF_PP0_/Q -> u_cov0.u_macro/A_DIN[23]: data path 7.304 ns under fit against 6.760 ns extracted, +8.0% exceeds 5%
   FAIL report: bb_top path 124 u_kf.u_fma.s2_product[2]$_DFF_PP0_/Q -> u_kf.u_fma.s3_shift[0]$_DFF_PP0_/D: data path 6.135 ns under fit against 5.841 ns extracted, +5.0% exceeds 5%
   FAIL report: bb_top path 133 u_kf.reg_pr[28]$_DFF_PP0_/Q -> u_cov1.u_macro/A_DIN[23]: data path 7.304 ns under fit against 6.761 ns extracted, +8.0% exceeds 5%
   FAIL report: bb_top path 163 u_kf.u_fma.s2_product[2]$_DFF_PP0_/Q -> u_kf.u_fma.s3_zero$_DFF_PP0_/D: data path 6.107 ns under fit against 5.794 ns extracted, +5.4% exceeds 5%
   FAIL report: bb_top Metal2 capacitance 81.54 pF under fit against 77.16 pF extracted, +5.7% exceeds 5%
   FAIL report: bb_top Metal3 capacitance 144.07 pF under fit against 136.57 pF extracted, +5.5% exceeds 5%
   FAIL report: bb_top Metal5 capacitance 138.39 pF under fit against 122.99 pF extracted, +12.5% exceeds 5%
   FAIL report: bb_top slack error under fit, mean 0.096 ns and largest 0.460 ns, exceeds 0.075 and 0.376 ns
   FAIL report: bb_channel path 72 u_loop.measured[22]$_DFFE_PN0P_/Q -> meas_phase[22]: data path 1.232 ns under fit against 1.305 ns extracted, -5.6% exceeds 5%
   FAIL report: bb_channel path 137 u_ctrl.rec_data[3]$_DFF_PN0_/Q -> rec_data[3]: data path 1.278 ns under fit against 1.190 ns extracted, +7.4% exceeds 5%
   FAIL report: bb_channel path 146 frame_number[4] -> u_ctrl.in_frame[4]$_DFF_PN0_/D: data path 0.687 ns under fit against 0.773 ns extracted, -11.1% exceeds 5%
   FAIL report: bb_channel path 186 frame_number[5] -> u_ctrl.in_frame[5]$_DFF_PN0_/D: data path 0.761 ns under fit against 0.723 ns extracted, +5.3% exceeds 5%
   FAIL report: bb_channel Metal5 capacitance 60.09 pF under fit against 55.06 pF extracted, +9.1% exceeds 5%
   FAIL report: bb_channel slack error under fit, mean 0.079 ns and largest 0.254 ns, exceeds 0.075 and 0.376 ns

The channel's four paths beyond 5% are short port paths of 0.7 to 1.3 ns
(meas_phase and rec_data outputs, frame_number inputs), where 0.1 ns is 8
to 14% and the buses to the east edge run side by side (section 11.4). Its
Metal5 is priced 9.1% high. On the top the FMA's product stage and the
covariance write data from u_kf.reg_pr[28] are 5 to 8% slow under the
estimate, and Metal5 is priced 12.5% high, where the global route lays
more wire than detailed routing.

A build of the same flow in which the channel was ten sites wider (run
ch-16 was then held to its outline goal) gave the top no path beyond 5%
(worst +4.19%) and Metal2, Metal3 and Metal5 at +5.7%, +6.1% and +9.2%,
and the channel five paths (worst -8.62%). The path figures thus move by
several percent with small changes of the layout.

The released channel moved its fit by 1.1% at most, and the first fit
stands. The released top moved the second fit by -1.8%, -3.7%, -2.7% and
-3.9% on Metal2 to Metal5, beyond 2% again, and was not fitted a third
time. Both targets stay open in signoff/pending.
