.. ----------------------------------------------------------------------------
.. lms.rst  Convergence runs of the LMS update rules
.. ----------------------------------------------------------------------------

==================================================
Runs lms-1 to lms-5: the update rules on the model
==================================================

The runs judge four update rules against the convergence target of the
specification, section 3.5, on the bit-exact model. Each is one call of the
project's check with its rule and step shift::

    python3 -B model/convergence.py --rule RULE --mu MU --jobs 4

The check builds two stimuli of 2,049,804 input cycles with the modulator of
``model/modulator.py``, dither on: a -6 dBFS sine in output bin 127 (seed 1)
and a -20 dBFS sine in output bin 301 (seed 2) of an 8,192-point window. For
each it runs the model from taps at 0 and from the ideal taps committed, and
measures every tap set after an applied update by the in-band SNR that the
model gives with that set committed and ``freeze`` set, over the last 8,192
output samples. It also holds the ideal taps with ``freeze`` set over 599
blocks and gives the mean and spread of each block's step ``g``, and checks
that with ``freeze`` set no update is applied. The runs were made on the
model of the commit that adds this record; the figures of lms-4 are those of
the built rule.

=====  =======================  ===  ==============================
Run    Rule (``--rule``)        mu   What it is
=====  =======================  ===  ==============================
lms-1  fullband                 14   the first rule, full band
lms-2  shaping                  14   stage-2 correction only
lms-3  dither                   10   dither bits with control sum
lms-4  dual                     14   specification, section 3.3
lms-5  dual                     16   the same with a longer time
=====  =======================  ===  ==============================

In-band SNR in dB; the ideal taps give 84.3 dB (-6 dBFS) and 70.7 dB
(-20 dBFS), and the target is 81.3, 83.3, 67.7 and 69.7 dB in the order of
the columns. "From 0" is the figure after update 4,000 with the median of
updates 2,001 to 4,000 in brackets; "from ideal" is the lowest figure over
4,000 updates with the median in brackets.

=====  =============  =============  =============  =============
Run    -6 dBFS        -6 dBFS        -20 dBFS       -20 dBFS
       from 0         from ideal     from 0         from ideal
=====  =============  =============  =============  =============
lms-1  51.2 (46.9)    41.0 (47.3)    35.5 (35.1)    33.5 (35.1)
lms-2  53.6 (49.2)    42.4 (49.8)    38.5 (38.5)    35.8 (38.8)
lms-3  61.8 (61.2)    49.7 (62.9)    56.3 (47.9)    38.7 (49.3)
lms-4  72.5 (69.5)    61.9 (71.3)    63.8 (65.2)    48.6 (63.1)
lms-5  65.7 (60.0)    67.1 (74.4)    53.0 (49.2)    56.7 (66.2)
=====  =============  =============  =============  =============

Every run ends with ``LMS CONVERGENCE FAIL``. With ``freeze`` set, each gave
40 update decisions, none applied, and the taps did not move.

Steps at the ideal taps
-----------------------

The mean step with the ideal taps held is the rule's bias, and its spread is
the noise that the update averages. Units of ``g``; the built rule's loop
gain is about 46 per tap LSB and the dither rule's about 4.

=====  =========  ==============================================  ====================
Run    Sine       Mean of g_0 to g_7                              Spread of the sum
=====  =========  ==============================================  ====================
lms-1  -6 dBFS    20183 -23995 17071 -3526 -56 992 907 503        153,658
lms-1  -20 dBFS   20900 -23286 17823 -2885 653 1681 1683 1144     31,904
lms-3  -6 dBFS    66 23 27 71 45 11 55 49                         7,977
lms-3  -20 dBFS   -60 37 -14 8 1 -31 52 -47                       7,159
lms-4  -6 dBFS    213 51 57 197 5 -19 210 -8                      21,197
lms-4  -20 dBFS   120 -8 77 113 13 -96 241 -145                   19,300
=====  =========  ==============================================  ====================

The spread of one tap's step in lms-4 is 2,300 to 4,100, so over 599 blocks
its mean is known to about 170; every mean of lms-4 lies within that, and so
does the mean of the sum (706 against a spread of 866). The first rule's
means are its bias, tens of times its own spread over 599 blocks.

Reading
-------

The built rule removes the bias of the first rule: held at the ideal taps,
its steps average to zero within their noise, and from taps at 0 it reaches
the ideal taps' neighbourhood (the final taps of lms-4 from 0 are -2017 3876
-1544 -499 146 62 -7 -8 against -2018 3874 -1544 -500 143 62 -13 -7). It
misses the target because the steps scatter: the sum of the steps over the
taps, which sets the in-band SNR, scatters by some 460 tap LSBs a block at
-6 dBFS, and an average over the 370 blocks of its time constant keeps about
17. A longer time constant (lms-5) holds the ideal taps better but no longer
converges within 4,000 updates. The dither rule is unbiased too but four
times noisier in tap LSBs.

The pending row ``lms_convergence`` stays with the figures of lms-4.

===================================================================
Runs lms-6 to lms-14 and budget-1: the zero-sum rule of release 1.1
===================================================================

The check was extended to nine cases (specification, section 3.5): the two
in-band sines of lms-1 to lms-5, a -6 dBFS sine at 0.8 of the band edge
(output bin 2617), the -20 dBFS sine with a -6 dBFS blocker at 0.15 of the
input rate, 1,000 updates of idle input then the -6 dBFS sine, dither off,
and the mismatch sets B, C (a DAC pulse error of 0.02 on set A) and D (set A
with an integrator leak of 0.975). The full set takes 255 s to 560 s at
``--jobs 6`` on a loaded machine.

Budget
------

Run budget-1 (``python3 -B model/step_budget.py --jobs 4`` and its
``--sensitivity`` part) holds the ideal taps over 399 blocks a case and
splits each block's step by source into an in-band tap error. Its lines for
the rule of release 1.0 and the built rule::

    case       rule   input  stage-2 noise  leakage  rounding  control sum  all     steady
    -6 dBFS    dual   258.9  348.4          0.3      5.5       3014.7       425.4   15.93
    -6 dBFS    subsp   53.0   23.1          0.0      0.8       -             56.5    0.18
    band edge  dual  3613.1  350.6          0.3      5.7       3372.5      3670.1  137.11
    band edge  subsp  746.6   22.7          0.0      0.8       -            746.0    2.24

The sensitivity part found that the in-band SNR near the ideal taps moves
linearly with a tap error (tap 7 +1: +1.22 dB, -1: -1.38 dB; one LSB moved
from tap 0 to tap 7: -1.02 dB), because the truncated response is not the
in-band optimum. A tap rounded on its own therefore costs up to a decibel,
which led to the running-sum register (lms-8).

Rules
-----

Runs lms-7 to lms-10 were made on the two in-band cases while the rule was
chosen, with the model at the settings given (the settings that are not the
built ones were set in a copy of the model and are not kept). Run lms-11 is
the built rule on every case, lms-12 the rest weight varied on six cases, and
lms-13 the built rule on the committed check.

======  =========================================  ======================  ======================
Run     Rule                                       -6 dBFS from 0 / ideal  -20 dBFS from 0 / ideal
======  =========================================  ======================  ======================
lms-6   release 1.0, mu 14, eight cases            72.5 / 61.9             63.8 / 48.6
lms-7   zero-sum, weights 1, 1, 16, taps rounded   85.0 / 79.9             69.7 / 66.5
        one by one, mu 14
lms-8   as lms-7, running-sum register, mu 14      85.8 / 82.2             70.9 / 69.5
lms-9   running sums, weights 1, 3, 64, mu 16      83.6 / 83.3             68.8 / 70.0
lms-10  running sums, weights 1, 4, 64, mu 18,     84.0 / 83.9             69.9 / 70.4
        2,048 updates at mu 15 after reset
lms-11  lms-10 with the hold, nine cases           84.0 / 83.9             69.9 / 70.4
target                                             81.3 / 83.3             67.7 / 69.7
======  =========================================  ======================  ======================

Run lms-14, a zero-sum rule at one rate (``T a_k - S`` alone, mu 15, taps
rounded one by one, in a copy of the model), gave 86.2 / 78.0 and 70.6 / 66.7
dB. Run lms-6 missed 15 of the 16
targets of its eight cases (its set C was then set B with the pulse error),
which shows the check failing on the rule of release 1.0.

Run lms-11 met the in-band, idle, no-dither, B and D targets and missed
three: the band edge (74.1 dB from 0 against 81.2, 80.3 from ideal against
83.2), the blocker from the ideal taps (69.3 against 69.6) and set C from 0
(78.7 against 82.3). Its idle case was then judged on 5,000 applied updates,
which the hold does not give (it holds the 1,000 idle blocks); the check now
asks for 4,000 applied updates after the idle ones. The rest weight of lms-12
traded the misses against each other and left three or more in every run:

=====  ==================  ==================  ==================
Rest   Band edge           Blocker             Set C from 0
       from 0 / ideal      from 0 / ideal      (target 82.3)
=====  ==================  ==================  ==================
1      74.1 / 80.3         71.1 / 69.3         78.7
2      70.9 / 78.6         70.8 / 69.4         80.1
3      68.6 / 76.9         69.6 / 69.2         81.3
4      67.0 / 75.6         67.5 / 69.2         82.1
8      63.5 / 71.9         62.9 / 68.7         85.0
=====  ==================  ==================  ==================

The targets are 81.2 / 83.2 at the band edge and 67.6 / 69.6 with the
blocker. Weight 1 was kept: it has the fewest misses with the largest
margins on the rest and the simplest step (``32 A_k`` for taps 0 to 5).

Run lms-13 is the committed check (``python3 -B model/convergence.py --jobs
6``, 242 s) on the built rule. It gives the figures of lms-11 and passes the
idle case (83.3 dB after the 4,000 signal updates from 0 against 81.2, and
never below 84.2 dB from the ideal taps), so it misses three targets of the
nine cases, which stay in ``signoff/pending``. The short subset (four cases
from the ideal taps over 1,000 updates) passes, and
``check-lms-convergence-bad`` fails on the rule of release 1.0 as it should.
