.. ===========================================================================
.. spec.rst : design specification of the aback-BB baseband
.. ===========================================================================

=========================================
aback-BB baseband: design specification
=========================================

1 Design
========

aback-BB is the digital baseband of a pseudolite carrier-phase positioning
receiver with four antennas. Site transmitters pulse in turn inside a 1 ms
frame, each with a 10.23 Mcps code, and up to 12 of them are tracked. Each
antenna has a channel that correlates its own samples against the transmitter
of the current slot and carries that transmitter's carrier phase across the
gap to its next pulse. A shared top brings the four ADC buses into the core
clock, schedules the slots, merges the channels' records onto one 32-bit
stream and runs a float-ambiguity Kalman filter on the carrier phases. A host
configures the block over AXI4-Lite. The kit is IHP SG13G2.

What is seen at the ports and in the registers is given in the interface
specification, which this document cites by section.

1.1 Levels
----------

The design has two levels, which are listed below.

=========== ================================================== ================
Level       Contents                                           Placed as
=========== ================================================== ================
bb_channel  one antenna channel with its three SRAMs           u_ch0 to u_ch3
bb_top      ADC capture, slot scheduler, AXI4-Lite slave,      top level
            register file, record merge, Kalman engine, its
            five SRAMs and the four channels
=========== ================================================== ================

Antenna n is served by u_ch<n>. The channel is hardened once and placed four
times in four orientations (section 10.3).

1.2 Data flow
-------------

The four ADC buses enter one asynchronous FIFO, so the four antennas stay
aligned sample for sample. The slot scheduler gives each sample set its index
in the frame and the flags of the current slot's windows, and presents it to
all four channels in the same cycle.

In each channel the blanker zeroes the samples of the blanking window, the
carrier NCO mixes each sample to baseband, and TAPS complex accumulators
correlate it against the code delay line. At the window's last sample the
dump adds the tap sums into the transmitter's sums in the tap-sum SRAMs, and
the loop runs once on the early, prompt and late taps. The loop writes the
transmitter's NCO and code state back, sends a measurement record towards the
stream and the carrier phase towards the filter, and may request a frame
adjustment. At the end of an integration period the channel also sends the
transmitter's tap-sum profile.

The record merge passes the channels' records and the filter's state records
to m_axis. The Kalman engine takes the carrier phases of all four channels,
one measurement update at a time, and makes one time update a frame. The host
reaches the register file, the slot table, the channels' configuration and
the Kalman memories through the AXI4-Lite slave.

1.3 Channel units
-----------------

The channel's units are listed below in data-flow order.

====================== ============== ==================================================
Instance               Module         Function
====================== ============== ==================================================
u_blanker              ch_blanker     zeroes samples in the blanking window, counts them
u_carrier              ch_carrier_nco 32-bit carrier NCO, sine and cosine table, mixer
u_code_nco             ch_code_nco    48-bit code NCO at four samples a chip
u_code_gen             ch_code_gen    transmitter code, code delay line of TAPS samples
u_corr                 ch_correlator  TAPS complex tap accumulators
u_dump                 ch_dump        adds each window's sums into the tap-sum SRAMs
u_loop                 ch_loop        one time-shared tracking loop for all transmitters
u_ctrl                 ch_ctrl        window sequencing, state load and write-back,
                                      records, configuration registers
u_tapsum0, u_tapsum1   sram_256x48    per-transmitter tap sums
u_chstate              sram_64x64     NCO, code and loop state of each transmitter
====================== ============== ==================================================

The mixed sample and the code delay line fan out to every tap. Both are
distributed as a spine with one register stage per tap group, so no stage
drives more than one group.

1.4 Top units
-------------

The top's units are listed below.

============================== ============== ==========================================
Instance                       Module         Function
============================== ============== ==========================================
u_adc                          adc_capture    asynchronous FIFO from adc_clk to clk
u_sched                        slot_sched     sample counter, frame and slot timing,
                                              slot table, frame adjustment
u_regs                         axi_regs       AXI4-Lite slave, register file, bridge to
                                              the channels and the Kalman memories
u_merge                        rec_merge      record merge onto m_axis, measurement
                                              registers for the filter
u_kf                           kf_seq         fixed sequencer of the Kalman updates
u_kf.u_fma                     kf_fma         FP32 fused multiply-add, four stages
u_cov0 to u_cov3               sram_256x64    covariance banks
u_kfstate                      sram_256x64    state, gain, geometry, noise, references
u_rst_core, u_rst_axi,         lib_reset_sync reset synchronizers of clk, axi_clk and
u_rst_adc                                     adc_clk
============================== ============== ==========================================

1.5 Wrappers
------------

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers below, so that a change of kit touches these modules alone.

================ =========================================== ===========================
Module           Contents                                    Used for
================ =========================================== ===========================
sram_256x48,     one RM_IHPSG13_1P macro (u_macro) with its  every SRAM
sram_64x64,      BIST inputs tied off and A_DLY = 1, and the
sram_256x64      register that captures its output
lib_clock_gate   one sg13g2_slgcp_1 (u_cell), test enable    wide register banks loaded
                 on scan_en                                  under an enable
lib_sync2        two flip-flops                              single-bit signals between
                                                             asynchronous domains
lib_reset_sync   two flip-flops, asynchronous assertion,     each domain's reset
                 synchronous release, bypass when
                 scan_mode = 1
================ =========================================== ===========================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The three clocks are derived from the 10.23 MHz chip rate as the table below
shows.

========= ============ =========== ================ ================================
Clock     Frequency    SDC period  Ratio            Source
========= ============ =========== ================ ================================
clk       132.99 MHz   7.519 ns    13 x 10.23 MHz   chip clock generator
axi_clk   66.495 MHz   15.038 ns   clk / 2          chip clock generator, divided
                                                    from clk, rising edges aligned
adc_clk   40.92 MHz    24.437 ns   4 x 10.23 MHz    ADC front end, asynchronous
========= ============ =========== ================ ================================

The core clock makes 13 / 4 = 3.25 cycles per sample, so a new sample set
reaches the channels every 3 or 4 cycles. A frame of 40,920 samples lasts
132,990 core cycles. The adc_clk period is constrained as 24.437 ns, just
below 1 / 40.92 MHz = 24.438 ns, so the constraint is never looser than the
clock.

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is
also closed at the fast corner. Every clock carries 225 ps of setup
uncertainty and 50 ps of hold uncertainty. The port budgets are given in the
integration notes, section 4.

2.2 Core and AXI clocks
-----------------------

Because axi_clk is divided from clk and its rising edges coincide with every
second rising edge of clk, the two are timed as related clocks. A path between
them is a single-cycle path of one clk period (7.519 ns) in either direction,
and no synchronizer is used for data. No signal crosses as a one-cycle pulse.
Every crossing is a level that holds until the other side has answered, so it
is taken correctly whichever clk edge samples it first.

A host access crosses by a toggle handshake between the registers below.

=========== ========= =======================================================
Register    Domain    Function
=========== ========= =======================================================
a_req       axi_clk   request toggle, inverted once for each transfer that
                      the slave hands to the core
a_write,    axi_clk   request fields, loaded when the slave accepts AR, AW or
a_addr,               W, and held until the response
a_wdata,
a_strb_ok
c_done      clk       completion toggle, set equal to a_req when the core has
                      answered
c_error,    clk       response fields, loaded before c_done changes and held
c_rdata               until the next request
=========== ========= =======================================================

An access proceeds in three steps:

1. The slave accepts AR, or AW and W, loads the request fields and inverts
   a_req. It accepts nothing more until the transfer has responded.
2. The core sees a_req differ from c_done, copies the request fields,
   executes the request once, loads c_error and c_rdata, and then sets c_done
   equal to a_req.
3. The slave sees c_done equal to a_req, takes c_error and c_rdata one cycle
   later and raises BVALID or RVALID.

A request is pending exactly while the two toggles differ, so each request is
executed once, whichever clk phase it starts on (review R10).

2.3 ADC clock
-------------

The ADC capture unit is one asynchronous FIFO of 8 words of 32 bits. A word
holds one sample set, the 4-bit I and Q of all four antennas, so the antennas
never slip against each other. The write pointer is a 3-bit Gray count that
reaches the read side through two-stage synchronizers, and the read side
reads one word a cycle while the two pointers differ.

A word becomes visible to the read side two or three clk edges (at most
22.6 ns) after it is written, which is less than one adc_clk period. The FIFO
therefore holds one or two words in operation. The write side has no full
check and never sees the read pointer, because the read side empties the FIFO
faster than it fills.

Paths from adc_clk registers into the clk domain, and back, are held to a
data-path delay of one clk period (7.519 ns). This exception bounds the skew
between the Gray bits and the age of a FIFO word when it is read. The reset
pins are not timed into their synchronizers, and every synchronized reset is
timed (recovery and removal) in its own domain.

2.4 Resets
----------

Each domain has its own active-low reset pin and synchronizer, as listed
below.

=========== ========= ===============
Pin         Domain    Synchronizer
=========== ========= ===============
rst_n       clk       u_rst_core
axi_rst_n   axi_clk   u_rst_axi
adc_rst_n   adc_clk   u_rst_adc
=========== ========= ===============

A synchronizer asserts its output as soon as the pin falls and releases it on
the second rising edge of its clock after the pin rises. Every register of a
domain, the channels' included, is reset by that domain's synchronized reset.
The effect of each reset alone, as seen at the ports, is given in the
interface specification, section 2.1.

A reset of one domain never asynchronously clears a register that a running
domain samples. A register that the other domain samples as data (the FIFO
words and write pointer, the AXI request fields and a_req, the response
fields and c_done) has no asynchronous reset. It is cleared synchronously in
its own domain after the other side has stopped looking at it. Each side
tells the other that it runs by a single-bit flag, which a reset clears
asynchronously and which the other side reads through a two-stage
synchronizer, because a synchronizer is made for an input that changes at
any time. The flags are listed below.

========== ========= ============================================================
Flag       Domain    Meaning
========== ========= ============================================================
wr_run     adc_clk   the FIFO's write side writes
core_up    clk       the FIFO's read side is out of reset and has seen wr_run low
rd_run     clk       the FIFO's read side reads (STATUS.ADC_RUN)
a_run      axi_clk   the AXI slave is out of reset and has cleared its request
core_ready clk       the core is out of reset, has no request left from before an AXI reset, and may take requests
========== ========= ============================================================

2.4.1 ADC FIFO
~~~~~~~~~~~~~~

The FIFO restarts empty after either reset, by the following rules:

* wr_run is cleared asynchronously by the ADC reset, and synchronously when
  core_up is seen low. It is set again when core_up is seen high and wr_run
  has been low for three adc_clk edges.
* The write pointer is cleared on the third adc_clk edge after wr_run has
  fallen, at least two adc_clk periods (48.9 ns) later. The read side has
  stopped reading by then, because it does so within three clk edges
  (22.6 ns) of wr_run falling.
* The write side writes a sample set at each adc_clk edge while wr_run is 1,
  and drops it otherwise.
* core_up is cleared asynchronously by the core reset. After the reset it is
  set only once wr_run has been seen low, three cycles after the release, so
  that the synchronizer's own reset value is not taken for a stopped write
  side.
* rd_run is cleared when wr_run is seen low. It is set when core_up is 1 and
  wr_run is seen to rise. The read pointer stays in the core domain and is
  cleared while rd_run is 0.

After an ADC reset alone, wr_run falls at once, the read side clears rd_run,
and the write pointer is cleared after the release. wr_run rises again, the
read side sees it rise and sets rd_run, and reading resumes from an empty
FIFO. Every rise of rd_run except the first after a core reset clears
STATUS.ALIGNED and increments ADC_RESTARTS.

After a core reset alone, core_up falls at once. The write side sees it,
clears wr_run and then its pointer. When the core reset has been released,
core_up waits until wr_run is seen low, so even a short core reset restarts
the write side, and the FIFO starts again as above.

2.4.2 AXI bridge
~~~~~~~~~~~~~~~~

The toggle handshake of section 2.2 behaves as follows under reset:

* AXI reset alone. The slave's own state is cleared at once, and a transfer
  in progress is dropped without a response. a_run falls with it, but a_req
  and the request fields keep their values. The core sees a_run low through
  a two-stage synchronizer and detaches. A request that it has already begun
  is completed, except that a Kalman access that still waits while the
  engine runs an operation is withdrawn, which the engine cannot have begun.
  While detached the core keeps c_done equal to a_req, so that no request is
  taken later, and holds core_ready low until the old request has ended. The slave clears a_req and the request fields on
  the second axi_clk edge after its reset ends, when the core has stopped
  looking, and sets a_run on the third. The core attaches again when it sees
  a_run high and has no request in progress. So an interrupted request is
  executed whole or not at all.
* Core reset alone. The core's logic is cleared at once, and so is
  core_ready. c_done and the response fields hold their values during the
  reset. The slave sees core_ready low through a two-stage synchronizer. It
  then holds AWREADY, WREADY and ARREADY low and ends an outstanding transfer
  itself with SLVERR and read data 0. A transfer accepted after the core
  reset began, but before the slave saw it, ends the same way, and so does a
  write whose data was accepted before the slave saw the reset, even when its
  address is accepted after the release. After the
  release the core stays detached until it sees a_run, keeps c_done equal to
  a_req meanwhile, and sets core_ready four cycles after the release. The
  slave accepts transfers again once it sees core_ready high, within the
  8 axi_clk cycles that the interface specification allows.

2.5 Modes
---------

Two modes are timed, as the table below shows.

====== ========== ======== ============================================= ==================
Mode   scan_mode  scan_en  Clocks                                        Reset pins
====== ========== ======== ============================================= ==================
func   0          0        clk 132.99 MHz, axi_clk 66.495 MHz,           driven by the
                           adc_clk 40.92 MHz                             system
shift  1          1        every clock port at 20 MHz (50 ns)            held inactive
====== ========== ======== ============================================= ==================

In shift mode each reset synchronizer passes its pin around its two stages,
and the tester holds the pin inactive, so shifting never clears a chain
(review R4). No chain ends on a synchronizer's first stage, so that no chain
output follows a flip-flop that samples an asynchronous input. Clock gates
take scan_en as their test enable, so every gated clock runs during shift.

3 Frame and slot timing
=======================

A frame holds 40,920 + a samples, where a (-1, 0 or +1) is the adjustment
applied to that frame. Slots 0 to 10 hold 3,410 samples each and slot 11
holds 3,410 + a. The slot scheduler counts samples with an index i from 0 at
the frame's first sample. Sample i lies in slot s = min(floor(i / 3410), 11)
at offset o = i - 3410 s.

For an enabled slot of the active table, with window start c, window length
l, blank start b and blank length m, a sample is:

* in the correlation window when c <= o < c + l,
* blanked when b <= o < b + m,
* first when o = c, and last when o = c + l - 1.

The active table, the adjustment a and the frame-valid flag are taken at the
frame's first sample. When CTRL.ADJ_HOST = 1 the host alone steers the
frame: the adjustment is the FRAME_ADJ value written during the previous
frame, else 0. When ADJ_HOST = 0 it is the last request made during the
previous frame by the loop of channel CTRL.ADJ_CH for slot CTRL.ADJ_SLOT,
else 0. Each request or write replaces the previous one. A request is made
when the channel sends it (adj_valid, with the state write-back), and ADJ_CH
and ADJ_SLOT are compared then. Every channel
receives the applied value as frame_adj with each window's first sample and
uses it in its loop, so all channels follow one frame.

While CTRL.RUN is 0 no sample reaches the channels and the index is held at
zero. Setting RUN starts frame 0 at the next sample with i = 0. FRAME_PHASE
sets i for the next sample, and the next frame boundary comes at the next
sample with i = 0, a written 0 included.

4 Top data flow
===============

4.1 ADC capture
---------------

The FIFO of section 2.3 hands at most one sample set a cycle to the slot
scheduler. The antenna buses arrive in the front end's pin order (section
10.5), not in channel order, and the wiring into the FIFO sends the bits of
antenna n to u_ch<n>.

4.2 Slot scheduler
------------------

The slot scheduler counts samples while CTRL.RUN is 1 and derives the frame,
slot and window flags of section 3 for every sample set. One register stage
drives the smp, win and frame inputs of all four channels, so every channel
sees a sample in the same cycle. The scheduler holds the active slot table and
the host's shadow copy, and makes the shadow copy active at the frame
boundary.

The frame adjustment has one owner, chosen in CTRL as section 3 states. The
host owns it through FRAME_ADJ when ADJ_HOST is 1, and otherwise the loop of
channel ADJ_CH for slot ADJ_SLOT owns it. Requests from other channels and
slots are ignored. The scheduler applies the owner's last request at the next
frame boundary and sends the applied value to every channel as frame_adj with
each window's first sample. Every loop uses that value for the frame length
and the code phase step (section 5.3), so the scheduler and the four channels
always agree on the length of each frame. An applied +1 lengthens slot 11 by
one sample, so every window of the next frame starts one sample (a quarter
chip) later against the transmitters.

4.3 AXI slave and register file
-------------------------------

The slave takes one transfer at a time and hands it to the core by the
handshake of section 2.2. In the core the register file serves the global
registers and the slot table. An access to a channel window is passed to that
channel's configuration port, which answers a read three cycles later. An
access to a Kalman window is passed to the engine as a held request, which the
engine serves between operations. The AXI transfer stays open until then,
for at most one operation. A measurement update takes at most 2,100 cycles
(15.8 us, section 9).

4.4 Record merge
----------------

The merge takes records from five sources, the four channels and the filter.
It grants m_axis round-robin at record boundaries, passes each record whole
with tlast on its last word, and never drops a record itself. While m_axis
stalls, it takes no words, and the sources hold theirs. The sources follow
the rules of the interface specification, sections 5.3 and 5.5:

* A channel holds one measurement record. A record that its loop hands over
  while the previous one has not left (its last word has not been
  presented) is dropped whole and counted.
* A measurement record that arrives while a profile of its transmitter
  waits is held until no profile of that transmitter waits, so a window's
  profile leaves before its measurement record. A profile waits from the
  end of the dump that completes it until its header is taken, and a cut
  profile from the start of the dump that cuts it until its abort word is
  taken. Once a header is taken, the port stays with that profile until
  its last word.
* A profile is read from the tap-sum SRAMs while it is sent. If the
  transmitter's next window ends before the profile has left, its sums are
  about to be reused, so the profile is ended with an abort word and counted.

The stream is lightly loaded, as the table below shows for an integration
period of one frame, the heaviest case.

============================== ========== ========== ==========
Words a frame                  TAPS = 16  TAPS = 24  TAPS = 32
============================== ========== ========== ==========
Measurement records, 48 x 8    384        384        384
Profiles, 48 x (1 + 2 TAPS)    1,584      2,352      3,120
Filter state record            10         10         10
Total                          1,978      2,746      3,514
Share of 132,990 cycles        1.5%       2.1%       2.6%
============================== ========== ========== ==========

Records are therefore lost only when the sink holds m_axis_tready low.

4.5 Measurement path to the filter
----------------------------------

The carrier phase reaches the filter on its own path, which never waits for
the stream. A channel sends meas_valid with meas_tx, meas_phase and meas_ok
as soon as its loop has the phase, before its state write-back (section 5.5).
The time of each meas_valid depends on its loop and is not specified, so the
order in which measurements of windows that end together reach the engine is
not specified either. The merge holds one measurement per channel, and the
engine takes them round-robin (section 7.1). A stalled stream therefore costs
records but never filter updates.

The windows of one frame start up to about 0.92 ms apart (slot 11 starts
37,510 samples after slot 0). Phases taken at each window's own start would
differ by the carrier's advance in that time, which the filter would read as
range. Each loop therefore refers the phase that it sends to the frame epoch,
the frame's first sample (index 0), by removing f s0 (section 5.3). The 48
measurements of a frame then refer to one instant, and the measurement record
carries the same phase.

5 Channel algorithm
===================

All arithmetic is two's complement and wraps at the stated width. A right
shift of a signed value (written >>>) is arithmetic. sext64 extends a value's
sign to 64 bits.

5.1 Sample path
---------------

A channel handles each sample whose smp_corr is 1. At the window's first
sample it has already loaded the transmitter's state (section 5.5); the
channel may delay its sample path internally to do so.

Mixer. The carrier NCO holds a 32-bit phase phi and a 32-bit signed frequency
f. For each sample of the window, in order, with q = phi[31:28]:

* C = round(7 cos(2 pi (q + 0.5) / 16)) and S = round(7 sin(2 pi (q + 0.5) /
  16)), from the table below,
* I' = I C + Q S and Q' = Q C - I S, 8-bit signed,
* then phi = phi + f.

The mixer table, for q = 0 to 15, is:

==== =============================================================
C    7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7
S    1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1
==== =============================================================

At the window's first sample phi is the state's carrier phase fraction.

Blanking. A blanked sample in the window gives I' = Q' = 0 and is counted as
blanked. The NCOs still advance.

Code NCO. The code phase p is a signed 48-bit value in units of 2^-32 chips
(16.32), and the rate r an unsigned 32-bit value in units of 2^-32 chips per
sample (0.32, nominally 2^30, a quarter chip). At the window's first sample
p is the state's code phase. For each sample, the chip index is n = p[47:32]
(signed), the sample's chip value is valid when n >= 0, and then p = p + r.
The code generator is at chip 0 when n first becomes 0 or more and steps once
each time n increases, so a step happens at most once a sample (r is below
one chip per sample).

Code generator. Two 10-stage shift registers G1 and G2 (stages 1 to 10) give
a 1023-chip code. At the window's first sample G1 is all ones and G2 stages 1
to 10 take win_code bits 0 to 9. The chip bit is G1[10] xor G2[10], and a
step shifts both by one stage with G1[1] = G1[3] xor G1[10] and G2[1] = G2[2]
xor G2[3] xor G2[6] xor G2[8] xor G2[9] xor G2[10]. Chip bit 0 stands for
+1 and 1 for -1.

Delay line. Stage 0 takes the sample's chip value (or invalid), and stage k
takes stage k-1's value of the previous sample of the window, so tap k sees
the replica delayed by k samples. At the window's first sample stage 0 holds
that sample's chip value and the other stages are invalid.

Correlator. Tap k (0 to TAPS-1) holds 20-bit signed sums A_I[k] and A_Q[k],
cleared at the window's first sample. For each sample whose stage k is valid,
A_I[k] += v I' and A_Q[k] += v Q', with v = +1 or -1 the stage's chip value.
The prompt tap is TAPS/2, early is TAPS/2 - 2 and late is TAPS/2 + 2.

5.2 Dump
--------

At the window's last sample the sums are final. For each tap, the tap-sum
word of the transmitter (interface section 6.4) becomes the 24-bit sums of
A_I and A_Q sign-extended, when the transmitter's integration count is 0, and
the old word's sums plus A_I and A_Q otherwise (24-bit, wrapping). The count
then increases by 1. When it reaches CTRL.INT_PERIOD + 1 it returns to 0 and
the transmitter's profile record is sent from the tap-sum words. The dump ends
before the next window's first sample.

5.3 Loop
--------

The loop runs once for each window with E = (A_I, A_Q) of the early tap, P of
the prompt tap and L of the late tap, the window's counts, the state loaded
at the window's start (phi0, Phi0 integer cycles, f, p0, r, count, lock), the
window's first sample index s0, the frame's adjustment a and the frame length
F = 40,920 + a. It may finish after the next window starts; it then holds its
inputs until it is free.

Vectoring. cordic(X, Y) returns an angle and a magnitude:

* if X < 0: x = -X, y = -Y, z = 2^31; else x = X, y = Y, z = 0 (all 32-bit
  signed, inputs sign-extended),
* for i = 0 to 15: if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z +
  T[i]; else x, y, z = x - (y >>> i), y + (x >>> i), z - T[i], with the
  right-hand side using the old x and y,
* angle = z (32-bit), magnitude = x,

where T[i] = round(atan(2^-i) 2^32 / (2 pi)), for i = 0 to 15: 536870912,
316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245,
2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861.

Discriminators:

* (e_phi, A) = cordic(P_I, P_Q),
* A_E = magnitude of cordic(E_I, E_Q), A_L = magnitude of cordic(L_I, L_Q),
* e_tau = ((A_E - A_L) * 2^15) / (A_E + A_L), computed without overflow and
  truncated toward zero, or 0 when A_E + A_L = 0 (so \|e_tau| <= 2^15),
* lock = (A >= CH_LOCKMIN).

Measurement. With Phi0 = {Phi0_int, phi0} as 64-bit 32.32 cycles:

* Phi_m = Phi0 + sext64(e_phi) - sext64(f * s0), where f * s0 is the 48-bit
  signed product of f and the unsigned 16-bit s0,
* meas_phase = Phi_m, meas_ok = lock and frame_valid.

Phi_m is the carrier phase extrapolated back to the frame epoch, the frame's
first sample, so the phases that all windows of one frame send refer to one
instant (section 4.5).

Update. When lock is 1, df = e_phi >>> K2, dphi = e_phi >>> K1, dp =
tz(e_tau 2^16, KC) and dr = tz(e_tau, KR); otherwise all four are 0. Here
tz(x, k) shifts x right by k bits and rounds toward zero, so tz(x, k) =
-((-x) >>> k) for negative x. Then:

* f' = f + df,
* r' = r + dr (32-bit),
* Phi' = Phi0 + sext64(dphi) + sext64(f' * F), with f' * F the 49-bit signed
  product of f' and the unsigned F,
* p' = p0 + dp + 40920 (r' - 2^30) + a 2^30 (48-bit), with r' - 2^30 taken as
  a signed 33-bit value.

The code rate's resolution follows from the frame. One unit of r moves the
code by 40,920 x 2^-32 = 9.5e-6 chips a frame, well below the 0.02 chips a
frame that a 2 ppm clock offset gives, and rounding toward zero keeps a small
error of either sign from walking the rate.

The state written back is phi' = Phi'[31:0], Phi'_int = Phi'[63:32], f', p',
r', the count and lock, word 3 = (sext P_I, sext P_Q) and word 4 = (A,
e_phi).

Frame adjustment request. With d = -p'[47:16] as a signed 16.16 value and
target T = CH_TARGET: +1 when d > T + 2^14, -1 when d < T - 2^14, else 0. It is sent with the window's slot.

5.4 Records
-----------

The loop's measurement record uses the header of interface section 5.1 with
the window's slot, transmitter, frame number, frame_valid and lock, then
Phi_m, p0, P_I, P_Q, the counts and f (interface section 5.2).

5.5 State load and write-back
-----------------------------

At each window's start the channel reads words 0 to 2 of the window's
transmitter, or takes a pending seed (interface section 4.3). The loop sends
meas_valid and hands its measurement record over in the same cycle, then sends
its frame adjustment request and writes the five words back. A host state
read between meas_valid and the write-back returns the words from before the
loop. A window's first sample that arrives while
a window is still open ends that window as if its last sample had come.
CH_MISSED counts window samples lost because the channel's sample buffer was
full, and window samples that arrive with EN = 1 while no window is open. A host state read is served when the port
is free.

The sample buffer must hold every sample that arrives while a window ended
by the next window's first sample drains, dumps, hands over and loads the
next state. That first sample waits at the buffer's head for TAPS + 19
cycles. Samples arrive every 3.25 cycles on average, one cycle early at
most, so at most ceil((TAPS + 21) / 3.25) arrive by its pop. The buffer
holds two entries more, as the table below gives for the accepted tap
counts. The channel bench runs at TAPS 24 and 32 too (``make taps-bench``).

====== =========== =============
TAPS   Hold cycles Depth
====== =========== =============
16     35          14
24     43          16
32     51          19
====== =========== =============

6 FP32 multiply-add
===================

kf_fma computes a x b + c in IEEE 754 binary32 with a single rounding to
nearest, ties to even, with four pipeline stages (issue at edge t, result
registered at edge t + 4).

* A subnormal operand is taken as zero of its sign.
* The exact result, rounded once, is returned. If its magnitude after
  rounding is below 2^-126 the result is zero with the exact result's sign.
* An exact zero result is +0 except when a x b and c are both zeros of
  negative sign, which gives -0.
* A magnitude after rounding of 2^128 or more gives infinity of the result's
  sign.
* Any NaN operand, infinity times zero, and infinities of opposite sign
  added give the NaN 0x7FC00000. Otherwise an infinite operand gives
  infinity of its sign.

7 Kalman engine
===============

7.1 States and measurements
---------------------------

The filter holds 56 states (interface section 6.2). A measurement of
transmitter j at antenna a has its row h non-zero in five columns c0 to c4 =
0, 1, 2, 6 and 8 + 12a + j, with values h0 to h2 from the geometry copy in use
and h3 = h4 = 1.0.

The engine samples at each operation's start: the geometry and noise copy
(KF_COMMIT), and one pending measurement from the channels, taken round-robin
from channel 0. A channel's measurement waits in one register; a newer one
from the same channel replaces it and KF_LOSTMEAS counts the loss. A
measurement with meas_ok = 0, or of a transmitter above 11, is dropped
without an update. Between operations the engine serves a waiting host
access first, then a pending measurement, then a pending time update.
Clearing CTRL.KF_EN cancels a pending time update. While KF_EN is 0 the engine
takes each measurement in its round-robin turn and drops it, without an update
or a KF_LOSTMEAS count.

7.2 Measurement conversion
--------------------------

With the reference ref of (a, j), d = meas_phase - {ref, 32'b0} as a
signed 64-bit 32.32 value, and D = d[63:32] as a signed integer. When ref has
not been set since the last core reset, and the host has not written it
since then, ref = meas_phase[63:32]
first, so D = 0. When D >= 2^15 or D < -2^15 the engine rebases: ref = ref +
D, x_c4 = fma(-D', 1.0, x_c4) with D' = D rounded to FP32, nearest even
(exact for magnitudes below 2^24), and d = {32'b0,
d[31:0]}. z is d rounded to FP32, nearest even.

7.3 Measurement update
----------------------

fma(a, b, c) is section 6's operation. Every step below uses values as they
are at the step's start unless it says otherwise.

1. u_i = fma(P[i,c4], h4, fma(P[i,c3], h3, fma(P[i,c2], h2, fma(P[i,c1], h1,
   fma(P[i,c0], h0, +0))))) for i = 0 to 55, with P[i,k] = P[k,i].
2. S = fma(h4, u_c4, fma(h3, u_c3, fma(h2, u_c2, fma(h1, u_c1, fma(h0, u_c0,
   R))))). y = fma(-h4, x_c4, fma(-h3, x_c3, fma(-h2, x_c2, fma(-h1, x_c1,
   fma(-h0, x_c0, z))))).
3. If S < R (or S is NaN), S = R and the update is flagged as clamped.
4. Reciprocal: with S's biased exponent e and mantissa field m, the seed r0
   has sign 0, exponent 253 - e and mantissa M0[m[22:17]], where M0[j] =
   (floor(2^31 / (129 + 2 j)) - 2^23) masked to bits [22:15]. Then twice: t =
   fma(-S, r, 2.0), r = fma(r, t, +0). v = r.
5. g = fma(y, v, +0). For i = 0 to 55: K_i = fma(u_i, v, +0) and x_i =
   fma(u_i, g, x_i).
6. For every element of the upper triangle in row-major order: P[i,k] =
   fma(-K_i, u_k, P[i,k]).
7. For each diagonal element written in step 6, if P[i,i] < p_floor (or
   NaN), P[i,i] = p_floor and the update is flagged.

u and K are written to the state memory. The update's cycle count runs from
its first FMA issue to its last covariance write, and must not exceed 2,100.

7.4 Time update
---------------

Once a frame, at the first frame start after the previous operation ends,
with dt and q from the noise copy in use and s(0..2) = 3..5, s(6) = 7, R =
{0, 1, 2, 6}:

1. dt2 = fma(dt, dt, +0).
2. For i in R in increasing order: x_i = fma(dt, x_s(i), x_i).
3. For each (i, k) with i <= k, i and k both in R, in row-major order:
   t = fma(dt, P[i,s(k)], P[i,k]), t = fma(dt, P[s(i),k], t), P[i,k] =
   fma(dt2, P[s(i),s(k)], t), reading P as it was before step 3.
4. For each stored element (i, k), i <= k, with exactly one of i and k in
   R, in row-major order, with r the index in R and o the other: P[i,k] =
   fma(dt, P[s(r),o], P[i,k]). The operand P[s(r),o] is never changed by the
   time update.
5. Diagonal process noise: P[3,3], P[4,4], P[5,5] += q_vel, P[6,6] +=
   q_bias, P[7,7] += q_drift, and P[k,k] += q_amb for k = 8 to 55, each as
   fma(q, 1.0, P[k,k]).
6. The filter state record is sent (interface section 5.4).

7.5 Covariance read-modify-write
--------------------------------

A covariance word read at edge t has its data captured at t + 1, its two
values issued to the FMA at t + 1 and t + 2, and is written at t + 7. In step
6 the words are taken in increasing order, so they rotate over the four
banks; reads fall on even cycles and writes on odd ones, so a bank is never
read and written in one cycle. An assertion in the RTL checks that no word is
written later than 8 cycles after its read. Host accesses wait until the
engine is idle between operations.

8 Memories and their timing
===========================

8.1 Macros
----------

The block holds 17 single-port SRAM macros, three in each channel and five in
the top, as listed below.

===================== ================================= ======= ============== ================================
Instances             Macro                             Level   Words used     Contents
===================== ================================= ======= ============== ================================
u_tapsum0, u_tapsum1  RM_IHPSG13_1P_256x48_c2_bm_bist   channel 6 TAPS of 256  tap sums, 24-bit I and Q a word,
                                                                               half of the taps in each
u_chstate             RM_IHPSG13_1P_64x64_c2_bm_bist    channel 60 of 64       NCO, code and loop state,
                                                                               5 words for each of 12
                                                                               transmitters
u_cov0 to u_cov3      RM_IHPSG13_1P_256x64_c2_bm_bist   top     200 of 256     upper triangle of P, two
                                                                               values a word
u_kfstate             RM_IHPSG13_1P_256x64_c2_bm_bist   top     152 of 256     x, u, K, geometry and noise in
                                                                               two copies, phase references
===================== ================================= ======= ============== ================================

A tap-sum macro holds 12 transmitters of TAPS / 2 taps, 144 words at
TAPS = 24 and 192 at TAPS = 32. The covariance uses 798 words, so banks 0 and
1 hold 200 words and banks 2 and 3 hold 199. The state memory uses 304
values, two a word. The memory maps are given in the interface
specification, section 6.

Each macro sits in a wrapper that ties the BIST inputs off, ties A_DLY to 1
and drives the bit mask. The address is sampled at edge t, and the wrapper's
register captures the read data at edge t + 1.

8.2 Timing at the macro pins
----------------------------

The kit's Liberty gives the figures below at the slow corner (1.08 V, 125 C).
Output delays span the tables' slew and load range, and hold times are those
at the sharpest slews (8 ps at both pins).

=========== ================ =========== ============== ===================
Macro       Clock to A_DOUT  A_ADDR hold A_DIN, A_BM    A_MEN, A_WEN,
                                         hold           A_REN hold
=========== ================ =========== ============== ===================
256 x 64    5.04 to 5.46 ns  0.85 ns     1.05 ns        0.37 to 0.41 ns
256 x 48    5.15 to 5.57 ns  0.85 ns     1.08 ns        0.37 to 0.41 ns
64 x 64     5.04 to 5.46 ns  0.85 ns     1.05 ns        0.37 to 0.41 ns
=========== ================ =========== ============== ===================

A read leaves 7.519 - 0.225 - 5.57 = 1.72 ns of the cycle at worst for the
wire to the capturing register, its setup and the OCV derate. Every SRAM
output is therefore captured by a register next to the macro's pin edge, with
no logic in that cycle.

Hold into the macros is set by the slow corner, not the fast one. At the fast
corner (1.32 V) the same pins need only 0.34 ns (address) and 0.41 ns (data).
The slow-corner hold also grows with the slew at the macro's clock pin, to
0.94 ns (address) and 1.08 ns (data, 256 x 64) at 107 ps. Hold repair on the
SRAM inputs is therefore planned from the first run, with the delay cells
next to the macro pins, and the clock slew at the macro clock pins is kept
small.

8.3 Covariance bank rotation
----------------------------

Covariance word w lies in bank w mod 4 at address floor(w / 4) (interface
specification, section 6.3). In step 6 of the measurement update the words
are taken in increasing order, one every two cycles, so consecutive words
fall in consecutive banks. The first words of a step go as the table below
shows, with t the first read edge.

====== ===== ========== ============== ================ ===========
Word   Bank  Read edge  Data captured  FMA issues       Write edge
====== ===== ========== ============== ================ ===========
0      0     t          t + 1          t + 1, t + 2     t + 7
1      1     t + 2      t + 3          t + 3, t + 4     t + 9
2      2     t + 4      t + 5          t + 5, t + 6     t + 11
3      3     t + 6      t + 7          t + 7, t + 8     t + 13
4      0     t + 8      t + 9          t + 9, t + 10    t + 15
====== ===== ========== ============== ================ ===========

Reads fall on even edges and writes on odd ones, so no bank is read and
written in one cycle. A word is written 7 cycles after its read, within the
8-cycle bound that an assertion in the RTL checks.

If the FMA needs five stages, a word is written 8 cycles after its read, on
the edge of the read of word w + 4. The bank of word w then becomes
(w + floor(w / 4)) mod 4, which moves the rotation one bank every four words,
so that word w + 4 never lies in the bank of word w. The host does not see
this mapping, because it reaches the covariance by value index.

9 Kalman update budget
======================

A measurement update must take at most 2,100 cycles, counted from its first
FMA issue to its last covariance write. With one FMA issue a cycle and a
four-stage FMA, the steps of section 7.3 take the cycles below.

============ ======= ======= ============================================================
Steps        Issues  Cycles  Derivation
============ ======= ======= ============================================================
1            280     280     56 sums of 5 terms, eight sums interleaved so that each
                             sum's next term waits 8 cycles, more than the FMA latency
2 and 3      10      24      two interleaved chains of 5 dependent issues, 5 x 4 = 20,
                             and 4 cycles for the clamp of S
4            4       18      2 cycles of seed table, then two Newton-Raphson steps of
                             2 dependent issues each, 4 x 4 = 16
5            113     113     g, then K_i and x_i for 56 values
6            1,596   1,596   one issue for each of the 56 x 57 / 2 values of the upper
                             triangle
fill, drain  0       20      four cycles at each of five step boundaries
Total        2,003   2,051
============ ======= ======= ============================================================

The budget leaves 49 cycles, a margin of 2,100 / 2,051 = 1.024, or 2.4%.

If the FMA needs five stages, every dependent chain waits one more cycle a
link. Steps 2 and 3 grow by 5 cycles, step 4 by 4, the step boundaries by 5,
the wait for g by 1 and the last write by 1, which gives 2,067 cycles (1.6%
margin). Step 1 does not grow because eight interleaved sums still hide a
latency of 5. With only four interleaved sums it would grow to
14 x 5 x 5 = 350 cycles and the update to 2,137, so eight are used (review
R11).

The engine's load follows from the frame. A frame brings 48 measurements
(4 antennas x 12 transmitters) and one time update of 296 FMA issues
(1 + 4 + 30 + 208 + 53 for the five steps of section 7.4). At the planned
2,051 cycles the updates take 48 x 2,051 = 98,448 of the frame's 132,990
cycles (74.0%), and at the 2,100-cycle limit 100,800 (75.8%). The four
measurements of a slot arrive together when the loops end, and take
4 x 2,051 = 8,204 of the slot's 3,410 x 3.25 = 11,082.5 cycles. The time update
and host accesses fit in the rest, so each channel's single measurement
register is free again before the next slot's measurement arrives.

The covariance holds the 56 x 57 / 2 = 1,596 values of the upper triangle,
two a word, in 798 words over four banks of 256 words.

A host access to a Kalman window waits for at most one operation, and
KF_HOSTWAIT records the longest wait.

10 Floorplan
============

10.1 Block outline
------------------

The first floorplan is about 3,250 x 1,650 um, long side south. A column 900 um
wide runs from the south edge to the north edge and holds the top. Two
channels stand on each side of it, one above the other, against the column.
The regions are listed below, with x from the block's west edge and y from
the core's south edge.

==================== ================ ================ ============
Region               x (um)           y (um)           Orientation
==================== ================ ================ ============
South-west channel   0 to 1,170       0 to 810         R0
North-west channel   0 to 1,170       840 to 1,650     MX
Column               1,170 to 2,070   0 to 1,650
South-east channel   2,070 to 3,240   0 to 810         MY
North-east channel   2,070 to 3,240   840 to 1,650     R180
==================== ================ ================ ============

The width is 2 x 1,170 + 900 = 3,240 um. The core's height is
2 x 810 + 30 = 1,650 um, rounded down to whole rows, and two rows are kept
free at the north and south edges. The plain channel between the two
channels on each side is 30 um, or up to one row less, within the 30 um limit
for plain channels. The final outline follows from the channel's measured
cell area (section 13) and is fixed at RTL freeze.

10.2 Channel outline
--------------------

The channel holds 16,000 cells at about 17.6 um2 a cell at a starting
utilization of 53%, counted as standard-cell area over the core less the
macros and their halos. The three SRAMs stand in three rows along the west
edge, the lowest in the south-west corner, with 40 um halos except where a
macro meets the core edge. The outline is derived below.

=========================================================== ====================
Item                                                        Area (um2)
=========================================================== ====================
Cell area, 16,000 x 17.6                                    281,600
Placeable area needed at 53%, 281,600 / 0.53                531,321
Core of a 1,170 x 810 outline with 17.5 um margins,         879,625
1,135 x 775
256 x 48 in the corner, halo north and east,                101,060
(596.48 + 40) x (118.78 + 40)
256 x 48 on the west edge, halo north, south and east,      126,519
(596.48 + 40) x (118.78 + 80)
64 x 64 on the west edge, halo north, south and east,       119,022
(784.48 + 40) x (64.36 + 80)
Placeable area, 879,625 - 346,602                           533,023
=========================================================== ====================

The outline holds the planned cells with 0.3% to spare, so it is refined from
the first synthesis. The macro sizes are those of the kit's LEF files
(256 x 48 is 596.48 x 118.78 um, 64 x 64 is 784.48 x 64.36 um). Every signal
pin of a macro lies on one long edge, on Metal2. The two tap-sum macros face
each other across a band that holds the dump logic and their capture
registers, and the state macro faces north into the loop and control logic.
The backs of u_tapsum0 and the state macro face no pins and stand 60 um
apart, so their halos overlap and no cell lies between them.

The channel's 269 signal pins lie on Metal3 in the northern 320 um of its
east edge, at an average pitch of 1.19 um. Once the channel is placed, that
end of the edge lies next to the block's horizontal centre line.

10.3 Channel orientations
-------------------------

One hardened channel serves all four places. It is mirrored so that every pin
group faces the column next to the block's horizontal centre line, and every
SRAM stack stands at the block's outer edge, as the table below shows.

==================== ============ ================================ ==========================
Place                Orientation  Pin group                        SRAM stack
==================== ============ ================================ ==========================
South-west           R0           east edge, north end             west edge, south corner
North-west           MX           east edge, south end             west edge, north corner
South-east           MY           west edge, north end             east edge, south corner
North-east           R180         west edge, south end             east edge, north corner
==================== ============ ================================ ==========================

The four pin groups thus meet the channel hub at equal distances, and no
channel's SRAMs lie next to the column, where the top's wide buses run. The
kit's SRAM views allow every orientation, so the mirrored channels need no
second layout.

10.4 Column
-----------

The column's height is budgeted from north to south as listed below, with the
hub centred on the centre line of the core (825 um).

=================== ======== ============== ===============================================
Band                Height   y (um)         Contents
=================== ======== ============== ===============================================
Covariance strip    720 um   915 to 1,650   u_cov0 to u_cov3 as two facing pairs, around
                                            register bands of 88 um (south) and 80 um
Channel hub         180 um   735 to 915     slot scheduler, channel bridge, record merge,
                                            at the four pin groups
Kalman datapath     170 um   565 to 735     FMA and sequencer
State memory        200 um   365 to 565     u_kfstate, pin edge toward the FMA
Interface           365 um   0 to 365       ADC FIFO at the ADC pins, AXI slave and stream
                                            output at theirs
=================== ======== ============== ===============================================

The bands are derived as follows:

* A facing pair takes 2 x 118.78 + 80 = 317.6 um. The south pair's band
  is 8 um taller, with 14 um pin keep-outs in place of 10 um, because the
  north pair's read words and the merged words run along it from the east
  end of u_cov0 (run record top-13). The two pairs, a 40 um halo above the
  hub and the gap between the pairs take at most 723.1 um of the 735 um
  above the hub.
* A 256 x 64 macro is 784.48 um wide, which leaves (900 - 784.48) / 2 =
  57.8 um on each side of the strip for the corridors, against at least 50 um
  needed.
* The state memory takes 118.78 + 2 x 40 = 198.8 um of its 200 um.
* The interface band keeps the remaining 1,650 - 735 - 180 - 170 - 200 =
  365 um.
* The pin groups of the two channels on one side reach from 472 to 1,178 um,
  wider than the hub. The outer pins therefore enter the column beside the
  Kalman band and beside the covariance strip, where the corridors carry them
  to the hub.

Each register band holds its two banks' capture, address and write-data
registers and the hold delay on their inputs, and merges its pair onto one
read word and one write word. Those buses reach the Kalman datapath through
the corridors. The far register band lies about 720 um above the datapath,
and the FMA's first stage allows about 1.5 ns for read data that travels up
to 1 mm.

The top's 13,000 cells take about 13,000 x 17.6 = 228,800 um2. The column
offers about 870,000 um2 outside the macros, their halos and the state band,
so the top starts at about 26% utilization.

10.5 Pins
---------

Every wide interface lies on the south edge, within the column. From west to
east the groups follow the interface specification, section 3.1, as listed
below.

====== ======================================================= =====
Order  Group                                                   Pins
====== ======================================================= =====
1      adc_clk                                                 1
2      ADC buses in the front end's order, ant2, ant0, ant3,   32
       ant1, each I then Q, bit 3 first
3      axi_clk                                                 1
4      AXI4-Lite, AW, W, B, AR and R channels, LSB first       114
5      stream, m_axis_tdata LSB first, tlast, tvalid, tready   35
====== ======================================================= =====

The pins lie on Metal4, eight tracks (3.84 um) apart, with three pitches
between groups. The 183 south pins in nine groups take
(183 + 8 x 3) x 3.84 = 795 um of the column's 900 um. The clock, the three
resets, scan_en, scan_mode and the 44 scan ports, 50 pins in five groups, take
(50 + 4 x 3) x 3.84 = 238 um of the north edge of the column.

10.6 Outline at RTL freeze
--------------------------

The outline below is derived from the netlists of the frozen RTL, as
synthesized with the setup margin of section 10.7, and is the one that the
final layouts of both levels use.

The channel is sized from its measured standard-cell area. Synthesis gives
15,983 cells without the buffers that the floorplan removes, which take
374,432 um2 with every flip-flop counted as the scan flip-flop that replaces
it. At a starting utilization of 53% they need 706,475 um2 of free core.
The three SRAMs and their 40 um halos block 346,602 um2 whatever the core's
size (section 10.2), so the core needs about 1,053,077 um2. Kept at the
planned core shape of 1.46:1 and snapped to whole sites and rows, the core
is 1,238.40 x 850.50 um, with 17.5 um margins on every side. The channel is
therefore 1,273.92 x 888.30 um, and its free core of 706,657 um2 gives a
starting utilization of 53.0%.

The delivered revision has 16,395 channel cells without those buffers
(377,441 um2), and its state SRAM stands 60 um from u_tapsum0's back, so
that their halos overlap by 12,960 um2 and no cell lies between them. On
the same outline the free core is 715,351 um2, and the starting
utilization is 52.8% (53.3% in the floorplan check of the placed flow,
which also counts the cells that the floorplan adds).

The column takes the core's full height, which the two stacked channels
and the plain channel between them set: 2 x 888.30 + 30 = 1,806.6 um,
rounded down to 477 rows of 3.78 um (1,803.06 um). Its width is set by
routing rather than by area. The top's 20,044 cells without buffers take
439,880 um2 and would need about 830,000 um2 of free core at 53%. Global
routing, however, needs corridors beside the 784.48 um wide SRAMs for the
1,441 nets between the covariance bands and the Kalman datapath, and a
column of 1,200 um leaves corridors of 207.8 um on each side (section
10.4 and the run records top-01 and top-02). The column's free core is
1,123,131 um2, so the top starts at 39.2%.

The die follows as listed below.

====================== ======================== ================================
Item                   Plan                     At RTL freeze
====================== ======================== ================================
Channel outline        about 1,170 x 810 um     1,273.92 x 888.30 um
Channel starting util  53%                      53.0%
Column width           about 900 um             1,200 um
Core height            about 1,650 um           1,803.06 um
Die outline            about 3,250 x 1,650 um   3,747.84 x 1,818.18 um
Die aspect             about 2:1, long side     2.06:1, long side south
                       south
Die area               about 5.4 mm2            6.814 mm2
Plain channel          at most 30 um            26.46 um
Top SRAM keep-outs     40 um                    40 um on backs and ends,
                                                10 um on pin edges
====================== ======================== ================================

The die is 2 x 1,273.92 + 1,200 = 3,747.84 um wide and 1,803.06 + 2 x 7.56
= 1,818.18 um high, with two free rows at the north and south edges, so its
area is 6.814 mm2. The plain channel between the two channels of each side
is 1,803.06 - 2 x 888.30 = 26.46 um.

The column was widened after the first placed top could not be globally
routed at 900 um. At 900 um, 1,441 nets between the covariance register bands
and the Kalman datapath had to pass the SRAM strip through two 57.6 um
corridors, and global routing left 39,340 tracks of overflow. At 1,100 um the
overflow fell to 4,417 and at 1,200 um to 320 (runs top-01 and top-02). The
top's cells take about twice the 228,800 um2 of the estimate, because the
top's own logic is larger (section 13) and each of its 4,662 scan
flip-flops takes 63.5 um2. The register bands between facing covariance
macros keep 10 um keep-outs on the pin edges, since 40 um on both sides of an
80 um band would leave no row.

Two changes since the RTL freeze clear the global route at the ends of the
state SRAMs (run record top-11). The channel's u_chstate stands 18.72 um
east of the west core edge, which leaves a free core of 703,955 um2 and a
starting utilization of 53.2%, and cells within 160 um of its north-east
corner are held to 25% density. The top's u_kfstate keeps 30 um on its pin
edge, and cells within 120 um of its north corners are held to 40%.

After release 1.2 the channel's u_tapsum0 stands 11.52 um east of the west
core edge as well, since the nets that pass its west end between the dump
band and the loop overflowed the die margin there. The free core falls to
701,665 um2, and the starting utilization rises to 53.4% of the synthesized
cells, or 53.9% with the tap cells that the floorplan check counts.
The top's density caps at the north corners of u_kfstate begin at the
north edge of its pin keep-out. The placer leaves a capped area all but
empty, and the caps that reached down beside the macro packed the
corridors next to the channels' lowest pins.

10.7 Setup margin by stage
--------------------------

The setup slack of each stage of the flow, from synthesis to global route,
is held against the setup slack of the extracted layout at sign-off. Each
stage is timed from its own database at the slow corner (1.08 V, 125 C) with
the function-mode constraints that sign-off reads, so the 5% derates, the
225 ps setup uncertainty and the port budgets are those of sign-off. The
stages differ in their parasitics, their clocks and the margin that the flow
holds, as listed below.

================== ============ ===================== =========== ============================ ===========
Stage              Database     Parasitics            Clocks      Setup repair                 Margin (ns)
================== ============ ===================== =========== ============================ ===========
Synthesis          1_synth      none                  ideal       to the tightened clock       0.80
Floorplan          2_floorplan  none                  ideal       none (synthesis netlist)     0.80
Global placement   3_3_place_gp placement estimate    ideal       none kept                    0
Detailed placement 3_place      placement estimate    ideal       after legalization           0.30
Clock tree         4_cts        placement estimate    propagated  behind the tree              0.30, 0.15
Global route       5_1_grt      global-route estimate propagated  on the global routes         0.15
Routed             5_2_eco      router's extraction   propagated  on the routed layout         0.30
================== ============ ===================== =========== ============================ ===========

The estimates take each level's layer RC fitted to OpenRCX extraction of
its own routed layout (``flow/bb_channel/layer_rc.tcl`` and
``flow/bb_top/layer_rc.tcl``), in which each layer is priced at its own
extracted capacitance per micron at maximum RC, as sign-off extracts the
routed layout. Before the clock tree the port budgets count from the clock
edge, and behind it from the mean clock arrival at the registers, as at
sign-off.

Each margin covers the largest drift that its stage showed in the margin
run record (its releases and its trials A to C), together with what the
stage cannot see, as follows.

- Synthesis closes against a clock whose setup uncertainty is raised by its
  margin (SYNTH_SETUP_MARGIN in the Makefile), because it times no wires,
  and the floorplan keeps its netlist. Its drift was -0.429 ns in release
  1.3 and -0.657 ns in trial B, whose synthesis held 0.5 ns, so 0.80 ns
  stays. At 0.5 ns the channel's legal placement took 207 cells more, since
  the placement repairs buffer more than synthesis saves.
- Timing-driven global placement keeps none of its trial repairs
  (GPL_KEEP_OVERFLOW = 0) and holds no margin.
- The repair after legalization times ideal clocks and repairs setup alone
  (``flow/common/place_repair.tcl``). Within one clock its drift was at
  most -0.193 ns (the channel in trial B), which includes the skew of the
  finished tree within the clock (0.090 ns in the channel and 0.115 ns on
  the top in release 1.3), so it keeps 0.30 ns (PLACE_SETUP_MARGIN). Across
  clocks the trees' skew is larger: in trial B the top's path from the AXI
  request toggle into u_regs lost 0.62 ns to the skew between the axi_clk
  and clk trees, which is why release 1.3 held 0.70 ns on every path. The
  top now holds that skew only where it arises, as setup uncertainty on the
  paths between clk and axi_clk (PLACE_CROSSING_UNCERTAINTY, 0.225 ns and
  the 0.55 ns of the skew window measured on release 1.3, -0.535 to +0.515
  ns).
- The repair behind the tree keeps CTS_SETUP_MARGIN, 0.30 ns in the channel
  and 0.15 ns on the top. The placement estimates price each net by its
  Steiner length, while the routed nets run longer and, in the channel's
  dense datapaths, on more heavily coupled tracks. The channel's stage
  drifted -0.171 ns in run ch-15 and -0.086 ns in release 1.3, and its
  clock arrivals agreed with extraction within 0.02 ns, so the drift lies in
  the data paths' wires. The top's placement estimates read slower than
  extraction (drifts of +0.092 and +0.245 ns), so it keeps 0.15 ns.
- The repair on the global routes keeps 0.15 ns (SETUP_SLACK_MARGIN). Its
  drift was +0.213 ns in the channel and -0.095 ns on the top in release
  1.3.
- The repair on the routed layout times the router's extraction. It keeps
  0.30 ns (ECO_SETUP_MARGIN) and gives the slack above that back for area
  and power. The block's metal fill costs up to 0.24 ns of setup on the
  router's extraction (the channel of release 1.3: +0.881 ns at sign-off
  against +0.640 ns with its fill), which sign-off's extraction does not
  see, and the margin keeps the filled layout's slack positive. The routed
  stage is no stage of the margin check, since it times the extracted
  layout itself.

The stage slack is the worst setup slack over the setup checks at
registers, SRAMs and channel instances, which is the set of sign-off's setup
figure. Output ports and recovery checks are left out, because sign-off
reports them apart. The stage TNS sums the negative slacks of the same set.

The drift of a stage is the extracted setup slack less the stage slack. The
margin covers the drift when margin >= -drift, so that a stage closed at
exactly its margin still meets setup at sign-off. A stage with a positive
drift is covered by any margin that is not negative. Slack that a stage has
above its margin does not count, because later steps spend it on hold
buffers and smaller cells. Slacks are compared in whole picoseconds, and
every stage of both levels must be covered.

The measured drift of every stage of the release 1.4 layouts stands next
to its margin in the margin run record, section 9, and the cells that each
repair adds are counted in the area and power run record, section 7.

10.8 Transitions and wire length
--------------------------------

The constraints limit the transition of data nets to 0.600 ns and of clock
nets to 0.230 ns, for every clock of both levels and both modes. Without
them the Liberty default of 2.5 ns would govern, and before these limits
the final layouts had data nets at up to 1.77 ns. The limits are derived at
the slow corner (1.08 V, 125 C) as follows.

- The SRAM inputs are characterized up to 0.5952 ns, which is also the
  pins' own limit, and their setup time rises from -0.94 to -0.40 ns across
  that range. The standard cells' delay tables take input transitions at
  0.33, 0.64, 1.26 and 2.51 ns, so a limit near 0.64 ns keeps every stage on
  the closely spaced part of the tables.
- A stage's delay follows its output transition. On the top, 26 fF of
  extra estimated load raised the transition of a buf_1 from 1.08 to 1.24
  ns and its stage delay by 117 ps (parasitics correlation record, section
  9.2). At 0.6 ns a 10% capacitance error moves a stage by about 40 ps, or
  0.5% of the 7.519 ns period, against over 100 ps before.
- The sign-off limit for clock pins is 150 ps at the typical corner. The
  clock buffers' transition tables are 1.53 to 1.54 times slower at the
  slow corner, which gives 0.230 ns.

Wires longer than 1,000 um are buffered, whatever their driver. At the
layers' fitted values (0.44 ohm/um, about 0.17 fF/um) a wire's own Elmore
delay is 0.5 r c L^2, or 37 ps at 1 mm (0.5% of the period), and it grows
with the square of the length, which no larger driver can repair. Within
the limit, the transition limit sets the smallest driver, as the table
below gives for the buffers at an input transition of 0.174 ns and two
loads of 5 fF.

=========== =============== ===================
Driver      Load at 0.6 ns  Wire at 0.17 fF/um
=========== =============== ===================
x1          0.094 pF        about 490 um
x2          0.188 pF        about 1,050 um
x4          0.374 pF        about 2,140 um
=========== =============== ===================

Clock wires are bounded by the tree builder's distance between buffers,
because the data nets' length limit does not reach the tree. A tree buffer
drives its wire and the clock pins of the next stage. At the slow corner,
with an input transition at the 0.230 ns limit, the fitted clock layer
values (0.44 ohm/um, 0.176 fF/um) and the far end's transition taken as
the driver's table value combined with ln 9 times the wire's Elmore delay,
the wire that keeps the far end within 90% of the limit (0.207 ns, the
margin of the other repairs) is given below.

============ ================ ====================== ======================
Driver       Sinks            Sink pin capacitance   Longest wire
============ ================ ====================== ======================
buf_8        8 x buf_16       0.0159 pF              520 um
buf_16       8 x buf_8        0.0080 pF              1,080 um
buf_16       4 x buf_16       0.0159 pF              1,085 um
buf_16       8 x buf_16       0.0159 pF              830 um
============ ================ ====================== ======================

The distance bounds each branch from one tree buffer to the next, and a
node of the tree drives two branches, so the distance is set to 400 um at
both levels (CTS_BUF_DISTANCE), half the 830 um that a buf_16 with a full
cluster may drive. The release 1.2 channel tree, built with no distance,
had a trunk buffer driving six branches and 2,715 um of wire (0.322 ns). A
trial at 200 um added 0.6 ns of insertion delay to the channel at the tree
stage, and still left a gated subtree's root (sg13g2_inv_2, 473 um) at
0.239 ns after routing, because that net is no tree branch. At 400 um the
channel's routed clock nets all stayed within the limit (worst 0.192 ns)
for 0.24 ns of added insertion delay. Leaf nets are bounded by the cluster
size of 8 instead, and the routed layouts are checked against the limit net
by net (``make slews``).

The channel's outputs each drive up to about 1 mm of the top's wire to
the hub, 0.17 pF at the fitted layer values, and one gate, so the
channel's constraints load them with 0.180 pF, and the channel sizes its
own output drivers for the top's transition limit.

Synthesis times no wires, so it reads neither the limits nor the
channel's output load, and keeps a load of 20 fF at the outputs. With
them, the channel's synthesized cell area had grown by 1%, and its
starting utilization at the outline goal came to 54.04% against 53% +- 1%.
Every repair of transitions in the flow keeps 10% of the limit in hand
(SLEW_MARGIN), since the estimates before routing differ from extraction by
up to 10% on a layer. The length limit is applied once after the first
repair at placement (MAX_WIRE_LENGTH_UM, ``flow/common/long_wires.tcl``),
and the repair on the routed layout mends any transition that extraction
still finds over the limit.

The tree builder builds the clock latencies that each level's pre-CTS hook
sets as skew, and then removes them, so that no constraint file holds a
clock latency. Every target is 0 in release 1.4, so that every clock pin
takes its tree's own latency. The top's targets were tried as listed
below (runs top-16 to top-18 and trial T13 of the run record area-power).

===================================== =========== ============== ===========================
Top targets                           Hold cells  Power (mW)     Flat timing, hold slow/fast
===================================== =========== ============== ===========================
none (release 1.3 flow, top-16)       1,246       60.87          +0.328 / +0.092 ns
channel clk pins +0.8 ns, axi_clk     687         58.48          -0.048 / -0.019 ns
+2.0 ns (top-17)
axi_clk +2.0 ns (T13)                 2,611       not measured   +0.231 / +0.097 ns
none (release 1.4 flow, top-18)       1,431       57.49          +0.231 / +0.077 ns
===================================== =========== ============== ===========================

With the channel clock pins built 0.8 ns late, the top's registers no
longer waited for the channels' insertion delay, and hold repair no longer
padded the AXI request paths and the top's short register paths. But the
top's registers then launched into the channels 0.8 ns early, and flat
timing missed hold on u_regs.cfg_valid into each channel's
u_ctrl.in_cfg_valid, which the channels' views met by 0.2 ns. The targets
also built the top's tree with 50 buf_16 and 96 buf_8 cells against 24 and
32 without them, 0.98 mW of clock power. So the targets stay off, and the
top's hold cells stay open (run record area-power, section 5).

Earlier releases built the channel's SRAM clock pins 0.9 ns early to spare
delay cells on the SRAM hold of section 8.2. The tree builder met that
advance by holding every register branch back behind buf_16 and buf_8
trunk cells, which drew 0.51 mW of a channel's clock power, while the hold
cells that the advance spared draw a few microwatts, so the SRAM clock pins
take the registers' latency at both levels. On the top an advance of 0.9
ns took 75 buf_16 cells into the tree against 34 without it, for about 170
hold cells fewer at the tree stage.

10.9 Tie cells
--------------

Tied pins share tie cells. After global placement the pins of each polarity
are grouped by place, and each group keeps one tie cell at its centre
(``flow/common/tie_share.tcl``). A group holds at most 8 pins (the Liberty
fanout limit, default_max_fanout), all within 40 um of its first pin, so
its wire stays under about 8 x 40 um = 320 um, or 54 fF at the fitted 0.17
fF/um, and with 8 pins of at most 5 fF the tie cell drives under 0.1 pF,
a third of the Liberty capacitance limit of 0.3 pF. The pins are static
(SRAM bit-mask, BIST and delay pins, register resets of registers without a
reset, and the channels' configuration inputs), so no timing applies.
Groups of 40 um already fill to 8 pins along the SRAM pin rows: in the
channel 80 um gave 69 tie cells against 89, and 20 um gave 169. The router's
design repair gives each macro pin a tie cell of its own again, so the
shared nets and their tie cells are marked dont_touch.

11 Power grid and layers
========================

Both levels route signals on Metal1 to Metal5. The grids are listed below.

=========== ====================== ========================================= ===========
Level       Grid                   Over the SRAMs                            Supply pins
=========== ====================== ========================================= ===========
bb_channel  Metal5 and TopMetal1   Metal5 straps across the Metal4 supply    TopMetal1
                                   pins
bb_top      TopMetal1 and          a Metal5 grid over each SRAM              TopMetal2
            TopMetal2
=========== ====================== ========================================= ===========

The top's horizontal TopMetal2 straps cross the channels and join the
channels' vertical TopMetal1 supply pins by vias, so the top uses TopMetal1
only over the column. There its stripes stand 75.6 um apart, VDD and VSS in
turn, because each stripe's via stacks to the rails take vertical routing
tracks in the Kalman band (run record top-11). The SRAMs bring VDD!, VDDARRAY! and VSS! on Metal4
stripes across the macro, and VDD! and VDDARRAY! are joined to VDD.

The Metal1 rails end at the channels, so the rails of the column are fed
from both ends only if a strap of each net stands near each column edge. A
rail is 0.44 um wide at 0.135 ohm a square (0.307 ohm/um). With its load
current i per um spread evenly, a rail between two straps of its net S
apart drops r i S^2 / 8 at the middle, and a rail end of length d fed from
one side drops r i d^2 / 2, which equals the middle's drop at d = S / 2. The
column draws 54.8 mA (65.8 mW at 1.2 V and an activity of 0.2) on 239 VSS
rails of 1,200 um, or 0.19 uA/um on average, and up to 1.3 uA/um where the
datapath's drivers cluster at its east edge. The figures below are taken
at that density.

=================================== ========== ============ ===========
Rail section                        Length     Fed from     Drop
=================================== ========== ============ ===========
between straps of one net           151.2 um   both ends    1.1 mV
end beside a channel, release 1.2   154.5 um   one end      4.8 mV
end beside a channel, edge pair     18.4 um    one end      0.07 mV
=================================== ========== ============ ===========

A VDD and VSS pair of TopMetal1 straps therefore stands 12 and 16.2 um
inside each column edge, clear of the channels' 10 um keep-out. The edge
straps take the column's 2.2 um width. An edge strap collects the rails of
one side only, about half of an inner strap's current, and its TopMetal1
segment between two TopMetal2 straps (75.6 um, 0.021 ohm a square) adds
under 0.1 mV. Within 20 um of the channels' pins (y 537 to 1,281 um) the
edge straps drop no vias to the rails, because the top's wires fan out
along the edges there and the via stacks cost the global route 377 tracks,
so the rails there stay fed from the inner straps as before.

The static IR drop limit is 3% per rail (VDD and VSS each). A cell in a
channel sees the top's drop at the channel's supply pins plus the channel's
own drop, so the limit is shared as listed below.

=========== =========
Level       IR drop
=========== =========
bb_channel  2.0%
bb_top      1.0%
Sum         3.0%
=========== =========

Current density in every strap and via is held to the kit's DC
electromigration limits, which a project script checks on the extracted grid.

12 Test and scan
================

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1). Chains hold at most
1,200 flip-flops each and stay within one clock domain. The 22 chains are
listed below with their bits of scan_in and scan_out.

======== ==================== ========== =======================
Chains   Port bits            Domain     Flip-flops at most
======== ==================== ========== =======================
0 to 3   [3:0]                clk        4,800 in u_ch0
4 to 7   [7:4]                clk        4,800 in u_ch1
8 to 11  [11:8]               clk        4,800 in u_ch2
12 to 15 [15:12]              clk        4,800 in u_ch3
16 to 19 [19:16]              clk        4,800 in the top
20       [20]                 axi_clk    1,200
21       [21]                 adc_clk    1,200
======== ==================== ========== =======================

Each channel brings its four chains to its own scan ports, and the top takes
them to top ports unchanged. The chains are stitched by location after the
first global placement. A full load at 20 MHz takes 1,200 x 50 ns = 60 us.

Clock gates are sg13g2_slgcp_1 cells behind lib_clock_gate, with their test
enable on scan_en. The reset synchronizers are bypassed in shift mode
(section 2.5). The final flip-flop count of each domain is measured at the
first synthesis, and a domain that exceeds its figure above needs another
chain and a change of the interface.

13 Sizes
========

The planned sizes and the counts of the frozen RTL's syntheses are listed
below. Cells are those of the synthesized netlist before scan insertion,
with the SRAMs, clock gates and tie cells, at TAPS = 16, synthesized with
the setup margin of section 10.7 and without the transition limits and
port loads of section 10.8, which apply from placement on (runs ch-19 and
top-18 of the run records, release 1.4). The top's
synthesis reads the channel's timing views, so its count follows the
channel's layout. The counts without buffers are given in parentheses.

=================== ============= =========== ============ ================= ================
Level               Planned, each Instances   Planned, all Measured, each    Measured, all
=================== ============= =========== ============ ================= ================
bb_channel          16,000        4           64,000       16,695 (15,983)   66,780
bb_top, own logic   13,000        1           13,000       21,069 (20,093)   21,069
Block                                         77,000                         87,849
=================== ============= =========== ============ ================= ================

The channel came to 19,407 cells at TAPS = 24 and 16,608 at TAPS = 16, so
TAPS is set to 16, the accepted value nearest the planned 16,000 (each tap
costs about 350 cells: two 20-bit accumulators with their clear gating and
the tap read-out). The finer code loop of section 5.3 added 26 more. The
top's own logic is 8,086 cells (62%) over its estimate. Most of the excess
is the Kalman engine at about 11,800 cells, of which the FP32 multiply-add
takes 5,400 (radix-4 Booth multiplier, 74-bit alignment window, four
pipeline stages with 441 flip-flops), against the 5,000 to 6,000 allowed
for the whole engine. The slot table's shadow and active copies with their
multiplexers take about 3,700. No function was cut or padded to meet the
estimates, and the block comes to 14% over the 77,000 cells of the plan.
Release 1.1 synthesized under the transition limits and the channel's
output load of section 10.8 (847 buffers in a channel, 17,234 cells);
release 1.2 keeps them out of synthesis (712 buffers, 16,695 cells), which
brings the channel's starting utilization to 53.72% (53.36% in release
1.3, whose u_tapsum0 stands off the core edge). After placement, the clock
trees, hold repair and the diodes, a channel holds 21,936 cells and the top
30,182 of its own, 117,926 placed cells in all (runs ch-19 and top-18),
against 120,848 in runs ch-18 and top-16, 120,236 in runs ch-17 and top-15,
122,530 in runs ch-16 and top-14 and 112,653 in runs ch-15 and top-12.

The placed cells of each level are counted by class from its final layout
(``make cells``) in the table below. Fill and decap cells, the fill shapes
and the macros are not counted, and the design's logic is what remains of
the synthesized netlist after the buffers removed before placement and the
cells that repair replaced. The layouts of release 1.2 (ch-17, top-15)
and release 1.3 (ch-18, top-16) are given for comparison.

==================================== ========= ========= ========= ========= ========= =========
Class                                Channel,  Channel,  Channel,  Top,      Top,      Top,
                                     ch-17     ch-18     ch-19     top-15    top-16    top-18
==================================== ========= ========= ========= ========= ========= =========
Synthesized logic                    15,394    15,632    15,719    19,420    19,499    19,804
Setup repair buffers                 4,368     4,424     1,083     6,591     6,494     2,848
Design-rule repair buffers           275       304       3,003     755       519       3,864
Logic rewritten by setup repair      240       0         175       325       302       196
Clock-tree buffers and inverters     819       867       852       954       1,047     1,021
Hold delay cells                     497       496       662       939       1,246     1,431
Tie cells                            520       520       89        781       790       167
Antenna diodes                       119       119       119       653       624       634
Port buffers                         168       165       230       196       197       211
Scan output gates                    4         4         4         6         6         6
Placed                               22,404    22,531    21,936    30,620    30,724    30,182
==================================== ========= ========= ========= ========= ========= =========

The transition limits of section 10.8 set most of the repair buffers.
Up to release 1.3, timing-driven global placement kept the buffers of its
trial repairs, which counted as setup repair buffers. From release 1.4 on
it keeps none, and the design-rule repair that follows it buffers for the
limits (1,250 nets of a channel over the limit after placement), so most
of these buffers now count as design-rule repair buffers. Release 1.4
places 595 cells fewer in a channel (-2.6%) and 542 fewer on the top
(-1.8%): tie cells are shared (-431 and -623, section 10.9) and the repair
after legalization no longer pads hold before the tree. The channel's SRAM
clock pins no longer come early, which costs it 166 hold cells more than
release 1.3 and saves 0.75 mW of its clock power, and the top holds 1,431
hold cells against 1,246, since the latency targets that would halve them
break hold at the channel boundary (section 10.8, run record area-power).
Fill adds no cells: the metal fill is drawn in the database and the Activ,
GatPoly and TopMetal2 fill on the GDS.

The classes above 2% of a level have the causes below. The shares are
those of release 1.4.

- Design-rule repair buffers (13.7% of a channel, 12.8% of the top) fix
  transitions, capacitance and fanout against the limits of section 10.8
  and the Liberty fanout limit of 8, and buffer wires over 1 mm. They take
  the place of the buffers that synthesis inserted (712 in a channel) and
  that are removed before placement.
- Setup repair buffers (4.9% and 9.4%) are placed by the repairs of
  section 10.7, after legalization, behind the tree and on the global
  routes.
- Hold delay cells (3.0% and 4.7%) feed the SRAM data and mask pins,
  register data and the scan inputs. The routed repair keeps a hold margin
  of 0.05 ns, which covers the measured drift of its extraction to
  sign-off's.
- Clock-tree cells (3.9% and 3.4%) are the leaves and the levels above
  them, at the Liberty fanout limit of 8.
- Antenna diodes (2.1% of the top) sit beside the top's gates that a
  channel pin drives, placed by the flow before global route, and a few
  come from the router's antenna repair.

The correlator taps move the channel's size most. TAPS is planned at 24, and
16 to 32 (even) are accepted, and 16 is built. The code window follows TAPS at
one sample, a quarter chip, a tap, as the table below shows.

====== ============ ========================== =====================
TAPS   Code window  Early, prompt and late tap Tap-sum words a macro
====== ============ ========================== =====================
16     4 chips      6, 8, 10                   96
24     6 chips      10, 12, 14                 144
32     8 chips      14, 16, 18                 192
====== ============ ========================== =====================

TAPS is set after the first synthesis to the value that comes nearest to
16,000 cells a channel, and the ID register reports it.

14 Verification
===============

14.1 Reference model
--------------------

The reference model in model/ is written in SystemVerilog as three packages,
for the channel (section 5), the FP32 multiply-add (section 6) and the Kalman
engine (section 7), each bit for bit. The testbenches drive it with the same
windows, samples and host writes as the RTL and compare the records,
measurements and register values that both produce.

14.2 Benches
------------

The channel has its own testbench, and the top's testbench runs the whole
design. Both are self-checking against the model. The runs are listed below.

======== ============ ========================================================================
Bench    Run          Checks
======== ============ ========================================================================
channel  workload     sustained frames, every record and measurement against the model,
                      missed samples
channel  reset        core reset in a window, an access in the first cycle after release
channel  seeds        seeds committed while the loop runs on the same transmitter
channel  stall        rec_ready held low, dropped records, aborted profiles
channel  adjust       frame_adj of -1, 0 and +1, and the loop's requests
channel  track        20 frames with code drifting as a 2 ppm clock offset would, lock
                      and the prompt tap held on the code peak
channel  edges        windows at slot edges, slot 11 with either adjustment, zero blanking,
                      TAPS boundaries
top      workload     measurement and time updates against the model, x and P read back,
                      geometry commits and P and x writes during updates, seeds during
                      loops, longest update, activity for power
top      core_reset   rst_n alone in mid-traffic, an AXI read and write in flight, an access
                      in the first cycle after release
top      axi_reset    axi_rst_n alone with a read and a write in flight, an access in the
                      first cycle after release
top      adc_reset    adc_rst_n alone in mid-traffic, a sample and an access in the first
                      cycle after release
top      clamp        variance ratios at and beyond the bound, S and floor clamps
top      adjust       frame adjustments from the selected loop and from the host
top      phase        AXI accesses that start on both clk phases, all AW and W orders
top      stall        m_axis stalled for several frames, filter updates continue, a profile
                      cut before its first word
top      status_race  KF_STATUS read back to back while updates set its flags, every flag
                      reported once
======== ============ ========================================================================

The channel's testbench also checks at every cycle that a record word, once
valid, stays valid and unchanged until it moves. The top's testbench writes
its FP32 stimulus through its own round-to-nearest-even conversion.

The workload runs print ``FIGURE missed_samples N`` (channel) and
``FIGURE update_cycles N`` (top, the value of KF_MAXCYC at the end). The
channel's workload must report 0 missed samples, and the top's must report at
most 2,100 cycles.

14.3 Other checks
-----------------

The RTL asserts that no covariance word is written later than 8 cycles after
its read. Short project scripts cover what the sign-off command does not:

* a scan shift simulation through every chain with a 0011 flush,
* a four-state simulation in which no control output is unknown after reset,
* flat timing across the hierarchy at the slow and fast corners in both
  modes,
* utilization, outline, plain channels, pin sides and order, the IR-drop
  split of section 11 and the grid's current density,
* a layer RC fit to the extraction and the correlation of global-route
  estimates with extracted delay,
* the setup margin of each stage against its drift to extracted slack
  (section 10.7),
* line and branch coverage of both testbenches, at least 90% each,
* the floorplan check, which holds the placed design to the utilization,
  keep-outs, pin sides, macro orientations, chains and routing layers above.

The sign-off configurations are signoff/bb_channel.toml and
signoff/bb_top.toml, each with the modes func and shift.

15 Revisions
============

ID[15:8] gives the revision. Every revision is built from its RTL by the
flow of this document. The table below lists what each one changes.

======== ========== ================================================================
Revision ID[15:8]   Change
======== ========== ================================================================
0        0x00       first release
1        0x01       CH_MISSED, CH_LOST and CH_ABORTS stop at 0xFFFF (built as a
                    functional ECO of revision 0's layout)
2        0x02       the faults of revisions 0 and 1 in section 15.1 mended, laid out
                    again in full
3        0x03       the fault of revision 2 in section 15.1 mended, laid out again in
                    full
======== ========== ================================================================

15.1 Faults of earlier revisions
--------------------------------

Earlier revisions depart from the interface specification in the cases
that the table below lists, which the delivered revision meets.

==================================== ========= ============================================
Case                                 Revisions Behaviour
==================================== ========= ============================================
A window ended by the next window's  0, 1      at TAPS above 16 the sample buffer fills
first sample (TAPS 16 to 32)                   during the hand-over and one sample of the
                                               new window is dropped
Profiles that wait                   0, 1      a profile chosen while the port is busy
                                               leaves ahead of a lower transmitter's that
                                               completes later
A window that completes a profile    0, 1      its measurement record can leave before its
                                               profile
A window whose profile is cut while  2         the record leaves before the cut profile
its measurement record is held                 when the hold sees no waiting profile during
                                               the dump that cuts it
Two cuts of one transmitter's        0, 1      the first cut leaves nothing and is not
profiles in one stall                          counted
A profile that ends in the cycle of  0, 1      the transmitter's next profile is cut with
its cut                                        the port open
A dropped measurement                0, 1      a waiting time update starts ahead of
                                               waiting measurements
An AXI reset during a Kalman access  0, 1      transfers after the release are answered
                                               SLVERR unexecuted until the engine's
                                               operation ends
A write whose data was held across a 0, 1      answered OKAY without effect
core reset
==================================== ========= ============================================

15.2 Counter check
------------------

The benches reach nothing inside the design, so counters near their ceiling
that the ports would take too long to reach are preloaded only in the
project's own counter check (``make counters``). It runs on the RTL and on
the channel's final netlist. CH_MISSED is preloaded to 0xFFFE, CH_LOST to
0xFFFD and CH_ABORTS to 0xFFFE, events then come through the ports up to the
ceiling and beyond, and a core reset follows. A push and a pop of CH_MISSED
in one clock edge at 0x0000, 0xFFFE and 0xFFFF is set up by preloading the
sample buffer's write pointer one entry ahead of its read pointer. The check
forces each register variable for one clock edge in the RTL, and each flop's
D pin for one rising edge in the netlist, with scan_en held at 0. Its
self-test runs it on a copy of the RTL whose counters wrap, where it must
fail. Bringing CH_LOST and CH_ABORTS to 0xFFFF through the ports would take
about 37 and 72 million cycles, since a window waits about 550 cycles for
its loop. A push and a pop in one cycle was never seen at the ports in any
test, so that case rests on the preload and on the equivalence of the
netlists with the RTL.

15.3 What a metal-only change would need
----------------------------------------

Revision 1 placed new cells, so its base layers differed from revision 0's.
A metal-only change of the same function would have needed spare cells of
the right kinds within reach of the changed registers, as the following
table of the cells that revision 1 added shows.

========== ===== ==================================================================
Level      Added Kinds (count)
========== ===== ==================================================================
bb_channel 135   o21ai_1 (35), nand2_1 (32), nor2b_1 (13), nor2_1 (9), a21oi_1 (6),
                 xnor2_1 (6), buf_1 (6), buf_2 (5), inv_1 (4), and2_1 (4),
                 nand2b_1 (4), and3_2 (3), nand2_2 (2), 8 others of one each
bb_top     8     nor2b_1 (2), a22oi_1 (2), a221oi_1, a21oi_1, nand4_1, buf_1
========== ===== ==================================================================

The channel's counters lie in a strip about 150 um wide and 700 um tall at
the east edge of the control logic, so the spare cells would have to lie
within about 100 um of that strip. Mapped onto a small set of spare kinds
(nand2, nor2, o21ai, a21oi, xnor2, inv and buf_2), the 135 cells become about
200, since the and, nand3 and nand4 cells each take two or three spare
gates. The kit has no gate-array filler that metal alone can turn into
logic, so the spares must be ordinary cells placed in advance.

For the next ECO to be metal-only, the flow would place clusters of 24
spare cells (6 nand2, 4 o21ai, 4 nor2, 2 a21oi, 2 xnor2, 2 inv, 2 buf_2 and
2 scan flops) on a grid of about 150 um, which is 40 clusters and 960 cells
in a channel (4.4% of its placed cells, about 1% of its core area) and about
90 clusters on the top. The clusters would be placed and fixed after global
placement, their inputs tied to a shared tie cell in each cluster, kept out
of timing repair and scan by a do-not-touch mark, and their flops clocked
by the nearest leaf of the tree. The [frozen] table of such an ECO would
then keep base_layers. No revision holds such clusters.
