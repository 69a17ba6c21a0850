.. ===========================================================================
.. spec.rst : design specification of the aback-BB baseband
.. ===========================================================================

=========================================
aback-BB baseband: design specification
=========================================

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
frame's first sample. The adjustment is the host's FRAME_ADJ value when
CTRL.ADJ_HOST = 1 and one was written during the previous frame, else the
last request made during the previous frame by the loop of channel
CTRL.ADJ_CH for slot CTRL.ADJ_SLOT, else 0. Each request or write replaces the
previous one. Every channel receives the applied value as frame_adj with each
window's first sample and uses it in its loop, so all channels follow one
frame.

Samples are counted only while CTRL.RUN is 1. Setting RUN starts frame 0 at
the next sample with i = 0. FRAME_PHASE sets i for the next sample.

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

Code NCO. The code phase p is signed 16.16 chips and the rate r is 16.16
chips per sample. At the window's first sample p is the state's code phase.
For each sample, the chip index is n = p[31:16] (signed), the sample's chip
value is valid when n >= 0, and then p = p + r. The code generator is at chip
0 when n first becomes 0 or more and steps once each time n increases, so a
step happens at most once a sample (r < 1.0 chip per sample).

Code generator. Two 10-stage shift registers G1 and G2 (stages 1 to 10) give
a 1023-chip code. At the window's first sample G1 is all ones and G2 stages 1
to 10 take win_code bits 0 to 9. The chip bit is G1[10] xor G2[10], and a
step shifts both by one stage with G1[1] = G1[3] xor G1[10] and G2[1] = G2[2]
xor G2[3] xor G2[6] xor G2[8] xor G2[9] xor G2[10]. Chip bit 0 stands for
+1 and 1 for -1.

Delay line. Stage 0 takes the sample's chip value (or invalid), and stage k
takes stage k-1's value of the previous sample of the window, so tap k sees
the replica delayed by k samples. All stages are invalid at the first sample.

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
  truncated toward zero, or 0 when A_E + A_L = 0 (so |e_tau| <= 2^15),
* lock = (A >= CH_LOCKMIN).

Measurement. With Phi0 = {Phi0_int, phi0} as 64-bit 32.32 cycles:

* Phi_m = Phi0 + sext64(e_phi) - sext64(f * s0), where f * s0 is the 48-bit
  signed product of f and the unsigned 16-bit s0,
* meas_phase = Phi_m, meas_ok = lock and frame_valid.

Update. When lock is 1, df = e_phi >>> K2, dphi = e_phi >>> K1, dp = e_tau
>>> KC and dr = e_tau >>> KR; otherwise all four are 0. Then:

* f' = f + df,
* r' = r + dr,
* Phi' = Phi0 + sext64(dphi) + sext64(f' * F), with f' * F the 49-bit signed
  product of f' and the unsigned F,
* p' = p0 + dp + 40920 (r' - 2^14) + a 2^14 (32-bit).

The state written back is phi' = Phi'[31:0], Phi'_int = Phi'[63:32], f', p',
r', the count and lock, word 3 = (sext P_I, sext P_Q) and word 4 = (A,
e_phi).

Frame adjustment request. With d = -p' and target T = CH_TARGET: +1 when d >
T + 2^14, -1 when d < T - 2^14, else 0. It is sent with the window's slot.

5.4 Records
-----------

The loop's measurement record uses the header of interface section 5.1 with
the window's slot, transmitter, frame number, frame_valid and lock, then
Phi_m, p0, P_I, P_Q, the counts and f (interface section 5.2).

5.5 State load and write-back
-----------------------------

At each window's start the channel reads words 0 to 4 of the window's
transmitter, or takes a pending seed (interface section 4.3). The loop writes
the five words back when it ends. A host state read is served when the port
is free.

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
measurement with meas_ok = 0 is dropped without an update.

7.2 Measurement conversion
--------------------------

With the reference ref of (a, j), d = meas_phase - {ref, 32'b0} as a
signed 64-bit 32.32 value, and D = d[63:32] as a signed integer. When ref has
not been set since the last reset or host write of it, ref = meas_phase[63:32]
first, so D = 0. When D >= 2^15 or D < -2^15 the engine rebases: ref = ref +
D, x_c4 = fma(-D', 1.0, x_c4) with D' = D as FP32 (exact), and d = {32'b0,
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
