.. ===========================================================================
.. power.rst : power of the final block at the workload activity
.. ===========================================================================

===============================================
power: the final block at the workload activity
===============================================

1 Result
========

The final block of runs ch-13 and top-10 draws an estimated 56.57 mW at the
typical corner (1.20 V, 25 C) at the activity of the top bench's workload
run, about 47.1 mA from VDD. ``make power`` made the figure in about
9 minutes from a clean ``build/power``, and ``make power-selftest`` refused
both bad cases in 10 seconds. The session ended as follows::

    Total                4.5547e-02 1.0989e-02 3.0492e-05 5.6567e-02 100.0%
                              80.5%      19.4%       0.1%
    power: 56.574 mW in all

The group total of the timer and the sum over the instances differ by
7 uW. The table below splits the total by level.

=========================== ============ ============ ============
Level                       Cells (mW)   SRAMs (mW)   Total (mW)
=========================== ============ ============ ============
bb_top, own logic           17.68        4.55         22.23
u_ch0                       7.34         1.26         8.60
u_ch1                       7.32         1.26         8.59
u_ch2                       7.32         1.26         8.58
u_ch3                       7.32         1.26         8.58
Block                       46.98        9.60         56.57
=========================== ============ ============ ============

2 Method
========

The top bench's workload run (``+test=workload``) is simulated on the RTL
with the kit's cell and SRAM models, and every signal, memory arrays
included, is written to a VCD. The run passed with ``FIGURE update_cycles
2044`` and lasted 945,184.415 ns, or 125,706 clk cycles.

``scripts/power/activity.py`` reads the final netlists of both levels and
finds, for every flip-flop, clock gate and input port, its RTL signal in
the VCD. A flip-flop is found by its instance name less the cell suffix
that synthesis adds (``u_adc.core_up$_DFFE_PP0P_`` is ``u_adc.core_up``),
a clock gate by its GCLK output, and a channel's register under its
instance (``u_ch0/u_ctrl.rec_data[28]$_DFF_PN0_`` is
``bb_top_tb.dut.u_ch0.u_ctrl.rec_data[28]``). It counts the toggles and the
time at 1 of each bit over the whole run and writes one
``set_power_activity`` command per pin, with the activity a clk cycle and
the duty. The step fails when fewer than 95% of the registers and clock
gates of any level, or fewer than all input bits, are found. All 21,303
were found::

    inputs: 133 of 133 input port bits matched ok
    top: 4726 of 4726 registers and clock gates matched (100.00%, least 95%) ok
    u_ch0: 4111 of 4111 registers and clock gates matched (100.00%, least 95%) ok
    mean toggle rate of matched registers: 0.0053 a clk cycle

The final DEF of each level is extracted by OpenRCX with the kit's nominal
rules, as sign-off extracts its typical corner. ``scripts/power/power.tcl``
then runs in OpenSTA (``sta``), which keeps the hierarchy: it reads the
typical Liberty of the cells and SRAMs, the channel's final netlist for
each of u_ch0 to u_ch3, the function-mode constraints with propagated
clocks, the top's parasitics and the channel's parasitics under each
instance path. The timer carries the annotated rates through the logic
between registers, and through each clock gate into the tree behind it. A
register of the ADC FIFO behind its clock gate came to 0.40 uW, against
5.79 uW for an ungated register on clk, or about 1.8 uW at the rate of
adc_clk, so the gating is counted.

3 Against other figures
=======================

The table below sets the figure beside the other power figures of the same
layouts.

====================================== ============ =====================================
Source                                 Total (mW)   Activity
====================================== ============ =====================================
This run                               56.57        workload run of the top bench,
                                                    registers and inputs annotated
Same session, inputs only              197.97       0.2 on every input, nothing else
                                                    annotated
Sign-off power check, bb_top           62.06        workload run of the top bench for the
                                                    top, 11.03 mW for each channel from
                                                    the channel bench's run
Grid check (phys-checks)               238.3        0.2 on every input, each channel
                                                    (47.1) and the top's own cells
                                                    (49.9) apart
====================================== ============ =====================================

With only the inputs annotated, the timer's propagation gives every
register the activity of its inputs' cones, which puts the power 3.5 times
above the measured rates. Sign-off's figure for the top's own cells
without macros, 16.0 mW, lies 10% below this run's 17.68 mW. Its
channels count 11.03 mW each from the channel bench, where this run gives
8.58 to 8.60 mW from the top bench.

4 Self-test
===========

``make power-selftest`` runs the activity step on the two VCDs of
``tests/cases/power`` against the final netlists and passes only when each
is refused for its planted fault::

    power-selftest: wrong_scope.vcd refused (FAIL power-activity: the VCD has no scope bb_top_tb.dut)
    power-selftest: few_registers.vcd refused (FAIL power-activity: too few registers of the netlists are found in the VCD)

5 Final layouts
===============

``make power`` ran again on the final netlists and parasitics of runs
ch-15 and top-12, in the clean-checkout run. Every register and clock gate
of both levels matched its RTL signal, and the block comes to 55.67 mW at
the typical corner, as listed below.

=========================== ============ ============ ============
Level                       Cells (mW)   SRAMs (mW)   Total (mW)
=========================== ============ ============ ============
bb_top, own logic           17.74        4.54         22.28
Each channel (u_ch0 to 3)   7.07 to 7.09 1.26         8.34 to 8.36
Block                       46.07        9.59         55.67
=========================== ============ ============ ============

5.1 Release 1.2
---------------

On the final layouts of runs ch-17 and top-15 (release 1.2) every register
and clock gate of both levels matched its RTL signal again, and the block
comes to 54.57 mW at the typical corner, as listed below.

=========================== ============ ============ ============
Level                       Cells (mW)   SRAMs (mW)   Total (mW)
=========================== ============ ============ ============
bb_top, own logic           16.83        4.54         21.37
Each channel (u_ch0 to 3)   7.03 to 7.05 1.26         8.29 to 8.31
Block                       44.98        9.59         54.57
=========================== ============ ============ ============

5.2 Release 1.3
---------------

On the final layouts of runs ch-18 and top-16 (release 1.3) the block comes
to 55.46 mW at the typical corner, as listed below, with every register and
clock gate of both levels matched to its RTL signal. The clock group rose
from 15.05 to 15.81 mW with the deeper clock trees.

=========================== ============ ============ ============
Level                       Cells (mW)   SRAMs (mW)   Total (mW)
=========================== ============ ============ ============
bb_top, own logic           17.42        4.54         21.96
Each channel (u_ch0 to 3)   7.10 to 7.12 1.26         8.37 to 8.39
Block                       45.87        9.59         55.46
=========================== ============ ============ ============

6 Not checked
=============

The figure is an estimate. The activity between registers is propagated by
the timer rather than simulated on the netlist, so glitches and the
correlation of signals are not counted, and the RTL run has no delays. The
register u_code_gen.g1 is stored inverted in the netlist, so its duty is
read the wrong way round (its toggle rate is right). The antenna diodes
are in the DEF but not in the netlists, so the parasitics of their pins are
left out, which the session reports as 7,039 warnings. Only the typical
corner was run. No bad case covers the power session itself, which fails
when it cannot read an input or computes no power.
