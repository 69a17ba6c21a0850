.. ===========================================================================
.. interface.rst : ports, registers, records and memory maps
.. ===========================================================================

==========================================
aback-BB baseband: interface specification
==========================================

1 Overview
==========

The block is the digital baseband of a four-antenna pseudolite carrier-phase
receiver. It takes four ADC sample buses, correlates each antenna against the
transmitter of the current slot, runs a float-ambiguity Kalman filter on the
carrier phases, and sends measurement records, tap-sum profiles and filter
states on one 32-bit stream. A host configures it over AXI4-Lite.

This document states what is seen at the ports and in the registers. The
algorithms behind the record fields are given in the design specification
(sections 5 to 7), which this document cites by section.

All multi-bit fields are two's complement where they are called signed and
unsigned otherwise. Bit 0 is the least significant bit. A word is 32 bits.

2 Clocks and resets
===================

The block has three clocks, listed in the table below.

========== ============ ================================================
Clock      Frequency    Relation
========== ============ ================================================
clk        132.99 MHz   core clock, 13 x 10.23 MHz
axi_clk    66.495 MHz   clk divided by two outside the block, rising
                        edges aligned with every second clk edge
adc_clk    40.92 MHz    asynchronous to clk and axi_clk
========== ============ ================================================

Each clock has its own active-low reset, asserted asynchronously and
released synchronously to its clock inside the block. A reset may be
asserted at any time, with or without the others.

2.1 Reset of one domain alone
-----------------------------

The table below gives the effect of each reset when the other two domains
keep running.

=========== =================================================================
Reset       Effect
=========== =================================================================
rst_n       Clears the whole core domain: slot scheduler, register file,
            channels, Kalman engine, stream output and the read side of the
            ADC FIFO. The Kalman SRAM contents and channel state SRAM contents
            are kept but are no longer valid; the host must load them again.
            The ADC side sees the core reset through a synchronizer and clears
            its write pointer, so both FIFO sides restart empty. AWREADY,
            WREADY and ARREADY are held low while the core is in reset and for
            at most 8 axi_clk cycles after release. The slave sees the core
            reset through a synchronizer, up to two axi_clk cycles late. A read
            or write accepted before it has seen the reset and not yet answered
            ends with
            RRESP or BRESP = SLVERR (2'b10) and RDATA = 0. A write whose data
            was accepted before the slave saw the reset ends the same way, even
            when its address is accepted after the release. m_axis_tvalid is
            low during reset and the first cycle after.
axi_rst_n   Clears the AXI4-Lite slave and its outstanding transfer, without a
            response. The core side sees the AXI reset through a synchronizer
            and clears its request and response registers synchronously on
            clk, so a request is either executed whole or not at all. A Kalman
            access that still waits for the engine is dropped. AWREADY, WREADY
            and ARREADY stay low after the release until the core has finished
            or dropped the interrupted request, and every transfer accepted
            after the release is executed. Core registers keep their values.
adc_rst_n   Clears the write side of the ADC FIFO. The read side sees the ADC
            reset through a synchronizer, stops reading, and restarts empty
            once the write side runs again. Samples are dropped while either
            side is in reset. Because samples are lost, STATUS.ALIGNED is
            cleared when the FIFO restarts, and every record is marked invalid (header bit VALID = 0)
            until the host writes FRAME_PHASE (section 4.1).
=========== =================================================================

A reset of one domain never clears a register of another domain
asynchronously. Every register that another domain reads is driven from a
flip-flop of its own domain. The mechanism is given in the design
specification, section 2.4.

2.2 Modes
---------

In function mode scan_mode and scan_en are 0. In shift mode both are 1, every
clock port is driven at 20 MHz and the reset pins are held inactive; the reset
synchronizers are bypassed so that shifting never clears a chain.

3 Ports
=======

3.1 bb_top
----------

The top-level ports are listed below. Wide interfaces lie on the south edge in
the order of the table, west to east.

================== ===== ========= ==================================================
Port               Dir   Clock     Description
================== ===== ========= ==================================================
adc_clk            in              ADC sample clock
ant2_i[3:0]        in    adc_clk   antenna 2 in-phase sample, signed
ant2_q[3:0]        in    adc_clk   antenna 2 quadrature sample, signed
ant0_i, ant0_q     in    adc_clk   antenna 0
ant3_i, ant3_q     in    adc_clk   antenna 3
ant1_i, ant1_q     in    adc_clk   antenna 1
axi_clk            in              AXI4-Lite clock
s_axi_awaddr[15:0] in    axi_clk   write address (byte address)
s_axi_awvalid      in    axi_clk
s_axi_awready      out   axi_clk
s_axi_wdata[31:0]  in    axi_clk
s_axi_wstrb[3:0]   in    axi_clk   only 4'b1111 is accepted (SLVERR otherwise)
s_axi_wvalid       in    axi_clk
s_axi_wready       out   axi_clk
s_axi_bresp[1:0]   out   axi_clk   OKAY 2'b00 or SLVERR 2'b10
s_axi_bvalid       out   axi_clk
s_axi_bready       in    axi_clk
s_axi_araddr[15:0] in    axi_clk   read address (byte address)
s_axi_arvalid      in    axi_clk
s_axi_arready      out   axi_clk
s_axi_rdata[31:0]  out   axi_clk
s_axi_rresp[1:0]   out   axi_clk
s_axi_rvalid       out   axi_clk
s_axi_rready       in    axi_clk
m_axis_tdata[31:0] out   clk       record word
m_axis_tlast       out   clk       last word of a record
m_axis_tvalid      out   clk
m_axis_tready      in    clk
clk                in              core clock (north edge)
rst_n              in    async     core reset, active low (north edge)
axi_rst_n          in    async     AXI reset, active low (north edge)
adc_rst_n          in    async     ADC reset, active low (north edge)
scan_mode          in    static    test mode (north edge)
scan_en            in    static    scan shift enable (north edge)
scan_in[21:0]      in    shift     chain inputs (north edge)
scan_out[21:0]     out   shift     chain outputs (north edge)
================== ===== ========= ==================================================

Sample bits: ant<n>_i and ant<n>_q are sampled on every rising edge of adc_clk
(one complex sample per antenna per edge). Each is a 4-bit two's complement
value from -8 to 7.

AXI4-Lite: the slave takes one transfer at a time. AW and W may arrive in any
order; the write executes when both have been accepted. Reads and writes are
served in the order in which their address was accepted, and a read and a
write that both wait when the slave is free are served read first. The low
two address bits are ignored.

Scan chains: scan_in[4n+3:4n] and scan_out[4n+3:4n] belong to channel n
(n = 0 to 3). Chains 16 to 19 hold top flip-flops on clk, chain 20 those on
axi_clk and chain 21 those on adc_clk. While scan_en is 0 every scan_out is
0.

3.2 bb_channel
--------------

A channel has the ports below. All run on clk. Every input is captured by a
flip-flop in the channel, and every output comes from a flip-flop.

===================== ===== ================================================
Port                  Dir   Description
===================== ===== ================================================
clk                   in    core clock
rst_n                 in    core reset, already synchronized by the top
scan_en               in    scan shift enable, clock-gate test enable
scan_in[3:0]          in    chain inputs
scan_out[3:0]         out   chain outputs
smp_valid             in    one sample is presented this cycle
smp_data[7:0]         in    sample: I in [7:4], Q in [3:0], signed
smp_index[15:0]       in    index of the sample in its frame, from 0
smp_corr              in    the sample lies in a correlation window
smp_blank             in    the sample lies in a blanking window
smp_first             in    first sample of a correlation window
smp_last              in    last sample of a correlation window
win_tx[3:0]           in    transmitter of the window, valid with smp_first
win_code[9:0]         in    code selector of the window, valid with smp_first
win_slot[3:0]         in    slot of the window, valid with smp_first
frame_adj[1:0]        in    signed adjustment applied to the current frame
                            (-1, 0, +1); the frame has 40,920 + frame_adj
                            samples; valid with smp_first
frame_number[15:0]    in    frame count, valid with smp_first
frame_valid           in    records are valid (STATUS.ALIGNED), with smp_first
int_period[3:0]       in    integration period minus one, with smp_first
cfg_valid             in    configuration access, one cycle
cfg_write             in    1 for a write
cfg_addr[7:0]         in    byte address in the channel window
cfg_wdata[31:0]       in    write data
cfg_rvalid            out   read data valid, one cycle
cfg_rdata[31:0]       out   read data
rec_valid             out   record word valid
rec_ready             in    record word taken
rec_data[31:0]        out   record word
rec_last              out   last word of a record
rec_drop              out   a measurement record was dropped, one cycle
meas_valid            out   carrier-phase measurement, one cycle
meas_tx[3:0]          out   transmitter
meas_phase[63:0]      out   carrier phase at the frame epoch, cycles, 32.32
meas_ok               out   locked and frame valid
adj_valid             out   a frame adjustment request, one cycle
adj_req[1:0]          out   signed request (-1, 0, +1)
adj_slot[3:0]         out   slot whose loop made the request
===================== ===== ================================================

Samples arrive at most once a cycle and on average once every 3.25 cycles.
The flags, win_*, frame_* fields are driven by the top's slot scheduler.

Configuration access: a cycle with cfg_valid = 1 performs one access. A read
answers with cfg_rvalid = 1 exactly 3 cycles after cfg_valid. The top never
starts an access before the previous read has answered. A write to a
read-only address, and a read of an unused address, have no effect and return
0.

Record output: a word moves when rec_valid and rec_ready are both 1. Once
rec_valid is 1, it stays 1 and the word stays unchanged until the word
moves. The channel registers rec_ready, so rec_valid is 0 for one cycle
after each transfer, and a record moves at most one word every two cycles.
A record is sent without other records in between.
The time from the end of a correlation window to its records at these
ports is not specified and may change between revisions. A record carries
its frame, slot and transmitter, which is all that its consumers use, and
section 4.2 gives the spacing of windows that lets every measurement reach
the filter.

4 Registers
===========

The register map holds 32-bit registers at word-aligned byte addresses.
Addresses outside the windows below answer SLVERR. Unused addresses inside a
window read 0 and ignore writes, with OKAY, and write-only registers read 0.
RW registers read back what was written, in the bits listed; other bits read
0. The top's 16-bit event counters (LOST_RECORDS, ADC_RESTARTS,
KF_LOSTMEAS) stop at 0xFFFF. A write loads the written value into
LOST_RECORDS and ADC_RESTARTS. A drop or restart in the cycle of such a
write is not counted. KF_LOSTMEAS is read only and clears with a
core reset. The channels' counters (CH_MISSED, CH_LOST, CH_ABORTS) are read
only and clear with a core reset. How they end their range depends on the
revision, which ID[15:8] gives, as the following table shows.

======== ========== ===================================================================
Revision ID[15:8]   Channel counters CH_MISSED, CH_LOST and CH_ABORTS
======== ========== ===================================================================
0        0x00       wrap at 16 bits: 0xFFFF plus one event reads 0x0000
1        0x01       stop at 0xFFFF and hold it under further events until a core reset
2        0x02       as revision 1
3        0x03       as revision 1
======== ========== ===================================================================

CH_MISSED can count two samples in one cycle: a sample that arrives while no
window accepts it, and a stored sample that leaves the channel's sample buffer
unused because no window runs (design specification, section 5.5). From
revision 1 on, two such events at 0xFFFE give 0xFFFF, and at 0xFFFF the count
stays 0xFFFF. In revision 0 the same case gives 0x0000 and 0x0001. A read
returns the count of the cycle in which the channel took the read, so a
counter that stops between two polls reads 0xFFFF at the second. Everything
else in this document holds for every revision. Revisions 0 to 2 depart
from it where design specification, section 15.1, lists.

4.1 Global registers (0x0000 to 0x00FF)
---------------------------------------

The global registers are listed below.

========= ============= ==== =============================================================
Address   Name          Type Fields
========= ============= ==== =============================================================
0x0000    ID            RO   [31:16] 0xBB01, [15:8] revision (0x00 to 0x03), [7:0] TAPS
0x0004    CTRL          RW   [0] RUN: count frames and correlate; [1] KF_EN: run the filter;
                             [5:4] ADJ_CH: channel whose request steers the frame;
                             [6] ADJ_HOST: the host steers the frame; [11:8] ADJ_SLOT: slot
                             whose loop request is taken; [15:12] INT_PERIOD: integration
                             period minus one, in frames (1 to 16)
0x0008    STATUS        RO   [0] ALIGNED; [1] KF_BUSY; [2] ADC_RUN (both FIFO sides run);
                             [3] KF_CLAMP: KF_STATUS[16] or [17] is 1
0x000C    FRAME_ADJ     W    [1:0] signed host adjustment, taken when ADJ_HOST = 1 and
                             applied once at the next frame boundary
0x0010    FRAME_PHASE   W    [15:0] index given to the next sample (0 to 40,919), and
                             ALIGNED is set. The next frame boundary comes at the next
                             sample with index 0, a written 0 included.
0x0014    FRAME_COUNT   RO   [15:0] frames since RUN was set
0x0018    LOST_RECORDS  RW   [15:0] records dropped on stream stall (write 0 to clear)
0x001C    ADC_RESTARTS  RW   [15:0] restarts of the ADC FIFO after an ADC-domain reset
                             (write 0 to clear)
0x0020    KF_STATUS     RO   [15:0] measurement updates done; [16] S clamp seen; [17]
                             diagonal floor seen (set at each floored diagonal); [18]
                             rebase seen. Reading clears those of [18:16] that it
                             returns as 1.
0x0024    KF_COMMIT     RW   write [0] = 1: the next operation samples the other copy of the
                             geometry and noise parameters; a second commit while one is
                             pending has no further effect. Read: [0] copy in use,
                             [1] commit pending
0x0028    KF_MAXCYC     RO   [15:0] longest measurement update so far, in clk cycles,
                             from its first FMA issue to its last covariance write
0x002C    KF_LOSTMEAS   RO   [15:0] measurements overwritten before the engine took them
0x0030    KF_HOSTWAIT   RO   [15:0] longest wait of a host Kalman access, in clk cycles (an access dropped by an AXI reset is not counted)
========= ============= ==== =============================================================

Frame timing changes (slot table, FRAME_ADJ) take effect at the next frame
boundary. FRAME_PHASE takes effect at once. It must be written only while no
window is open, with an index at least 500 samples before the next enabled
window's start. Otherwise the windows around the write may be cut, lost or
started from a state that their transmitter's loop has not yet written back.

4.2 Slot table (0x0100 to 0x01BF)
---------------------------------

Slot s (0 to 11) has the three registers below at 0x0100 + 16 s. Writes go
to a shadow copy that replaces the active table at the next frame boundary;
reads return the shadow copy.

======= =========== ==== =================================================
Offset  Name        Type Fields
======= =========== ==== =================================================
0x0     SLOT_TX     RW   [3:0] transmitter (0 to 11); [4] EN; [25:16] CODE
0x4     SLOT_CORR   RW   [11:0] window start in the slot; [27:16] length
0x8     SLOT_BLANK  RW   [11:0] blank start in the slot; [27:16] length
======= =========== ==== =================================================

A slot holds 3,410 samples (slot 11 holds 3,410 + frame_adj). A correlation
window must end at least 64 samples before the next slot's window starts, a
transmitter may appear in at most one enabled slot, and windows of length 0
are not allowed in an enabled slot. A table that breaks these rules leads to
counted missed samples, not to a hang. For every measurement to reach the
filter, consecutive enabled windows must end at least 2,300 samples apart:
the four measurement updates of one window take up to 4 x 2,100 cycles, or
about 2,600 samples, and the loops of the next window deliver theirs about
2,000 cycles after its end. Closer windows lose measurements, which
KF_LOSTMEAS counts.

4.3 Channel windows (0x0400 to 0x07FF)
--------------------------------------

Channel n has a 256-byte window at 0x0400 + 0x100 n, passed to its
configuration port with the low 8 address bits. Its registers are listed
below.

======= ============ ==== ================================================================
Offset  Name         Type Fields
======= ============ ==== ================================================================
0x00    CH_CTRL      RW   [0] EN; [4:1] K1 carrier phase shift; [8:5] K2 carrier frequency
                          shift; [12:9] KC code phase shift; [16:13] KR code rate shift
0x04    CH_LOCKMIN   RW   [23:0] prompt magnitude at or above which the loop is locked
0x08    CH_TARGET    RW   [31:0] target code delay, 16.16 chips, signed
0x0C    CH_MISSED    RO   [15:0] missed samples (not blanked, not correlated)
0x10    CH_LOST      RO   [15:0] records dropped by this channel
0x14    CH_ABORTS    RO   [15:0] profiles cut short
0x20    SEED0_LO     RW   seed word 0 bits [31:0]
0x24    SEED0_HI     RW   seed word 0 bits [63:32]
0x28    SEED1_LO     RW   seed word 1 bits [31:0]
0x2C    SEED1_HI     RW   seed word 1 bits [63:32]
0x30    SEED2_LO     RW   seed word 2 bits [31:0]
0x34    SEED2_HI     RW   seed word 2 bits [63:32]
0x38    SEED_COMMIT  RW   write: [3:0] transmitter, sets PENDING. Read: [3:0] transmitter,
                          [31] PENDING
0x40    STATE_ADDR   RW   [3:0] transmitter, [6:4] word (0 to 4); writing starts a read of
                          that state word
0x44    STATE_LO     RO   state word bits [31:0]
0x48    STATE_HI     RO   state word bits [63:32]; STATE_ADDR[31] reads 1 while the read
                          is pending
======= ============ ==== ================================================================

A committed seed is used in place of the transmitter's stored words 0 to 2 at
its next state load, and PENDING clears. Words 3 and 4 are written by the
loop alone. The loop's write-back never replaces a pending seed. A second
commit while PENDING is 1 replaces the first. The seed words are read at the
state load, so the host must change them only while PENDING is 0. A state
read of a transmitter above 11 or a word above 4 reads address 5 tx + word
modulo 64. The loop reads CH_CTRL[16:1], CH_LOCKMIN and CH_TARGET until it
writes the state back, so they must be changed only while no loop runs. While
CH_CTRL.EN is 0 the channel opens no window, and a window already open runs to
its end as usual.

4.4 Kalman windows (0x1000 to 0x38FF)
-------------------------------------

Two windows, listed below, reach the Kalman memories. Every access to them
waits until the engine is between operations (section 7 of the design
specification), so a host access never meets a running update. The wait is at
most one operation, and KF_HOSTWAIT records the longest.

============== ============================ ==================================
Address        Window                       Value n
============== ============================ ==================================
0x1000-0x17FF  state memory, 32-bit values  n = (address - 0x1000) / 4
0x2000-0x38EF  covariance, upper triangle   n = (address - 0x2000) / 4
============== ============================ ==================================

State memory value n lies in word n/2 of u_kfstate, low half for even n. Its
layout is in section 6.2. Covariance value n is element (i, k), i <= k, of P
in row-major order of the upper triangle: n = i(111 - i)/2 + k.

5 Stream records
================

Every record starts with a header word. Records follow each other whole on
m_axis; tlast marks the last word.

5.1 Header
----------

The header word holds the fields below.

======= ==========================================================
Bits    Field
======= ==========================================================
[31:28] TYPE: 1 measurement, 2 profile, 3 filter state, 15 abort
[27:26] channel (0 for the filter); bb_channel sends 0 and the top
        fills in the channel number
[25:22] transmitter
[21:18] slot
[17]    VALID: STATUS.ALIGNED was 1 at the frame's first sample
        and at the window's first sample
[16]    LOCK
[15:0]  frame number
======= ==========================================================

5.2 Measurement record (TYPE 1, 8 words)
----------------------------------------

A channel sends one measurement record for each correlation window, with the
words below. The carrier phase in words 1 and 2 is referred to the frame
epoch, the first sample (index 0) of the frame that holds the window. The
channel's loop extrapolates it there with the transmitter's carrier frequency
(design specification, section 5.3), so the phases of all windows of one
frame refer to one instant.

==== ================================================================
Word Content
==== ================================================================
0    header
1    carrier phase at the frame epoch, integer cycles
2    carrier phase at the frame epoch, fraction (2^32 = 1 cycle)
3    code phase at the window start, signed 16.16 chips (bits [47:16] of p)
4    prompt I, signed, sign-extended
5    prompt Q, signed, sign-extended
6    [31:16] correlated samples (window samples not blanked),
     [15:0] blanked samples
7    carrier frequency, signed, 2^32 = 1 cycle per sample
==== ================================================================

5.3 Profile record (TYPE 2, 1 + 2 TAPS words)
---------------------------------------------

At the end of a transmitter's integration period the channel sends its tap
sums: after the header, tap k's I sum then its Q sum, each 24-bit signed and
sign-extended, for k = 0 to TAPS-1. If the profile has not left when the
transmitter's next window ends, the profile is cut short: the word already
presented is still sent, then an abort word (TYPE 15, other header fields as
the profile's) with tlast, and CH_ABORTS counts it. A profile cut before its
first word leaves as its header and the abort word. A channel holds two cut
profiles of each transmitter; a further cut while both wait leaves nothing
and is counted in CH_ABORTS too. When a window completes
a profile, the profile leaves before that window's measurement record, and
profiles that wait leave in transmitter order, lowest first. The header's
LOCK bit is the lock loaded with the state at the window's start.

5.4 Filter state record (TYPE 3, 10 words)
------------------------------------------

Sent after each time update: the header (channel, transmitter and slot 0,
VALID and LOCK 0, and the number of the frame whose start ran the time
update), then x0 to x7 as FP32, then a status word ([15:0] measurement
updates done, [16] S clamp, [17] floor clamp, [18] rebase since the last
state record).

5.5 Stall and loss
------------------

A channel holds one measurement record. When its loop hands a new record over
(design specification, section 5.5) while the previous measurement record has
not left (its last word has not been presented), the new record is dropped and
CH_LOST counts it. The carrier phase still goes to the filter: the
measurement port to the filter does not wait for the stream. The top merges
the channels and the filter round-robin at record boundaries and never drops a
record itself; LOST_RECORDS sums the channels' drops. The filter holds one
state record and never waits for the stream: when a time update ends while
the previous state record has not left, the new one is not sent.

6 Memories
==========

6.1 Channel state (u_chstate, 64 x 64)
--------------------------------------

Transmitter j holds words 5j to 5j+4, laid out as below.

==== ==================================== ====================================
Word Bits [63:32]                         Bits [31:0]
==== ==================================== ====================================
0    carrier phase fraction at the next   carrier frequency f, signed,
     window start                         2^32 = 1 cycle per sample
1    carrier phase integer cycles at the  code phase p at the next window
     next window start                    start, bits [47:16] of its signed
                                          16.32 value
2    code rate r, 0.32 chips per sample   [31:16] bits [15:0] of the code
                                          phase, [8] lock, [3:0] integration
                                          count
3    last prompt I, sign-extended         last prompt Q, sign-extended
4    last prompt magnitude                last carrier phase error
==== ==================================== ====================================

6.2 Kalman state memory (u_kfstate, 256 x 64)
---------------------------------------------

Values are FP32 unless stated. Value n is word n/2, low half for even n. The
values are assigned as below.

=========== ================================================================
Values      Content
=========== ================================================================
0-55        state x: 0-2 position, 3-5 velocity, 6 clock bias, 7 clock drift,
            8 + 12a + j ambiguity of antenna a and transmitter j
56-111      u = P h' of the last update
112-167     gain K of the last update
168-203     geometry copy 0: h of transmitter j at 168 + 3j (x, y, z)
204-239     geometry copy 1
240-247     noise copy 0: R, q_vel, q_bias, q_drift, q_amb, p_floor, dt, 0
248-255     noise copy 1
256-303     reference of antenna a and transmitter j at 256 + 12a + j,
            integer cycles, unsigned 32-bit
304-511     not used by the engine and hold what the host writes
=========== ================================================================

6.3 Covariance (u_cov0 to u_cov3, 256 x 64 each)
------------------------------------------------

Covariance value n (section 4.4) is in word w = n/2, low half for even n.
Word w lies in bank w mod 4 at address w/4. 798 words are used.

6.4 Tap sums (u_tapsum0, u_tapsum1, 256 x 48)
---------------------------------------------

Tap k of transmitter j is held in u_tapsum0 at address (TAPS/2) j + k for
k < TAPS/2, and in u_tapsum1 at address (TAPS/2) j + k - TAPS/2 otherwise.
Bits [47:24] hold the I sum and [23:0] the Q sum, 24-bit signed. Address
255 - j of u_tapsum0 holds the header of transmitter j's waiting profile.
Addresses 255 - j and 243 - j of u_tapsum1 hold the headers of up to two cut
profiles of transmitter j, which leave oldest first.
