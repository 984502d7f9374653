Rugao-DEMOD arithmetic
======================

This document defines every arithmetic step of Rugao-DEMOD bit for bit. The reference
model (``model/demod_model_pkg.sv``) implements it, and the testbench compares the RTL's
LLRs with the model's one by one, so any difference between the two is a fault.

W is the FFT's internal width per real part, ``FFT_W``, which is 12 in this design (see
Accuracy below). ``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
sat_B(x) clamps x to [-2^(B-1), 2^(B-1) - 1]. Constants are rounded as round(x) =
floor(x + 0.5).

FFT
---

The FFT is a 512-point radix-2^3 decimation-in-frequency transform on the array A[q],
q = 0 to 511, which starts as the input x[q], 10-bit samples sign-extended to W bits. A
data symbol has S = 15 - W scaled stages. The CIR has S - m, with
m = min(S, cir_shift), because it enters 2^cir_shift smaller than the data's channel and
would otherwise lose its precision in the scaled stages. The scaled stages are the first S
(for the CIR, the first S - m).

Stage s = 1 to 9 has span h = 2^(9-s). For every q with (q mod 2h) < h, with a = A[q]
and b = A[q+h], it forms sum = a + b and dif = a - b per component. In a scaled stage
both become (x + 1) >>> 1; otherwise both saturate to W bits. The sum goes to A[q] and
the difference to A[q+h].

After the butterflies of stage s, in group g = (s - 1) div 3, with bits B1 = 8 - 3g,
B2 = 7 - 3g and B3 = 6 - 3g of q and n4 = q mod 2^(6-3g), each element is rotated:

.. list-table:: Rotations
   :header-rows: 1

   * - Stage
     - Rotation of A[q]
   * - 3g + 1
     - by -j where q[B1] = 1 and q[B2] = 1
   * - 3g + 2
     - by W8^e8 with e8 = q[B3] (q[B1] + 2 q[B2]), where e8 is not 0
   * - 3g + 3, g = 0 or 1
     - by exp(-j 2 pi e / M) with e = n4 (q[B1] + 2 q[B2] + 4 q[B3]) and M = 512 / 8^g

A rotation by -j maps (a, b) to (b, sat_W(-a)), and W8^2 is -j. Every other rotation
multiplies by the coefficient c + js with c = round(2^(W-1) cos theta) and
s = round(2^(W-1) sin theta) for the rotation angle theta:
re = sat_W((a c - b s + 2^(W-2)) >>> (W-1)) and
im = sat_W((a s + b c + 2^(W-2)) >>> (W-1)). The coefficient +2^(W-1) occurs, so the
twiddle tables hold W+1 bits.

At the end A[q] holds bin bitrev9(q). The last stage's pair (q, q+1), q even, is bins r
and r + 256, which the hardware writes to the upper-band and lower-band RAM together.

.. list-table:: W8 coefficient (c, s) of W8^1; W8^3 uses (-c, s)
   :header-rows: 1

   * - FFT_W
     - 11
     - 12
     - 13
     - 14
   * - (c, s)
     - (724, -724)
     - (1448, -1448)
     - (2896, -2896)
     - (5793, -5793)

Derotation
----------

The phase phi is 16 bits wide, with 2^16 for one turn, and wraps. The slope sigma is a
signed 20-bit value in units of 2^-24 turn per subcarrier. A carrier at subcarrier sc is
rotated by theta = (phi + ((sc sigma + 2^7) >>> 8)) mod 2^16. The table index is
u = ((theta + 32) >> 6) mod 1024, with c = round(2^11 cos(2 pi u / 1024)) and
s = round(2^11 sin(2 pi u / 1024)). The derotated value is
re' = (re c + im s + 2^10) >>> 11 and im' = (im c - re s + 2^10) >>> 11, in W+1 bits.

The CIR is rotated by 0, which is exact. The pilots of data symbol n use the loop's
prediction (phi_pred, sigma_pred) and its data carriers use the corrected values
(phi_data, sigma_data).

Equalization
------------

At each carrier the CIR's FFT gives H = (hr, hi) and G = hr^2 + hi^2. A data or pilot
carrier gives z_full = conj(H) x', that is zr = hr re' + hi im' and
zi = hr im' - hi re', exactly. With k = W - 4 + m, the equalizer sends
z = (z_full + 2^(k-1)) >>> k per component (signed, W+6 bits) and
g = ((G << (cir_shift - m)) + 2^(k-1)) >>> k (unsigned, W+10 bits). For a transmitted
point s of unit average power, z is close to g s.

Demapping
---------

A positive LLR means that the bit is more likely 1. Thresholds are t = (g T + 512) >>> 10
for the constants T below, and v is one real component of z.

.. list-table:: Metrics
   :header-rows: 1

   * - Modulation
     - Constants
     - Metrics per carrier, in order
   * - 16-QAM
     - T16 = 648
     - (re v, t16 - abs(re v), im v, t16 - abs(im v))
   * - 64-QAM
     - T64a = 632, T64b = 316
     - per component: v, ta - abs(v), tb - abs(abs(v) - ta); real part first
   * - QPSK with DCM
     - none
     - a = zl - 2 zu, b = 2 zl + zu: (a.re, a.im, b.re, b.im) per read
   * - SQPSK
     - none
     - c = zl + conj(zu): (c.re, c.im) per read

zl and zu are the lower-band and upper-band carriers of a read. The constellations that
these metrics assume are Gray-coded. A 16-QAM component has the sign of bit 0 and
magnitude 1 when bit 1 is 1, else 3, over sqrt(10). A 64-QAM component has the sign of
its first bit and magnitude 1, 3, 5 or 7 for the next two bits 10, 11, 01 and 00, over
sqrt(42). QPSK with DCM sends (x0 + 2 x1) / sqrt(5) on the lower carrier and
(-2 x0 + x1) / sqrt(5) on the upper, with x0 = b0 + j b1 and x1 = b2 + j b3 in +-1.

Each metric m becomes an LLR by the header's llr_scale k: m if k = 0, else
(m + 2^(k-1)) >>> k, clamped to [-31, 31]. The quality sum adds the magnitudes of all the
packet's LLRs in 32 bits.

Bit positions
~~~~~~~~~~~~~

.. list-table:: Codeword positions of read i
   :header-rows: 1

   * - Modulation
     - Lower carrier
     - Upper carrier
   * - SQPSK
     - positions 2i and 2i + 1 of the symbol; data symbol n holds codeword positions
       336 (n mod 2) + 2i and + 1
     - combined with the lower carrier
   * - QPSK with DCM
     - positions 4i to 4i + 3 of the codeword, combined
     - combined with the lower carrier
   * - 16-QAM
     - codeword i div 84, positions 4m to 4m + 3 (m = i mod 84)
     - same codeword, positions 336 + 4m to 336 + 4m + 3
   * - 64-QAM
     - the carrier's own bit positions in the symbol stream
     - the carrier's own bit positions in the symbol stream

At 64-QAM the carrier triple (k, k + 112, k + 224), k = 0 to 111, carries symbol-stream
bits 18k to 18k + 17, with bits 18k + 6p to 18k + 6p + 5 on carrier k + 112p. Codeword q
is bits 672q to 672q + 671. Each band's carriers are read in the order of their first
bit: the lower band as 0, 112, 1, 113, ..., 55, 167, 56, 57, ..., 111 and the upper band
as 224 to 279, then 168, 280, 169, 281, ..., 223, 335.

Pilot tracking
--------------

The pilots at subcarriers -150, -130, ..., -10, 10, ..., 150 carry
P = (-1, 1, -1, 1, 1, -1, -1, -1, -1, -1, 1, 1, 1, -1, 1, 1) in that order, times the
polarity p_n of data symbol n. The polarity comes from a 7-bit state that starts at all
ones at each packet and steps before each data symbol: bit = s[6] xor s[3],
s = {s[5:0], bit}, p_n = -1 if bit is 1, else +1.

At the CIR the loop takes Dc = sum of g and Ds = sum of sc^2 g over the 16 pilots, and
forms Rc = floor(Kc / Dc) and Rs = floor(Ks / Ds), or 0 for a zero sum, with
Kc = 174992710548 = round(2^40 / 2 pi) and Ks = 44798133900177 = round(2^48 / 2 pi).

For each data symbol it takes e = P p_n zi of every pilot (equalized after rotation by
the prediction), Sc = sum of e and Ss = sum of sc e, and forms
phi_err = sat16((Sc Rc + 2^23) >>> 24) and sigma_err = sat20((Ss Rs + 2^23) >>> 24),
both 0 when track_enable is 0. Then:

- phi_data = phi_pred + phi_err (mod 2^16), sigma_data = sat20(sigma_pred + sigma_err)
- omega = omega + (phi_err >>> phase_gain) (mod 2^16), nu = sat20(nu + (sigma_err >>> slope_gain))
- phi_pred = phi_data + omega (mod 2^16), sigma_pred = sat20(sigma_data + nu)

All four states are 0 at the first data symbol of a packet. The error terms are
small-angle estimates weighted by |H|^2, and a steady drift is taken up by omega and nu.
The testbench's longest case drifts 0.018 turn per symbol over 40 symbols.

Accuracy
--------

The model's accuracy study (``model/run_accuracy.sh``) measures each width with 64-QAM
at 12 dB back-off over a three-tap channel (0.85 at delay 0, 0.35 at 5 and 0.15 at 12,
normalized), with phase drift and slope, for a CIR of sparse taps and for a band-limited
CIR. A zero LLR is counted separately because it is an erasure, not a wrong decision.

.. list-table:: Accuracy by FFT_W (200 symbols, 403,200 LLRs)
   :header-rows: 1

   * - FFT_W
     - FFT SQNR (dB)
     - MER, taps / band-limited (dB)
     - Wrong + zero LLRs, taps, no noise
     - Wrong + zero LLRs, taps, 40 dB SNR
     - Wrong + zero LLRs, band-limited
   * - 11
     - 36.1
     - 31.9 / 27.5
     - 5 + 64
     - 13 + 104
     - 151 + 363
   * - 12
     - 39.6
     - 35.8 / 32.6
     - 0 + 0
     - 0 + 0
     - 0 + 1
   * - 13
     - 44.8
     - 40.5 / 33.9
     - 0 + 0
     - 0 + 0
     - 0 + 0
   * - 14
     - 50.8
     - 44.0 / 34.6
     - 0 + 0
     - 0 + 0
     - 0 + 0

FFT_W 12 is the smallest width with error-free 64-QAM decisions, so 11 is ruled out.
Every width gives more cells than the customer's estimate of 52,000 (see the README), so
FFT_W 12 also comes nearest that estimate.
