.. ----------------------------------------------------------------------------
.. release-1.1.rst  Build and sign-off of release 1.1
.. ----------------------------------------------------------------------------

====================================
Release 1.1: runs dpl-3, fp-11
====================================

Run dpl-3: margin of the placement repair
-----------------------------------------

The slew miss of run release-1 came from a 93-load net that the placement
stage's repair made and that met the limit only on its placement estimate.
``flow/detail_place.tcl`` now repairs with 25% slew and capacitance margins
(``PNR_SLEW_MARGIN``, ``PNR_CAP_MARGIN``). Run dpl-3 built a clean clone of
the commit that adds them, with the RTL of release 1.0, through the repair
stage. The repair found more nets to split, and timing at the slow corner is
that of release-1::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 7 nets.
    clk_mod  setup WNS    124.3 ps  TNS        0.0 ps  failing endpoints 0
    clk_mod  hold  WNS     35.2 ps  TNS        0.0 ps  failing endpoints 0

Run fp-11: outline of the zero-sum update
-----------------------------------------

The RTL of the zero-sum update was synthesized and floorplanned in a clone
with the working files of the RTL port (before its last edits). On the die of
release 1.0 its cells would start at 52.9%, outside 50% +- 2.5%, so the die
grows to the next 4:1 outline in whole micrometres, 332 um by 83 um::

    Floorplan: die 332.00 x 83.00 um, core 0.540 0.540 331.452 82.080
    Floorplan: synthesized cells 10987.3 um2, SRAM 2809.0 um2, starting utilization 51.1%

The die area of 27,556 um2 is over the goal of 26,896 um2, which stays in
``signoff/pending``.

Run release-3: make signoff of commit 552fce4
---------------------------------------------

Run release-3 is ``make signoff`` of a clean clone of commit 552fce4 with an
empty HOME, started at 17:32. Every stage ran from the RTL, none was reused.
The stage times and figures are given in the following table.

==============  ==========  ===============================================
Stage           Minutes     Figures
==============  ==========  ===============================================
synthesis       5           82,529 cells, 13,764 um2 with the SRAMs
floorplan       0.3         332 x 83 um, start 51.2%
placement       14
scan            1           16 chains
repair          5.5         setup +39.4 ps, hold +36.1 ps (SS, estimate);
                            11 buffers in 6 nets for 8 slew violations
clock tree      9           setup +1.9 ps, hold +11.9 ps at FF
route           49          global route setup -4.3 ps (4 endpoints),
                            hold +10.4 ps at FF; detailed route 0 markers
finish          3           fill and GDS
ECO             see below   6 hold endpoints at FF, -3.1 ps, buffered
==============  ==========  ===============================================

The detailed route converged in eight passes (15,267, 2,553, 1,597, 83, 10,
5, 5 and 0 markers), with 430,180 um of wire, of which 452 um on M7. The four
setup misses at global route were the response register of the
configuration unit (-4.3 ps), the running step of tap 4 (-3.5 ps) and two
read registers of the correction unit (-2.0 and -0.6 ps), all paths of the
new update or next to it.

The ECO stage found six hold endpoints at FF on the extracted routing, all
at SRAM inputs of buffer 1 (addresses and write data), whose registers sit
in the north centre (specification, section 8.2)::

    ECO: BUFx2_ASAP7_75t_R eco_hold_1 before u_correlator/u_sram_b1_2/u_macro/addr_in[7] (-3.1 ps)
    ECO: BUFx2_ASAP7_75t_R eco_hold_6 before u_correlator/u_sram_b1_1/u_macro/wd_in[24] (-0.9 ps)
    ECO: 12 nets to route again

This is the first routed database since the port buffers on which the ECO
stage had work, so its incremental detailed route ran here for the first
time past its first pass.

The incremental route of the 12 cut nets converged in five passes (171, 146,
146, 1 and 0 markers) in 22.4 min on 12 threads, and the router's report and
record agree::

    Router violations: 0 in .../reports/7_eco_drc.rpt, 0 in the router's record
    Run time 22.4 min
    Stage passed: .../build/ncf/7_final.odb

Run signoff-4: the sign-off command on release-3
------------------------------------------------

``make signoff`` went on to the views after the ECO. So that the release's
figures were in hand within the session, the sign-off command and the own
checks were run by hand on the same database in the same checkout, beside
the views (``signoff run signoff/ncf.toml --record -j 8``, 1,685 s, and the
own checks one by one). The sign-off lines::

    PASS  slack        39 of 39 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_correlator/u_sram_b0_3/u_clock_gate/u_icg/GCLK 0.3374 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_correlator/u_sram_b0_3/u_clock_gate/u_icg/GCLK 0.3374 ns (at most 0.32)
    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): rtl/ncf_corr_accumulator.v:80: u_correlator.u_sums.g_partial[6].g_suffix.u_accumulator.held_carry_n[33] inverted
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 27556 (at most 26896)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ncf (not signed off): 25 passed; failed: electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures of the run, as the following table gives them against release-2
(release 1.0).

==========================  ==============  ==============
Figure                      release-2       release-3
==========================  ==============  ==============
Setup slack, SS             +98.6 ps        +25.1 ps
Hold slack, FF              +3.7 ps         +0.5 ps
Port register skew          14.6 ps         21.1 ps
Worst slew, SS              0.312 ns        0.337 ns
Static IR drop              0.85%           0.80%
Power                       62.4 mW         64.9 mW
Synthesized cells           76,803          82,521
Wire                        -               430,192 um
Coverage, lines / branches  99.1 / 98.6%    99.2 / 98.8%
Mutants, all / control      100 / 100%      96.7 / 100%
==========================  ==============  ==============

The slew miss is the gated clock of one SRAM, a net that neither the data
repair nor the clock tree buffers; the fix belongs in the clock tree stage
(a buffer or a larger gate after each SRAM clock gate), which needs the
route again, and was not made in this session. The hold slack of +0.5 ps is
what the ECO's margin of 0 ps leaves. The power and IR drop rest on the
SRAM's typical-only view and are estimates.

The own checks on release-3, run by hand in its checkout::

    LMS CONVERGENCE FAIL   (the listed miss: band edge, blocker from ideal, set C from 0; figures of lms-13)
    RESET X PASS
    TAP LATENCY PASS: 4 updates, worst 6 cycles, limit 6
    SCAN PASS: 16 chains, 2064 shift cycles each
    SLVT: 179 of 86639 standard cells (0.2%), SLVT PASS
    UTILIZATION start 51.2% (target 50% +- 2.5), placed 55.9% (limit 65%), UTILIZATION PASS
    GDS LAYERS PASS: no shape above M7
    TRACKS PASS: M5 22.6 / 2.2%, M6 32.7 / 7.4%, M7 59.8 / 0.1% power / signal

    VIEWS PASS: 10 views in .../build/ncf/views

``make signoff`` finished its views at about 19:47, and its own sign-off step
at 20:16 gave the same verdict. Its record check compared with the
``runs/signoff.csv`` that the hand run had just written in the same
checkout::

    FAIL  electrical   11 of 13 items passed, 480 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ncf (not signed off): 26 passed; failed: electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It was in its own checks when the session ended, which stopped it. Not run:
the release run with ``--release``.

Survivor of the mutant run
--------------------------

The survivor of run signoff-4 inverts bit 33 of ``held_carry_n`` in
``u_correlator.u_sums.g_partial[6].g_suffix.u_accumulator``. With eight taps
this accumulator holds B_6, the block sum of the lag-7 products alone, in 34
bits (37 less the three trailing zeros of the weight T = 8). Bit 33 is the
top bit of its carry vector.

While ``scan_en`` is 0 no input can make this bit change an output, for the
following reasons.

1. The carry-save tree drops the carry out of bit 33, so the sum and carry
   vectors give the block sum modulo 2^34. Inverting bit 33 of either vector
   adds 2^33 modulo 2^34, whatever the bit held.
2. The accumulator clock runs in every cycle of a block (through buffer 0's
   first block after reset, then in every cycle once buffer 1 holds a
   block). The first cycle of a block adds the rows to the start value in
   place of the held vectors, and the running step of tap 6 takes the
   vectors at edge 4, after exactly 512 accumulator edges. Both follow from
   the frame counter, which only a reset moves, and a reset restarts both.
3. On its way to the step the inverted bit is read 512 times, 511 times fed
   back and once by the step. That adds 512 x 2^33 = 2^42, a multiple of
   2^34.
4. The step reads the vectors only modulo 2^34. The weight of B_6 in H_6 is
   -T = -8, so bits 0 to 33 land on bits 3 to 36 of the 37-bit step and the
   zero bits above them are shifted out. No other unit reads the vectors.

H_6 is therefore the same in every block, and so are the taps and the
output. The argument was made by hand; no formal proof was run. Two copies
of the RTL with the bit inverted, one at the flip-flop's input and one at
its output, pass all ten bench runs. A copy with probes counted 171 reads by
the step over the ten runs, each exactly 512 accumulator edges after the
block's first.

With ``scan_en`` at 1 every clock gate is open, the step register and the
running sums are clocked in every cycle, and the mutant shows. Holding
``scan_en`` at 1 for 300 cycles from 6,000 ns in the workload run changed
2,991 of the 5,943 output words against the RTL as written (both copies fail
the bench there). The Maypop-NCF interface holds ``scan_en`` at 0 in
operation (section 3), so this is the case that the sign-off sets aside for
a clock gate's test pin. Its analysis did not finish on this design, and the
mutant stays counted as a survivor (29 of 30). No scenario can kill it, and
no test was added.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit e500569 (after the release commit,
documents only), with an empty HOME and beside the release build: ``ci: 13
passed, 0 failed`` in 1,617 s, with the new short convergence subset.

The pictures ``runs/routed.png`` (finish stage, before the six ECO buffers)
and ``runs/placed.png`` (repair stage) are those of release-3, written by the
stages and reduced in colours with ImageMagick's ``convert``.
