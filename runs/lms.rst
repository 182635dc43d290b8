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

=====================================================================
Runs lms-15 to lms-22 and budget-2: the filtered candidate rule
=====================================================================

These runs choose the next update rule on the model. The candidate
(``--rule filtered``) is not built, and the specification still describes
the zero-sum rule. The residual is captured as its second difference
``2 e[n] - e[n-1] - e[n+1]``, saturated to 12 bits, with the stage-2 sample
of the same ``n``, so each lag sum weights residual and regressor by ``4
sin^2(w/2)`` and the input in the band hardly enters it. Lane ``p`` of a row
holds sample ``8m + p - 1``, one sample early, so ``e[n+1]`` lies in the
cycle being captured and the buffer format and the frame timing stay as
they are. The stage-2 noise term uses the shaping filtered the same way
(``-1, 6, -15, 20, -15, 6, -1``). The step is the zero-sum step without its
middle term, ``h_k = 4 (8 a_k - S) + 16 d_k G``, and the shift starts 12
below ``MU`` after reset and rises by one each time the count of applied
updates doubles from 256. ``MU`` is 22.

Budget
------

Run budget-2 is ``python3 -B model/step_budget.py --jobs 4 --rules dual
subspace filtered``. The steady state is now summed by doubling over 2^30
blocks instead of 40,000 iterations, because the slowest directions of the
filtered rule take some 10^5 blocks; this moves the built rule's steady
state at the band edge from 2.24 to 2.41 and at the blocker from 2.24 to
2.33 tap LSBs. The lines of the built and filtered rules (columns input,
stage-2 noise, leakage, rounding, control sum, correction term, all, steady
state and its cost in dB)::

    -6 dBFS    subspace            53.0           23.1            0.0            0.8              -            0.0           56.5       0.19     0.01
    -6 dBFS    filtered            20.8           78.8            0.1            1.2              -            0.0           81.7       0.08     0.00
    -20 dBFS   subspace            19.7           23.7            0.0            0.8              -            0.0           30.0       0.11     0.00
    -20 dBFS   filtered             4.3           78.5            0.1            1.2              -            0.0           78.5       0.08     0.00
    band edge  subspace           746.6           22.7            0.0            0.8              -            0.0          746.0       2.41     1.51
    band edge  filtered            92.6           78.8            0.1            1.3              -            0.0          120.0       0.11     0.00
    blocker    subspace           492.0           21.3            0.0            0.8              -            0.0          491.2       2.33     1.42
    blocker    filtered          1098.6           73.6            0.1            1.1              -            0.0         1097.1       0.81     0.20

The filter takes the band edge's input share from 747 to 93 LSBs a block,
raises the stage-2 noise share from 23 to 79 and doubles the blocker's input
share, both of which lie outside the band, where the filter passes them. The figures a block are still above the 17
of budget-1, so the shift must stay high after acquisition, and from taps
at 0 the gears must average the blocks.

The filter was chosen on the same lag sums, projected onto the
first-moment direction of the taps, which carries 662 of the 664 LSBs a
block of the built rule at the band edge. A script kept outside the
repository gave the following shares, in tap LSBs a block.

=====================  =======  =========  =======
Filter on residual     -6 dBFS  Band edge  Blocker
=====================  =======  =========  =======
none (built rule)      58       665        419
-1, 2, -1              110      121        475
-1, 0, 2, 0, -1        39       122        749
1, -4, 6, -4, 1        192      186        279
=====================  =======  =========  =======

The second difference ``-1, 2, -1`` balances the three cases best and needs
only one sample ahead.

Gears
-----

Runs lms-15 to lms-18 are ``python3 -B model/convergence.py --rule filtered
--extra --jobs 6`` with the settings of the following table set in a copy
of the model (not kept); lms-17 has the committed settings. From the ideal
taps every run met all nine targets.

======  =======  ==================================  ======================================
Run     Weights  Shift after reset                   From 0, nine cases
======  =======  ==================================  ======================================
lms-15  1, 256   mu - 6, one up every 1,024 updates  all nine missed, 66.8 to 82.1 dB
lms-16  4, 16    mu - 13, one up every 256 updates   -20 dBFS 65.5, blocker 66.7, set C
                                                     80.9, set D 81.1 dB missed
lms-17  4, 16    mu - 12, one up at 256, 512, 1,024  blocker 67.3, set B 79.8 dB missed
                 and every doubling
lms-18  4, 16    as lms-17, doubling from 128        all nine missed, 63.3 to 78.9 dB
======  =======  ==================================  ======================================

In lms-15 the taps stopped far from the ideal ones (-6 dBFS: -1893 3727
-1785 -104 55 2 -3 1 against -2018 3874 -1544 -500 143 62 -13 -7). The
filtered sums no longer change along the tap error alone: their Jacobian is
the regressor covariance filtered by ``-1, 2, -1``, so the large start along
the gain direction spills into the other directions, and the smoothest
zero-sum direction converges about 1,400 times slower than the gain
direction. The rest weight went up and the gain weight down, which brings
that ratio to about 30. In lms-16 the taps froze when the gears ended at
update 3,328, with the noise of the fast gears. The
doubling gears of lms-17 make the step fall about as ``1 / n`` along the
slowest direction, which averages all blocks so far, and lms-18 shows that
half as many updates at each shift leave that direction short.

Run lms-19 is the committed candidate, ``python3 -B model/convergence.py
--rule filtered --extra --jobs 6`` (391 s), and gives the lines of lms-17::

    -6 dBFS edge       from 0      ideal 84.2 dB, after update 4000 83.1 dB, first within 3 dB at 1501, within from update 3841 on, median of the last half 84.5 dB
    -20 dBFS blocker   from 0      ideal 70.6 dB, after update 4000 67.3 dB, first within 3 dB at 954, within from update none on, median of the last half 62.7 dB
    -6 dBFS set B      from 0      ideal 84.6 dB, after update 4000 79.8 dB, first within 3 dB at none, within from update none on, median of the last half 78.4 dB
    miss       -20 dBFS blocker from 0: 67.3 dB after 4000 updates, target 67.6 dB
    miss       -6 dBFS set B from 0: 79.8 dB after 4000 updates, target 81.6 dB
    miss       -6 dBFS set E from 0: 50.2 dB after 4000 updates, target 81.5 dB
    miss       -6 dBFS set E from ideal: lowest 82.1 dB, target 83.5 dB
    LMS CONVERGENCE FAIL

Run lms-20 is the built rule on set E (``python3 -B model/convergence.py
--cases set-e --jobs 4``, 87 s). Set E is set A with a stage-2 loop error
(integrator leak 0.98, feedback coefficients 2.1 and 0.95), which leaves the
ideal taps of set A but changes the shaping of the stage-2 noise that every
rule's noise term assumes.

The figures of the built rule (lms-13, set E lms-20) and the candidate
(lms-19) are compared in the following table, in dB, with the target in
brackets.

==================  =====  =============  =============  =============  =============
Case                Ideal  Built          Candidate      Built          Candidate
                           from 0         from 0         from ideal     from ideal
==================  =====  =============  =============  =============  =============
-6 dBFS             84.3   84.0 (81.3)    83.9           83.9 (83.3)    84.3
-20 dBFS            70.7   69.9 (67.7)    71.3           70.4 (69.7)    70.7
-6 dBFS band edge   84.2   74.1 (81.2)    83.1           80.3 (83.2)    84.2
-20 dBFS, blocker   70.6   71.1 (67.6)    67.3           69.3 (69.6)    70.6
-6 dBFS after idle  84.2   83.3 (81.2)    86.2           84.2 (83.2)    84.2
-6 dBFS no dither   84.5   83.2 (81.5)    86.0           84.4 (83.5)    84.5
-6 dBFS set B       84.6   81.7 (81.6)    79.8           84.2 (83.6)    84.6
-6 dBFS set C       85.3   78.7 (82.3)    84.2           85.3 (84.3)    85.3
-6 dBFS set D       85.2   83.2 (82.2)    83.1           85.0 (84.2)    85.2
-6 dBFS set E       84.5   66.4 (81.5)    50.2           74.8 (83.5)    82.1
==================  =====  =============  =============  =============  =============

The candidate meets 16 of the 18 targets of the nine cases against 14 for
the built rule: it meets the band edge both ways, the blocker from the ideal
taps and set C from 0, and misses the blocker from 0 by 0.3 dB and set B
from 0 by 1.8 dB. Both rules miss set E.

The misses and what was not checked:

- The blocker from 0 is marginal: the median of the second half of its
  updates is 62.7 dB, so 67.3 dB at update 4,000 is partly chance. The
  filter passes the blocker at 0.15 of the input rate with a weight of 0.82
  against 0.06 at the band edge, and the blocker's share a block doubles
  (budget-2).
- Set B's ideal taps sum to 2 and a zero-sum rule keeps the sum of 0 from
  reset. Its taps after 4,000 updates lie within 3 LSBs of the ideal ones
  (-2091 4173 -2144 19 104 -70 6 3), and taps 6 and 7 cost most.
- Set E moves the gain direction most: its mean step at the ideal taps is
  about 3.5 spreads of one block along the gain direction. The candidate
  loses 2.4 dB from the ideal taps within 4,000 updates and the built rule
  9.7 dB. No rule here estimates the stage-2 shaping.
- After a commit the candidate runs at ``MU`` 22, 16 times slower than the
  built rule at 18, so its from-ideal figures reflect a slow rule as much as
  a quiet one; no run tracked a change of the modulator after convergence.
- A linear model of the update on the same lag sums (outside the
  repository) puts the filtered rule's fixed point for set C 6.5 dB below
  the ideal taps, because the filtered fit barely weights the band and
  set C's response reaches taps 8 to 12. The slow rate after the gears does
  not reach it within 4,000 updates. Run lms-22 (``python3 -B
  model/convergence.py --rule filtered --mu 12 --cases inband-6 set-c --jobs
  5``, 181 s) held shift 12 after the commit to reach it sooner: from the
  ideal taps the median was 82.4 dB for set A and 82.2 dB for set C (ideal
  84.3 and 85.3 dB), and set C's taps ended at -2022 3890 -1476 -750 426 -17
  -79 29. The noise at shift 12 hides a bias of that size, so the fixed point
  is not confirmed either way.
- The gears need ``MU`` of 20 or more. Along the gain direction the loop
  gain a block is about ``155 / 2^s``, and with the one-block delay of the
  update it must stay below 1, so the first shift, ``MU - 12``, must be 8 or
  more. At ``MU`` 12 the first shift is 0, and in lms-22 the taps ran into
  saturation from 0 (30.0 and 18.9 dB).

Cost of the candidate in the RTL
--------------------------------

The candidate was not written in RTL or synthesized, so the following
figures are estimates: about 3 cells a full-adder bit and 4 a bit of a
fast carry-propagate add, at the 0.133 um2 a cell of release-3 (11,013 um2
for 82,529 cells).

=====================================================  ===========
Change                                                 Cells
=====================================================  ===========
Capture filter: eight 14-bit three-input adds with     +1,000
12-bit saturation, 24 flops for lanes 6 and 7 of the
row before, 4 for lane 7's stage-2 sample
Stage-2 noise term: seven coefficients instead of      +650
five, 3 bits wider, two more tap selects
Shared sum ``S + 4 S6`` becomes ``S``: six lag         -400
products leave the edge-3 compressor
Gears: update count of 20 bits, leading-one encoder,   +100
shift offset up to 12 instead of 3
Total                                                  +1,350
=====================================================  ===========

The 1,350 cells are about 180 um2. The core of the 332 x 83 um outline is
about 26,980 um2, and 52.5% of it, the top of the specification's band,
leaves 11,357 um2 for standard cells beside the 2,809 um2 of SRAM, which is
344 um2 (about 2,580 cells) above release-3. The candidate would start at
about 51.9% and leave about 1,200 cells.

No edge is added to the update. The capture filter lies in the capture
path, ahead of the capture register, in frame cycles 0 to 255 and 512 to
767. Because lane 0 takes lanes 6 and 7 of the row before, a row needs
nothing of the next cycle. The filter adds one 3:2 row, a 14-bit add and the
saturation, about 450 ps, to the path from the slices. If placement shows
that this path cannot take it, a register is added and the frame counter
starts one cycle later, so the taps apply from input cycle ``M + 781``
instead of ``M + 780`` and the edges after the last read stay as they are.
In the edge table of the specification, section 12.4, the changes are as
follows.

=====  ===================================================================
Edge   Change
=====  ===================================================================
2      none (12-bit residual times 4-bit stage-2 sample as before)
3      the shared accumulator holds ``S`` instead of ``S + 4 S6``, with six
       lag products fewer in its compressor
4      ``H_k = 32 A_k - 4 (k + 1) S + 16 D_k G``, three operands as today
       with other constants, and for taps 6 and 7 a shift of two more
5      the shift is ``MU`` less the gear offset (10 to 22), split between
       edges 4 and 5 as today; the offset is registered after the update
       before, from the update count
6      none
=====  ===================================================================

The stage-2 noise terms are formed one tap a cycle from frame cycle 224 or
736 as today, with two more taps in each sum, and stay off the edge table.

Run lms-21 repeats the committed checks on the model of this commit: ``python3
-B model/convergence.py --jobs 3`` (408 s) gives the same lines as the model
before the candidate (the figures of lms-13, ``LMS CONVERGENCE FAIL`` with the
band edge, blocker from ideal and set C misses), ``make
check-lms-convergence-short`` passes with the same lines, and ``make
check-lms-convergence-bad`` fails as it should (``miss -6 dBFS from ideal:
lowest 61.9 dB, target 83.3 dB``). ``python3 -B model/gen_vectors.py
--check`` passes its 11 scenarios, so the committed vectors of the built rule
are unchanged.

=========================================================
Runs lms-23 to lms-31: checks of the filtered candidate
=========================================================

These runs check the candidate of runs lms-15 to lms-22 for its review (the
design review, section 5), on the model of commit d3a9c0f, whose rule code
they leave as it is. Runs lms-23 and lms-29 are commands of the repository.
The others used two scripts kept outside the repository. The first forms the
lag sums of each block at the ideal taps by source, as
``model/step_budget.py`` does, and takes their mean through the loop's
inverse Jacobian to the fixed point of a rule. The second runs
``ncf_model.run`` on a stimulus from ``convergence.make_stimulus`` with the
writes of the run and measures every 100th tap set (every 200th in the runs
of 8,000 updates) with ``convergence.snr_of_taps``. "Mean taps" are the
applied tap sets of the second half of a run, averaged and rounded as the
running-sum register rounds, then committed with ``freeze`` set. Every run
took 20 s to 210 s, with at most four processes.

Budget
------

Run lms-23 is ``python3 -B model/step_budget.py --jobs 2 --rules subspace
filtered`` (16 s), which gives the lines of budget-2 unchanged, and the same
with ``--mu 14 --jobs 1``. Shift 14 is the one that the gears hold from
update 2,048 to update 4,095, so it sets the noise of the taps that the
check judges after update 4,000::

    band edge  subspace           746.6           22.7            0.0            0.8              -            0.0          746.0       9.62     8.83
    band edge  filtered            92.6           78.8            0.1            1.3              -            0.0          120.0       1.68     0.80
    blocker    subspace           492.0           21.3            0.0            0.8              -            0.0          491.2       9.30     8.58
    blocker    filtered          1098.6           73.6            0.1            1.1              -            0.0         1097.1      12.91    11.12

The figures a block were recomputed on the stimulus of the convergence
check's own cases over 799 blocks, with the inverse of the Jacobian taken
over the zero-sum tap errors, where the update keeps the taps, instead of the
pseudo-inverse. The candidate gives 78.0, 107.9 and 1,087.6 tap LSBs a block
at -6 dBFS, at the band edge and with the blocker, against 81.7, 120.0 and
1,097.1 in budget-2, and the built rule 58.4, 660.3 and 514.2. The budget
subtracts the mean of every share, so it gives the spread of the step and
not its bias.

Fixed points
------------

Run lms-24 takes the mean of the same lag sums, correction terms included,
through the inverse Jacobian to the offset of each rule's fixed point from
the ideal taps, and commits the taps of that point on the model. The share
of the residual beyond the taps (the leakage of budget-1) has a mean known to
0.02 in-band LSB over 799 blocks. The mean of all shares carries 2 to 3
in-band LSBs of noise, so it is given only where the offset is well above
that. The following table gives the in-band SNR of the fixed points in dB,
with the change from the ideal taps in brackets.

=============  =====  =============  =============  ==============  ==============
Case           Ideal  Built rule,    Candidate,     Built rule,     Candidate,
                      leakage        leakage        all shares      all shares
=============  =====  =============  =============  ==============  ==============
-6 dBFS        84.4   84.5 (+0.1)    83.4 (-1.0)    -               -
Band edge      84.3   84.3 (0.0)     83.6 (-0.7)    -               -
Set B          84.6   84.6 (0.0)     82.5 (-2.1)    -               -
Set C          85.3   85.3 (0.0)     82.7 (-2.6)    85.9 (+0.6)     79.0 (-6.3)
Set D          85.2   85.0 (-0.3)    83.3 (-1.9)    -               -
Set E          84.1   -              -              60.3 (-23.9)    50.1 (-34.0)
=============  =====  =============  =============  ==============  ==============

The offsets of set C with all shares are 1.3 +- 2.0 in-band LSBs for the
built rule and 7.1 +- 2.6 for the candidate, those of set E 60 +- 2 and
196 +- 3. The set E split by source is not meaningful, because the shares
assume the nominal stage 2. The capture filter brings the lag sums at lags
-1 and ``T`` into the sums of taps 0 and ``T - 1``, and the residual beyond
the taps correlates with the stage-2 sample at lag ``T``, so the candidate's
fixed point moves with the modulator's tail: most for set C, whose response
reaches taps 8 to 12. The loop gain a block at shift 22 is 3.7e-5 to
1.28e-6 for the candidate along the eigenvectors of its Jacobian, time
constants of 27,000 to 780,000 blocks (14 ms to 0.40 s at 1.95 million
updates a second), and for the built rule at shift 18 it is 5.7e-4 to
1.1e-5, 1,740 to 92,000 blocks (0.9 ms to 47 ms).

Run lms-25 holds shift 14 after a commit of the ideal taps (``MU`` 14
written), where the candidate's slowest time constant is about 3,050
blocks, and compares the rules on the mean taps of the second half, in the
following table.

=======  ===========  =======  =====  ========================================  ========
Set      Rule         Updates  Ideal  Mean taps                                 SNR (dB)
=======  ===========  =======  =====  ========================================  ========
A        candidate    4,000    84.3   -2018 3874 -1542 -501 145 61 -11 -11      82.8
A        candidate    8,000    84.4   -2019 3876 -1544 -499 143 61 -12 -9       83.5
A        built        8,000    84.4   -2019 3876 -1544 -500 143 61 -12 -8       84.1
C        candidate    4,000    85.3   -2017 3874 -1464 -756 429 -15 -82 32      84.5
C        candidate    8,000    85.1   -2016 3875 -1465 -756 429 -16 -82 32      82.6
C        built        8,000    85.1   -2017 3874 -1466 -757 429 -16 -81 35      85.9
B        candidate    8,000    84.6   -2089 4175 -2143 18 105 -72 4 4           83.4
B        built        8,000    84.6   -2089 4176 -2142 19 105 -72 3 2           85.1
D        candidate    8,000    85.1   -2018 3875 -1582 -469 159 55 -15 -8       83.5
D        built        8,000    85.1   -2018 3874 -1582 -469 158 56 -15 -7       84.9
=======  ===========  =======  =====  ========================================  ========

The candidate's mean taps of set C after 8,000 updates lie within one LSB of
the fixed point that lms-24 gives for the leakage (-2017 3876 -1465 -756 429
-15 -83 32, 82.7 dB), and those of set B put taps 6 and 7 at 4 and 4 as that
point does. The built rule's mean taps stay within 0.3 dB of the ideal taps
or above them. The ideal figure differs a little between runs because each
judges its own last window.

Gears, commits and drift
------------------------

Run lms-26 is the candidate from reset with ``MU`` 18, the reset value of
the register, so the first gear runs at shift 6 (``--mu 18``, -6 dBFS,
1,000 updates)::

    update    50  19.74 dB  taps -5221 8191 -5458 -2301 -46 -1104 -363 -657
    update   250  14.99 dB  taps -8192 8191 -8192 -2068 88 -1025 -644 25
    update  1000  75.29 dB  taps -1986 3830 -1525 -497 142 68 -17 -15

The taps stay at the 14-bit limits from about update 50 to update 500.

Run lms-27 commits set A's ideal taps and runs the stimulus of set D (leak
0.975 instead of 0.985, seed 9), which stands for a modulator whose leak
drifts after the taps have converged. Set A's taps give 77.1 dB there
against 85.2 dB for set D's own. After 4,000 updates the candidate at
``MU`` 22 gives 77.05 dB and the built rule at ``MU`` 18 78.12 dB. A drift
of the stage-2 gain by 1% (``gain_error`` 0.025) costs only 0.9 dB with the
old taps, and the candidate moved no tap by more than 3 LSBs in 4,000
updates.

Run lms-28 is the procedure of the integration notes (section 6.4) for a
modulator with more leak: set A with a leak of 0.95 (seed 5), whose
truncated response sums to -8, and the sum committed as the taps 0, 0, 0, 0,
0, 0, 0, -8 before the update runs.

=============  =========================  ===========  ===========  ==============
Rule           Start                      Shift after  Ideal (dB)   After 4,000
                                          the start                 updates (dB)
=============  =========================  ===========  ===========  ==============
candidate      commit of the sum, -8      22           83.1         58.4
candidate      reset, sum 0               10 to 14     83.1         79.9
built          commit of the sum, -8      18           83.1         66.7
built          reset, sum 0               15, then 18  83.1         76.1
=============  =========================  ===========  ===========  ==============

Blocker
-------

Run lms-29 is ``python3 -B model/convergence.py --rule filtered --cases
blocker --jobs 2`` (203 s). It gives the lines of lms-19::

    -20 dBFS blocker   from 0      ideal 70.6 dB, after update 4000 67.3 dB, first within 3 dB at 954, within from update none on, median of the last half 62.7 dB
    miss       -20 dBFS blocker from 0: 67.3 dB after 4000 updates, target 67.6 dB

The same case with seed 11 (script outside the repository) ends at 72.0 dB
after update 4,000, but lies at 56.1 to 58.7 dB from update 3,000 to 3,400,
and the median of its second half is 56.2 dB, its lowest 44.0 dB. At shift
14 the candidate keeps 12.9 tap LSBs rms of the blocker's step noise in
steady state (lms-23), which costs about 11 dB.

Set B and the tap sum
---------------------

Run lms-30 commits set B's ideal taps (sum 2) with the sum taken to 0 on
one tap at a time, on the stimulus of the check's case ``set-b``.

=========================  ========================================  ========
Taps                       Values                                    SNR (dB)
=========================  ========================================  ========
ideal, sum 2               -2090 4176 -2143 20 105 -71 3 2           84.5
tap 0 less 2               -2092 4176 -2143 20 105 -71 3 2           83.6
tap 3 less 2               -2090 4176 -2143 18 105 -71 3 2           85.0
tap 7 less 2               -2090 4176 -2143 20 105 -71 3 0           86.2
lms-19 from 0, after 4000  -2091 4173 -2144 19 104 -70 6 3           79.6
=========================  ========================================  ========

A sum of 0 costs set B nothing. The taps of lms-19 lose their 5 dB in taps 6
and 7, which lms-24's fixed point moves the same way (to 4 and 4 from 3 and
2).

Capture filter
--------------

Run lms-31 synthesized the capture filter alone (eight lanes of ``2 e[n] -
e[n-1] - e[n+1]`` with 12-bit saturation, the 24 flip-flops of lanes 6 and 7
of the row before, registers at both ends) with Yosys 0.69 (``synth``,
``abc`` on the LVT libraries of the SS corner) and timed it with OpenSTA
3.1.0 at 1 GHz, without wires, derates or uncertainty::

    1211  170.455 cells
    80.3   80.3 ^ _2024_/Q (DFFHQx4_ASAP7_75t_L)
    38.3  566.7 v _1660_/Y (OAI31xp33_ASAP7_75t_L)
   -15.7  984.3   library setup time

Without the 192 flip-flops that stand for the slice output and capture
registers, the filter is 1,019 cells, against the estimate of 1,000. Its
logic takes 486 ps from the clock-to-output to the data pin, against about
450 ps in the estimate, before the wire from the slices. The path was not
placed.

Not checked
-----------

The full convergence check was not run on the candidate, and no run went
past 8,000 updates, so no case ran the gears to their end at update
524,288. The fixed points of lms-24 rest on the mean of 799 blocks and a
linear model of the update, which the runs of lms-25 at shift 14 bear out
for sets A to D but which no run at the settled shift has reached. The
capture path was not placed or routed, and the candidate has no RTL, so the
cell figures stay estimates. Tracking was run for one leak drift and one
gain drift of set A only.

==========================================================================
Runs lms-32 to lms-39: the built rule's median, time constants and leak
==========================================================================

These runs measure the built zero-sum rule on the model of the commit that
adds this record, whose rule code they leave as it is. Runs lms-32, lms-33
and lms-35 are commands of the repository. The others used scripts kept
outside it, which run ``ncf_model.run`` on a stimulus from
``convergence.make_stimulus`` with the writes of the run and judge tap sets
with ``convergence.snr_of_taps``, as in runs lms-23 to lms-30. Every run used
at most four processes.

Check
-----

The check now prints, for every case from 0, the median of updates 3,001 to
4,000, which it does not judge. It also has a case ``blocker-2``, the
blocker case with seed 11, which is judged like the others. The check so has
ten cases and 20 targets instead of nine and 18. Run lms-32 is ``python3 -B
model/convergence.py --jobs 4`` (296 s, exit status 1). The
``check-lms-convergence`` target runs the same command with ``--jobs 6``.
Its lines for the two blocker seeds and its misses::

    -20 dBFS blocker   from 0      ideal 70.6 dB, after update 4000 71.1 dB, first within 3 dB at 1466, within from update 1788 on, median of the last half 71.0 dB
    -20 dBFS blocker   from 0      median of updates 3001 to 4000 71.2 dB, 0.6 dB from the ideal taps
    -20 dBFS blocker 2 from 0      ideal 70.6 dB, after update 4000 64.9 dB, first within 3 dB at 704, within from update none on, median of the last half 63.8 dB
    -20 dBFS blocker 2 from 0      median of updates 3001 to 4000 64.3 dB, -6.3 dB from the ideal taps
    -20 dBFS blocker 2 from ideal  ideal 70.6 dB, lowest 70.3 dB at update 403, 0 of 4000 updates more than 1 dB below, median 70.9 dB
    miss       -6 dBFS edge from 0: 74.1 dB after 4000 updates, target 81.2 dB
    miss       -6 dBFS edge from ideal: lowest 80.3 dB, target 83.2 dB
    miss       -20 dBFS blocker from ideal: lowest 69.3 dB, target 69.6 dB
    miss       -20 dBFS blocker 2 from 0: 64.9 dB after 4000 updates, target 67.6 dB
    miss       -6 dBFS set C from 0: 78.7 dB after 4000 updates, target 82.3 dB
    LMS CONVERGENCE FAIL

The nine cases of run lms-13 give its figures. The following table gives the figures from 0 after update 4,000 and
the new median, in dB.

==================  =====  ======  ============  ======  ===========
Case                Ideal  Target  After update  Median  Median less
                                   4,000                 ideal
==================  =====  ======  ============  ======  ===========
-6 dBFS             84.3   81.3    84.0          84.0    -0.3
-20 dBFS            70.7   67.7    69.9          69.9    -0.9
-6 dBFS edge        84.2   81.2    74.1          74.6    -9.6
Blocker, seed 4     70.6   67.6    71.1          71.2    +0.6
Blocker, seed 11    70.6   67.6    64.9          64.3    -6.3
-6 dBFS idle        84.2   81.2    83.3          83.3    -0.8
-6 dBFS no dither   84.5   81.5    83.2          83.1    -1.3
-6 dBFS set B       84.6   81.6    81.7          81.4    -3.2
-6 dBFS set C       85.3   82.3    78.7          78.8    -6.5
-6 dBFS set D       85.2   82.2    83.2          83.0    -2.1
==================  =====  ======  ============  ======  ===========

The median agrees with the last update within 0.6 dB in every case. Set B
passes on its last update by 0.1 dB while its median lies 0.2 dB under the
target, so that pass rests on the draw. The second
seed adds one miss, the blocker from 0, and it passes from the ideal taps,
where the first seed misses.

Run lms-33 is ``make check-lms-convergence-bad`` (133 s), which still fails
as it should on the rule of release 1.0::

    miss       -6 dBFS from ideal: lowest 61.9 dB, target 83.3 dB
    lms_convergence_bad: failed as expected

Its log gives 72.5 dB after update 4,000 from 0 and a median of updates
3,001 to 4,000 of 74.0 dB. The short subset (``python3 -B
model/convergence.py --jobs 4 --subset short``, 14 s) passes with the
figures of before.

Run lms-39 judged the final taps of both blocker seeds on both seeds'
inputs. Seed 11's taps give 64.9 dB on either input and seed 4's 71.1 dB,
so the taps and not the judged window set the figure. Both tap sets lie
about 290 tap LSBs off the ideal ones along the middle directions and 13 to
14 along the slowest. Their in-band tap error is 2.0 tap LSBs for seed 4 and
7.4 for seed 11.

Time constants
--------------

Run lms-35 is ``python3 -B model/step_budget.py --jobs 4 --rules subspace
--loop`` (7 s). The new ``--loop`` part takes the Jacobian of the step at the
ideal taps, as the budget does, times the gain of the shift, and gives each
eigenvalue as the loop gain of one direction a block, with the direction's
shares of the rule's three rates and of the tap sum. The budget lines are
those of budget-2. Its lines for the -6 dBFS case::

    case       rule       mu    loop gain       blocks         ms   gain  model   rest    sum
    -6 dBFS    subspace   18    5.738e-04         1743       0.89   1.00   0.00   0.00   0.00
    -6 dBFS    subspace   18    4.420e-05        22624      11.58   0.00   1.00   0.00   0.00
    -6 dBFS    subspace   18    4.346e-05        23007      11.78   0.00   1.00   0.00   0.00
    -6 dBFS    subspace   18    1.101e-05        90825      46.50   0.00   0.00   1.00   0.00
    -6 dBFS    subspace   18    1.088e-05        91938      47.07   0.00   0.00   1.00   0.00

Over the four cases the loop gain is 5.61e-4 to 5.74e-4 along ``d``,
4.31e-5 to 4.43e-5 along the four middle directions and 1.08e-5 to 1.10e-5
along the two slowest, each eigenvector wholly within its rate. The ratios
of 13 and 4 between the rates are those of the weights (416, 32 and 8). The
same command with ``--rules dual subspace filtered`` gives the candidate's
loop gains at shift 22 as 3.7e-5 to 1.28e-6 a block (27,000 to 780,000
blocks), those that run lms-24 took from a script outside the repository.

Run lms-37 checks them on the model. It commits the ideal taps of set A
plus an offset of about 200 tap LSBs along one eigenvector of the -6 dBFS
case, runs 4,000 updates at shift 18 on the check's -6 dBFS input and
projects the difference from a run from the ideal taps onto the same
eigenvector (54 s)::

    direction 0: predicted 5.738e-04 a block (1743 blocks), ... measured 5.747e-04 a block (1740 blocks)
    direction 1: predicted 4.420e-05 a block (22624 blocks), ... measured 4.516e-05 a block (22141 blocks)
    direction 5: predicted 1.101e-05 a block (90825 blocks), ... measured 9.507e-06 a block (105188 blocks)
    direction 6: predicted 1.088e-05 a block (91938 blocks), ... measured 1.084e-05 a block (92251 blocks)

The offsets along the slowest directions fell by only 2% to 4% in 4,000
updates, so their measured figures are coarse. The specification, section
3.3, gives the time constants from lms-35.

Leaky modulator
---------------

Run lms-34 repeats run lms-28 for the built rule (set A with a leak of 0.95,
seed 5, a -6 dBFS sine in bin 127, ideal taps -2018 3874 -1680 -387 190 38
-21 -4 with a sum of -8) and adds two writes of ``MU``. It gives the figures
of lms-28 exactly (98 s). A first try on an input six blocks longer gave
figures within 0.2 dB of these.

================================================  ============  ==============
Procedure                                         After 4,000   Median, 3,001
                                                  updates       to 4,000
================================================  ============  ==============
Reset, sum 0                                      76.1          75.7
Commit of 0 0 0 0 0 0 0 -8, ``MU`` 18             66.7          66.3
The same with ``MU`` 15, 18 after update 2,048    72.8          72.4
The same with ``MU`` 15 throughout                79.0          77.0
================================================  ============  ==============

The commit ends the acquisition, so after it the update runs at the
written ``MU`` from the first block. The middle directions (22,600 blocks at
shift 18, 2,800 at 15) are far from settled after 4,000 updates in every
row. Run lms-36 ran the same input over 8,000 updates (119 s), with the taps
judged every 50 updates and at every update from 3,001 to 4,000 and 7,001
to 8,000. The ideal taps give 83.1 dB.

==  ========================================  =======  =======  =======  ===========
Id  Procedure                                 Update   Update   Update   First
                                              1,000    4,000    8,000    within 1 dB
==  ========================================  =======  =======  =======  ===========
a   Reset, sum 0                              70.6     76.4     78.9     never
b   Commit of the sum, ``MU`` 18              61.7     66.9     68.5     never
c   Commit of the sum, ``MU`` 15, 18 after    68.3     72.9     74.7     never
    update 2,048
d   Commit of the sum, ``MU`` 12, 15 after    82.2     83.0     83.3     850
    update 2,048, 18 after 4,096
e   Commit of the ideal taps, ``MU`` 18       83.1     83.1     83.1     1
f   Reset, sum 0, ``MU`` 15 (shift 12 in the  81.7     80.7     80.8     550, not
    acquisition), 18 after update 4,096                                  kept
==  ========================================  =======  =======  =======  ===========

Procedure d settles in the middle directions at shift 12 (about 360
blocks) and ends at -2019 3874 -1681 -387 188 39 -18 -4, within 3 LSBs of
the ideal taps. Procedure f takes the same shifts with the sum at 0 and ends 2.4 dB
lower, which is the cost of the sum alone. The lowest figure of e over the
judged updates is 82.8 dB.

Run lms-38 ran a, d (without the write of 18, which falls after update
4,000) and e on the same leak with the sine at 0.8 of the band edge (bin
2617, seed 3) and with the -20 dBFS sine and the -6 dBFS blocker (seed 4),
over 4,000 updates (72 s). The following table gives the median of updates
3,001 to 4,000.

=====================  =====  =====  =====  =====
Input                  Ideal  a      d      e
=====================  =====  =====  =====  =====
-6 dBFS band edge      83.2   80.7   76.2   83.2
-20 dBFS with blocker  69.1   57.6   62.4   68.5
=====================  =====  =====  =====  =====

At shift 15 the input's share of the step keeps more noise in the taps,
and d loses 4.5 dB against a at the band edge. With the blocker a has not
settled, and d gains 4.8 dB over it. With the blocker e falls to 67.6 dB at
its lowest over updates 3,001 to 4,000, 1.5 dB under the ideal taps. The integration notes, section 6.4, give the procedures from
these runs.

Not checked
-----------

``make check-lms-convergence`` itself was not run, because it asks for six
processes; its command was run with four. The leak procedures ran on one
leak of 0.95 and one seed for each input, and the calibration that gives the sum
or the taps is not modelled. No bench run on the RTL covers the writes of
``MU`` after a commit. The convergence check still has no drift case and no
case from a committed sum (the design review, section 5, F6 and F7), and
the check was not run on the filtered candidate or with ``--extra``.
