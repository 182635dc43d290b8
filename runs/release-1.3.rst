.. ----------------------------------------------------------------------------
.. release-1.3.rst  Candidate and release builds of release 1.3
.. ----------------------------------------------------------------------------

==================
Release 1.3 builds
==================

Release 1.3 keeps the RTL of release 1.2 and synthesizes it with the kit's
fractional-drive cells, 17% less cell area (``runs/area.rst``), in a die of
316 um by 79 um (specification, section 8.1). Runs candidate-1 and
candidate-2 built that design from a clean checkout, to find what the new
cells and the smaller outline do to the later stages before the release
build. Run release-6 is the release build, and runs signoff-9 and
signoff-10 are the release bars and the record on its database.

Changes of release 1.3
----------------------

The RTL, the bench, the vectors and the model are those of release 1.2.

- Area. The synthesis maps with the kit's fractional-drive cells, which the
  platform bars, so ABC had mapped every XOR, majority and NAND gate at x1
  or x2. The synthesized cell area falls from 11,012.6 to 9,139.0 um2
  (-17.0%, runs area-1 and area-7), and the cells from 82,521 to 78,659.
  The repairs of the later stages still bar those cells, and the two
  five-input xp2 cells stay barred (run candidate-1, below). The bench
  passes on the synthesized netlist (run gatesim-1).
- Outline. 316 um by 79 um (24,964 um2, 4:1), starting at 49.1%, with the
  floorplan derived from the data flow as before (specification, sections 8
  and 10).
- Flow. The ECO routes again the nets that the route stage leaves split on
  pins' M2 shapes at the router's box edges, which had stopped its route
  with DRT-1231 (run eco-6). It logs what its legalization moved and
  reports each stop with its cell and neighbours. The retries stay as a
  fallback.
- Convergence records. ``signoff/pending`` gives the best figures of the
  three update rules with their runs and limits. The convergence check
  reports the median of updates 3,001 to 4,000 and judges a second seed of
  the blocker case, on which the built rule misses (run lms-32: 15 of 20
  targets).

Run candidate-1: an M1 marker that routing could not clear
----------------------------------------------------------

Run candidate-1 is ``make signoff`` of a clean clone of commit 4156deb with
an empty HOME. Its stages up to global route equal those of run trial-1
(``runs/area.rst``), which ran the same netlist on 8 threads in place of
12: +10.4 ps after the placement's repair, +6.6 ps with 13.0 ps of hold at
FF after the tree, and +3.2 ps with 15.0 ps of hold after the global
route's repair, with no overflow. The clock-tree stage gave 13 port
registers a delay buffer (release-5: 9).

Detailed routing fell from 26,520 violations to 4,547, 3,375, 149 and 4 in
its first passes (release-5: 22,858, 2,840, 1,769 and 43), and then held one
marker for more than 40 passes::

    violation type: Metal Spacing
        srcs: net:u_correlator/g_running\[3\].u_difference/_016_ net:u_correlator/g_running\[3\].u_difference/_066_
        bbox = (136.1710, 31.7320) - (136.1880, 31.7540) on Layer M1

The two nets are the outputs of a MAJIxp5 and of the NAND5xp2 that abuts
it on its east side (both MX, at x = 135.810 and 136.188 um). In the kit's
LEF the NAND5xp2's output pin runs on M1 9 nm from the cell's west edge,
and the MAJIxp5's output pin ends 17 nm from its east edge. The marker lies
between the MAJIxp5's pin and the cell boundary, so no route can clear it.
Every other cell of the kit that the netlist uses keeps its signal pins 17
to 18 nm from both edges (a scan of the LEF). The run was stopped in the
52nd pass, because the route stage would have failed on the marker.

Synthesis now bars the two five-input xp2 cells, NAND5xp2 and NOR5xp2
(commit 8cf3a3a). The repairs of the later stages already bar every
fractional-drive cell.

Run candidate-2
---------------

Run candidate-2 is the stages of a clean clone of commit 8cf3a3a with an
empty HOME (``make platform synth floorplan place scan dpl cts route finish
eco views``, 12 threads in the back end). ``flow/eco.tcl`` of commit
2c9422d, which routes again the nets that the route stage left split on a
pin (run eco-6, ``runs/eco-6.rst``), was copied into the clone before its
ECO stage began. The stages took 7,597 s. Sign-off on its database is
``signoff run signoff/ncf.toml --record -j 8`` in the same clone, 1,407 s,
and the own checks ran with ``make -k own-checks`` beside it::

    SIGNOFF PASS ncf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no lock beside that clone, and the record check wrote
``runs/signoff.csv`` instead of comparing it. The synthesis is run area-7
(9,139.0 um2). The repair after placement left one endpoint of the
correlator's update path at -5.7 ps, the path from the ``pending`` register
through a tap difference into the correction unit, whose gates are now
xp33 cells. The tree's repair closed it (+3.5 ps, 8 port register delay
buffers), and the global route's repair left two endpoints of the step
logic at -5.8 ps, against a capture clock behind a gated branch 34 ps
earlier than its launch::

    slow  clk_mod  setup WNS     -5.8 ps  TNS       -7.4 ps  failing endpoints 2

Detailed routing fell from 25,790 violations to 4,537, 3,681, 156, 7 and 0
in six passes (50 min for the route stage), with 385,896 um of wire. The
ECO found six SRAM inputs under its 6 ps margin (+2.5 to +5.5 ps), routed
the 6 cut nets and 63 split nets again (74 nets) to 0 violations in one try
of 16.8 min, and moved no cell of the routed database. Sign-off reads the
extracted routing 50.9 ps better in setup than the global route.

The figures of the release are given with run release-6 below.

Run release-6: the release build
--------------------------------

Run release-6 is ``make signoff`` of one clean clone of commit e8f65e4 with
an empty HOME, started at 21:50 UTC and run once to its end (9,327 s), with
no stage reused and nothing else writing into its folder. Its stage inputs
are those of candidate-2, with the ECO script of commit 2c9422d in the
repository, and the back end ran on the same 12 threads. Every stage
report and every figure of the views, the sign-off and the own checks
equals candidate-2's. The stages and their figures are given in the
following table.

==============  =======  ======================================================
Stage           Minutes  Figures
==============  =======  ======================================================
synthesis       4.4      78,659 cells, 9,139.0 um2 (the RTL of release 1.2)
floorplan       0.5      316 x 79 um, start 49.1%
placement       14.2     setup +7.8 ps (estimated wires)
scan            1.1      16 chains
repair          5.6      setup -5.7 ps (one endpoint), hold +35.2 ps (SS)
clock tree      14.2     8 port register delays; setup +3.5 ps, hold +11.3 ps
                         at FF
route           44.0     global route: setup -5.8 ps (two endpoints), hold
                         +15.0 ps at FF, no overflow; detailed route 0
                         markers in 6 passes (25,790, 4,537, 3,681, 156, 7,
                         0), 385,896 um of wire, 140 um on M7
finish          3.4      fill, GDS and extraction
ECO lists       4.3      6 SRAM inputs under 6 ps at FF (+2.5 to +5.5 ps)
ECO             18.3     one BUFx2 before each, 6 cut and 63 split nets
                         (74) routed again to 0 violations in one try of
                         17.0 min; no other cell moved
views           10.2     10 views
sign-off        21.4     SIGNOFF PASS (below)
own checks      14.0     all pass but the listed ``check-lms-convergence``
==============  =======  ======================================================

The ECO's log gives the buffers and the first of the split nets::

    ECO: 6 hold endpoints
    ECO: BUFx2_ASAP7_75t_R eco_hold_1 before u_correlator/u_sram_b1_1/u_macro/wd_in[19] (2.5 ps)
    ECO: legalization moved 0 cells besides the 6 new buffers
    ECO: 63 nets split on a pin's shape at a gcell line
    ECO: 74 nets to route again

``make signoff`` ran the sign-off command on the database after the views
(``signoff run signoff/ncf.toml -j 8``, 1,282 s), then the own checks, and
ended with exit code 0::

    PASS  slack        39 of 39 items passed, 322 s
    PASS  drc          3 of 3 items passed, 1248 s
    PASS  mutants      2 of 2 items passed, 1275 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    Own checks passed but for the listed misses (signoff/pending): check-lms-convergence
    make signoff: 9327 s

The goals check gives the die area as 24,964 um2 against the goal of at most
27,556 um2 and the port skew as 15.1 ps against 30 ps. The record check
compared release-6's figures with those of candidate-2 in
``runs/signoff.csv`` and found all 17 within its tolerance.

The pictures ``runs/routed.png`` (finish stage, before the ECO's six
buffers), ``runs/placed.png`` (repair stage) and ``runs/units_release.png``
(``make unit-picture`` on the repair stage's database) are those of
release-6. The first two are the stage reports' own files and equal
candidate-2's byte for byte.

The figures of the release are compared with release-5 in the following
table. Power and IR drop rest on the SRAM's typical-only view and are
estimates.

=============================================  ==================  ====================
Figure                                         release-5 (1.2)     release-6 (1.3)
=============================================  ==================  ====================
Cells at synthesis                             82,521              78,659
Cell area at synthesis (um2)                   11,012.6            9,139.0
Cells, final, without taps and fill            86,771              84,589
Cell area, final, without taps and fill (um2)  12,183.6            10,488.6
Die (um)                                       332 x 83            316 x 79
Starting and final utilization                 51.2%, 55.9%        49.1%, 55.1%
Setup after placement's repair (ps)            +39.4               -5.7
Setup after the tree (ps)                      -0.3                +3.5
Setup at global route, repaired (ps)           +6.7                -5.8
Setup at sign-off, SS (ps)                     +35.1               +45.1
Hold at sign-off, FF (ps)                      +7.1                +8.1
ECO                                            3 tries, 2 buffers  1 try, 6 buffers
Port register delay buffers                    9                   8
Port skew (ps)                                 20.3                15.1
Clock skew (ps)                                62.4                77.2
Worst slew SS, FF (ns)                         0.285, 0.282        0.280, 0.269
IR drop, worst rail (estimate)                 0.83% (5.78 mV)     0.90% (6.27 mV), VDD
Power (estimate, mW)                           64.9                58.3
Wire (um), on M7, route log                    429,746, 551        385,896, 140
M7 tracks, power and signals                   59.8%, 0.1%         61.2%, 0.0%
DRC, LVS                                       0, pass             0, pass
Coverage, lines and branches                   99.2%, 98.8%        99.2%, 98.8%
Mutants, all and control                       96.7%, 100%         96.7%, 100%
=============================================  ==================  ====================

The worst IR drop lies on VDD at a clock buffer at (285.66, 34.83) um,
beside the lower edge of buffer 1, and on VSS 5.15 mV (0.74%). The block
keeps 2.1% of the 3% for the chip's grid. The own checks of release-6: scan
(16 chains, 2,064 shift cycles each), reset-x, tap latency (6 cycles), SLVT
(433 of 84,589 cells, 0.5%; release-5: 228 of 86,771, 0.3%), utilization,
GDS layers, tracks and views pass, and the long acquisition run (1,051,200
cycles) matches the model. ``check-lms-convergence`` fails with the figures
of run lms-32, as ``signoff/pending`` lists it::

    Own checks passed but for the listed misses (signoff/pending): check-lms-convergence

``make flow-area`` on release-6's final database gives what the flow added
to the synthesized netlist, in the following table (release-5's is in
``runs/area.rst``). Without taps and fill the final cell area is 10,488.6
um2, 13.9% under release-5's 12,183.6 um2, against 17.0% at synthesis: the
hold repair grew from 333.7 to 373.3 um2 and the setup repair from 225.1 to
245.5 um2.

=====================================  =======  ==========
Origin                                 Cells    Area (um2)
=====================================  =======  ==========
Synthesized cells kept                 74,890   9,562.0
of which at synthesis                           8,859.0
Synthesized cells removed by the flow  3,769    280.0
Hold repair                            5,121    373.3
Setup, slew and capacitance repair     2,622    245.5
Clock trees                            1,110    229.5
Taps                                   3,258    95.0
Scan enable buffers                    341      49.7
Port buffers                           206      15.0
Ties                                   285      12.5
Port register delay                    8        0.6
ECO hold buffers                       6        0.4
Fill and decap                         106,212  10,439.1
=====================================  =======  ==========

``make unit-slack`` on release-6's repaired placement gives the tightest
units as the correlator (-5.7 ps, 40 endpoints under 50 ps), the
configuration unit (+24.5 ps, 11) and the cancellation FIR (+42.3 ps, 3);
every other unit has more than 170 ps.

The tracks that power and signals take on M5 to M7 (``check-tracks``) are
given in the following table, in percent of each layer's tracks.

=====  ==========  =====  =======  =======
Layer  Direction   Power  Signals  Free
=====  ==========  =====  =======  =======
M5     vertical    22.8   2.4      74.8
M6     horizontal  32.4   9.5      58.0
M7     vertical    61.2   0.0      38.8
=====  ==========  =====  =======  =======

Release bars and record of release-6
------------------------------------

Run signoff-9 is ``signoff run signoff/ncf.toml --release -j 7`` on the
database of release-6, in the same clone with an output folder of its own
(1,524 s). It ran beside run signoff-10 and gave::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars pass with the ``lms_convergence`` row in the pending list,
since that row names one of the project's own checks and not an item of the
command. The lock check is not applicable in the clone, which has no lock
beside it. In the project's own checkout ``signoff lock`` gives ``LOCK
PASS``.

Run signoff-10 is ``signoff run signoff/ncf.toml --record -j 8`` on the same
database (1,378 s). It wrote release-6's figures to ``runs/signoff.csv``,
which came out byte for byte as candidate-2's record, and gave::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Continuous integration
----------------------

``.ci/run`` ran on clean clones with an empty HOME, as given in the
following table.

=======  =======  ==========================================  =====================  ========
Run      Commit   After                                       Result                 Time (s)
=======  =======  ==========================================  =====================  ========
ci-1.3a  07c9339  the new synthesis and outline               13 passed, 0 failed    1,582
ci-1.3b  25d9507  candidate-2's record                        13 passed, 0 failed    1,551
ci-1.3c  5fd3698  release-6 and the integration notes         13 passed, 0 failed    1,576
ci-1.3d  8f33578  the complete release records                13 passed, 0 failed    1,474
=======  =======  ==========================================  =====================  ========

The commit after ci-1.3d adds only its row here and in the runs table.

Not run or not met
------------------

- The LMS convergence target, the listed miss (15 of 20 targets, run
  lms-32).
- The lock check is not applicable in a clone without the lock beside it;
  it was run in the project's own checkout only.
