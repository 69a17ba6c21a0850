.. ===========================================================================
.. ch-05-capture.rst : SRAM capture logic beside the read-data pins
.. ===========================================================================

===========================================
ch-05: SRAM capture logic beside the pins
===========================================

1 Result
========

In ch-04 the global placer left the SRAMs' capture registers wherever their
readers pulled them, up to several hundred um from the read-data pins. The
pins' own capacitance limit is stated as 6.4e-14 pF in the macros' Liberty,
which no load meets, so the repair step gave up on these nets and left them
long::

    u_chstate.u_macro/A_DOUT[59]            0.00    0.12   -0.12 (VIOLATED)
    u_tapsum1.u_macro/A_DOUT[7]             0.00    0.10   -0.10 (VIOLATED)

The macros drive read data about 5.3 ns after the clock at the slow corner,
so every um of wire on these nets comes out of a short margin.

2 Fix
=====

After global placement, a hook (``flow/common/capture_place.tcl``) moves the
gate on each read-data pin, and the register behind it, to the first rows
outside the halo in front of that pin. Detailed placement then legalizes
them there. For the two tap-sum macros this fills the dump band between
their facing pin edges, as the floorplan intends.

3 Before and after
==================

The table below compares ch-04 and ch-05 on the same netlist.

============================= ========= =========
Figure                        ch-04     ch-05
============================= ========= =========
Largest read-data load (pF)   0.12      0.01
WNS, slow (ns)                -0.096    +0.668
TNS, slow (ns)                -0.382    0.000
Worst path                    rst_n     u_tapsum1.u_macro to u_tapsum1.dout[20]
Design area (um2)             635,891   636,193
============================= ========= =========

4 Not checked
=============

The read-data pins still break their stated 6.4e-14 pF limit by any load at
all. Sign-off holds them to the constraints' limit only once they are
listed as macro pins with a set_max_capacitance in the constraints, which
is not done yet. The reset tree moved from -0.096 to +1.07 ns without a
change of its own, so its quality is left to the repair after the clock
tree.
