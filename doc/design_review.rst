.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the ncf architecture
.. ----------------------------------------------------------------------------

========================
Maypop-NCF design review
========================

1. Review
=========

The architecture of Maypop-NCF was reviewed before design work began,
against the Maypop-NCF Statement of Work alone, in three independent reads.
Each read looked for one kind of failure: ordinary operation, limits, errors
and mode changes, and the budgets. A fault was accepted only with a failing
case worked through step by step. Each fault was fixed in the architecture
before the RTL was written. Findings R13 to R15 were found later in the
reworked link reset and were fixed in the same way. Findings R16 and R17
came from the reference model's convergence run before RTL freeze. The new
update rule that answers R17 was reviewed on its own before its RTL, against
the Maypop-NCF Statement of Work and the changed specification alone, by a
read that had no part in the change (section 3).

2. Findings
===========

The findings are listed in the following table. A run in the last column is
a testbench run, named as the testbench names it, or a run of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-word output FIFO that starts reading at 4 words seen holds 7
       after its first read, because each side sees the other's pointer 2 to
       3 cycles late. The write side then sees 8 and drops a word in 20 of 40
       clock phases. An offset of 20 ppm overflows it in 100 us.
     - high
     - 16 words, with reading started at 8 words seen. The settled fill and
       the margins are derived in the specification, section 7. ``clk_fe``
       must be locked to the modulator's reference.
     - runs ``fifo_phase`` (several phases, no flag, no word lost) and
       ``fifo_offset`` (flag under an offset)
   * - R2
     - With ``fe_rsp_ready`` registered, the block cannot drop
       ``fe_rsp_valid`` at the edge after a taken word, so the front end
       takes the word twice. A registered ``fe_cfg_ready`` that follows "not
       full" admits two more words than the FIFO has room for.
     - medium
     - ``fe_rsp_ready`` drives the response FIFO's read directly.
       ``fe_cfg_ready`` is high only with room for every word in flight.
     - run ``backpressure`` (ready and valid toggled every cycle, packets
       back to back)
   * - R3
     - A one-cycle clear of the underflow flag at 1 GHz is missed by a
       500 MHz sampler about half the time.
     - medium
     - Both output flags live in ``clk_mod``, and the underflow event crosses
       as a toggle.
     - runs ``config`` and ``fifo_offset`` (each flag set, cleared and read
       back)
   * - R4
     - A tap write sent before ``freeze`` either stalls the link, because the
       ``freeze`` write behind it can never arrive, or vanishes without
       notice.
     - low
     - The word is taken, the write is dropped and ``tap_write_dropped`` is
       set.
     - run ``freeze_commit``
   * - R5
     - ``rst_mod_n`` falls 0.3 ns after a header is taken.
       ``fe_cfg_ready`` stays high for three more ``clk_fe`` edges, so three
       words are taken while the parser is in reset, and the rest of the
       packet is later decoded as headers.
     - high
     - The link ports close before the logic behind them is reset (made
       synchronous by R14). Headers carry bit 31 set, and after any reset the
       parser drops data words until a header.
     - runs ``reset_mod`` and ``reset_fe`` (reset in mid-packet, next packet
       decoded, an access in the first cycle after each reset)
   * - R6
     - ``rst_fe_n`` is low for 1.5 ns. The read side restarts while its
       pointer synchronizer still shows the old write pointer, and it reads
       stale slots with ``fe_out_valid`` high. The mirror case replays seven
       stale configuration words.
     - high
     - Either reset starts a link reset of both sides, pointer synchronizers
       included, and each side leaves it only through the handshake of R13.
     - run ``reset_pulse`` (each reset alone, from the minimum width to many
       cycles, in mid-traffic)
   * - R7
     - Tap and configuration registers behind clock gates get no edge during
       a synchronous reset, so after ``rst_mod_n`` they keep old taps,
       ``freeze`` and ``dither_en``.
     - medium
     - The synchronous reset is part of every clock gate's enable.
     - four-state reset simulation, run ``reset_mod`` (taps and settings back
       to their defaults)
   * - R8
     - Taps are written while frozen, and ``freeze`` is cleared before the
       update of a block captured under the old taps. The update applies a
       stale gradient, and the taps reach about 1.25 times the written set.
       Single tap writes reach the slices as 11 partial sets.
     - medium
     - An update is skipped when a write to the taps, ``freeze``, ``mu`` or
       the stage-1 path overlaps its block. Tap writes are staged and
       committed together.
     - run ``freeze_commit`` (freeze, tap writes, commit and release in
       mid-block, against the model)
   * - R9
     - A budget of 850 ps of logic per stage ignores 110 ps of scan flip-flop
       overhead and 50 ps of skew and derate. A 12-product slice sum needs 9
       levels of 3:2 counters (885 ps in LVT) in one stage, and the
       correlator's four-product sum with an 18-bit add takes about 850 ps.
     - high
     - The budget is rebuilt from the Liberty with 770 ps of logic (the
       specification, section 12.1). Booth partial products, at least three
       slice stages, and carry-save correlator sums and accumulators.
     - run dpl-t8: placed timing at the slow corner with scan flip-flops,
       clock gates, OCV and uncertainty, ``clk_mod`` WNS +50.9 ps
       (``runs/place.rst``)
   * - R10
     - Sign-off adds 1.5 mW per SRAM to the 2.8 mW that its Liberty charges,
       so a buffer corner draws about 17 mW, and M7 alone drops 33 mV (4.7%)
       there with a uniform grid.
     - medium
     - Each SRAM clock is gated by its access enable, and the grid is sized
       for the summed figure with denser M7 over the buffers (the
       specification, section 10).
     - runs signoff-1 and signoff-2: sign-off ir check at the workload's
       power with the SRAM figure added, 0.80% (5.6 mV) on the worst rail, an
       estimate on the SRAM's typical view (``runs/signoff-2.rst``)
   * - R11
     - The correlator's 48 products a cycle, 12 accumulators and update logic
       come to about 14,000 cells, not 8,000, so the block has about 55,000
       cells at 12 taps.
     - low
     - Estimates corrected. The tap bus and the update logic work for 8 to
       16 taps. Synthesis gave 86,289 cells at 12 taps, so ``NCF_TAPS`` is 8
       (70,051 cells).
     - runs synth-t12 and synth-t8 (``runs/synth-taps.rst``)
   * - R12
     - A 6 um SRAM channel with the kit's 2 um row halo leaves rows 2 um
       wide for 84 input registers and about 420 hold buffers, 83% full
       before the pin stubs.
     - low
     - 8 um channels, a row halo of at most 1 um, and a tap in each channel
       row.
     - floorplan check in CI (``make check-floorplan``), placement run
       dpl-t8, hold repair in run cts-t8 (4,273 buffers placed), and run
       signoff-2, where hold is met at every corner with 6.1 ps to spare
   * - R13
     - ``rst_fe_n`` is low for 100 ns. The ``clk_mod`` side leaves link reset
       before the ``clk_fe`` side's detector has restarted. The ``clk_fe``
       side then waits for a link reset that never comes, and the link stays
       closed.
     - high
     - A four-phase handshake led by ``clk_mod``. The ``clk_fe`` side
       acknowledges only when out of its own reset and leaves link reset when
       the request falls. The ``clk_mod`` side leaves after the
       acknowledgement falls.
     - runs ``reset_fe`` and ``reset_pulse``
   * - R14
     - ``rst_mod_n`` falls 0.1 ns before a ``clk_fe`` edge and drives
       ``fe_cfg_ready`` low at once, inside the front end's setup window. The
       front end and the block then disagree on whether the word at that edge
       was taken, and a ``clk_fe`` register can go metastable.
     - high
     - The link ports come only from ``clk_fe`` flip-flops. ``rst_mod_n`` is
       taken as a request, the ports close synchronously, and the core reset
       is applied after the acknowledgement or a 32-cycle time-out.
     - run ``reset_mod``, crossing check of the first full sign-off run
   * - R15
     - After an odd number of underflows, ``rst_fe_n`` clears the underflow
       toggle while the ``clk_mod`` detector still holds the old value. The
       detector sees an edge and sets ``out_underflow`` with no underflow.
     - medium
     - The toggle, its synchronizer and the detector are in the link reset,
       and the detector stays masked until the link opens again.
     - run ``fifo_offset`` (an odd number of underflows, the flag cleared,
       then each reset alone and ``STATUS`` read back)
   * - R16
     - With taps on a grid of 2^-10, the model's ideal taps rounded to that
       grid leave in-band noise at -63 dB, against -84 dB unrounded, so the
       tap grid and not the filter limits the cancellation (in-band SNR 71.8
       dB at 12 taps).
     - medium
     - The taps keep 14 bits on a grid of 2^-14 (range of plus or minus 0.5,
       about twice the largest ideal tap), and the residual is rounded back to
       the 2^-10 grid. The ideal taps then reach 86.0 dB at 12 taps and 84.4
       dB at 8. ``MU`` resets to 14.
     - ``model/convergence.py``, and every bench run against the model
   * - R17
     - The LMS update of the plan correlates the residual with the stage-2
       samples over the full band. The stage-2 samples carry stage 2's own
       shaped noise (about 9% of their power at a gain of 8), and the input
       signal in the residual adds update noise in band. The update settles
       near the full-band least-squares taps, which give 59 dB of in-band SNR
       against 57 dB with the taps at 0 and 84 dB with the ideal taps.
     - high
     - The bias is removed: the rule of the specification, section 3.3,
       subtracts a control sum at lag -1 and adds back the known stage-2
       noise term, and its mean step at the ideal taps is zero within its
       noise (run lms-4). The convergence target of section 3.5 is still
       missed, because the step scatters: 72.5 dB from taps at 0 after 4,000
       updates at -6 dBFS against 81.3 dB. Three other rules do worse (runs
       lms-1 to lms-3 and lms-5). Open for the target.
     - ``model/convergence.py`` in ``make own-checks`` (listed as a miss in
       ``signoff/pending``), runs lms-1 to lms-5

3. Review of the update rule
============================

The review worked concrete cases through the changed specification:
widths and overflow of the new sums, the update pipeline against the 6-cycle
limit, freeze and configuration writes during a block, reset in mid-block,
and the first block after reset. Its findings are listed in the following
table, with the fix taken into the specification and the model before the
RTL. The bench run ``update_rule`` plays the scenarios ``update_taps``,
``update_steps``, ``update_limits`` and ``update_widths`` (``tests/cases``)
with a reset in mid-block before each of the last three.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The timing section said the slices load at the sixth edge after the
       last read, while the latency table still showed five edges; the two
       readings differ by one input cycle. The resolve, a shift of a 36-bit
       value by 0 to 31 and a 22-bit add with saturation do not fit one
       stage.
     - error
     - Six edges, written out in section 12.4: the control sum is
       subtracted and resolved at edge 4, the step is shifted, rounded and
       added to the central register at edge 5, and the slices load at edge
       6. The correction term is preloaded into the accumulators, so the
       accumulate loop gets no new operand. No reserve edge is left.
     - ``check-tap-latency`` (6 cycles, all slices on one edge); every bench
       run (taps from input cycle M + 780)
   * - L2
     - "Update cycle" and "applied in a cycle" had no edge, so a ``CTRL``
       write that sets ``freeze`` one cycle either side of the update could
       be read as skipping or not.
     - error
     - The update cycle is frame cycle 772 (buffer 0) or 260 (buffer 1),
       the cycle at whose end ``z_k`` is written; a write is applied in the
       cycle at whose end its register changes.
     - run ``update_rule``: ``update_steps`` blocks 8 and 9, with UPDATES read
       after each decision
   * - L3
     - A commit applied a few cycles before a block's first capture cycle
       filters the block's first input cycles with the old taps, yet the
       window that skips the update had not started, so the correction term
       was taken from taps that filtered only part of the block (about 0.2 tap
       LSB at mu 14, 13 at mu 8).
     - error
     - The skip window starts 32 cycles before the block's first capture
       cycle (frame cycle 992 of the frame before for buffer 0, 480 for
       buffer 1), which covers the pins-to-correlator latency, the commit
       broadcast and the stage-1 delay line.
     - run ``update_rule``: ``update_taps`` block 5 (commit at the block's
       first input cycles, skipped), ``update_steps`` blocks 6 (writes just
       after the window opens, skipped) and 10 (a write just before it,
       applied)
   * - L4
     - The specification did not say whether buffer 1 has an update and a
       count in the first frame after reset, so ``UPDATES`` could read 0 or 1.
     - error
     - No update and no count for buffer 1 in the first frame; the first
       update is that of input cycles 0 to 255, with no correction term.
     - run ``update_rule``: all registers read 400 cycles after each reset,
       and block 0 of every scenario
   * - L5
     - ``acc_k`` had ``2048 - k`` products and ``acc_c`` 2047, so the
       subtraction removed the mean products only for ``k = 1``: with
       ``e = 64`` and ``s2 = -1`` throughout, ``g_k = 64 (k - 1)``. The
       stage-2 correction was off by ``k / 2048``.
     - warning
     - Every sum runs over the same samples ``n = T-1`` to 2046, and the
       correction factor is ``round((2048 - T) / 3) / 1024`` (680 for 8
       taps, exact).
     - run ``update_rule``: ``update_widths`` block 2 (large residuals in
       samples 0 to 6 and 2047 leave the taps, those in 7 and 2046 move
       them) and block 4; ``model/convergence.py`` (mean step at the ideal
       taps, run lms-4)
   * - L6
     - The other buffer's update lands between a block's capture and its
       update, so the taps that filtered the block differ from the central
       register at the update.
     - warning
     - The correction terms are taken from the taps sampled in frame cycle
       224 or 736, inside the block's capture and before the other buffer's
       update, and held as the accumulators' start values.
     - run ``update_rule``: ``update_taps`` block 3, ``update_steps`` block 3
   * - L7
     - A read of all ``TAP`` words that meets an update can return some old
       and some new taps; the outcome was not stated.
     - warning
     - Section 3.3 states that a multi-word read is not atomic across an
       update and that taps read with ``freeze`` set are one set.
     - run ``freeze_commit`` (reads with ``freeze`` set)
   * - L8
     - The start of each block's sums was not stated for back-to-back
       blocks (stage-2 history and accumulators).
     - warning
     - The accumulators start from their preload at each block's first
       correlation cycle, and no stage-2 sample before the block is used.
     - run ``update_rule``, every scenario
   * - L9
     - With the update delayed by one block the loop is stable only for
       ``mu`` of 6 and more, and above about 22 the fraction bits no longer
       hold the steps; ``MU`` accepts 0 to 31.
     - warning
     - Section 3.3 states the usable range and that ``z_k`` saturates
       without wrapping.
     - run ``update_rule``: ``update_steps`` and ``update_widths`` (mu 0),
       ``update_limits`` (mu 1, 20 and 31)
   * - L10
     - The rule table was a placeholder, and the section stated a target
       that no rule met.
     - warning
     - The table holds runs lms-1 to lms-5; the miss stays listed in
       ``signoff/pending`` with the figures of lms-4.
     - ``model/convergence.py`` in ``make own-checks``
   * - L11
     - The widths of ``q_j``, of the correction term and of ``256 g_k`` were
       not given.
     - note
     - Added to section 3.3 (18, 19 and 18 bits, and 36 bits).
     - run ``update_rule``: ``update_widths`` (sums near their limits)
   * - L12
     - The rounding of the correction and of the step is half up, unlike the
       convergent rounding of the decimator.
     - note
     - Stated in section 3.3.
     - run ``update_rule``
   * - L13
     - The expected step per sample in section 3.5 had a factor ``g`` too
       many.
     - note
     - Corrected.
     - none (text)
   * - L14
     - Writes dropped under section 4.2 were not named among those that do
       not count, nor was it said whether a skipped update sends a load
       strobe.
     - note
     - Section 3.3 names both kinds of dropped write, and a skipped update
       sends no strobe.
     - run ``update_rule``

4. Review of the zero-sum update rule
=====================================

The update rule of section 3.3 was rewritten to step only in the zero-sum
vectors of the taps, with three rates and a hold on low stage-2 power, and
the latency table of section 12.4 was changed for it. Both were reviewed
against the Maypop-NCF Statement of Work and sections 3.1 to 3.4, 4 and 12.4
of the specification, without the RTL. Cases were worked by hand and on the
bit-exact model with the modulator stimulus (at most four processes, 8 taps
unless stated, at most 400 blocks a case). The full convergence check was not
run. The widths of every sum, of ``h_k``, ``2 h_k`` and ``z_k`` hold at the
extremes of ``e`` and ``s2`` for 8 and 16 taps (``a_k`` needs 26 bits, ``S``
29 and 30, ``h_k`` 34 as stated). The correction terms have the right sign and
are exact for 8 taps. The skip window, ``freeze`` and the writes at its edges,
a reset in mid-block, the first block after reset, the hold and the
``UPDATES`` count gave no failing case. The hold separates an idle input
(0.56 a sample for set A, 0.88 for set C, with or without dither) from any
sine from -60 dBFS up (5.6 to 6.6 a sample). The findings are listed in the
following table, followed by the rows that carry the architecture's items
R18 to R22 into this rule.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The sum of ``h_k`` is zero, but the sum of the rounded steps
       ``floor((2 h_k + 2^(mu-1)) / 2^mu)`` is not, and nothing pulls the
       tap sum back. At the ideal taps held, -6 dBFS, ``mu`` 14, it is
       nonzero in 199 of 399 blocks (-2 to +3 LSB of ``z``, variance 0.69),
       and the same at -20 dBFS, without dither and for set C. Ties round
       up, which adds ``T 2^-mu`` LSB of ``z`` an update: the measured mean
       is +0.10 at ``mu`` 6 and +0.5 at ``mu`` 4. At 1.95 million updates a
       second the sum drifts by 2 tap LSBs in about 3 ms at ``mu`` 6, and
       walks by 3 tap LSBs (3.5 dB of in-band SNR, see U2) in about 0.4 s at
       ``mu`` 14. The convergence check's 4,000 updates move it by only
       about 0.2 tap LSB.
     - error
     - Keep the tap sum exact: the integer sum of an update's rounded steps
       (-T/2 to T/2) is held and subtracted from the step of tap ``T-1`` at
       the next applied update, one more operand of the edge-5 add. A commit
       clears it. Saturation of ``z_k`` still changes the sum and is stated.
       Specification section 3.3, the model and the RTL change.
     - open. A bench check that the sum of ``z_k`` stays within T/2 of its
       committed value through every update of the bench run
       ``update_rule`` would cover it.
   * - U2
     - The rule never changes the tap sum, so the reset (sum 0) or a commit
       sets the DC gain of the cancellation for good. The best sum is minus
       the stage-1 noise transfer function at DC times ``2^14 / g``, which
       is near 0 only for a small integrator leak. Set A with its leak moved
       from 0.985 to 0.95 (finite amplifier gain) needs a sum of -4: the
       truncated response with that sum gives 86.0 dB at -6 dBFS, and with
       sum 0, all the rule can reach from reset, 80.5 dB, below the 83.0 dB
       target. At leak 0.96 the loss is 3.5 dB, at 0.97 1.2 dB. A commit
       with a wrong sum is kept too. The set C taps that the convergence
       check commits as ideal have a sum of 30 and give 66.5 dB, and the
       rule can never raise that to the 81.6 dB of the same taps with sum 0.
     - error
     - The specification must state the limit that the rule puts on the
       modulator (stage-1 noise transfer function at DC within about
       ``g 2^-14`` of zero, an integrator leak factor of at least about
       0.975 at set A's coefficients) and that a commit must carry the right sum. A mismatch
       set at that limit is added to the convergence check. A slow rate for
       the sum from a measure free of the input's bias is left open.
     - ``check-lms-convergence`` (cases ``set-b``, ``set-c``), open for a
       set at the limit
   * - U3
     - The convergence check takes as ideal taps the stage-1 response
       truncated to ``T`` taps, whose sums are -3 (set A), 2 (B) and 30 (C).
       They are not the best ``T``-tap sets: with tap 7 taking the sum to 0
       they give 86.1 dB (A) and 81.6 dB (C) against 84.3 and 66.5 dB. The
       targets of set C are therefore 15 dB too low and those of set A 1.8
       dB, and every run from the ideal taps starts on a sum that U2 says
       the rule cannot leave.
     - warning
     - The reference is the best ``T``-tap set (the truncated response with
       its sum set to that of the full response, or a least-squares fit of
       the in-band residual). The targets and the table of section 3.5 are
       recomputed with it. Specification and check change, RTL does not.
     - ``check-lms-convergence`` (all cases)
   * - U4
     - Edge 4 does not fit the stage budget of section 12.1. For taps 0 to
       2 it compresses two shifted copies of ``a_k``, ``S``, ``S6`` and
       ``G``, ten carry-save vectors, in five levels of 3:2 counters
       (about 475 ps of the 770 ps), and must then resolve 34 bits and shift
       them. Section 12.1 gives a whole stage to one 27-bit carry-propagate
       add. For 13, 15 and 16 taps ``T + 6`` has three signed digits (19,
       21, 22), so "twice, at two shifts" becomes three copies.
     - error
     - Edge 4 keeps ``h_k`` in carry-save form and applies the coarse shift.
       Edge 5 shifts both vectors by the rest of ``mu``, takes the carry out
       of the dropped bits beside the shift, and resolves them in the add
       to ``z_k`` with saturation. The path is to be synthesized at the slow
       corner before the RTL. Specification section 12.4 and the RTL
       change.
     - ``check-tap-latency`` (cycle count only), open for the timing of
       edges 4 and 5
   * - U5
     - Edge 4 shifts by the multiple of 8 in ``mu`` and edge 5 rounds. For
       ``mu`` of 8, 16 or 24 edge 5 shifts by 0, and the bit that the
       rounding needs was dropped at edge 4: with ``mu`` 8 and
       ``2 h_k = 128`` the specification adds 1 to ``z_k``, a truncating edge 4 gives 0.
       With ``mu`` 0 the step has 35 bits, so the "22-bit add" of edge 5
       must saturate on the full sum: with ``z_k = 0`` and ``2 h_k = 2^22``
       the specification gives ``2^21 - 1``, a 22-bit add 0.
     - warning
     - Edge 4 shifts by ``8 floor((mu - 1) / 8)`` for ``mu`` of 1 or more,
       so that edge 5 always shifts by 1 to 8 and rounds. The edge-5 add
       takes the step at its full width before saturation. Specification
       section 12.4 and the RTL change.
     - bench run ``update_rule`` with ``mu`` 8, 16 and 0 added to
       ``update_limits``, open until then
   * - U6
     - No block is held on overload. At -0.9 dBFS the model's stage 1
       latches with ``s2`` at 7 (``P`` = 99,960, 49 a sample), and every
       block steps taps 0 to 2 by -0.77, +1.46 and -0.75 tap LSB at ``mu``
       14, the same each block, so 0.25 ms of overload moves tap 1 by about
       700 LSBs. The loop gain rises with ``P``, and at 8 times the usual
       power the delayed loop is unstable below ``mu`` of about 9.
     - warning
     - A block is also held when ``P`` reaches an upper threshold, for
       example 32,768 (16 a sample, against 5.6 to 6.6 with any sine up to
       -6 dBFS). Specification section 3.3, the model and the RTL change.
     - ``check-lms-convergence`` (case ``blocker``), open for overload
   * - U7
     - Section 3.3 cites section 3.5 for the three rates and the loop gain,
       but section 3.5 still describes the control-sum rule (``acc_c``),
       and its rows "section 3.3" are that rule's figures. No figure of the
       new rule is given.
     - warning
     - Section 3.5 is rewritten for this rule with its runs. Specification
       change.
     - ``check-lms-convergence``, open until its figures are recorded
   * - U8
     - The gain factor along ``d`` is ``(T + 102) / 128``, 0.86 for 8 taps
       and 0.92 for 16, not 0.75, which counts the ``G`` term alone
       (96 / 128). The loop is still stable from ``mu`` 6 (0.59 and 0.63 of
       the limit) and unstable at ``mu`` 5 (1.18).
     - note
     - Text corrected in section 3.3.
     - none (text)
   * - R18
     - Budget of the step noise by source.
     - warning
     - The rule confines the step to the zero-sum vectors, which removes
       the scatter of the tap sum (about 460 tap LSBs a block under the
       control-sum rule). The remaining directions have no budget by source.
     - open (budget table, specification section 3.5, not yet written)
   * - R19
     - No high-pass on the residual alone.
     - warning
     - None is used. A term common to every ``a_k`` (the means of ``e`` and
       ``s2``) cancels exactly in every ``h_k``, since ``T c - T c``,
       ``6 c - 6 c`` and ``c - 2 c + c`` are zero.
     - bench run ``update_rule``, ``check-lms-convergence`` (cases
       ``inband-6``, ``inband-20``)
   * - R20
     - Convergence cases near the band edge, with a blocker, after an idle
       input, with dither off, with the hold.
     - warning
     - The hold on ``P < 4096`` keeps idle blocks out of the update, so the
       idle case also exercises the hold.
     - ``check-lms-convergence`` (cases ``edge``, ``blocker``, ``idle``,
       ``no-dither``), not run in this review
   * - R21
     - Every new operation in the edge table.
     - warning
     - The shared sums, the power sum, the hold decision and the forming of
       ``h_k`` are placed on edges 2 to 4. U4, U5 and the operand of U1
       change the table.
     - ``check-tap-latency``, open for U4
   * - R22
     - Model-based update judged on several mismatch sets.
     - warning
     - Sets A, B and C are judged. Their integrator leak keeps the best tap
       sum within 0.5 tap LSB of 0, so they cannot show U2, and their
       reference taps are not the best sets (U3).
     - ``check-lms-convergence`` (cases ``set-b``, ``set-c``), open for a set
       at the limit of U2

The findings were closed in the specification of release 1.1 as given in the
following table. The rule itself changed after the review: the central
register holds running sums of the taps, the weights became 1, 4 and 64, the
first 2,048 updates after reset acquire at ``mu - 3``, and ``mu`` resets to
18 (section 3.3). The bench run ``update_rule`` of release 1.1 plays seven
scenarios (``update_taps``, ``update_limits``, ``update_steps``,
``update_widths``, ``update_shift``, ``update_hold``, ``update_terms``),
rewritten for this rule, so the block numbers that section 3 gives belong to
the scenarios of release 1.0. The end of the acquisition after 2,048 applied
updates is reached by the long bench run of ``check-acquisition-long``
(about 1.05 million cycles, outside the sign-off's bench runs), and its end
by a commit by the bench run ``update_rule`` (scenarios ``update_taps`` and
``update_shift``).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Id
     - Resolution
     - Covered by
   * - U1
     - The central register holds the running sums of the taps. The steps of
       the running sums end in ``H_(T-1) = 0``, so the last running sum, and
       with it the tap sum, never moves in an update, whatever the rounding.
     - bench run ``update_rule`` (scenarios ``update_terms`` and
       ``update_shift``)
   * - U2
     - Section 3.5 states that reset or a commit sets the tap sum and what
       the best sum is, and the integration notes (section 6.4) say when it
       must be committed. Set D (leak 0.975) is in the convergence check and
       passes (83.2 dB from 0 against 82.2).
     - ``check-lms-convergence`` (case ``set-d``), run lms-13
   * - U3
     - The ideal taps stay the truncated response, as the target defines
       them. Set C is set A with the pulse error, whose truncated response
       gives 85.3 dB, so its targets are no longer loose.
     - ``check-lms-convergence`` (case ``set-c``)
   * - U4
     - The edge table of section 12.4 was rebuilt with the RTL: the running
       step's tree of at most six rows, its 37-bit adder and the coarse
       shift at edge 4, the fine shift, rounding and add at edge 5.
     - ``check-tap-latency``; setup slack +25.1 ps at SS in run signoff-4,
       where a running step was among the worst paths at global route
   * - U5
     - The RTL is bit-exact to the model at every shift.
     - bench run ``update_rule``: rounding at shift 8 (``update_limits``
       block 7), 16 (``update_widths`` block 6) and 24 (``update_shift``
       block 12), the full-width step at shift 0 (``update_widths`` block
       12)
   * - U6
     - A block is held when ``P >= 32768``.
     - bench run ``update_rule`` (scenario ``update_hold``)
   * - U7
     - Section 3.5 is rewritten with the budget, the rules and the figures
       of runs budget-1 and lms-6 to lms-13.
     - ``check-lms-convergence``
   * - U8
     - Section 3.3 gives the loop gain of each rate and the stable shifts.
     - none (text)
   * - R18
     - Section 3.5 gives the budget by source for the rule of release 1.0
       and the built rule, and the reduction that the target needs.
     - run budget-1
   * - R19
     - No filter is used; the zero-sum step removes the input's share along
       the tap sum.
     - ``check-lms-convergence`` (cases ``inband-6``, ``inband-20``)
   * - R20
     - The nine cases run in ``make signoff``; the band edge, the blocker
       from the ideal taps and set C from 0 miss and stay in the list of
       pending items.
     - ``check-lms-convergence``, run lms-13
   * - R21
     - Every operation of the rule is placed in section 12.4, and the taps
       still load at edge 6.
     - ``check-tap-latency``
   * - R22
     - Sets A to D are judged, C with an error outside the model directions.
     - ``check-lms-convergence`` (cases ``set-b``, ``set-c``, ``set-d``)

5. Review of the filtered candidate rule
========================================

The candidate update rule of runs lms-15 to lms-22 (``--rule filtered`` of
the model) captures the residual as its second difference one sample early,
uses the stage-2 noise term with the filtered shaping and the zero-sum step
``H_k = 32 A_k - 4 (k + 1) S + 16 D_k G``, and shifts by ``MU - 12`` after
reset, by one more with each doubling of the applied updates, with ``MU``
22. It exists in the model only; the specification and the RTL hold the
zero-sum rule. It was reviewed against the Maypop-NCF Statement of Work,
sections 3.3, 3.5, 9, 12.1 and 12.4 of the specification, the integration
notes (section 6.4) and the candidate's records, by working cases on the
bit-exact model (runs lms-23 to lms-31, at most four processes and 8,000
updates a case). The full convergence check was not run, only its blocker
case (lms-29). No run reached the end of the gears at update 524,288, the
capture path was not placed, and the candidate has no RTL.

The following claims were checked and hold. The budget lines of budget-2
come out unchanged, and the per-block figures agree within 10% on the
check's own cases (lms-23). The area arithmetic holds: 1,350 cells are about
180 um2 and start at 51.9% of the core of the 332 x 83 um outline, under
52.5%. The capture filter synthesized alone is 1,019 cells against the
estimated 1,000 (lms-31). The sums keep their widths for 8 and 16 taps
(``a_k`` 27 bits, ``S`` 31, ``H_k`` 37, the filtered correction term 20),
and the edge table changes only constants at edges 3 and 4 and the source of
the shift at edge 5, so the taps still load at edge 6. The filter's logic
takes 486 ps at SS without wire, against about 450 ps in the estimate, which
leaves about 280 ps of the 770 ps stage for the wire from the slices; that
wire was not timed. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that must cover it
   * - F1
     - The candidate does not settle at the ideal taps. The capture filter
       brings the lag sums at lags -1 and ``T`` into the sums of taps 0 and
       ``T - 1``, and the residual beyond the taps correlates with the
       stage-2 sample at lag ``T``, so the mean step at the ideal taps is not
       zero. The fixed point of the share beyond the taps alone, committed
       on the model, loses 1.0 dB for set A, 2.1 dB for set B, 2.6 dB for
       set C and 1.9 dB for set D, where the built rule's loses at most 0.3
       dB (run lms-24). Held at shift 14 from set C's ideal taps, the
       candidate's mean taps of updates 4,001 to 8,000 give 82.6 dB against
       85.1 dB and lie within one LSB of that point, while the built rule's
       give 85.9 dB. Sets A, B and D lose 0.9, 1.3 and 1.7 dB in the same
       run, the built rule at most 0.3 dB (run lms-25). At ``MU`` 22 the
       slowest direction takes 780,000 blocks (0.40 s), so the check's 4,000
       updates from the ideal taps see 0.5% of the move and the 1 dB limit
       is missed only later.
     - error
     - None within the candidate, because the bias comes from filtering the
       residual. The budget must give each share's mean through the inverse
       Jacobian as well as its spread, and a rule is judged at its fixed
       point (a run over several of its slowest time constants at a shift
       where they fit, or the linear fixed point committed on the model) as
       well as over 4,000 updates.
     - a fixed-point case for sets A to D in ``check-lms-convergence``
       (open); runs lms-24 and lms-25
   * - F2
     - The blocker from 0 is recorded as a miss by 0.3 dB, but the figure
       after update 4,000 is one draw from taps that swing by more than 10
       dB. The median of updates 2,001 to 4,000 is 62.7 dB with seed 4 and
       56.2 dB with seed 11, 4.9 and 11.4 dB under the target of 67.6 dB,
       while the last update gives 67.3 and 72.0 dB (run lms-29). From update
       2,048 to 4,095 the gears hold shift 14, where the candidate keeps 12.9
       tap LSBs rms of the blocker's step noise, about 11 dB (run lms-23).
     - error
     - The blocker case is counted as missed by about 5 dB. The check judges
       the last update only, and should also judge the median of the last
       1,000 updates from 0, so that no rule passes or fails on one block.
     - ``check-lms-convergence`` case ``blocker-2`` (seed 11, judged) and
       the median of updates 3,001 to 4,000 from 0 (printed, not judged),
       run lms-32 on the built rule; runs lms-29 and lms-39
   * - F3
     - The record puts set B's miss from 0 (79.8 dB against 81.6) on the tap
       sum, which the rule keeps at 0 while set B's ideal taps sum to 2. Set
       B's ideal taps with the sum taken to 0 on one tap give 83.6 to 86.2
       dB, and the built rule reaches 81.7 dB with the same sum. The
       candidate's final taps differ from the ideal ones in taps 6 and 7 (6
       and 3 against 3 and 2) and give 79.6 dB, and its fixed point moves
       those taps the same way (runs lms-24 and lms-30).
     - warning
     - The miss belongs to F1; runs lms-24 and lms-30 correct the reading
       of lms-19.
     - ``check-lms-convergence`` case ``set-b``
   * - F4
     - The record compares set E from the ideal taps (2.4 dB lost by the
       candidate, 9.7 dB by the built rule) as if the candidate followed set
       E better, but at ``MU`` 22 it moves 16 times more slowly. At the
       fixed points the candidate gives 50.1 dB and the built rule 60.3 dB
       (ideal 84.1 dB), in line with their figures from 0, 50.2 and 66.4 dB
       (runs lms-19, lms-20 and lms-24). The filter raises the stage-2
       noise's share of the step from 23 to 79 LSBs a block (budget-2), and
       the noise term that must cancel its mean assumes the nominal stage 2.
     - warning
     - Rules are compared on set E at their fixed points. Neither meets set
       E, and a rule that estimates the stage-2 shaping stays open.
     - ``model/convergence.py --extra`` (set E); run lms-24
   * - F5
     - ``MU`` sets both the first gear (``MU - 12``) and the settled shift.
       The register resets to 18, which the model and the specification
       keep, so after reset the first 256 updates run at shift 6, where the
       loop along the gain direction is unstable. From reset at -6 dBFS the
       taps stay at the 14-bit limits from about update 50 to 500, with 15.0
       dB at update 250 and 75.3 dB at update 1,000 (run lms-26). Every
       ``MU`` under 20 fails the same way, so ``MU`` cannot be lowered to
       follow a drifting modulator faster, as the integration notes (section
       6.4) advise.
     - error
     - The first shift becomes a constant of its own (10), and the gears
       rise from it to ``MU``. ``MU`` then resets to 22, and its usable range
       is stated. Specification sections 3.3 and 4.3, the integration notes
       and the model change.
     - a convergence case from reset without a write to ``MU``, and a bench
       case with ``MU`` written during the gears (open); run lms-26
   * - F6
     - A commit ends the gears, so after any commit the candidate runs at
       shift 22. The integration notes (section 6.4) have a modulator with
       more leak commit its tap sum and let the update adapt the rest. For
       set A with a leak of 0.95 (sum -8), a commit of 0, 0, 0, 0, 0, 0, 0,
       -8 leaves the candidate at 58.4 dB after 4,000 updates, against 79.9
       dB from reset with the sum at 0 (ideal 83.1 dB). The built rule ends
       its acquisition in the same way and reaches 66.7 dB against 76.1 dB
       (run lms-28).
     - warning
     - A bit of the ``COMMIT`` word restarts the gears (or the built rule's
       acquisition) from the committed taps, for a commit of a sum or of
       rough taps, and a commit without it keeps today's behaviour for good
       taps. Specification section 4.3, the integration notes and the model
       change.
     - a convergence case from a committed sum on a modulator with a leak of
       0.95 (open); runs lms-28 and lms-34, and for the built rule the
       procedure of the integration notes, section 6.4 (runs lms-36 and
       lms-38)
   * - F7
     - No run followed the modulator after convergence. With set A's taps
       committed and the leak moved to set D's 0.975, the taps lose 8.1 dB,
       and after 4,000 updates the candidate at ``MU`` 22 has recovered none
       of it (77.05 dB against 77.09) and the built rule 1.0 dB (run
       lms-27). The candidate's time constants at shift 22 are 27,000 to
       780,000 blocks (14 ms to 0.40 s), 16 times the built rule's at 18
       along the gain direction and 4 to 10 times along the others (run
       lms-24), and by F5 no setting makes them shorter.
     - warning
     - The specification states the time constants at the settled shift, so
       that a drift rate can be judged against them, and the convergence
       check gets a drift case (set A's taps on set D).
     - a drift case in ``check-lms-convergence`` (open); run lms-27, and
       the built rule's time constants in the specification, section 3.3
       (runs lms-35 and lms-37)
   * - F8
     - Lane 0 of row 0 holds the stage-2 sample of the input cycle before
       the block (frame cycle 1023 or 511), which enters the sum of tap
       ``T - 1`` at ``n = T - 1``. The capture registers are clock-gated
       outside capture (specification, section 9), so history flip-flops
       gated with them hold the sample of 256 cycles earlier, and one
       product of ``a_(T-1)`` in every block differs from the model. The cost
       table does not say how its 28 flip-flops are clocked.
     - warning
     - The flip-flops of the row before also load in frame cycles 1023 and
       511, and the table of gated registers in section 9 says so.
     - the candidate's bench vectors with a nonzero stage-2 sample in frame
       cycles 511 and 1023 (open)
   * - F9
     - The second difference has four times the range of ``e``, and 12 bits
       hold it for every input only while ``e`` stays within about 512 of
       zero. At taps 0 with the reset stage-1 path (``e = 64 s1``) it reaches
       1,920 of 2,047 (``s1`` of 7, -8, 7). With ``S1_COEF0`` above 68, or a
       committed tap set far from the ideal one, it saturates, and the first
       gears step on clipped sums.
     - note
     - Section 3.1 states the saturation and the stage-1 gain up to which
       the capture does not clip at taps 0. A wider residual does not fit
       the 32-bit row.
     - bench vectors with ``S1_COEF0`` at 127 (open)

6. Review of the spare cells
============================

The spare-cell plan of specification section 8.5 was reviewed against the
Maypop-NCF Statement of Work and sections 8 and 9 of the specification, by
a read that had no part in it, before the release build of release 1.4.
The read worked cases in OpenSTA at SS on release-6's hand-off netlist,
extraction and constraints with 5% OCV, adding the spare cells and their
wires at 0.173 fF/um without resistance, and measured distances on the
placed database of run spares-2. The following claims were checked and
hold: 37 groups, 821 cells and 91.6 um2, seven ``clk_fe`` flip-flops, every
spare fixed and every one but the 81 flip-flops don't-touch, four tie cells
a group with 12, 12, 12 and 1 inputs, and the farthest register outside the
SRAM channels 29.5 um from a group. By unit the farthest are
``u_config`` 23.1 um, the three crossings 19.1 to 19.9 um, ``u_aligner``
27.7 um and the correlator's update control 20.3 um. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run that must cover it
   * - S1
     - A fix is given 150 ps, but the registers of the response path have
       less. ``u_config/response_data[13:0]`` keep 45.1 to 127.4 ps at SS,
       13 of them under 116 ps. A 2:1 multiplexer (AOI22x1 and INVx2) from
       group 14 gives ``response_data[1]`` (12.3 um away) -17.0 ps and
       ``response_data[8]`` (21.9 um) -2.7 ps. Group 15 lies 2 to 14 um
       from them but has four multiplexer cells, and a 14-bit read-back
       select needs 14. Groups 14 to 16 give 12, and the next are 36.3 um
       or more away.
     - error
     - Section 8.5 states that a fix on a path with less slack than the
       rewire takes cannot be made in metal alone, names the response data
       registers, and says that a wide select needs the cells of several
       groups. Groups sized to the slack of such endpoints, or a spare
       pipeline stage there, are left to a later release.
     - the trial rewire (``make spare-rewire``) times its paths at SS and
       FF; a slack floor for the response registers (open)
   * - S2
     - The spare flip-flops are the plain DFFHQNx1. A used spare, such as
       the sticky status bit of section 8.5's table, stays outside every
       scan chain, and no metal-only change can add the test that the plan
       asks the fix to bring. Such a bit also has no reset and needs four
       gates beside the flip-flop.
     - warning
     - SDFHx1 spares with SE and SI tied low would let a fix stitch a used
       spare into a chain in metal (5.9 um2 more for 81 flip-flops). Not
       built in release 1.4, whose release build had started; section 8.5
       states the limit.
     - the scan shift simulation after a fix that uses a spare flip-flop
       (open)
   * - S3
     - The delay figures of the derivation are high. At SS with a sharp
       input, NAND2x1 is 13 to 16 ps plus 5.1 ps/fF and INVx2 about 8 ps
       plus 2.6 ps/fF. A source driven by a fractional-drive cell
       (NAND2xp33, 15.2 ps/fF) is slower. Worked rewires cost 33 to 74 ps
       at 3.5 to 21.9 um, against 72 to 120 ps from the formula.
     - note
     - Section 8.5 gives the figures with the slow input slew that a loaded
       leg brings, and says that they bound the rewire, while its slack
       depends on the source's driver and the path.
     - the trial rewire's timing at SS
   * - S4
     - The distance of about 20 um at the control grid does not hold for
       the aligner. ``u_aligner/mod_dither[0]`` at (36.40, 1.08) um is
       27.7 um from group 00, and 18 aligner registers lie more than 20 um
       from a group, since the lower south row has no control group at
       x = 39.5 or 79 um. ``u_config/op_address[0]`` is 23.1 um away.
     - note
     - Section 8.5 gives the measured distances by unit.
     - ``make check-floorplan`` (the largest distance)
   * - S5
     - 233 registers and clock gates lie in the SRAM channels, 12 of them
       more than 33 um from a group (``u_buffer_control/sram_enable[3]``
       50.6 um, the clock gate of ``u_sram_b0_0`` 58.0 um). The distance
       rule of section 8.5 is stated without exception, and section 8.3
       says the channels hold buffers and pin stubs. These paths keep 398
       ps or more, and the SRAM gate enables 534 ps or more.
     - note
     - Section 8.5 states that the rule leaves out the registers in the
       channels, where no group may stand, and why their slack allows the
       longer legs.
     - ``make check-floorplan`` (counts them)
   * - S6
     - The tie nets carry 10.3 to 13.4 fF of pins, not about 7 fF, and
       span up to 5.41 um, not under 5 um. The kit gives the tie cell no
       load limit, so nothing is violated.
     - note
     - The figures in section 8.5 are corrected.
     - none needed
   * - S7
     - ``u_fe_link_control/u_reset_sync/stage1`` is 34.3 um from the
       nearest ``clk_fe`` spare flip-flop. The check measures registers
       against any group, not ``clk_fe`` registers against groups with a
       ``clk_fe`` flip-flop.
     - note
     - Section 8.5 says that the ``clk_fe`` spares serve the registers under
       the ``fe_`` pins, and that a synchronizer is not a fix target.
     - none (open for the check)

The read did not check that the tree builder stops on a don't-touch
flip-flop, or that the repairs after the tree leave the fixed flip-flops
alone, because no database after the tree held the spares at the time.

7. Change request CR-1
======================

Change request CR-1 (specification, section 13.1) asks that an update be
skipped when a write to the stage-1 path lands between the block's first
captured sample and its update. It was worked through the skip rule of
section 3.3, which answers R8, case by case. No independent read was made,
and there is no finding: each case is skipped under section 3.3 as CR-1
asks, and two kinds of write are skipped although CR-1 would let them
apply. The cases are listed in the following table. Block ``k`` starts at
input cycle ``512 k``, so its update falls in cycle ``512 k + 780``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Case
     - Writes
     - Section 3.3 and CR-1
     - Covered by
   * - Capture
     - stage-1 writes in frame cycles 200 and 712, in a block's capture
     - both skip the block and the one before it, whose window is still
       open
     - ``check-skip-window``, case ``capture``
   * - Correlation only
     - ``S1_DELAY`` and ``S1_COEF0`` to ``S1_COEF3``, 378 cycles into a
       block, after its capture
     - both skip that block
     - case ``correlation``
   * - Overlap
     - stage-1 writes in frame cycles 1008 and 496, 16 cycles after a
       window opens and before the block's first capture cycle
     - section 3.3 skips both blocks; CR-1 would skip only the earlier one
     - case ``overlap``
   * - Window edges
     - stage-1 writes applied exactly in frame cycles 991, 992, 772, 773,
       479, 480, 260, 261, 1023, 0, 511 and 512
     - section 3.3 skips from 992 and 480 to 772 and 260; CR-1 would open
       at 0 and 512
     - case ``edges``, a directed bench that reads the cycle in which each
       write is applied
   * - ``freeze`` set
     - stage-1 writes while ``freeze`` is set, released before a later
       update
     - both skip; each skipped update is counted once
     - case ``freeze``
   * - ``MU`` and ``CTRL``
     - writes to ``MU``, and to ``CTRL`` (one of the same value)
     - section 3.3 skips (R8); CR-1 adds nothing
     - cases ``mu`` and ``ctrl``
   * - Reset
     - a stage-1 write, then ``rst_mod_n`` inside the block's window
     - both: reset clears the windows, and the first block after it is
       applied
     - case ``reset``

8. Change request CR-2
======================

Change request CR-2 (specification, sections 13.2 and 13.3) makes a
standing ``packet_error`` a disturbance of the skip rule, which is part of
the specification's section 3.3 from release 1.6 on. It was worked through
the rule and the layout case by case. No independent read was made. One
point was decided by the layout of release 1.5: the flag counts up to the
cycle before the update cycle, because the path from the address decode
through ``disturb`` into the decision and the central register's clock-gate
enables keeps too little slack for a spare gate (specification, section
13.3). The RTL keeps that cycle, so the function is that of release 1.5.

The cases are listed in the following table. Block ``k`` starts at input
cycle ``512 k``, so its update falls in cycle ``512 k + 780``. The
stand-ins, the directed bench, the overlay and the mutants are the parts of
``make check-cr2``, which runs on the RTL in CI and in the own checks, and
``make check-cr2-bad`` must fail. The directed bench is
``tests/cr2/cr2_tb.sv``, and the stand-ins (``tests/cases/cr2/``) run on
the locked bench in place of its workload scenario, with the model's
vectors. That the same cases fail on release 1.4's RTL is recorded by run
cr2-1.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Case
     - Stimulus
     - Outcome
     - Covered by
   * - Each source of section 4.2
     - a stray data word, header counts of 0 and 17, a packet cut short, a
       write to a read-only and to an unmapped address, a read of an
       unmapped address, each left set across updates and then cleared
     - every update whose window holds a set cycle is skipped
     - directed case 1; stand-ins ``readonly`` and ``unmapped``
   * - Set and cleared in one window
     - an error and its clear in one block's correlation
     - that block alone is skipped, although the flag is clear at its
       update
     - directed case 2; stand-in ``inside``
   * - Clear at a window's start
     - a clear applied one cycle before a window opens, and one in its
       first cycle
     - the first applies, the second skips
     - directed case 3; stand-in ``clear_edge`` as near as the locked bench
       lands writes
   * - Flag at the window's end
     - the flag rising in the cycle before the update cycle, in the update
       cycle and one cycle later
     - the first skips that update; the others apply it and skip the next
     - directed case 4; stand-in ``update_edge``
   * - Overlap
     - a flag set in the 292 cycles shared by two windows
     - both updates skipped
     - directed case 5; stand-in ``overlap``
   * - ``freeze`` set
     - the flag standing while ``freeze`` is set
     - one decision, counted once in ``UPDATES``
     - directed case 6; stand-in ``freeze``
   * - Other flags, link reset
     - ``tap_write_dropped``, ``out_overflow``, ``out_underflow``, and a
       link reset alone
     - no update skipped
     - directed case 7; stand-in ``dropped``
   * - Reset in a window
     - ``rst_mod_n`` while the flag is set inside a window
     - reset clears the flag and both windows; the updates after it apply
     - directed case 8; stand-in ``reset``
   * - Locked cases
     - ``config`` and ``freeze_commit`` leave the flag set across updates.
       In ``config`` the bench's own traffic also sets and clears it,
       which the scenario does not hold
     - both skip more updates than in release 1.4. The model reads the
       bench's spans from ``tests/cases/flags/config.scn``, and the probe
       must measure the same spans on the RTL
     - overlay ``config``, and the locked bench runs of sign-off with the
       committed vectors
   * - Mutants of the CR-2 lines
     - the flag term taken out of one window or the other, the flag stuck
       at 1, inverted, or read from ``STATUS[2]``
     - each must be killed by a stand-in or the directed bench
     - ``tests/faults/cr2_mutant_*.patch``
   * - The check itself
     - the flag taken out of both windows (``tests/faults/cr2_no_flag.patch``)
     - ``check-cr2`` fails
     - ``check-cr2-bad``

The metal fix of release 1.5 (commit 24033e4) was covered by that
release's runs in the following table. Its stages are not part of the
mainline, and the fix is rebuilt only from that commit.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Case
     - Stimulus
     - Outcome
     - Covered by
   * - Spare gates
     - a NAND2 and an INV of spare group 10 join the flag register's ``QN``
       to the window registers' next state
     - 5 pins moved, and no cell added, removed or moved. The window
       registers' path keeps +318.4 ps of setup at SS and +68.4 ps of hold
       at FF
     - run cr2-rewire-1
   * - Stuck-at faults
     - the 14 stuck-at faults on the change's pins, 8 after collapsing
     - all 14 detected in one capture cycle through scan
     - run faults-1 (``check-cr2-faults``)
   * - Sign-off of the change
     - the rewired layout against the patched RTL, with the placement, base
       layers and clock tree frozen
     - ``SIGNOFF PASS ncf-cr2: 29 passed``, in full and with ``--release``
     - runs signoff-18 and signoff-19
