.. ===========================================================================
.. views.rst : hand-off views of both levels and their read-back
.. ===========================================================================

=============================================
views: hand-off views and their read-back
=============================================

1 Views
=======

``make views`` builds the hand-off views of bb_top and bb_channel from the
final layouts of runs ch-13 and top-10 and reads each of them back. The
views are written to ``build/views/<level>/`` and are never committed. The
table below lists them.

================================ =========================================================
File                             Contents and source
================================ =========================================================
``<level>.gds``                  final GDS, macros and (for bb_top) the four channels merged
``<level>.lef``                  abstract LEF, written from the final database by
                                 ``flow/common/abstract.tcl``
``<level>_slow.lib``,            timing views at slow_1p08V_125C, typ_1p20V_25C and
``_typ.lib``, ``_fast.lib``      fast_1p32V_m40C, one session a corner, from the final
                                 constraints without ``set_driving_cell``
``<level>.v``                    final netlist
``<level>.max.spef``             the router's extraction of the final database, its metal
                                 fill included, capacitance x 1.12 (maximum RC, for the slow
                                 corner); from release 1.3 the extraction that the timing
                                 views are written on (section 8.8)
``<level>.min.spef``             the same, capacitance x 0.88 (minimum RC, for the fast
                                 corner)
``<level>.func.sdc``,            the signed-off constraints of both modes, which source
``<level>.shift.sdc``,           ``sdc.tcl`` from beside them
``sdc.tcl``
================================ =========================================================

The capacitance factors are sign-off's maximum and minimum RC. The SDC
copies differ from ``constraints/`` only in the path of ``sdc.tcl``, which
they source. The channel's LEF and Liberty written here are identical,
byte for byte, to those that the top was built and signed off against
(``build/bb_channel/abstract``), which ``make views`` requires.

2 Netlist, parasitics and constraints
=====================================

Each level's netlist, SPEF and SDC were read back by OpenROAD
(``read_liberty``, ``read_lef``, ``read_verilog``, ``link_design``,
``read_spef``, ``read_sdc``, ``read_spef`` again) in one session for each
mode and corner, with the slow SPEF at the slow corner and the fast SPEF at
the fast corner. Every loaded driver carried parasitics in every session.
The table below compares the worst slack with the figures of the signed-off
runs, in ns.

========== ===== ====== ===== ======= ======== ==========
Level      Mode  Corner Check Views   Sign-off Difference
========== ===== ====== ===== ======= ======== ==========
bb_channel func  slow   setup +0.609  +0.609   -0.0000
bb_channel func  fast   hold  +0.088  +0.088   +0.0000
bb_channel shift slow   setup +25.599 +25.597  +0.0024
bb_channel shift fast   hold  +0.088  +0.088   +0.0000
bb_top     func  slow   setup +0.755  +0.755   -0.0000
bb_top     func  fast   hold  +0.115  +0.115   -0.0000
bb_top     shift slow   setup +5.868  +5.868   +0.0000
bb_top     shift fast   hold  +0.115  +0.115   -0.0000
========== ===== ====== ===== ======= ======== ==========

The tolerance is 10 ps. The SPEF comes from the same extraction rules and
capacitance factors as sign-off's, and the same timer reads it, so any
larger difference means a view that is not the signed-off one. The
largest difference seen is 2.4 ps.

The final netlists do not hold the antenna diodes of the DEFs, which are
physical cells only. The timer therefore warns of their pins in the SPEF
and leaves their capacitance out. The figures above still agree with
sign-off's, which reads the DEF with the diodes.

3 LEF and Liberty
=================

3.1 Method
----------

Each level's timing view was linked as the only cell of a wrapper netlist
that has the level's ports, with the level's LEF, and timed at the slow
corner for setup and at the fast corner for hold. The same ports were timed
in the level's netlist session of section 2, function mode. Each data port
gets its worst slack, from the port for an input and to the port for an
output, in both sessions.

The reference is the level's own netlist session, in which the top holds
the channels' timing views, as sign-off times it and as its views are
written. The flat view of the flat-timing record counts the top's port
budgets from the mean clock arrival over the channels' flip-flops too,
which are clocked later than the top's own (flat-timing record, sections 4
and 7), and would shift every port by that difference.

The wrapper reads the constraints as that netlist session wrote them. The
port budgets count from a register's clock pin inside the level (``-reference_pin``),
which the wrapper does not have, so each port delay counts from the clock
port there with that pin's clock arrival added, as measured in the netlist
session:

- An input delay takes the late arrival for its maximum and the early
  arrival for its minimum.
- An output delay gives up the early arrival for both bounds. With the late
  arrival for the minimum, every stream output of the top read 0.090 ns
  less hold slack than in the netlist, exactly the reference pin's spread
  between early and late.

The derates are left out in the wrapper, because the views were written
with them and their arcs already carry them. Read with the derates again,
the top's view gave setup at the slow corner up to 0.210 ns worse than the
netlist. No other line was left out. A line that named a pin, cell or net
inside the level would be.

3.2 Results
-----------

The table below gives, for each level, corner and port direction, the
worst slack in the netlist and in the view, and the view's slack minus the
netlist's over all ports, in ns.

========== ====== ===== ========= ===== ======= ====== ======= ======= =======
Level      Corner Check Direction Timed Netlist View   Least   Median  Most
========== ====== ===== ========= ===== ======= ====== ======= ======= =======
bb_channel slow   setup input     118   +0.863  +0.806 -0.057  -0.022  -0.010
bb_channel slow   setup output    145   +1.286  +1.324 -0.026  +0.006  +0.047
bb_channel fast   hold  input     118   +0.143  +0.174 +0.026  +0.029  +0.041
bb_channel fast   hold  output    145   +0.180  +0.189 +0.005  +0.014  +0.022
bb_top     slow   setup input     124   +1.128  +1.117 -0.062  -0.012  +0.033
bb_top     slow   setup output    91    +1.038  +1.073 -0.028  -0.006  +0.036
bb_top     fast   hold  input     124   +0.115  +0.129 -0.053  +0.014  +0.060
bb_top     fast   hold  output    91    +0.153  +0.177 -0.005  +0.022  +0.056
========== ====== ===== ========= ===== ======= ====== ======= ======= =======

The tolerance is 0.075 ns for each port, 1% of the clk period, which is
also the mean slack error that the RC correlation allows. Every judged port
lies within it, and the largest difference is 0.062 ns
(``m_axis_tready`` of the top at the slow corner).

Note that the views read hold at the ports up to 0.060 ns better than the
netlists (``scan_in[19]`` of the top), and the channel's view reads every
input's hold 0.026 to 0.041 ns better. A top timed with these views has
that much less hold margin at those ports than it reports. The smallest
hold slack at a port is +0.115 ns in the netlist of the top and +0.143 ns
in that of the channel.

The source of the spread was tried in two ways on the channel, in
sessions run by hand:

- With the router's own parasitics, from which the views are written, in
  place of OpenRCX's, the outputs' setup differences narrowed to -0.014 to
  +0.024 ns, and the inputs' offsets stayed (-0.029 ns setup, +0.031 ns
  hold).
- Without clock reconvergence pessimism removal in the netlist session, no
  port's slack changed.

The constant offsets at the inputs therefore remain unexplained.

3.3 Ports not judged
--------------------

The top's asynchronous resets (``rst_n``, ``axi_rst_n``, ``adc_rst_n``)
are bounded by ``set_max_delay -ignore_clock_latency``. A timing view holds
the clock latency inside its recovery arcs, where that bound cannot remove
it, so the view reads them better than the netlist: by 1.939 ns
(``rst_n``), 1.014 ns (``axi_rst_n``) and 0.765 ns (``adc_rst_n``) at the
slow corner. These ports are listed and not judged. Integration must time
them from the constraints' bound, not from the view.

The scan outputs that the channels drive (``scan_out[0]`` to ``[3]`` of the
channel, ``scan_out[16]`` to ``[21]`` of the top) have no path in function
mode in the netlists, where ``scan_en`` is held low, and paths in the views,
which cannot know that. They are listed and not judged. A port that the
netlist times and the view does not would fail.

4 GDS and outline
=================

Each GDS was read back by KLayout. The check requires one top cell of the
level's name, every macro and hardened block placed as often as the final
DEF places it and holding geometry, and a LEF size equal to the DEF's die
area and to the GDS's extent. The GDS has no placement boundary (189/0), so
its extent stands for it. The table below gives the results.

========== ================================== ===== ===== =========================
Level      Cell                               DEF   GDS   Outline um (LEF, DEF, GDS)
========== ================================== ===== ===== =========================
bb_channel RM_IHPSG13_1P_256x48_c2_bm_bist    2     2     1,273.920 x 888.300
bb_channel RM_IHPSG13_1P_64x64_c2_bm_bist     1     1     each
bb_top     RM_IHPSG13_1P_256x64_c2_bm_bist    5     5     3,747.840 x 1,818.180
bb_top     bb_channel                         4     4     each
========== ================================== ===== ===== =========================

The channel cell inside the top's GDS was compared with the channel's own
final GDS, layer by layer, flattened (KLayout XOR). All 38 layers agree.
The merged cell calls 319 cells against the channel's own 269, because the
merge unites cells of the same name from the three SRAM GDS files, so some
SRAM cells hold instances that print again over the same geometry. This
costs file size, not geometry.

5 Self-test
===========

``make views-selftest`` breaks one view at a time and requires the
comparison to fail with the fault listed in
``tests/cases/views/expected_faults.txt``. The other views of each case are
the unbroken ones, which pass. All four cases failed as listed below.

================= =========================================== =============================================
Case              Broken view                                 Fault
================= =========================================== =============================================
slow_arc          top's slow Liberty, the four delay tables   ``m_axis_tvalid`` +1.196 ns in the view,
                  of ``m_axis_tvalid`` x 1.5                  +2.747 ns in the netlist
spef_net          channel's max-RC SPEF, the net into the     func slow setup -0.319 ns against +0.609 ns
                  worst setup endpoint x 20 capacitance       at sign-off
truncated_netlist channel's netlist cut after 50,716 of       the netlist session stops in
                  101,433 lines                               ``read_verilog`` (STA-0171)
bad_outline       channel's GDS and LEF against a DEF with    SRAM placed 2 times in the GDS and 1 in the
                  one SRAM less and a die 8.3 um shorter      DEF, LEF size differs from the die area
================= =========================================== =============================================

6 Run time
==========

With the final layouts in place and one thread, extraction took 17 s for
the channel and 33 s for the top, and each corner's LEF or Liberty session
took about 25 s for the top. Each netlist session took under a minute. The
whole of ``make views`` ran in 9 minutes 40 seconds from an empty
``build/views``, and ``make views-selftest`` in about a minute.

7 Final layouts
===============

``make views`` ran on the final layouts of runs ch-15 and top-12 in the
clean-checkout run. The netlists with their SPEF and SDC gave sign-off's
worst slack within 0.003 ns at both levels and in both modes, and both GDS
and outlines passed. The channel's timing views stayed within the port
tolerance (largest difference 0.063 ns, hold at frame_number[5]). The top's
did not, so ``make views`` fails on the top, as the lines below show::

    FAIL: slow setup: scan_out[8] reads +0.8902 ns in the view and +0.8119 ns in the netlist
    slow   setup  output    91        +0.812     +0.890  -0.0247  +0.0103  +0.0783  scan_out[8]

The view reads that scan output 0.078 ns better than the netlist, 3 ps
beyond the tolerance. The cause was not traced. The miss is listed in
signoff/pending. The self-test failed all four broken views as before.

8 Release candidate
===================

8.1 Cause of the scan_out[8] difference
---------------------------------------

The figures of this section come from the build of the flow at the
release candidate, with sign-off's slack group run on both levels for the
reference figures. Before any change, ``make views`` failed on the top as
in section 7, with ``scan_out[8]`` at +0.8902 ns in the view and
+0.8119 ns in the netlist.

``scan_out[8]`` is driven by the output buffer ``output1313`` from
``scan_out[0]`` of ``u_ch2``, so its path runs through the channel's
clock-to-output arc. The table below gives the path at the slow corner in
ns. Load (0.171 pF), clock slew at the view's pin (0.139 ns, inside the
arc's index of 0 to 2.49 ns) and output budget (3.7595 ns) are the same
in both sessions.

============================ ======== ==============================
Item                         Netlist  View, before the fix
============================ ======== ==============================
clock arrival at u_ch2/clk   0.868
data arrival at the port     4.992    4.697 (clk 0.096, arc 4.602)
reference pin arrival taken  2.269    2.053
data required time           5.804    5.588
slack                        +0.812   +0.890
============================ ======== ==============================

Two errors of the wrapper offset each other:

- The timer takes the late clock arrival of the reference pin for an
  output's maximum delay, and the early one for its minimum delay. The
  wrapper gave up the early arrival for both, which put every setup
  required time of the top's outputs 0.216 ns early.
- The wrapper left out the derates, on the grounds that the view carries
  them. It does not. The abstract session of the top without derates
  gives 4.511 ns at ``scan_out[8]`` for 0.171 pF and an ideal clock, and
  the view's arc gives 4.513 ns there. With the derates the same session
  gives 4.736 ns. The wrapper therefore read every output's arrival 5%
  early.

The two cancel for an arrival near 4.3 ns. ``scan_out[8]`` has the
longest output arrival of the top, so it read best. The rest of the
spread comes from the parasitics. The view was written on the router's
extraction, whose wire delays are shorter than OpenRCX's (0.107 ns
against 0.155 ns into ``output1313/A``).

8.2 Fix
-------

- ``scripts/views/wrapper.py`` adds the late arrival of the reference pin
  to every maximum port delay and the early one to every minimum delay,
  for inputs and outputs alike, and keeps the derates.
- The top's timing views are written on the delivered SPEF of their
  corner by ``scripts/views/liberty.tcl``, with the commands of the flow's
  abstract script. The channel's views still come from
  ``flow/common/abstract.tcl`` and equal ``build/bb_channel/abstract``
  byte for byte, so neither the channel's abstract nor the top's layout
  changes.
- Inputs whose view pin carries a long net may read worse at setup by
  their driver's delay into it (section 8.4).

The table below follows two ports of the top through the fix, view minus
netlist in ns.

=============== ====== ====== ============= ==========================
Port            Corner Before Wrapper fixed Wrapper fixed, view on SPEF
=============== ====== ====== ============= ==========================
scan_out[8]     slow   +0.078 +0.060        -0.019
m_axis_tready   slow   -0.073 -0.081        +0.004
=============== ====== ====== ============= ==========================

8.3 Results
-----------

``make views`` and ``make views-selftest`` passed on both levels after
the fix. The table below gives the view's port slack minus the netlist's,
in ns, over the judged ports of each level, corner and direction.

========== ====== ========= ===== ====== ====== ====== ====== ====== ======
Level      Corner Direction Timed Least  Median Most   Least  Median Most
                                  before before before after  after  after
========== ====== ========= ===== ====== ====== ====== ====== ====== ======
bb_channel slow   input     118   -0.054 -0.027 -0.015 -0.061 -0.029 -0.021
bb_channel slow   output    145   -0.033 -0.001 +0.038 +0.012 +0.030 +0.060
bb_channel fast   input     118   +0.031 +0.037 +0.063 +0.030 +0.036 +0.061
bb_channel fast   output    145   +0.003 +0.015 +0.025 -0.049 -0.030 -0.022
bb_top     slow   input     120   -0.073 -0.005 +0.023 -0.027 +0.003 +0.005
bb_top     slow   output    91    -0.025 +0.010 +0.078 -0.024 -0.014 -0.006
bb_top     fast   input     120   -0.012 +0.008 +0.074 -0.005 -0.003 +0.013
bb_top     fast   output    91    -0.009 +0.011 +0.060 +0.003 +0.007 +0.009
========== ====== ========= ===== ====== ====== ====== ====== ====== ======

Setup is judged at the slow corner and hold at the fast corner. Before
the fix the top's figures covered 124 inputs, the four of section 8.4
among them. The channel's views are still written on the router's
extraction, so its spread stays as wide as before and only moves with the
wrapper's derates (largest 0.061 ns, at ``frame_number[5]``).

8.4 Inputs with long nets
-------------------------

``scan_in[16]``, ``[17]``, ``[20]`` and ``[21]`` of the top reach their
input buffers over 0.21 to 0.43 pF of wire. A Liberty pin holds that net
as one capacitance, so the driving cell charges all of it at once and the
view's arcs add the wire's own delay on top. The view reads these ports
worse than the netlist at the slow corner by 0.083, 0.093, 0.146 and
0.080 ns. At ``scan_in[20]`` the driving cell takes 0.511 ns into the
lumped 0.431 pF and the view's setup arc 0.650 ns, where the netlist
gives 0.629 ns for the driver and 0.390 ns for the rest. At the fast
corner they read 0.025 to 0.049 ns better in the view.

The difference is bounded by the driving cell's delay into the lumped
capacitance, since the netlist's driver sees at most the same load. The
inputs' driving cell (sg13g2_buf_4) takes 1.09 ns per pF at the slow
corner (its rise table from 0.09 to 1.2 pF). The read-back therefore lets
an input's setup at the slow corner read worse in the view by at most the
tolerance plus 1.09 ns/pF times the input's pin capacitance in the view
(0.545 ns at ``scan_in[20]``, 0.080 ns at an input of 5 fF). Every other
difference, and every input that reads better in the view, keeps the
tolerance of 0.075 ns. The rule holds for every input of both levels, and
the comparison lists each input that it admits, with its pin capacitance.

8.5 Reset inputs
----------------

The three resets are bounded by ``set_max_delay -ignore_clock_latency``
and have no removal check (``set_false_path -hold``). The view holds
them as recovery arcs, which count the clock latency inside the top, so
it reads them better than the netlist by the latency of the synchronizer's
clock. The table below gives the slow corner in ns.

========= ======= ====== ==========
Port      Netlist View   Difference
========= ======= ====== ==========
rst_n     +6.101  +8.005 +1.904
axi_rst_n +5.875  +6.199 +0.324
adc_rst_n +5.759  +6.499 +0.740
========= ======= ====== ==========

The resets stay listed and not judged. A recovery arc cannot hold a bound
that ignores clock latency, and a removal arc cannot be judged against a
netlist that has none. No session of the read-back compared the view's
recovery and removal arcs with the netlist under one common constraint
(an input delay on each reset without the bound), so that comparison is
not made. Integration must time each reset from its port to its
synchronizer with the top's netlist and SPEF under the bound of the
constraints (7.519 ns, clock latency ignored), or take the view's recovery
slack less the figures above.

8.6 Release layouts
-------------------

``make views`` passed on the final layouts of runs ch-16 and top-14, with
the same tolerances. The top's reference figures came from a run of the
sign-off command's slack check alone on the same build, since its full run
had not finished its DRC (README, status). The netlists with their SPEF
gave sign-off's worst slack within 0.1 ps at both levels. The table below
gives the view's port slack minus the netlist's, in ns.

========== ====== ========= ===== ======= ======= =======
Level      Corner Direction Timed Least   Median  Most
========== ====== ========= ===== ======= ======= =======
bb_channel slow   input     118   -0.057  -0.030  -0.013
bb_channel slow   output    145   +0.008  +0.031  +0.051
bb_channel fast   input     118   +0.037  +0.048  +0.056
bb_channel fast   output    145   -0.068  -0.050  -0.040
bb_top     slow   input     124   -0.020  +0.004  +0.007
bb_top     slow   output    91    -0.028  -0.020  -0.006
bb_top     fast   input     124   -0.007  -0.003  +0.012
bb_top     fast   output    91    +0.003  +0.010  +0.014
========== ====== ========= ===== ======= ======= =======

Every input of the top, the four scan inputs of section 8.4 among them,
now lies within the tolerance without the lumped-charge allowance. The
resets read +1.987 (rst_n), +0.296 (axi_rst_n) and +0.449 ns (adc_rst_n)
better in the view than in the netlist, and stay unjudged. ``make
views-selftest`` failed all four broken views on these layouts, as it
must.

8.7 Release 1.2
---------------

``make views`` passed on the top of run top-15 and failed on the channel
of run ch-17: 18 of the channel's output ports read more than 0.075 ns
less setup slack at the slow corner in the view than in the netlist
(worst rec_valid, -0.114 ns). The top's largest difference is -0.057 ns
(scan_out[11]); its resets read +1.830 (rst_n), +1.066 (axi_rst_n) and
+0.674 ns (adc_rst_n) better in the view and stay unjudged. ``make
views-selftest`` failed all four broken views, as it must. The netlists
with their SPEF gave sign-off's worst slack within 0.003 ns at both
levels. The table below gives the view's port slack minus the netlist's,
in ns.

========== ====== ========= ===== ======= ======= =======
Level      Corner Direction Timed Least   Median  Most
========== ====== ========= ===== ======= ======= =======
bb_channel slow   input     118   -0.029  +0.049  +0.062
bb_channel slow   output    145   -0.114  -0.063  -0.027
bb_channel fast   input     118   +0.007  +0.015  +0.051
bb_channel fast   output    145   -0.044  -0.020  +0.002
bb_top     slow   input     124   -0.025  -0.002  +0.045
bb_top     slow   output    91    -0.057  -0.050  -0.001
bb_top     fast   input     124   -0.033  +0.001  +0.015
bb_top     fast   output    91    +0.000  +0.028  +0.030
========== ====== ========= ===== ======= ======= =======

The channel's outputs moved by about -0.09 ns against release 1.1 (median
+0.031 to -0.063 ns). The channel's views are written on the router's
extraction, which sees the database fill, and the netlist is timed on
sign-off's SPEF, which does not (run record fill, section 5). Release 1.2
fills Metal1 to Metal5 about twice as densely (run record fill, section
10). A slow view written the same way from the routed database before fill
(``5_route.odb``) gives rec_valid's output arc 2.259 ns at the smallest
load and slew, against 2.355 ns in the delivered view, and meas_tx[3]'s
2.336 ns against 2.460 ns: the fill accounts for the difference. The views
err on the late side, so the top's timing of the channel's outputs is
pessimistic by up to 0.114 ns against sign-off's. The miss stays open in
signoff/pending (views): either the views are written without the fill, as
sign-off times the channel, or sign-off's extraction must see it.

8.8 Release 1.3
---------------

The block is delivered with its metal fill, so from release 1.3 the
delivered SPEF of each level is the router's extraction of the filled final
database (``scripts/views/extract.tcl``), written with the commands of the
flow's abstract script, one session a corner. The channel's recipe requires
its SPEF to equal, byte for byte, the parasitics that its timing views were
written on, so views and SPEF come from one extraction. The router's
extraction of one database differs with what the session read before it
(341,744 against 403,681 pieces of metal on the release 1.2 channel, with
totals within 0.001 pF), which is why the commands are repeated exactly.
The fill-free extraction of the final DEF, which times each level within a
few ps of sign-off, is kept in the work folder as the reference for the
fill's effect.

The netlist sessions on the delivered SPEF are now held to the filled
database's own timing (``make filled-timing``, run record fill, section 11)
within the unchanged 10 ps, setup at the slow corner and hold at the fast
one, where each is signed off. Setup at the fast corner and hold at the
slow one are listed and not judged. There, output paths whose budget counts
from a register's clock read up to 0.070 ns apart on the release 1.2
layouts, because the router takes that register's early clock arrival and
the views' timer its late one. Sign-off's fill-free figures are shown
beside them and not judged. The port tolerance of 0.075 ns, the lumped
allowance of section 8.4 and the unjudged resets of section 8.5 are
unchanged.

``make views`` passed at both levels on runs ch-18 and top-16. The table
below gives the netlist sessions against filled timing and sign-off, in ns.

========== ===== ====== ====== ======= ======= ========== ========
Level      Mode  Corner Check  Views   Filled  Difference Sign-off
========== ===== ====== ====== ======= ======= ========== ========
bb_channel func  slow   setup  +0.640  +0.640  +0.0003    +0.881
bb_channel func  fast   hold   +0.089  +0.090  -0.0008    +0.092
bb_channel shift slow   setup  +25.783 +25.780 +0.0024    +25.870
bb_channel shift fast   hold   +0.089  +0.090  -0.0008    +0.092
bb_top     func  slow   setup  +0.458  +0.460  -0.0020    +0.569
bb_top     func  fast   hold   +0.104  +0.104  +0.0000    +0.081
bb_top     shift slow   setup  +5.772  +5.772  +0.0001    +5.854
bb_top     shift fast   hold   +0.104  +0.104  -0.0001    +0.081
========== ===== ====== ====== ======= ======= ========== ========

The table below gives each view's port slack minus the netlist's on the
delivered SPEF, in ns. The channel's outputs, 18 of which read up to 0.114
ns late in release 1.2, now agree within 0.004 ns.

========== ====== ========= ===== ======= ======= =======
Level      Corner Direction Timed Least   Median  Most
========== ====== ========= ===== ======= ======= =======
bb_channel slow   input     118   -0.023  -0.001  -0.000
bb_channel slow   output    145   -0.004  -0.002  +0.002
bb_channel fast   input     118   +0.000  +0.000  +0.014
bb_channel fast   output    145   -0.001  -0.000  +0.000
bb_top     slow   input     124   -0.021  +0.004  +0.022
bb_top     slow   output    91    -0.034  -0.028  -0.005
bb_top     fast   input     124   -0.017  -0.003  +0.012
bb_top     fast   output    91    +0.002  +0.015  +0.017
========== ====== ========= ===== ======= ======= =======

The top's largest difference is -0.034 ns (scan_out[1]), and its resets
read +2.530 (rst_n), +0.294 (axi_rst_n) and +0.694 ns (adc_rst_n) better in
the view and stay unjudged. ``make views-selftest`` failed all four broken
views, as it must.

The fill's effect on the ports is each port's setup slack on the delivered
SPEF less its slack on the fill-free extraction, in function mode, listed
below in ns (every port in ``build/views/check/<level>/fill_effect.tsv``).
The difference holds the two extractions' own difference as well as the
fill. Their total net capacitance is 237.92 pF fill-free against 265.53 pF
delivered for the channel (+11.6%) and 439.47 pF against 487.15 pF (+10.9%) for the top.

========== ====== ========= ===== ======= ======= ======= ================
Level      Corner Direction Ports Least   Median  Most    Port of least
========== ====== ========= ===== ======= ======= ======= ================
bb_channel slow   input     118   -0.090  -0.004  +0.008  rst_n
bb_channel slow   output    145   -0.036  +0.004  +0.035  adj_slot[2]
bb_channel fast   input     118   -0.018  +0.003  +0.022  frame_number[11]
bb_channel fast   output    145   -0.007  +0.011  +0.034  cfg_rdata[10]
bb_top     slow   input     127   -0.182  -0.032  +0.039  scan_in[11]
bb_top     slow   output    91    -0.111  -0.028  +0.014  scan_out[7]
bb_top     fast   input     127   -0.046  -0.007  +0.010  scan_in[18]
bb_top     fast   output    91    -0.057  -0.007  +0.002  scan_out[15]
========== ====== ========= ===== ======= ======= ======= ================

9 Not checked
=============

- The typical Liberty views, which no comparison reads.
- The LEF's pins and obstructions, beyond the outline and the wrapper
  session that reads them.
- The shift mode of the timing views, whose port budgets are 20 ns.
- Crosstalk, since couplings are read as grounded capacitance.
- The cause of the views' constant offsets at the ports (section 3.2),
  which section 8.1 traces to the wrapper and the parasitics for the top.
- Setup at the fast corner and hold at the slow corner of the netlist
  sessions against filled timing (section 8.8).
- The front-end and TopMetal2 fill that only the GDS holds, which no
  extraction here sees.
- The resets' recovery and removal arcs against the netlist under a
  common constraint (section 8.5).
