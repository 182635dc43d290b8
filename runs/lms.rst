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
