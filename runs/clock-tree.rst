.. ===========================================================================
.. clock-tree.rst : distance between clock-tree buffers
.. ===========================================================================

=================================================
clock tree: distance between buffers, release 1.3
=================================================

1 Result
========

Both levels build their clock trees with tree buffers at most 400 um apart
(CTS_BUF_DISTANCE, design specification, section 10.8). On the release 1.3
layouts (runs ch-18 and top-16) every clock net of both levels stays within
the 0.230 ns clock transition limit at the slow corner (``make slews``). The
release 1.2 channel had one trunk over it.

2 Cause
=======

The tree builder was given no distance between buffers, and the flow's
wire-length repair covers data nets only. In the release 1.2 channel the
trunk net clknet_2_0__f_clk (sg13g2_buf_16, fanout 6) ran 2,715 um of wire
and reached 0.322 ns. Its placement estimate had read 0.198 ns, because the
routed wire was 2.3 times the net's half perimeter (1,174 um).

The distance follows from the buffers' transition tables and the fitted
clock layer values, as section 10.8 derives. A buf_16 that drives eight
buf_16 inputs keeps its far end within 0.207 ns, 90% of the limit, up to
830 um of wire. A node of the tree drives two branches, so the distance is
half of that.

3 Trials
========

The channel was built at two distances. The table below gives the tree
stage's estimates (maximum network latency at the slow corner, placement
parasitics) and the routed layout's worst clock transition.

=============== ============ ============== ====================== =================
Distance        Tree cells   Latency, tree  Worst routed clock net Setup, routed
=============== ============ ============== ====================== =================
none (rel. 1.2) 819          1.62 ns        0.322 ns               +1.020 ns
200 um          986          2.22 ns        0.239 ns               +1.080 ns
400 um          867          1.86 ns        0.192 ns               +0.631 ns
=============== ============ ============== ====================== =================

At 200 um the channel's trunk was cut, but a gated subtree's root
(clknet_0__00185_, sg13g2_inv_2, 473 um) still reached 0.239 ns, because
that net is no branch of the tree, and the insertion delay grew by 0.6 ns,
which the top's tree must then match at every register of the column. At
400 um no clock net failed, for 0.24 ns of insertion delay. The routed
setup figures are the router's own, before fill. Both trials include the
move of u_tapsum0 off the core's west edge (run record top-11, section 9).

4 Before and after
==================

The table below gives each level's clock figures on the signed-off layouts
of release 1.2 (runs ch-17 and top-15) and release 1.3 (runs ch-18 and
top-16). Insertion delay, skew and clock transition are sign-off's (slow
corner for the delay, its own corner for the transition), the worst clock
net is from ``make slews``, and the cells are from ``make cells``.

======================== ============ ============ ============ ============
Figure                   ch-17        ch-18        top-15       top-16
======================== ============ ============ ============ ============
Worst clock net, slow    0.322 ns     0.192 ns     0.211 ns     0.197 ns
Insertion delay, slow    1.477 ns     1.685 ns     2.115 ns     2.732 ns
Clock skew               0.220 ns     0.090 ns     0.161 ns     0.115 ns
Clock transition         96.8 ps      107.7 ps     99.4 ps      108.5 ps
Tree cells               819          867          954          1,047
Hold cells               497          496          939          1,246
======================== ============ ============ ============ ============

Every clock net of both levels is now within the limit. The trees are
deeper: the channel's insertion delay rose by 0.21 ns and the top's by
0.62 ns. The top's tree balances its registers against the channels'
insertion delay: with the 200 um trial channel the top's tree-stage
estimate read 3.5 to 4.0 ns of insertion delay whether the top's own
distance was unset, 200 or 400 um. Skew fell
at both levels (0.220 to 0.090 ns and 0.161 to 0.115 ns). The top places
307 more hold cells, which was not traced to one cause, and both levels
pass sign-off's hold checks (+0.092 and +0.081 ns at the fast corner).

5 Not checked
=============

The distance bounds tree branches only. A net outside the tree's branches,
such as the root of a gated subtree, is held to the limit by the routed
check alone. The trials were judged on the channel; the top was built at
400 um only.
