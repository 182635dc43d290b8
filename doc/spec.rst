.. ----------------------------------------------------------------------------
.. spec.rst  Maypop-NCF block specification
.. ----------------------------------------------------------------------------

=========================
Maypop-NCF specification
=========================

1. Design
=========

Maypop-NCF is the noise-cancellation and decimation back end of an 8 GS/s
two-stage continuous-time sigma-delta ADC. The block runs on the 1.0 GHz
modulator clock ``clk_mod``. Every cycle it takes eight successive 4-bit samples
from each modulator stage and returns eight dither bits. The stage-2 stream is
filtered by an adaptive FIR and subtracted from the delayed and filtered
stage-1 stream, which cancels the first stage's quantization noise. The
full-rate residual is decimated by 8 in three half-band stages to one 16-bit
sample per cycle. Output samples cross to the front end's 500 MHz clock
``clk_fe`` as one 32-bit word per ``clk_fe`` cycle. A background LMS
correlator adapts the cancellation taps from captured blocks of residual and
stage-2 data. Configuration arrives as packets on a 32-bit valid/ready link
from the front end, and read responses return on a second 32-bit link.

The block is hardened once as the flat level ``ncf`` and placed four times in
the receiver SoC. It is implemented on ASAP7 with the metal stack cut to M7.

The numbering of samples is used throughout. Input cycle ``m`` carries samples
``n = 8m + p`` for lane ``p`` from 0 to 7, lane 0 being the oldest. Input
cycle 0 is the set of samples present at the pins at the fourth rising edge of
``clk_mod`` after ``rst_mod_n`` rises, when ``rst_mod_n`` was low for at
least 40 ns (section 6). Every filter history before
input cycle 0 is zero. The cancellation tap count ``T`` is the RTL parameter
``NCF_TAPS``, 8 by default and legal from 8 to 16.

2. Data path
============

2.1 Formats
-----------

The following table gives the format of each signal of the data path. A value
is a two's complement integer, and its weight is given relative to one
stage-1 quantizer step.

============  =======  ========  ==========================================
Signal        Bits     LSB       Definition
============  =======  ========  ==========================================
s1[n]         4        1         stage-1 sample, pin bits [4p+3:4p]
s2[n]         4        1         stage-2 sample, same packing
c_i           8        2^-6      stage-1 FIR coefficient, i = 0 to 3
y1[n]         14       2^-6      stage-1 path output
w_k           14       2^-14     cancellation tap, k = 0 to T-1
f[n]          22       2^-14     cancellation FIR output
r[n]          18       2^-10     residual to the decimator
e[n]          12       2^-6      residual to the correlator
u[k], v[k]    18       2^-12     half-band 1 and 2 outputs
o[m]          16       2^-12     output sample
============  =======  ========  ==========================================

The saturation ``sat_B(x)`` limits ``x`` to the range of a ``B``-bit signed
integer. ``floor`` shifts are arithmetic. Convergent rounding ``cr(x, s)``
divides by ``2^s`` and rounds to the nearest integer, with ties to the even
integer.

2.2 Input aligner and dither
----------------------------

``mod_s1_data`` and ``mod_s2_data`` are registered at the block edge on every
rising edge of ``clk_mod``. The dither generator is a Fibonacci LFSR of degree
23 with polynomial ``x^23 + x^18 + 1``. Its state ``q[22:0]`` is all ones after
reset. One step computes ``b = q[22] ^ q[17]``, shifts ``q`` left by one and
puts ``b`` into ``q[0]``. The generator takes eight steps on every edge from
input cycle 0 on, and the k-th new bit (k from 0) is dither bit ``k`` of that
cycle. ``mod_dither`` is registered. In the cycle after the edge that
captures input cycle ``j``, it holds the eight bits of cycle ``j`` gated by
the ``dither_en`` of the cycle that ends at that edge. It is zero while
``clk_mod`` logic is in reset. The generator runs whether or not
``dither_en`` is set.

2.3 Stage-1 path
----------------

The stage-1 path delays the stage-1 stream by ``D`` samples (0 to 31) and
filters it with a 4-tap FIR.

    y1[n] = c_0 s1[n-D] + c_1 s1[n-D-1] + c_2 s1[n-D-2] + c_3 s1[n-D-3]

The sum cannot overflow 14 bits. The delay is a lane rotation over the current
and the four previous input cycles. A new ``D`` or ``c_i`` applies to whole
input cycles, from the one captured at the edge that ends the write's cycle.

2.4 Cancellation FIR
--------------------

Each of the eight slices computes one lane of the cancellation FIR and the
residual.

    f[n] = sum over k = 0 to T-1 of w_k s2[n-k]

    r[n] = sat_18(floor((256 y1[n] - f[n]) / 16))

    e[n] = sat_12(floor(r[n] / 16))

Each slice keeps its own copy of the taps. All eight copies load on one
strobe, so every sample of one input cycle is filtered with one tap set. New
taps apply from a whole input cycle on (section 3.4).

2.5 Decimator
-------------

Three linear-phase half-band stages decimate by 2 each. Their coefficients are
sums of at most three signed powers of two, and every coefficient is an
integer multiple of ``2^-14``. The centre tap of each stage is 1/2 and the
other even-offset taps are zero. The following table lists the odd-offset
coefficients ``h[c + d] = h[c - d]`` in units of ``2^-14`` for offsets
``d = 1, 3, 5 ...`` from the centre ``c``.

======  =====  ======  ==========================================================
Stage   Taps   Centre  Coefficients at d = 1, 3, 5, ... (units of 2^-14)
======  =====  ======  ==========================================================
HB1     7      3       4640, -544
HB2     11     5       4864, -900, 125
HB3     31     15      5184, -1600, 832, -476, 270, -144, 65, -18
======  =====  ======  ==========================================================

Each stage keeps every sample with an even index, counted from sample 0 of
input cycle 0.

    u[k] = sat_18(cr(sum over j = 0 to 6 of  h1[j] r[2k-j], 12))

    v[k] = sat_18(cr(sum over j = 0 to 10 of h2[j] u[2k-j], 14))

    o[m] = sat_16(cr(sum over j = 0 to 30 of h3[j] v[2m-j], 14))

Here ``h`` is the integer coefficient of the table, in units of ``2^-14``. A
product ``h1[j] r`` has a weight of ``2^-24``, so the rounding by ``2^12``
returns to the ``2^-12`` grid of ``u``. The products of the later stages have
a weight of ``2^-26`` and are rounded by ``2^14``. Output sample
``o[m]`` depends on input samples up to ``r[8m]``. One output sample is made
per input cycle.

The coefficients were set by the model's design script, which fits each stage
to its pass band by weighted least squares and searches the nearest sums of
three powers of two. The pass band is 0 to 0.4 of the output rate. The model
prints the ripple and attenuation that the quantized cascade reaches.

3. LMS correlator and tap update
================================

3.1 Capture
-----------

The frame index of input cycle ``m`` is ``F = m mod 1024``. The correlator
works on frame cycles, and frame cycle ``f`` is the ``clk_mod`` cycle in which
the residual of an input cycle with ``F = f`` reaches the correlator, which
is the ``clk_mod`` cycle that begins at the eighth edge after the edge that
captured that input cycle. Buffer 0 captures
``e[n]`` and ``s2[n]`` of input cycles with ``F`` from 0 to 255, and buffer 1
those with ``F`` from 512 to 767. SRAM ``j`` of a buffer holds lanes ``2j``
and ``2j+1`` of one input cycle per row, in the order ``e[2j]`` in bits
[11:0], ``e[2j+1]`` in [23:12], ``s2[2j]`` in [27:24] and ``s2[2j+1]`` in
[31:28]. Row ``a`` holds input cycle ``F = a`` (buffer 0) or ``F = 512 + a``
(buffer 1).

3.2 Correlation
---------------

A captured block of 2048 samples is correlated over 512 cycles, four samples a
cycle, as shown in the following table.

==============  ==========================  ==========================
Frame cycles    Buffer 0                    Buffer 1
==============  ==========================  ==========================
0 to 255        capture                     correlate, rows 128 to 255
256 to 511      correlate, rows 0 to 127    idle
512 to 767      correlate, rows 128 to 255  capture
768 to 1023     idle                        correlate, rows 0 to 127
==============  ==========================  ==========================

SRAMs 0 and 1 of a buffer are read on even cycles and SRAMs 2 and 3 on odd
cycles, so no SRAM is read and written in one cycle. For every tap ``k`` the
correlator forms

    acc_k = sum over the block's samples n of e[n] s2[n-k]

where ``s2[n-k]`` is zero when ``n-k`` lies before the block's first sample.
``acc_k`` fits 27 bits. Buffer 1 is not correlated in the frame cycles 0 to
255 that follow reset, because it holds no data.

3.3 Update rule
---------------

Each sum of the update runs over the same ``N = 2048 - T`` samples of the
block: with ``n`` counted from the block's first sample, over ``n`` from
``T-1`` to 2046. So the residuals of the first ``T-1`` samples and of the last
sample of a block enter no sum, and no stage-2 sample before the block is
used. Let ``v_j`` be the taps that filtered the block's last input cycle,
with ``v_j = 0`` for ``j`` outside 0 to ``T-1``, and for ``j`` from 0 to
``T-1``

    q_j = v_(j-2) - 4 v_(j-1) + 6 v_j - 4 v_(j+1) + v_(j+2)

which fits 18 bits. With ``m = round(N / 3)`` (680 for ``T = 8``) the
correction term of tap ``k`` is ``c_k = floor((m q_k + 512) / 1024)``, which
fits 18 bits (rounding to the nearest integer, ties up). The correlator forms
the tap sums and three shared sums, each started from its share of the
correction terms:

    a_k = c_k + sum over n of e[n] s2[n-k]                       for k = 0 to T-1

    S = (c_0 + ... + c_(T-1)) + sum over n of e[n] (s2[n] + ... + s2[n-T+1])

    S6 = (c_0 + ... + c_5) + sum over n of e[n] (s2[n] + ... + s2[n-5])

    G = (c_0 - 2 c_1 + c_2) + sum over n of e[n] (s2[n] - 2 s2[n-1] + s2[n-2])

``a_k`` fits 27 bits, and ``S``, ``S6`` and ``G`` fit 31 bits. Since the
regressor of each shared sum is a sum of the lag regressors, the correlator
adds the lag products of a cycle into the shared sums and needs no further
multiplier. The step of tap ``k`` is

    h_k = (T a_k - S) + 4 [k <= 5] (6 a_k - S6) + 64 d_k G

with ``d = (1, -2, 1)`` on taps 0 to 2 and 0 elsewhere, and ``[k <= 5]`` one
for taps 0 to 5 and zero otherwise. The three terms are the three rates of the
rule (section 3.5): the fastest along the stage-2 gain direction ``d``, a
middle one over the zero-sum vectors of taps 0 to 5, and the slowest over the
other zero-sum vectors. The steps sum to zero over the taps, so the update
never changes the sum of the taps, which reset (0) or a commit sets.

The central tap register holds the running sums of the taps with 8 fraction
bits: ``R_k`` has 26 bits with an LSB of ``2^-8`` of a tap, and after reset or
a commit of the taps ``w_j``

    R_k = 256 (w_0 + ... + w_k) + 128

so reset sets every ``R_k`` to 128. A commit loads ``256 w_k + 128`` and
forms the running sums one tap a cycle over the next ``T - 1`` cycles, with
the committed taps in effect from the first cycle, while the update after it
is skipped in any case. The update adds the running sums of the steps,

    H_k = h_0 + ... + h_k

which fit 37 bits, and ``H_(T-1)`` is zero. Because ``S`` is ``a_0 + ... +
a_(T-1)`` and ``S6`` is ``a_0 + ... + a_5``, the correlator can form ``H_k``
directly from running sums of the tap sums (``H_k = 32 A_k - (k + 1) (S + 4
S6) + 64 D_k G`` for ``k <= 5``, with ``A_k = a_0 + ... + a_k`` and ``D = (1,
-1, 0, ...)``, ``H_k = 8 A_k - (k + 1) S`` above, for ``T = 8``). In the update
cycle of a block, with ``s`` the shift of the update,

    R_k <- sat_26(R_k + floor((2 H_k + 2^(s-1)) / 2^s))     for s >= 1

    R_k <- sat_26(R_k + 2 H_k)                               for s = 0

The tap in effect, which the slices use and ``TAP`` reads, is the difference
of the whole parts of adjacent running sums,

    w_k = sat_14(floor(R_k / 256) - floor(R_(k-1) / 256))     with floor(R_(-1) / 256) = 0

so each tap is rounded with the rounding error of the taps before it carried
into it. The sum of the taps is ``floor(R_(T-1) / 256)`` and changes only by
a commit or by saturation. The rounding errors of the taps form a first
difference over the taps, whose in-band share is small.

The shift ``s`` is ``mu`` from the ``MU`` register (reset value 18), except
for the first 2,048 applied updates after reset, which use ``mu - 3`` (0 if
``mu`` is below 3) to acquire the taps quickly. A commit ends the
acquisition, since the committed taps are taken as good.

The stage-2 power of the block is ``P = sum over n of s2[n]^2`` over the same
samples (17 bits). A block is held when ``P < 4096`` or ``P >= 32768``. About
0.6 a sample is seen with an idle input, whose loop gain is too small for an
update, about 6 with any signal, and above 16 the stage-1 loop is overloaded
and its steps are biased.

The update cycle of a buffer 0 block is frame cycle 772 and that of a buffer 1
block frame cycle 260 of the next frame; ``R_k`` is written at its end. A
write is applied in the cycle at whose end its register changes. The skip
window of a block runs from 32 cycles before its first capture cycle to its
update cycle, inclusive: from frame cycle 992 of the frame before for buffer
0, and from frame cycle 480 for buffer 1. The 32 cycles cover the 8 cycles
from the pins to the correlator, the commit broadcast and the stage-1 delay
line, so no block is updated from samples that an earlier setting or tap set
filtered. For the first block after reset the window starts at reset. The
update of a block is skipped when any of the following holds:

* ``freeze`` is set in its update cycle
* the block is held
* a counted write, to ``CTRL``, ``MU``, ``S1_DELAY``, ``S1_COEF0`` to
  ``S1_COEF3``, ``TAP_STAGE`` or ``COMMIT``, was applied in a cycle of its
  skip window
* ``STATUS[3]`` (``packet_error``) was set in a cycle of its skip window
  before the update cycle

A write that was dropped (sections 4.2 and 4.4) is not counted. The flag's
part of the window ends a cycle before that of the writes because release
1.5 joined the flag in metal to the window registers alone (section 13.3),
and the RTL keeps that rule so that the function stays that of release 1.5.
Section 13.2 gives the cycles in which an error sets the flag and a clear
ends it, the frame cycles in which a set flag skips each buffer's update,
and the decision table.

Every applied and skipped update increments its count in the ``UPDATES``
register, once for each decision whatever its causes, and a held block
counts as skipped. A skipped update leaves ``R_k`` as it was and sends no
load strobe to the slices. In the first frame after reset buffer 1 holds no
block, and it has no update and no count. The first update is that of input
cycles 0 to 255, with ``v_j = 0`` and so no correction term.

The taps ``v_j`` differ from the central register at the update: the other
buffer's update lands between a block's capture and its update. The
correlator samples the central register's taps, which the slices hold then,
in frame cycle 224 (buffer 0) or 736 (buffer 1), inside the block's capture
and before the other buffer's update, forms the correction terms one tap a
cycle, and holds them and their shares of ``S``, ``S6`` and ``G`` in the
block's accumulators as their start values. A
commit that lands between that sample and the block's last input cycle lies
in the skip window, so such a block is never applied.

The update is delayed by one block: a step computed from a block is in effect
only from the block after next. The loop gain is about 46 tap LSBs of step
per LSB of tap error and block, times ``2 e / 256 / 2^s`` for a direction of
the rule's weight ``e``: 416 along ``d``, 32 over the zero-sum vectors of
taps 0 to 5 and 8 over the others. Along ``d`` that is about ``150 / 2^s``,
so the update is stable for shifts of 8 and more, ``mu`` of 11 and more with
the acquisition; smaller values are legal but do not converge. Above a shift
of about 24 the fraction bits no longer hold the steps, and the update
stalls.

The time constants were derived from the model as the eigenvalues of the
loop's Jacobian at the ideal taps, formed from the regressor covariance and
the correction term over 399 blocks of each of four inputs: -6 and -20 dBFS in
the band, -6 dBFS at 0.8 of the band edge and -20 dBFS with a -6 dBFS blocker
(run lms-35, ``model/step_budget.py --loop``). Each eigenvector lies within
one of the three rates, and the loop gains differ by less than 3% between the
inputs. Offsets of about 200 tap LSBs committed on the model along four of the
eigenvectors decayed over 4,000 updates at shift 18 with time constants within
3% of the derived ones along ``d`` and the middle rate, and within 16% along
the slowest, whose offsets fell by only 2% to 4% (run lms-37). The following
table gives the time constants at the reset value of ``mu`` and in the
acquisition, for ``d``, the middle directions (the other zero-sum vectors of
taps 0 to 5) and the slowest (taps 6 and 7 against taps 0 to 5). The times
assume that every block is applied, two in 1,024 ``clk_mod`` cycles, so a
block takes 0.512 us.

==========  =====  ===========  =============================  ============================
Direction   Count  Loop gain,   Time constant, shift 18        Time constant, shift 15
                   shift 18
==========  =====  ===========  =============================  ============================
``d``       1      5.6e-4 to    1,740 to 1,780 blocks          220 blocks (0.11 ms)
                   5.7e-4       (0.9 ms)
Middle      4      4.3e-5 to    22,600 to 23,200 blocks        2,800 to 2,900 blocks
                   4.4e-5       (11.6 to 11.9 ms)              (1.5 ms)
Slowest     2      1.1e-5       90,700 to 92,400 blocks        11,300 to 11,500 blocks
                                (46 to 47 ms)                  (5.8 ms)
Tap sum     1      0            not adapted                    not adapted
==========  =====  ===========  =============================  ============================

A drift of the modulator moves the ideal taps along the derivatives of
section 3.5. The stage-2 gain moves them along ``d``, the leak, the feedback
coefficients and the excess loop delay mostly in taps 0 to 5, and a DAC
pulse error also in taps 6 and 7. The update follows a drift that is slow
against the time constant of the direction it moves, and lags it by about
the drift rate times that time constant. In 4,000 updates at shift 18 the
middle rate removes about 16% of an error. A change of the leak from 0.985
to 0.975 after convergence costs 8.1 dB, of which the update recovered 1.0
dB in 4,000 updates (run lms-27).

``TAP`` reads the central register when the read is issued, so a read of
several taps that meets an update can return taps from before and after it.
With ``freeze`` set the taps are one set.

3.4 Update timing
-----------------

The last read of a block is issued at the edge that ends frame cycle 767
(buffer 0) or frame cycle 255 of the next frame (buffer 1). The new taps load
into all eight slices at the sixth edge after it, which is the limit of 6
cycles (section 12.4). The taps of the block whose first input cycle is ``M``
apply to every sample of input cycles ``m >= M + 780``. A commit (section
4.3) loads the central tap register from the staging set and reaches the
slices through the same broadcast path.

3.5 Choice of the update rule
-----------------------------

With ``e1`` the stage-1 quantization error (with the dither), ``e2`` the
stage-2 quantization error, ``x`` the input and ``H`` the stage-1 noise
transfer function, the stage outputs are ``s1 = x + H e1`` and ``s2 = -g e1 +
(1 - z^-1)^2 e2``, where ``g`` is the stage-2 gain, about 8. The residual is
``x + (H + g W) e1 - W (1 - z^-1)^2 e2``, and the taps that cancel ``e1`` are
``w_k = -h_k / g``, the ideal taps. The tap sum ``a_k`` of a block estimates
the gradient of the residual's full-band power. Its expected value holds the
stage-2 noise term ``-(N / 3072) q_k`` (``e2`` uniform over one step, shaped
by ``(1 - z^-1)^2`` with autocorrelation 1, -4, 6, -4, 1), which the
correction term ``c_k`` adds back exactly for ``T = 8``. The first rule of
this block stepped every tap by its own sum without that term and settled at
the full-band least-squares taps (51.2 dB of in-band SNR against 84.3 dB,
run lms-1). The rule of release 1.0 added the correction and subtracted a
control sum at lag -1 to remove the input's share, and was unbiased, but its
step scattered too much (72.5 dB after 4,000 updates, run lms-4).

**Budget of the step noise.** The noise of one block's step is measured as
an in-band tap error: the step, less its mean, is taken through the inverse
of the loop's Jacobian into a tap error, whose frequency response is averaged
in power over the pass band (to 0.05 of the input rate), in tap LSBs. The
model holds the ideal taps and splits the residual into its shares: the
input ``64 x``, the stage-2 noise ``-W (1 - z^-1)^2 e2 / 256``, the leakage of
``e1`` beyond the taps, and the rounding of ``r`` and ``e``. The correction
term follows the held taps and does not scatter. The following table gives
the budget of the rule of release 1.0 and of the built rule (run budget-1,
399 blocks a case, ``model/step_budget.py``). The steady state is the root
mean square of the in-band tap error of an update at ``mu`` 14 (release 1.0)
and 18 (built rule) with the noise of the table.

=========  ============  =====  ========  =======  ========  =======  =====  ============
Case       Rule          Input  Stage-2   Leakage  Rounding  Control  All    Steady state
                                noise                        sum
=========  ============  =====  ========  =======  ========  =======  =====  ============
-6 dBFS    release 1.0   259    348       0.3      5.5       3,015    425    15.9
-6 dBFS    built         53     23        0.0      0.8       -        57     0.18
-20 dBFS   release 1.0   95     364       0.3      5.5       760      389    14.6
-20 dBFS   built         20     24        0.0      0.8       -        30     0.10
Band edge  release 1.0   3,613  351       0.3      5.7       3,373    3,670  137
Band edge  built         747    23        0.0      0.8       -        746    2.2
Blocker    release 1.0   2,935  334       0.3      5.7       3,135    2,945  110
Blocker    built         492    21        0.0      0.8       -        491    2.2
=========  ============  =====  ========  =======  ========  =======  =====  ============

The columns of the sources do not add in power, because the input's share
and the control sum's share cancel in part. About 1.9 tap LSBs rms of
in-band tap error cost 1 dB of in-band SNR, so the target "never more than 1
dB below the ideal taps" allows 0.63 LSB rms at a margin of three standard
deviations. An update that converges from taps at 0 within 4,000 updates
needs a loop gain of at least about 0.001 a block along the directions that
carry the taps, which keeps about ``sqrt(0.001 / 2)`` of the noise a block:
the noise must fall from about 425 to 17 LSBs a block at -6 dBFS, 28 dB.
Most of the rule of release 1.0's noise lies along the tap sum: the control
sum adds one full-band product sum to every tap, and without it the input
adds its own.

**Zero-sum update.** The input and the means of ``e`` and ``s2`` add nearly
the same product sum to every tap, along the all-ones vector. The analog
errors of the stage-1 loop do not move the taps along it. At the nominal
loop the derivatives of the ideal taps are the following vectors, in units of
2048 tap LSBs per unit of each error (``model/modulator.py``), each of which
sums to zero.

=========================  =====================================
Error                      Derivative of taps 0 to 7
=========================  =====================================
stage-2 gain               1, -2, 1, 0, 0, 0, 0, 0
integrator leak            0, 0, 2, -2, 0, 0, 0, 0
feedback coefficient a1    0, 1, -3, 3, -1, 0, 0, 0
feedback coefficient a2    0, 0, 1, -2, 1, 0, 0, 0
excess loop delay          0, -2, 7, -9, 5, -1, 0, 0
DAC pulse error            0, 0, 2, -7, 9, -5, 1, 0
=========================  =====================================

The first five span exactly the zero-sum vectors of taps 0 to 5, so the rule
adapts those at a middle rate, the stage-2 gain direction, which carries the
taps from 0, at the fastest, and the other zero-sum vectors (the tails that
leak and a DAC pulse error put on taps 6 and 7) at the slowest. No step has a
share along the all-ones vector, which removes the input's and the means'
share without a control sum. The tap sum is then set by reset or a commit
and not adapted. The best sum is ``-H(1) 2^14 / g``, near 0 for a small
integrator leak: set D of the check (leak 0.975) starts from a sum of 0 and
loses about 2 dB against its ideal taps (run lms-11), and a larger leak needs
the right sum committed.

**Rounding of the taps.** Near the ideal taps the in-band SNR changes
linearly, not quadratically, with a tap error, because the truncated response
is not the taps' in-band optimum. The model gives the following changes at
-6 dBFS (run budget-1).

====================  =================  ==========
Offset from ideal     In-band tap error  SNR change
====================  =================  ==========
tap 7 +1              1.00               +1.22 dB
tap 7 -1              1.00               -1.38 dB
taps 0 and 7 -1       1.65               -2.41 dB
tap 0 +1, tap 7 -1    1.13               -1.02 dB
tap 3 +1, tap 4 -1    0.18               -0.02 dB
gain direction x 3    0.13               -0.02 dB
====================  =================  ==========

One LSB moved from tap 0 to tap 7 by rounding costs 1 dB, so each tap
rounded on its own moves the figure by about 1 dB as the fraction bits walk.
The running-sum register rounds each tap with the error of the taps before
it, so the rounding error is a first difference over the taps (the row "tap
3 +1, tap 4 -1") and the tap sum is exact.

**Rates and acquisition.** The weights 1, 4 and 64 of the three terms, the
shift of 18 and the acquisition at ``mu - 3`` for 2,048 updates were chosen
on the two in-band cases of the check (runs lms-7 to lms-10) and then run on
every case (run lms-11). A slower rest rate would not learn the tails of set
C, and a faster one takes more of the blocker's and the band edge's noise
(run lms-12, rest weights 2, 3, 4 and 8).

**Hold.** An idle input gives a stage-2 power of about 0.56 a sample (0.88
with a DAC pulse error, with or without dither) against 5.6 to 6.6 for any
sine from -60 dBFS up, and its loop gain falls from about 46 to 0.2 to 10 a
tap LSB while the step noise stays. The hold below 4,096 keeps the taps
still on an idle input. Above a power of 32,768 (16 a sample) the stage-1
loop is overloaded, and its steps are held too.

**Dither.** The rule uses no dither bit, and the means that the dither adds
lie along the all-ones vector. With dither off the update converges as with
it (case no-dither). The dither is still needed to decorrelate the stage-1
quantization error for small and idle inputs.

**Results.** ``model/convergence.py`` runs the specification's target on ten
cases, each from taps at 0 and from the ideal taps of its own mismatch set:
with the taps after 4,000 updates from 0 within 3 dB of the ideal taps'
in-band SNR, and no update from the ideal taps more than 1 dB below it, and
with ``freeze`` set no tap moves. The blocker case runs with two seeds,
because its figure after one update is one draw from taps that still move.
From 0 the check also prints the median of updates 3,001 to 4,000, which it
does not judge. The following table gives the built rule's figures (run
lms-32, whose first nine cases repeat runs lms-11 and lms-13) against the
targets, in dB.

==================  =====  ==============  ========  ==============
Case                Ideal  From 0          From 0,   From ideal
                           (target)        median    (target)
==================  =====  ==============  ========  ==============
-6 dBFS             84.3   84.0 (81.3)     84.0      83.9 (83.3)
-20 dBFS            70.7   69.9 (67.7)     69.9      70.4 (69.7)
-6 dBFS band edge   84.2   74.1 (81.2)     74.6      80.3 (83.2)
-20 dBFS, blocker   70.6   71.1 (67.6)     71.2      69.3 (69.6)
Blocker, seed 11    70.6   64.9 (67.6)     64.3      70.3 (69.6)
-6 dBFS after idle  84.2   83.3 (81.2)     83.3      84.2 (83.2)
-6 dBFS no dither   84.5   83.2 (81.5)     83.1      84.4 (83.5)
-6 dBFS set B       84.6   81.7 (81.6)     81.4      84.2 (83.6)
-6 dBFS set C       85.3   78.7 (82.3)     78.8      85.3 (84.3)
-6 dBFS set D       85.2   83.2 (82.2)     83.0      85.0 (84.2)
==================  =====  ==============  ========  ==============

Set A is the modulator of the first cases, set B has other leak, feedback,
gain errors and an excess loop delay of 0.03, set C adds a DAC pulse error of
0.02 to set A, and set D is set A with an integrator leak of 0.975. The
blocker is a -6 dBFS tone at 0.15 of the input rate, whose image (about 75
dB down after the decimator) is left out of the noise. Five of the 20
targets are missed. At the band edge the input's share of the step, 746 LSBs
a block, lies along taps with a large in-band response, so the update keeps
about 2.2 LSBs rms of it (budget-1). The blocker costs 1.3 dB from the ideal
taps for the same reason. From 0 the taps of both blocker seeds still lie
about 290 tap LSBs off the ideal ones along the middle directions after
4,000 updates, and the blocker's step noise sets how much of that error
falls in the band: 2.0 tap LSBs for seed 4 and 7.4 for seed 11, whose final
taps give 64.9 dB on the input of either seed against 71.1 dB for those of
seed 4 (run lms-39). Set C's DAC pulse error puts a tail on taps 6 and 7 that
the slowest rate does not learn within 4,000 updates. Set B from 0 meets its
target after the last update, but its median lies 0.2 dB under it. The rule
of release 1.0 misses 15 of the 16 targets of the first eight cases (run
lms-6).

4. Configuration
================

4.1 Packets
-----------

Configuration words arrive on ``fe_cfg_data`` and are taken on a ``clk_fe``
edge at which ``fe_cfg_valid`` and ``fe_cfg_ready`` are both high. A packet
starts with a header word with bit 31 set. Data words have bit 31 clear and
carry a register value in bits [30:0]. The header fields are given in the
following table.

=========  ===========================================================
Bits       Field
=========  ===========================================================
31         1, marks a header
30         operation, 0 write, 1 read
29:24      reserved, written 0 and ignored
23:16      count N, from 1 to 16
15:8       reserved, written 0 and ignored
7:0        first register address
=========  ===========================================================

A write header is followed by N data words, written to N consecutive
addresses. A read header has no data words and returns N response words from
N consecutive addresses on ``fe_rsp_data``, each with bit 31 clear. The parser
stalls a read until the response FIFO has room for all N words, so the front
end must take responses without waiting to send further packets.

4.2 Errors
----------

The following cases set the sticky ``packet_error`` flag. A data word with no
packet open is dropped. A header with a count of 0 or more than 16 is dropped
with its data words. A header that arrives while data words are still expected
ends the open packet, whose words already received stay written, and starts
the new packet. A write to a read-only or unmapped address is dropped. A read
of an unmapped address returns 0. After a link reset (section 6) the parser
drops data words until the next header without setting the flag. A set flag
skips LMS updates as section 3.3 gives.

4.3 Registers
-------------

Registers are 31 bits wide. Fields not listed read as 0. The register map is
given in the following table.

=======  ==========  ======  ==========  ==============================================
Addr     Name        Access  Reset       Fields
=======  ==========  ======  ==========  ==============================================
0x00     ID          RO      0x004E4346  block identifier
0x01     CTRL        RW      0           [0] freeze, [1] dither_en
0x02     MU          RW      18          [4:0] update shift mu
0x03     S1_DELAY    RW      0           [4:0] stage-1 delay D in samples
0x04-07  S1_COEF0-3  RW      64, 0,0,0   [7:0] stage-1 coefficient c_i
0x08     STATUS      RW1C    0           [0] tap_write_dropped, [1] out_overflow,
                                         [2] out_underflow, [3] packet_error
0x09     UPDATES     RO      0           [15:0] applied updates, [30:16] skipped
0x0A     COMMIT      WO      n/a         any write commits the staging set
0x0B     PARAMS      RO      T           [4:0] NCF_TAPS
0x10+k   TAP_STAGE   RW      0           [13:0] staged tap k, for k < T
0x20+k   TAP         RO      0           [13:0] tap k in effect, for k < T
=======  ==========  ======  ==========  ==============================================

Writes take effect in ``clk_mod``. A ``STATUS`` bit is cleared by writing 1.
When a flag is set and cleared in one cycle, it stays set. ``UPDATES[30:16]``
counts the updates skipped for any cause of section 3.3, ``packet_error``
included. The counts of ``UPDATES`` wrap.

4.4 Tap writes
--------------

Writes to ``TAP_STAGE`` and ``COMMIT`` are applied only while ``freeze`` is
set. With ``freeze`` clear the word is still taken from the link, the write is
dropped and ``tap_write_dropped`` is set. A commit moves all staged taps at
once into the central tap register and from there to the slices. Because a
commit needs ``freeze`` set and an update is skipped with ``freeze`` set, a
commit and an update never apply in one cycle.

5. Output crossing
==================

Output samples are paired into words, ``o[2i]`` in bits [15:0] and
``o[2i+1]`` in bits [31:16]. The write side only starts a word on an even
sample index. Words cross in a 16-word asynchronous FIFO. After a link reset
the read side waits until 8 words are seen in the FIFO, then reads one word on
every ``clk_fe`` cycle. A read that finds the FIFO empty gives
``fe_out_valid`` low for that cycle and sets ``out_underflow``. A write that
finds the FIFO full drops the word and sets ``out_overflow``. Words produced
while the ``clk_mod`` side is in link reset are discarded without a flag.

6. Clocks and resets
====================

``clk_mod`` and ``clk_fe`` are asynchronous, with a nominal ratio of exactly 2
because the front end's PLL is locked to the modulator's reference. Each
reset asserts asynchronously into a two-stage reset synchronizer of its own
domain, and logic beyond the synchronizers uses synchronous reset.

The three FIFOs, their pointer synchronizers, the underflow toggle with its
synchronizer and edge detector, and the packet parser are held in link reset
by a four-phase handshake that ``clk_mod`` leads. Either reset starts it. The
``clk_fe`` side acknowledges only when it is out of its own reset, and leaves
link reset only when the ``clk_mod`` request falls. The ``clk_mod`` side leaves
link reset only after it has seen that acknowledgement fall. The ports
``fe_cfg_ready``, ``fe_rsp_valid`` and ``fe_out_valid`` are driven only by
``clk_fe`` registers and are low while the ``clk_fe`` side is in link reset.

When ``rst_mod_n`` falls, the ``clk_mod`` logic keeps running until the
``clk_fe`` side has closed its ports and acknowledged, or for 32 ``clk_mod``
cycles if no acknowledgement comes. It is then held in reset until
``rst_mod_n`` has been high for three edges. The effect of each reset alone is
given in the following table.

=============  =====================================  ===============================
Reset          clk_mod domain                         clk_fe domain
=============  =====================================  ===============================
rst_mod_n      all state to reset values, taps 0,     FIFOs flushed, link ports low
               registers to their defaults,           until the clk_fe side leaves
               dither off, frame counter restarts     link reset
rst_fe_n       data path, taps and registers keep     all state reset
               running, parser drops words until
               a header, pending responses dropped,
               output words discarded without flag
=============  =====================================  ===============================

7. Output FIFO sizing
=====================

7.1 Model
---------

The fill of the output FIFO follows from its two pointers and their
synchronizers. The derivation rests on the following rules, which the RTL
keeps:

- ``clk_mod`` and ``clk_fe`` have periods of exactly 1.0 ns and 2.0 ns. The
  phase is the time from a ``clk_mod`` edge that writes a word to the next
  rising edge of ``clk_fe``.
- A word is written at every second ``clk_mod`` edge, the one at which its
  odd sample is present (section 5). The write pointer and its Gray code are
  registered at that edge. The read pointer and its Gray code are registered
  at the ``clk_fe`` edge that reads a word.
- Each side takes the other's Gray pointer through two flip-flops of its own
  clock and uses the output of the second. A first flip-flop that samples a
  pointer at the edge that changes it takes either the old or the new value.
  Only one bit of a Gray pointer changes at a time, so no other value can
  appear.
- The read side makes its first read at the ``clk_fe`` edge that ends the
  first cycle in which it sees at least 8 words. From then on it reads at
  every ``clk_fe`` edge at which it sees at least one word.
- The write side drops a word when it sees 16 words.

Each side therefore sees the other's pointer as it stood two to three of its
own cycles earlier. For the read side that is 4 to 6 ns, for the write side 2
to 3 ns. The write pointer moves only once in two ``clk_mod`` cycles, when a
pair is complete, which adds up to one ``clk_mod`` cycle to the age of the
read side's view.

7.2 Settled fill
----------------

The following table gives the settled fill at each phase in steps of 0.25 ns.
The true fill is the number of words held between edges. The read side's
figure is the fill that it sees at a read, and the write side's figure the
fill that it sees before a write. The margin to full is 15 less the largest
write-side figure, that is, the growth of the fill that is still absorbed
without a dropped word. The margin to empty is the smallest read-side figure
less 1. The table is generated by ``doc/fifo_fill.py``, a cycle model of both
pointers that follows both outcomes of each coincident sample. The same
script prints the offset figures of section 7.3.

==========  =========  ==============  ===============  ==============  ===============
Phase (ns)  True fill  Read side sees  Write side sees  Margin to full  Margin to empty
==========  =========  ==============  ===============  ==============  ===============
0.00        9 to 10    7 to 9          9 to 11          4               6
0.25        9 to 10    8               10               5               7
0.50        9 to 10    8               10               5               7
0.75        9 to 10    8               10               5               7
1.00        9 to 10    8               10               5               7
1.25        9 to 10    8               10               5               7
1.50        9 to 10    8               10               5               7
1.75        9 to 10    8               10               5               7
==========  =========  ==============  ===============  ==============  ===============

Away from a writing edge the FIFO settles at 9 to 10 words at any phase.
The read side then sees 8 words at each read and the write side 10 before
each write, which leaves 5 words to full and 7 to empty. The row at 0.00 ns
holds for any phase within the setup and hold window of a synchronizer
flip-flop around a writing edge. There the first flip-flops can take old and
new values in any order, and each view moves by up to one word, which leaves
at least 4 words to full and 6 to empty. At 1.00 ns a ``clk_fe`` edge meets a
``clk_mod`` edge that writes nothing, and the figures do not change. The fill
lies above half because the read side starts on the older view.

A start one ``clk_fe`` cycle later than stated in section 7.1 would raise
each figure by one word and leave only 3 words to full at a writing edge.

7.3 Frequency offset
--------------------

The FIFO absorbs phase but not frequency. When ``clk_fe`` is off half the
``clk_mod`` frequency by a given offset, the fill drifts by one word in 2 ns
divided by the offset, which is 100 us at 20 ppm. The cycle model run with an
offset raises the first flag after 5 to 6 words of drift when ``clk_fe`` is
slow (overflow) and after 7 to 8 words when it is fast (underflow), depending
on the phase at the start of reading. The script runs at 2,000 ppm to stay
short, and a run at 20 ppm gives the same drift in words. The following table
gives the time to the first flag.

==============  ================  ==========================
Offset          Drift of a word   First flag
==============  ================  ==========================
20 ppm slow     100 us            overflow after 0.5 to 0.6 ms
20 ppm fast     100 us            underflow after 0.7 to 0.8 ms
1 ppm slow      2 ms              overflow after 10 to 12 ms
1 ppm fast      2 ms              underflow after 14 to 16 ms
==============  ================  ==========================

Any offset sets a flag in the end, and a link reset only recentres the fill.
The front end's clock must therefore be locked to the modulator's reference,
as section 6 requires. A locked ``clk_fe`` may then wander in phase against
``clk_mod`` by up to 8 ns in either direction after reading starts, which is
4 words, without a flag. The testbench checks the settled state at several
phases (run ``fifo_phase``) and the flag under an offset (run
``fifo_offset``).

8. Floorplan
============

8.1 Size
--------

The die is a 4:1 rectangle sized for a starting utilization of 50%, counted
as synthesized cell area plus SRAM area over the core. The eight SRAMs take
8 x 8.36 x 42 um = 2,809 um2. The synthesis of release 1.3, which maps with
the kit's fractional-drive cells, gives 9,139.0 um2 of cells (run area-7).
A core at 50% then needs 23,896 um2, which a 4:1 die reaches at a height of
78.4 um, and the floorplan rounds the height up to whole micrometres. The
die is therefore 316 um by 79 um (24,964 um2). The core is inset by 0.54 um
from the west, south and east die edges. Its top is at y = 77.76 um, the
highest row boundary on the M4 track grid, because the SRAM pins reach the
M4 tracks only when the macro origin lies on that grid. The core of
314.87 um by 77.22 um (24,315 um2) starts at 49.1%, and at 52.0% once the
floorplan stage has turned the flip-flops into scan flip-flops.

The die of release 1.2 was 332 um by 83 um (27,556 um2) for 11,012.6 um2 of
cells (run release-5). The first floorplan, 280 um by 70 um, came from the
plan's estimate of 55,000 cells.

8.2 Arrangement
---------------

The SRAMs stand in the two north corners (section 8.3), the 64 input bits
enter along the south edge and the output and the packet links leave on the
north edge over the centre. Between them the units lie as the following table
gives. The figures are those of the placed database of run release-6, as
``make unit-picture`` measures them (the span of the middle 90% of each unit's
cell centres, and its cell area), and ``runs/units_release.png`` draws them.

=====================  ============  ==========  ======  ==============================================
Unit                   x (um)        y (um)      Area    Place
=====================  ============  ==========  ======  ==============================================
LMS correlator         38 to 136     6 to 67     3,381   west, under and beside buffer 0
Cancellation slices    144 to 228    10 to 76    2,658   middle, as horizontal bands, slice 0 at the
                                                         south edge and slice 5 at the north
Input aligner          127 to 241    1 to 12     80      south edge, behind the ``mod_`` pins
Stage-1 path           171 to 234    3 to 29     769     south middle, above the aligner
Decimator              233 to 306    10 to 55    1,696   east, under buffer 1
Configuration and      94 to 264     33 to 76    1,194   north band under the ``fe_`` pins
crossings
SRAM input registers,  72 to 265     54 to 75    53      north centre, between the correlator and the
clock gates, buffers                                     configuration unit
=====================  ============  ==========  ======  ==============================================

The arrangement follows the data flow, not the lanes. Each slice forms one
output phase from the stage-2 samples of all eight lanes and from the whole
tap set, so no slice has a lane of its own, and the slices gather where the
stage-2 registers and the tap bus meet. Fencing each slice into a 41 um lane
column lost 21.5 ps of setup slack and added 23% of wire at global route
(run region-1). The decimator takes the slices' outputs and sends one word a
cycle to the output crossing, so it lies east of the slices, next to the
crossing in the north band. The correlator, the largest unit, takes the SRAM
read data and the residuals and sends the tap bus to the slices; it lies
west of them. The SRAM input registers take the residuals and stage-2
samples from the slices and the addresses from the correlator, so they sit
in the north centre between those units and reach the SRAM pins over the
corners, with 6.2% of their cells in the channel next to their SRAM. The
channels hold the hold buffers and the pin stubs.

The regions that ``scripts/unit_boxes.tcl`` finds from the placed SRAMs are
given in the following table, in die coordinates with the origin at the
south-west corner. The picture draws the units against them.

==========  ================  =============
Region      x (um)            y (um)
==========  ================  =============
South band  0 to 316          0 to 35.76
Buffer 0    0 to 49.98        35.76 to 79
Buffer 1    265.97 to 316     35.76 to 79
Centre      49.98 to 265.97   35.76 to 79
==========  ================  =============

8.3 SRAMs
---------

The SRAMs stand upright (42 um tall), flush with the north core edge, and the
outer SRAM of each buffer is flush with the west or east core edge. All
signal pins of an SRAM lie on its left edge on M4. In each buffer the four
SRAMs form two pairs, and the two SRAMs of a pair face each other across a
channel of 8 um, so every pin faces logic. The channel holds the SRAM input
registers and their hold buffers. The following table gives the positions in
buffer 0, from the west core edge at x = 0.54 um. Buffer 1 has the same
arrangement from x = 265.97 um and ends at the east core edge. Every SRAM
spans y = 35.76 to 77.76 um.

=========  ===============  =============  ====================
Position   x (um)           Orientation    Pins face
=========  ===============  =============  ====================
SRAM 0     0 to 8.36        mirrored (MY)  east, into channel 0
Channel 0  8.36 to 16.36
SRAM 1     16.36 to 24.72   upright (R0)   west, into channel 0
SRAM 2     24.72 to 33.08   mirrored (MY)  east, into channel 1
Channel 1  33.08 to 41.08
SRAM 3     41.08 to 49.44   upright (R0)   west, into channel 1
=========  ===============  =============  ====================

The row halo beside the SRAMs is at most 1 um, which leaves rows 6 um long
in each channel. Each channel row needs a tap cell of its own, because the
SRAMs cut these rows off from the rest of the core and a cell must lie within
30 um of a tap. The floorplan script adds a tap to any channel row that the
tap command leaves without one. A channel serves two SRAMs. It has room for their 84 input registers
(about 31 um2) and about 420 hold buffers (about 25 um2), 22% of its 252 um2
of rows, but the placement keeps most input registers near their sources in
the north centre (section 8.2). The channels hold the hold buffers, the pin
stubs, the SRAM clock gates and, in run spares-2, 218 scan flip-flops.

8.4 Pins
--------

Signal pins use M5 on the north and south edges and M4 on the west edge. The
pin groups are given in the following table.

=====  =====  =====  ===========================================================
Edge   Layer  Pins   Placement
=====  =====  =====  ===========================================================
South  M5     73     ``mod_s1_data``, ``mod_s2_data`` and ``mod_dither`` bits
                     of lane ``p`` between x = 39.5p and 39.5p + 39.5 um,
                     ``clk_mod`` at the centre, x = 158 um
North  M5     102    ``fe_`` ports over the centre, spread over about 120 um
                     so that ``clk_fe`` lies at the centre, x = 158 um
West   M4     36     resets, test controls and scan ports, below buffer 0
=====  =====  =====  ===========================================================

The supply pins are the ends of the M7 straps on the north and south edges
(section 10).

8.5 Spare cells
---------------

The block is placed four times in the chip, so a fix after tape-out must be
metal-only. Groups of spare cells are therefore placed with the floorplan,
before global placement, as fixed cells (``flow/spares.tcl``). Every spare
instance is named ``spare_NN_KIND_I``, where ``NN`` is the group, and every tie
net ``spare_NN_tie_net_I``.

A metal-only fix is expected in the control logic rather than the data path.
The following table gives the likely fixes by unit and the cells that serve
them.

==================================  ===========================================  ==========================
Logic                               Likely fix                                   Cells
==================================  ===========================================  ==========================
Configuration and crossings         an enable, select or polarity of a           NAND2, NOR2, INV, AOI22,
                                    ``CTRL`` or ``STATUS`` field, a read-back    ``clk_fe`` flip-flop
                                    select, a ready or valid qualifier
Correlator update and freeze        a further skip condition on the update,      NAND2, NOR2, INV,
                                    the update strobe delayed by a cycle         flip-flop
Capture and SRAM access control     an access enable or write strobe gated, a    NAND2, NOR2, AOI22, XOR2
                                    bank select swapped
Aligner and dither                  the dither bit gated or inverted, a lane     XOR2, AOI22, INV
                                    select changed
Response path                       a response field selected or qualified       AOI22, OAI22, NAND2
Any unit                            a state bit, a long rewired net              flip-flop, BUFx4
==================================  ===========================================  ==========================

Each group holds the cells of the following table, all in LVT like the
function's first threshold voltage. The gates are x1, which loads a rewired
source least. The inverters are x2 and the buffers x4, to drive the longer
legs of a rewire.

=============  =====  ==========================================================
Cell           Count  Purpose
=============  =====  ==========================================================
DFFHQNx1       2      a state bit on ``clk_mod``: a sticky flag or a delayed
                      strobe. Its output is inverted, as on the scan flip-flops.
DFFHQNx1       1      a state bit on ``clk_fe``, only in the seven groups of the
                      upper centre row under the ``fe_`` pins
NAND2x1        3      enables and qualifiers
NOR2x1         3      enables and qualifiers of active-low signals
INVx2          3      polarity, and the inverter of a multiplexer
AOI22x1        2      a 2:1 multiplexer with an inverter, or an and-or term
OAI22x1        2      an or-and term
XOR2x1         1      a polarity under control, or a compare bit
BUFx4          2      a long rewired net, or a split load
TIELOx1        4      the group's inputs, one tie cell for each 12 of them
=============  =====  ==========================================================

A group is 22 cells and 2.42 um2, or 23 cells and 2.71 um2 with the
``clk_fe`` flip-flop. The 37 groups come to 821 cells and 91.6 um2, 1.0% of
the synthesized cell area. They are reported on their own by the stage
(``reports/2_spares.rpt``) and by ``make flow-area``. They are not part of the
synthesized netlist, so the cell count of the specification and the area
figures of earlier releases leave them out.

The groups stand on a grid. A rewire takes a signal from its net to a group
and from the group to the register that it changes. An x1 gate at SS has
about 21 ps of delay plus 7.6 ps/fF of load with the slow input slew that a
loaded leg brings (13 to 16 ps plus 5.1 ps/fF with a sharp one), and a
signal wire loads it with 0.17 fF/um, so a leg of L um costs about
24 + 1.3L ps. Two legs of L and a second gate in the group take about
63 + 2.6L ps. With 150 ps of a cycle given to a rewire, a leg can be 33 um
long, and no register may lie further than that from a group, counted in x
plus y. The figures bound the rewire. Its slack also depends on the
source's driver and on the path it joins. The base grid has one group at
the middle of each lane column (39.5 um apart) in two rows of the south band,
at 12 um above the core edge and 8 um under the SRAMs, and in two rows of the
centre, 10.5 um from its top and bottom. Its farthest point is 31.8 um from a
group. The control grid adds groups on the lane boundaries where the control
logic lies: five in the upper centre row, over the SRAM access control, the
configuration registers and both link crossings, and four in the lower south
row, over the aligner, dither and stage-1 controls. In the placed database
of run spares-2 the farthest registers of the configuration unit lie
23.1 um from a group, those of the crossings 19.1 to 19.9 um, those of the
correlator's update control 20.3 um, and those of the aligner 27.7 um,
because the lower south row has no control group west of x = 118.5 um. No
group stands in an SRAM buffer, whose channels keep the hold buffers and the
SRAM clock gates, and the lower south row stays above the port registers
behind the ``mod_`` pins. The placement puts 233 registers and clock gates
of the SRAM input and access logic in the channels, up to 58 um from a
group, and the distance rule leaves them out. Their paths keep 398 ps or
more at SS, which allows the longer legs. The ``clk_fe`` spares serve the
registers under the ``fe_`` pins; the ``clk_fe`` reset synchronizer, which
no fix is expected to change, lies 34.3 um from the nearest one.

A fix on a path whose slack is under what its rewire takes cannot be made in
metal alone. The response registers ``u_config/response_data[13:0]`` keep
45.1 to 127.4 ps at SS (release-6), and a 2:1 multiplexer from group 14
left two of them at -17.0 and -2.7 ps (design review, section 6, S1). A
select over many bits also needs the multiplexer cells of several groups,
four in each.

Every input is tied low by a tie cell of its own group, at most 12 inputs to
a tie cell (10.3 to 13.4 fF of pins and at most 5.4 um of wire). The kit's Liberty gives the
tie cell no load limit. Every output is left unconnected. The gates, buffers
and tie cells are don't-touch, so the repairs, buffer removal and the tree
keep them. The flip-flops are only fixed, because the tree builder stops on a
don't-touch flip-flop.

The spare flip-flops are clocked by the tree. A flip-flop that is held would
need its clock pin joined to a leaf net of the tree in the fix, which loads
the leaf and moves its registers' arrivals after sign-off. A clocked one is
already balanced, and it costs only its clock pin's power, since its data is
constant. The spare flip-flops are not on a scan chain. They are the plain
DFFHQNx1, so a used spare flip-flop stays outside the chains, and its logic
is tested only functionally. SDFHx1 spares with their scan pins tied low
would let a fix stitch a used one into a chain in metal (design review,
section 6, S2); they are not in release 1.4.

Equivalence and the netlist checks see the spares as cells whose inputs are
constant and whose outputs nobody reads. The gate-level bench starts them
from random values, and nothing observes them. The scan shift simulation
traces only the scan flip-flops. Coverage and mutants are of the RTL, which
has no spares. ``make check-floorplan`` holds the groups to this section:
their count, fixed places outside the SRAM buffers, tied inputs, unloaded
outputs, clocks from a clock port, and the largest distance from a register
outside the SRAM channels to a group.

9. Clocking
===========

The ``clk_mod`` tree starts at its pin at the centre of the south edge and
reaches about 6,100 flip-flops and the eight SRAMs. Its trunk runs along the
south band, where the port registers and slices lie, and the clocks of the
buffers branch off at both ends. The ``clk_fe`` tree starts at the centre of
the north edge and reaches about 400 flip-flops, which sit in the centre under
the ``fe_`` pins. The flip-flop counts are estimates from section 12.6 and the
crossing logic.

The port registers of each clock are kept within 30 ps of the mean clock
arrival at that clock's registers, because the port budgets of section 12.2
count from the mean arrival. The tree builder does not balance them to that
figure. In run release-4 it clocked eight correction-unit registers at the
ends of scan chains 0 to 4 and 11 between 31 and 33 ps before the mean at
SS. Once the tree is built, the clock-tree stage therefore gives every port
register that arrives more than 15 ps before the mean at SS a BUFx2 (LVT)
on its own clock pin, up to three in turn. One buffer delays the register by
about 20 ps at SS. A late port register cannot be mended this way and is only
reported. The latest are output registers of ``clk_fe``, about 20 ps after
the mean at the clock-tree stage.

Each clock gate is an ICGx1 behind the wrapper ``ncf_clock_gate``, except
the eight SRAM gates, which the clock-tree stage turns into ICGx4 (section
9.1). The
synchronous reset is part of the enable, which lets gated registers take their
reset. The test enable is ``scan_en``, which opens the gates while the chains
shift. The SRAM wrappers tie the reset input low, because the macro has
no reset. The gated groups are listed in the following table.

==============================  ===============================================
Gated registers                 Clock runs
==============================  ===============================================
each SRAM (8 gates)             in a cycle with an access
slice tap registers (8 gates)   in a cycle with the load strobe
central tap register            at an update or a commit
staging tap register            at a write to ``TAP_STAGE``
configuration registers         at a register write
correlator accumulators         during correlation
correlator steps                in the cycle that resolves a block's steps
correction unit (2 gates)       while it forms a block's correction terms,
                                and while it stores them
capture registers               during capture
==============================  ===============================================

The gated branches set the spread of the ``clk_mod`` arrivals. In run
release-6 the late arrivals at SS spread over 80.5 ps across 9,002
registers (``make clock-spread``, run spread-1), and the sign-off command's
clock skew rose from 62.4 ps in release 1.2 to 77.2 ps. The earliest
registers, about 47 ps before the mean, are the correlator's accumulators
behind the gate ``u_accumulate_gate``, whose three-level tree starts from a
leaf of the main tree and is not balanced against it. 676 registers lie 40
to 50 ps before the mean. The latest, about 31 ps after the mean, are the
stage-1 coefficient registers ``g_coef[*].coef_value`` behind their gates,
to which the tree builder added delay buffers ahead of the gate. Paths into
the early accumulators lose about 36 ps of setup slack to the skew and keep
at least 49 ps (``u_sums/u_shared/held_sum_n``). The worst path of the
block, into ``u_config/response_data[10]`` at +45.1 ps, loses 15.6 ps, and
the late coefficient registers keep at least 318 ps. Enable paths into the
correlator's gates see their gate about 100 ps early, as every gate's
enable does, and keep 45.5 ps. The skew therefore costs no path its margin.

9.1 SRAM clocks
---------------

Each SRAM has its own clock gate, which opens in a cycle with an access to
that SRAM (the wrapper ``ncf_sram_256x32``). The SRAM's clock pin loads 25 fF
in its typical-only view, about 50 times a flip-flop's clock pin, and the
ICGx1 that synthesis places reached 337 ps of slew into it at SS in run
release-3, over the 320 ps limit. The clock-tree stage therefore changes each
SRAM's gate to an ICGx4 and places it in the SRAM's channel, in the row of
the clock pin and 1 um from it, before the tree is built. The gate's output
is then a stub of under 2.5 um, and the ICGx4 drives the pin at about 62 ps
at SS, against the 240 ps that the 25% margin of the data nets leaves under
the limit. The ICGx4 is 1.13 um wide, so both gates of a channel fit in the
top row beside the pins. The gate's enable comes from the buffer control
unit in the north centre. It is a data net with a whole cycle less the gate's
setup, and the placement and route repairs buffer it like any other.

The gate's clock input is a sink of the ``clk_mod`` tree. The tree builder
treats the gate and its SRAM as one branch and takes the gate's delay into
its balance, so the gate's input is reached earlier than the registers and
the SRAM's clock pin arrives close to the registers' mean. Each SRAM is
written from the buffer control's write registers and read into the
correlator's input registers, which are ordinary sinks of the same tree. An
SRAM clocked early by t gives its write paths t less setup slack and t more
hold slack, and its read path, whose SRAM clock-to-output of about 240 ps is
the long one, t more setup slack. At the clock-tree stage of run cts-3 the
arrivals lay 11 to 31 ps before the mean at SS, while the write paths had at
least 461 ps of setup slack, the read paths at least 298 ps and the SRAM
inputs at least 14.9 ps of hold at FF after the tree's repair, so the SRAM
clocks need no closer balance than the tree gives.

The following table gives each SRAM's gate and clock in run release-6, at
the clock-tree stage (estimated wires) and on the extracted routing of the
final database (the hand-off views' sessions, one corner each). Slew is at
SS. Arrival is against the mean arrival at the ``clk_mod`` registers, late
at SS and early at FF, all in ps. The gates stayed where the clock-tree stage
placed them. The figures rest on the SRAM's typical-only view and are estimates.

=====  ===============  ===========  ======  =====  ======  ======  =====  ======  ======
SRAM   Gate at (um)     Gate to pin  Routed  Tree   Tree    Tree    Final  Final   Final
                        (um)         (um)    slew   late    early   slew   late    early
=====  ===============  ===========  ======  =====  ======  ======  =====  ======  ======
b0_0   10.88, 77.25     2.24         2.10    62.4   -9.6    -2.0    62.4   -1.5    2.8
b0_1   15.58, 77.25     1.41         1.24    61.6   -10.4   -2.5    61.7   -2.3    2.3
b0_2   35.61, 77.25     2.25         2.15    62.4   -13.0   -4.7    63.1   -6.6    -1.3
b0_3   40.31, 77.25     1.40         1.23    61.6   -13.3   -4.9    61.7   -7.3    -1.8
b1_0   276.29, 77.25    2.21         2.09    62.4   -32.4   -17.1   62.1   -25.3   -14.0
b1_1   280.99, 77.25    1.43         1.28    61.6   -18.3   -6.3    61.6   -6.3    0.7
b1_2   301.02, 77.25    2.22         2.10    62.4   -14.8   -3.6    62.6   -1.4    4.5
b1_3   305.72, 77.25    1.42         1.27    61.6   -15.0   -3.8    61.7   -1.8    4.3
=====  ===============  ===========  ======  =====  ======  ======  =====  ======  ======

At the clock-tree stage the slowest clock pin of the ``clk_mod`` tree is that
of SRAM b0_0 at 62.4 ps, and that of the ``clk_fe`` tree a register of the
response link's output, ``u_response_crossing/output_data[29]``, at 40.0 ps.
On the extracted routing of run release-6 the slowest are the clock pin of
SRAM b0_2 at 63.1 ps and the same ``clk_fe`` register at 38.8 ps. Every
stage report from the clock tree on prints this table, the hand-off views
with the routed lengths.

10. Power grid
==============

10.1 Structure
--------------

The grid uses the layers listed in the following table.

=====  ==========  ===========================================================
Layer  Direction   Use
=====  ==========  ===========================================================
M1     horizontal  rails along the cell rows
M2     horizontal  rails along the cell rows, over M1
M5     vertical    straps, also connected to the SRAMs' M4 supply pins
M6     horizontal  straps that share current between the M5 and M7 straps
M7     vertical    straps over the whole height, denser over the buffers
=====  ==========  ===========================================================

The VDD and VSS block pins are the ends of the M7 straps on the north and
south die edges, which are the supply feed points. Each M7 strap is fed at
both ends. M6 and M7 are the only long routing layers left for signals, so
the straps take no more of them than the drop requires.

10.2 Static drop
----------------

The static drop is limited to 3% of the supply on each rail, which is 21 mV
at the typical corner of 0.7 V. The limit covers the whole path from the
chip's supply bumps to the cell rails, and section 10.3 gives the block's
share of it. The analysis adds the specification's
1.5 mW for each SRAM to the power that the SRAM's Liberty charges.

The SRAM's Liberty has a typical view only, and the SRAM figures below are
estimates. It charges 1.345 pJ at each rising and each falling clock edge and
0.13 mW of leakage. With its clock running on each cycle at 1 GHz that is
2.8 mW, and with the specification's 1.5 mW about 4.3 mW per SRAM. The four
SRAMs of a buffer all run during capture, and the grid is sized for that,
17 mW at each buffer or 24.7 mA on each rail. With clock gating the average
over a frame is about 12 mW per buffer, since a buffer is clocked on every
cycle of capture, on every other cycle of correlation and not at all when
idle.

M7 is about 0.4 ohm per square (12.5 ohm/um at the 32 nm minimum width). A
simple estimate treats the M7 straps over a buffer as one sheet 50 um wide
that covers a fraction ``c`` of the width for each net, fed at both ends of
the 79 um height of the die. The SRAM current enters evenly from y = 35.76
to 77.76 um, 1.24 um below the north edge. The current in the sheet then
changes direction 11.8 um above the SRAMs' lower edge, where the south
feed's path of 35.76 + 11.8 um carries the current of 11.8 um of SRAM, and
the drop there is

    V = (0.4 / (50 c)) x (24.7 mA / 42 um) x (11.8 x 35.76 + 11.8^2 / 2) um^2 = 2.32 mV / c

For M7 to take no more than 14 mV (2%), leaving 7 mV for M6 down to the macro
pins and cell rails, ``c`` must be at least 0.17 for the SRAMs alone. The
standard cells add to this. Their power is not known before the first
workload run, and the estimate is given for three assumed totals, spread
evenly over the die, in the following table.

=====================  ===========================  ===========================
Standard-cell power    M7 per net, over the centre  M7 per net, over a buffer
=====================  ===========================  ===========================
25 mW (assumed)        3%                           20%
50 mW (assumed)        6%                           24%
100 mW (assumed)       13%                          30%
=====================  ===========================  ===========================

Over a buffer the SRAMs draw 0.49 mA per um of width, against 0.22 mA per um
for 50 mW of standard cells over the whole die. The buffers therefore need
about two to seven times the M7 share of the centre, and a uniform grid dense
enough for the buffers would take M7 tracks from the centre's signals for
nothing. The grid starts from the 50 mW row, and its M7 pitches are corrected
from the power and drop of the first full sign-off run.

10.3 M7 and the chip's grid
---------------------------

M7 is a vertical layer, so on the 316 um by 79 um die every M7 wire runs
north to south across the 79 um height and no further. The long signal paths
of the block run along the strip, from the lane columns at the south edge to
the centre and from the centre out to the eight slices, and they use the
horizontal layers M2, M4 and M6. The short north-south hops are served by M3
and M5 at a finer pitch than the 64 nm of M7. The supply enters at both ends
of every M7 strap on the north and south edges, so no point of a strap is
more than 39.5 um from a feed point. M7 is therefore given to the grid first.
Its straps take 61.2% of its tracks (3,022 of 4,938, run release-6). With
signals allowed on M7, the routed block has 139.7 um of wire on M7 (run
release-6), which shows that the signals lose little by this choice.

The static drop limit of 3% of the supply on each rail (21 mV at 0.7 V)
applies to the whole path from the chip's supply bumps to the cell rails,
and the drop in the chip's grid down to the block's M7 pins adds to the drop
inside the block. The block takes 0.90% (6.27 mV) on its worst rail, VDD,
counted from its M7 pins with the specification's 1.5 mW added to each SRAM
(run release-6). This figure is an estimate, because the SRAM power comes
from its typical-only view. The remaining 2.10% (14.7 mV) on each rail is
left to the chip's grid between its bumps and the M7 pins of the four block
instances.

11. Test
========

The design has full scan. The flip-flops of the two reset synchronizers, which
have an asynchronous clear, are the only flip-flops outside the chains. The
chains are listed in the following table.

=========  =========  ===================================================
Chains     Clock      Contents
=========  =========  ===================================================
0 to 14    clk_mod    all ``clk_mod`` scan flip-flops, balanced in length
15         clk_fe     all ``clk_fe`` scan flip-flops
=========  =========  ===================================================

No chain crosses a clock domain, so no lockup latch is needed. The chains are
stitched in placement order to keep the scan wires short. With about 6,500
flip-flops the chains are about 410 long, and chain 15 with its 400 or so
``clk_fe`` flip-flops is close to the others. One load takes about 4.1 us at
the shift rate of 100 MHz. ASAP7's scan flip-flop SDFHx1 has only an inverted
output. The data inverts at each flip-flop along a chain, and a pattern
leaves a chain inverted when the chain's length is odd.

``test_mode`` is held high for the whole test. It bypasses the reset
synchronizers and lets the reset pins act directly on the logic. ``scan_en``
selects shift and opens all clock gates. In shift both clocks run at 10 ns.
The chain ports ``scan_in`` and ``scan_out`` lie on the west edge. A scan
shift simulation passes a pattern through each chain of the netlist.

12. Budgets
===========

12.1 Stage budget in clk_mod
----------------------------

The budget of one ``clk_mod`` stage at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV is given in the following table, from the kit's Liberty.

============================================================  =======
Item                                                          ps
============================================================  =======
Period                                                        1,000
Setup uncertainty                                             30
Clock-to-output and setup of an LVT scan flip-flop            110
Skew and 5% derate on the clock paths                         50
OCV at 5% on the data path                                    40
Logic and wire per stage                                      770
SRAM clock-to-output with the 10% derate of its typical view  240
Input port to register (350 ps outside, 30 ps uncertainty)    620
Register to ``mod_dither`` pin                                620
============================================================  =======

The 770 ps are what is left of the period after the first five items. A full
adder level costs about 95 ps in LVT at the slow corner, so a stage holds
about seven levels of 3:2 compression with their wire, or one 27-bit
carry-propagate add with its operand logic. A slice's sum of 12 products,
with two Booth rows per product, needs seven levels of compression and a
22-bit add and is split over at least three stages. The correlator keeps
its sums and accumulators in carry-save form, so its accumulate loop holds no
carry-propagate adder.

The SRAM's clock-to-output of 218 ps, derated by 10% to 240 ps, is an
estimate from its typical view. Its read data are registered in the channel,
which leaves about 600 ps for the wire. A path into the SRAM ends at the
SRAM's setup of 55 ps with its derate in place of a flip-flop's setup of about
25 ps, which leaves about 740 ps. Placed timing at the slow corner, with scan
flip-flops, clock gates, OCV and uncertainty, must be within 5% of the period
before routing starts.

12.2 Ports and clk_fe
---------------------

The modulator ports have 350 ps outside on ``clk_mod``. An input then has
620 ps from the pin to its port register, and ``mod_dither`` has 620 ps from
its register to the pin. The port registers lie at the south edge beside their
pins, which keeps these paths to short wires.

``clk_fe`` has a period of 2,000 ps and a setup uncertainty of 60 ps, and the
``fe_`` ports have 900 ps outside. Each ``fe_`` path inside the block then has
1,040 ps. Each ``fe_`` input is registered at the edge except
``fe_rsp_ready``, which drives the response FIFO's read directly and uses
these 1,040 ps for a few gates. All outputs come from registers.

12.3 Crossings and resets
-------------------------

Paths between the two clocks pass only through two-flip-flop synchronizers
and Gray-pointer FIFOs. They carry a maximum delay of 1,000 ps, the shorter
period, which keeps the bits of a Gray pointer within one capture edge of each
other at the first synchronizer stage. They have no hold check. The reset
pins carry a maximum delay of one period of their domain, which bounds the
clear of the synchronizer, and no hold check, because the synchronizer
handles the release.

12.4 Tap update latency
-----------------------

The new taps must take effect at most 6 ``clk_mod`` cycles after a block's
last buffer read, in all eight slices on one cycle. Edge 0 is the edge at
which the last read (SRAMs 2 and 3, row 255) is issued. The pipeline is given
in the following table.

=====  ==========================================================================
Edge   Action
=====  ==========================================================================
0      last read issued to the SRAMs
1      SRAM data registered at the correlator input
2      four products per tap compressed and registered in carry-save form,
       and the four squares of the stage-2 samples added
3      accumulators hold the block's final sums in carry-save form: the
       running sums ``A_k`` of the tap sums for taps 0 to 5 and the sums of
       the taps above ``k`` for the others, ``S + 4 S6`` and ``G``, each of
       which adds the lag products of its lags in the same cycle; the power
       sum, 15 bits in carry-save form with a flag for any carry out of bit
       14
4      each running step ``H_k`` formed from the sums, resolved, shifted by
       the multiple of 8 in the shift and registered; the hold decision
       registered
5      steps shifted by the rest of the shift, rounded, added to the running
       sums of the central register, saturated and registered centrally
6      the taps formed as differences of the running sums' whole parts and
       saturated on the way to the slices; all eight slice tap registers
       load on one strobe, and the taps take effect
=====  ==========================================================================

The update rule of section 3.3 takes the reserve edge: forming ``H_k`` and
the 26-bit add of the central register do not fit one cycle together. The
shared sums add their lag products at edge 3 rather than from a summed
regressor, because a regressor sum would need an adder ahead of the products
and move the load to edge 7. No edge is left for a repeater register between the central
register and the slices. The load strobe travels with the tap bus through the
same registers, so all slices switch on one edge. The subtraction that forms
each tap (19 bits before the saturation) and the 14 T tap bits (112 at 8 taps), which run from the
centre to the farthest slice, about 180 um, share the stage from edge 5 to
edge 6.

12.5 Timing modes
-----------------

The block is timed in the two modes listed in the following table.

======  =========  ========  =============================================
Mode    clk_mod    clk_fe    Case analysis
======  =========  ========  =============================================
func    1.0 ns     2.0 ns    ``test_mode`` = 0, ``scan_en`` = 0
shift   10 ns      10 ns     ``test_mode`` = 1, ``scan_en`` = 1,
                             ``rst_mod_n`` = 1, ``rst_fe_n`` = 1
======  =========  ========  =============================================

The port budgets of section 12.2 apply in func mode. Setup and hold are
checked in both modes at the slow and fast corners, with a hold uncertainty of
8 ps. The stage budget of section 12.1 is set at the slow corner.

12.6 Cells and tap count
------------------------

The first synthesis at the slow corner set the tap count. The following table
compares the plan's estimate of each unit with the synthesized count at 12
taps (run synth-t12 in the runs table).

================================  ========  ===========
Unit                              Estimate  Synthesized
================================  ========  ===========
Input aligner                     1,500     416
Stage-1 path                      4,000     7,108
Cancellation FIR                  22,000    30,099
Decimator                         9,000     13,810
LMS correlator                    14,000    25,116
Configuration and crossing        4,500     9,694
Total                             55,000    86,289
================================  ========  ===========

Each tap costs about 3,500 cells, about half in the slices and half in the
correlator. The specification allows 8 to 16 taps, and 8 comes nearest the
planned size. ``NCF_TAPS`` is therefore 8 by default. At 8 taps synthesis gives
70,051 cells and 12,194 um2, of which 2,752 um2 is SRAM (run synth-t8). The
model's ideal taps give an in-band SNR of 84.4 dB at 8 taps against 86.0 dB at
12 taps, so little is lost.

The update rule of section 3.3, the FIFOs of sections 5 and 7 and the
alignment registers of the slices took the block past the plan. The
following table gives each unit at 8 taps as release 1.2 synthesizes it
(run area-1) and as release 1.3 does (run area-7), which maps with the
kit's fractional-drive cells and is otherwise the same netlist. Areas are
in um2 without the SRAMs. ``runs/area.rst`` gives the causes unit by unit.

==========================  =========  ======  ========  ======  =======
Unit                        Estimate   Cells   Area      Cells   Area
                            (12 taps)  1.2     1.2       1.3     1.3
==========================  =========  ======  ========  ======  =======
Input aligner               1,500      416     69.9      417     69.7
Stage-1 path                4,000      8,212   1,059.8   7,070   743.2
Cancellation FIR            22,000     20,370  2,919.8   19,817  2,476.4
Decimator                   9,000      13,433  1,857.5   13,135  1,581.3
LMS correlator              14,000     30,635  3,895.4   29,226  3,175.4
Configuration and crossing  4,500      9,437   1,209.0   8,976   1,091.6
Total, with the top level   55,000     82,521  11,012.6  78,659  9,139.0
==========================  =========  ======  ========  ======  =======

12.7 Threshold voltages
-----------------------

LVT is unrestricted. SLVT is limited to 32% of the cells, which leaves little
slack at the slow corner for the correlator's accumulate loop. The share is
measured on the final netlist.

12.8 Repair margins
-------------------

Each repair works to a margin beyond its limit, because the stages after it
change the wires that it timed. The margins are given in the following
table, with the measurement that sets each.

======================  =====  ======  ============  ==========================================
Stage                   Setup  Hold    Slew and cap  Reason
======================  =====  ======  ============  ==========================================
Detailed placement      0 ps   none    25%           a 93-load net that met the 320 ps slew
                                                     limit on its estimate reached 353 ps at SS
                                                     and 389 ps at FF when extracted (run
                                                     release-1)
Clock tree              0 ps   15 ps   none          the tree's own repair is followed by the
                                                     route stage's, with better wires
Global route            10 ps  15 ps   25%           setup: the repair reached +0.3 ps with no
                                                     margin, and the legalization and
                                                     incremental route after the hold buffers
                                                     left -4.3 ps (run release-3); hold: the
                                                     worst hold at FF fell from +10.4 ps at
                                                     global route to -3.1 ps on the extracted
                                                     routing (run release-3)
ECO on the routed       none   6 ps    none          see below
database
======================  =====  ======  ============  ==========================================

The route stage repairs hold twice, the second time on the routes that the
first repair's legalization and incremental route leave. In run cts-3 that
legalization and route had taken three SRAM inputs of buffer 0 from +15 ps
to -9.2 ps at FF. It then repairs setup once more to its 10 ps margin,
because a hold buffer on an endpoint where a short path and a long one meet
delays both. In run release-7 the hold passes took the correlator's product
registers from +10.1 to -91.1 ps at SS, and the last pass brings them to
+10.1 ps at a cost of 3.5 ps of hold at FF (run grt-r1).

Both the placement's and the route's repairs also hold every net to 40
loads. Their estimates take one mean resistance for every layer, and in run
release-7 a net of 116 loads on one BUFx10 met the slew limit on both and
reached 0.48 ns at SS on its routed wire.

The ECO times hold at FF in both modes on the parasitics that
``flow/extract.tcl`` gives, which equal sign-off's to 0.1 ps (run eco-1; in
run release-3 the worst endpoint that the ECO left alone read +0.4 ps there
and +0.47 ps at sign-off). It puts delay buffers before every endpoint at or
under its margin, as many as bring it to the margin at 10 ps each, and
routes the cut nets again, every other net keeping its wires. Each buffer
stands beside the driver of its net, so that it drives the old wire. One
beside the load cuts that wire, and in run release-7 such a buffer at an
SRAM address pin took away 32.5 ps of wire delay for its own 27.7 ps. In
runs cts-3, release-4 and release-5 that route stopped on a pin without an access point
(DRT-1231), each time on a cell that no buffer stood next to. The stopped
cells had not moved, since the ECO holds every placed cell in place while it
legalizes the buffers, and the router computed the same pin access as in the
route stage (run eco-6). The stops come from the route stage's wires. The
detailed router writes each wire back split at the edges of its work boxes,
which lie on the gcell lines. Where such a split falls on a pin's M2 shape,
a later detailed route whose box ends on that line finds the pin through the
split but none of the pin's access points inside the box, and stops. A
rebuild of release 1.2 left 76 nets split so, among them both pins at which
release-5's ECO had stopped (run eco-6). The ECO therefore routes these nets
again with the cut nets. In run eco-6 it then routed 80 nets in one try, and
hold at FF read +7.7 ps. Should the route still stop, the ECO is tried again
with the wires of the stopped pin's cell removed as well, and after four
stopped tries it leaves the routed database unchanged, and sign-off judges
it as it is.

The margin is what the block keeps for the chip, where its hold is timed
again with the chip's own extraction and port edges. Two extractions of one
layout have differed by 4.2 ps in hold (run eco-1), and an input edge faster
than that of the BUFx4 that sign-off assumes took 1.0 ps of hold at a block
input (run release-2). The edge at the clock pin moves no internal hold
path, since it is common to launch and capture: from 10 ps to 100 ps of
transition at ``clk_mod`` the five worst hold endpoints at FF kept their
slack to 0.01 ps (run hold-1, on the database of run release-3). The margin
is therefore 6 ps, the same that the integration notes ask of the chip on
the paths that end at a block input.

Routing every wire again after the buffers avoids that stop but moves hold
by itself. In run cts-3 an SRAM address input of buffer 0 went from +7.4 ps
to -5.4 ps at FF, because its long wire from the north centre was routed
anew, and a margin large enough to cover that move (about 20 ps) would have
listed 4,625 endpoints of run release-4, which the route stage repairs to
15 ps on estimated wires.

13. Change requests
===================

13.1 CR-1, stage-1 changes during calibration
---------------------------------------------

A write to ``S1_DELAY`` or to ``S1_COEF0`` to ``S1_COEF3`` changes the
stage-1 path and with it the residual. Written while a block is captured or
correlated, it leaves a transient in that block's sums, and the one update
made from them moves every tap. CR-1 asks that the update then be skipped
and counted in ``UPDATES[30:16]``: it is skipped when such a write was
applied (section 4.3) from the block's first captured sample to the block's
update cycle. Writes to the other registers add nothing to CR-1. The
windows of two blocks overlap, since the buffers alternate, and a write in
both skips both updates. A reset clears what CR-1 adds.

The windows in frame cycles, as sections 3.1 and 3.4 count them, are given
in the following table, both ends inclusive. The first captured sample of
a block reaches the correlator in its first capture cycle, eight cycles
after its input cycle was at the pins.

========  ====================  ============  ============================  ==============================
Block     First capture cycle   Update cycle  CR-1 window                   Skip window of section 3.3
========  ====================  ============  ============================  ==============================
Buffer 0  0                     772           0 to 772                      992 of the frame before to 772
Buffer 1  512                   260, next     512 to 260 of the next frame  480 to 260 of the next frame
========  ====================  ============  ============================  ==============================

Section 3.3 already skips every such update, and release 1.4 carries the
rule. It came from the design review of the architecture (finding R8),
before the RTL was written: an update is skipped when a write to ``CTRL``,
``MU``, ``S1_DELAY``, ``S1_COEF0`` to ``S1_COEF3``, ``TAP_STAGE`` or
``COMMIT`` was applied in its skip window. That window holds CR-1's and
starts 32 cycles earlier, to cover the pins-to-correlator delay, the commit
broadcast and the stage-1 delay line. A write with ``freeze`` set is
applied and counted in the same way, and an update skipped for ``freeze``
and for a write is counted once. Reset clears both windows' flags. The
logic that decides is the following, with ``W`` a counted write applied in
the block's skip window, up to and including the update cycle.

======  ===  ====  =======
freeze  W    held  Update
======  ===  ====  =======
0       0    0     applied
1       any  any   skipped
any     1    any   skipped
any     any  1     skipped
======  ===  ====  =======

CR-1 therefore changes no RTL, model, netlist or layout, and needs no
metal-only change on the spare cells. Section 3.3 skips more than CR-1 asks
in two cases, and keeps them:

* a write to ``S1_DELAY`` or ``S1_COEF0`` to ``S1_COEF3`` in the 32 cycles
  before a block's first capture cycle (frame cycles 992 to 1023 for
  buffer 0, 480 to 511 for buffer 1), whose transient still reaches the
  block through the pins-to-correlator delay and the delay line;
* a write to ``CTRL``, ``MU``, ``TAP_STAGE`` or ``COMMIT`` in the window,
  since ``mu`` sets the update's shift, ``freeze`` and ``dither_en`` change
  what the block holds, and a commit changes the taps that filtered it
  (finding R8).

A change that let either update apply would narrow section 3.3 and reopen
R8, and is not part of CR-1.

``make check-skip-window`` runs CR-1's cases against this rule: stage-1
writes in a capture, in a correlation only, where two windows overlap and
with ``freeze`` set, writes to ``MU`` and ``CTRL``, and a reset inside a
window on the locked testbench, each case with its own scenario and the
model's vectors; and a directed bench that applies stage-1 writes exactly
in the first and last cycles of both windows and one cycle outside them.
On the release 1.4 RTL all eight cases pass (run skip-1). With the stage-1
writes taken out of the rule, five fail (``check-skip-window-bad``). The
``freeze``, ``MU`` and ``CTRL`` cases pass on that fault: each block whose
window holds a stage-1 write under ``freeze`` has ``freeze`` set at its
update, and the other two hold no stage-1 write. With ``freeze`` taken out
of the rule, the ``freeze`` case fails, because two of its blocks are
skipped for ``freeze`` alone.

13.2 CR-2, calibration while a packet error stands
--------------------------------------------------

A packet error (section 4.2) means that the front end's configuration
stream broke: a data word was dropped, a packet was cut short by a header,
or a write or read hit a wrong address. A stage-1 write that the front end
meant may then be lost, or applied to the wrong register, and the block
cannot tell which. The update decision of release 1.4 read ``freeze``, the
counted writes and ``held``, but not ``STATUS``, so an update applied on a
block captured under a broken configuration, and that one update moved every
tap.

CR-2 makes a standing ``packet_error`` a disturbance. In every cycle in
which ``STATUS[3]`` is set, it counts as a counted write does in section
3.3, and an update is skipped, and counted in ``UPDATES[30:16]``, when the
flag was set in any cycle of its block's skip window. For the flag the
window starts where section 3.3's does and ends with the cycle before the
update cycle, since the metal fix could not reach the decision of the update
cycle itself (section 13.3). The flag register is written at the edge that
ends a cycle, so the cycles in which it is set are the following.

* An error found in cycle ``c`` sets the flag from cycle ``c + 1`` on. The
  parser finds a stray data word, a bad count and a cut packet when it
  takes the word, and the register file finds a write to a read-only or
  unmapped address, and a read of an unmapped address, in the cycle in
  which it would apply the access.
* A write of 1 to ``STATUS[3]`` applied in cycle ``c`` leaves the flag set in
  cycle ``c`` and clear from cycle ``c + 1`` on, unless an error is found in
  cycle ``c`` as well (section 4.3). The first update whose skip window
  starts after cycle ``c`` applies again. The ``STATUS`` write itself is not a
  counted write.

The cycles in which a set flag skips each buffer's update are given in the
following table, in frame cycles and both ends inclusive, beside the errors
and clears that lead to them.

========  ============================  ===============================  ==============================
Block     Flag set in                   Error found in                   Clear applied in, applies again
========  ============================  ===============================  ==============================
Buffer 0  992 of the frame before       991 of the frame before to 770   991 of the frame before
          to 771
Buffer 1  480 to 259 of the next frame  479 to 258 of the next frame     479
========  ============================  ===============================  ==============================

A flag that rises in the cycle before the update cycle (an error found two
cycles before it) skips that update. One that rises in the update cycle
does not, and it skips the update of the other buffer, whose window holds
that cycle, and every later one while it stands. A flag that is set and
cleared inside one window skips that window's update. Because the windows
of the two buffers overlap by 292 cycles, a flag set in the overlap skips
both updates.

The other ``STATUS`` bits change nothing. A link reset (section 6) drops
data words without setting the flag (section 4.2), so it skips nothing by
itself, and it leaves a flag that is already set as it was. A reset of
``rst_mod_n`` clears the flag and both windows, so nothing that CR-2 adds
outlasts it. An update skipped both for ``freeze`` and for the flag is one
decision, and it is counted once.

The decision of section 13.1 becomes the following, with ``W`` a counted
write applied in the block's skip window up to and including the update
cycle, and ``E`` the flag set in a cycle of the window up to the cycle
before the update cycle.

======  ===  ===  ====  =======
freeze  W    E    held  Update
======  ===  ===  ====  =======
0       0    0    0     applied
1       any  any  any   skipped
any     1    any  any   skipped
any     any  1    any   skipped
any     any  any  1     skipped
======  ===  ===  ====  =======

13.3 CR-2 in the RTL and in metal
---------------------------------

In the RTL the configuration unit sends the flag to the correlator as
``packet_error``, and the correlator ORs it into the next state of both
window registers (``buffer0_disturbed`` and ``buffer1_disturbed``). The
decision of the update cycle reads those registers, so the last cycle in
which the flag counts is the one before the update cycle. Nothing else
changes, and the flag register and the windows keep their reset.

Release 1.5 (commit 24033e4) carried these lines as a patch over release
1.4's RTL and model and made the change in metal on its base layout.
Release 1.6 has the same lines in the RTL and model, so its function is
exactly that of release 1.5, and its layout is built from that RTL with no
metal stage. The patches and the metal stage are not part of the mainline.
Release 1.5 is rebuilt from its commit with ``make signoff`` followed by
``make cr2-signoff``.

In release 1.5 the flag could not join the decision itself. In the base
layout, ``disturb`` runs from the configuration unit's address decode into
the decision gate and from there into the clock-gate enables of the central
tap register, and that path keeps 84.4 ps at SS (run release-11), under the
150 ps that a rewire takes (section 8.5). The path into the window
registers' next state keeps 390.2 ps, and 318.4 ps with the fix in place
(run cr2-rewire-1).

That layout joins ``disturb`` through an inverter to the next-state gates of
the two window registers. The flag register is a scan flip-flop whose
``QN`` pin carries the inverted flag. The metal fix adds two spare gates of
one group near the window registers. A NAND2 takes the inverter's output
and the flag register's ``QN``, so its output is ``disturb`` or the flag,
and an INV after it gives the inverse. Both next-state gates move from the
inverter to the INV. The truth table of the fix against the RTL is the
following.

=======  ====  ===========  ============  =============  ==============  ============
disturb  flag  QN of flag   Inverter out  NAND2 out      INV out, gates  RTL, OR term
=======  ====  ===========  ============  =============  ==============  ============
0        0     1            1             0              1               0
0        1     0            1             1              0               1
1        0     1            0             1              0               1
1        1     0            0             1              0               1
=======  ====  ===========  ============  =============  ==============  ============

The fix adds no register and no clock-tree leaf, and both gates lie between
scan flip-flops, so scan reaches their faults (run faults-1).
