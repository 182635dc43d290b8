.. ----------------------------------------------------------------------------
.. release-1.2.rst  Build and sign-off of release 1.2
.. ----------------------------------------------------------------------------

================================================================================================
Release 1.2: runs cts-3, cts-4, hold-1, release-4, signoff-5, signoff-6, cts-5, eco-5, release-5
================================================================================================

Release 1.2 closes the physical design of the release 1.1 RTL, which is
unchanged. The changes are in the clock-tree, route and ECO stages and in the
tests.

Run cts-3: SRAM clock gates at the clock-tree stage
---------------------------------------------------

In run release-3 the gated clock of SRAM b0_3 reached 0.337 ns of slew at SS,
over the 0.32 ns limit, and release 1.0 had 0.312 ns on the same kind of
net. Each SRAM's clock pin loads 25 fF in its Liberty, and the wrapper's gate
is an ICGx1, whose output transition at SS is 268 ps into 23 fF and 533 ps
into 46 fF. The placer had already put seven of the eight gates within 2 um
of their pins and the eighth within 10 um, so the wire was not the cause.
The data repair leaves the net alone because it is a clock, and the tree
builder skips it because it has one sink::

    [WARNING CTS-0041] Net "u_correlator\/u_sram_b0_3\/sram_clk" has 1 sinks. Skipping...

``flow/cts.tcl`` now turns each SRAM's gate into an ICGx4 (72 ps into 23 fF
at SS), places it in the channel 1 um from the SRAM's clock pin, legalizes,
and holds it there (FIRM) before the tree is built. Run cts-3 ran the new
clock-tree stage on the placed database of release-3 (at first without the
FIRM status) and went on through the route, finish and ECO stages in a
build folder of its own. At the tree the gates stood 1.4 to 2.3 um from the
pins and drove them at 62 ps::

    SRAM                     gate                  gate at (um)   to pin   routed     slew     late    early
    u_sram_b0_3              ICGx4_ASAP7_75t_L    39.49   81.57     2.21        -     62.3    -12.0     -0.3
    slowest clk_mod  clock pin   62.3 ps at u_correlator/u_sram_b0_3/u_macro/clk

At the clock-tree stage the SRAM write paths had at least 461 ps of setup
slack, the read paths at least 298 ps and the SRAM inputs at least 14.9 ps
of hold at FF (an STA session on the stage's database), so the SRAM clocks,
11 to 31 ps before the mean register arrival, need no closer balance.

At global route the repair with a setup margin of 10 ps left +8.6 ps
(release-3: -4.3 ps). The legalization and incremental route after the hold
buffers moved the gate of SRAM b0_0 by 0.8 um and routed the clock branch
above it again, which took three inputs of that SRAM from +15 ps to -9.2 ps
of hold at FF::

    u_correlator/u_sram_b0_0/u_macro  (addr_in[0])  -9.2   slack (VIOLATED)

The route stage now repairs hold a second time on the new routes, and the
clock-tree stage holds the eight gates in place. Run cts-4 ran the
clock-tree and route stages with both on the same placed database (4
threads) and was stopped in detailed routing: +6.9 ps of setup and +15.0 ps
of hold at FF at global route, the figures that release-4 then gave.

The ECO of run cts-3
--------------------

The ECO of run cts-3 found 16 endpoints at or under 5 ps at FF, the worst
-6.7 ps at the enable of SRAM b0_0. One BUFx2 added 12.4 to 12.7 ps at FF,
which would have left that endpoint near +6 ps, so the ECO now puts as many
buffers before an endpoint as bring it to the margin at 10 ps each.

Its incremental route stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_decimator/u_halfband1/g_phase\[0\].result\[16\]$_SDFF_PP0_/SE does not have access point

The cell stood 2 um or more from every new buffer, and its nets were not
cut. Four more tries on the same database gave the following.

============================================  ==============================================
Also routed again                              Result
============================================  ==============================================
the nets of every cell within 0.5 um of a     stopped on the scan enable pin of a block-sum
new buffer                                     register of the correlator
the nets of the cell that had stopped it      stopped on another scan enable pin of the
                                               decimator
every scan enable net (256)                   stopped in the second pass on an input of the
                                               running step of tap 2
every net, from the guides                    0 markers in 56.6 min (10 threads), but an SRAM
                                               address input of buffer 0 went from +7.4 ps to
                                               -5.4 ps of hold at FF, its long wire routed anew
============================================  ==============================================

The ECO therefore keeps the incremental route of the cut nets, and if that
route stops, the routed database passes through unchanged and sign-off
judges it (specification, section 12.8).

Run hold-1: clock edge and internal hold
----------------------------------------

An STA session at FF with the views' SPEF of release-3 set the transition
at ``clk_mod`` to 10, 30, 60 and 100 ps and read the five worst hold
endpoints each time. They did not move (+0.47, +2.35, +3.24, +3.26 and
+4.18 ps at every transition), since the clock edge is common to launch and
capture. The ECO's margin is derived from this and from runs eco-1 and
release-2 in the specification, section 12.8.

Run release-4: make signoff of release 1.2
-------------------------------------------

Run release-4 is ``make signoff`` of one clean clone with an empty HOME,
started at 22:37 from commit a34c949. The build folder was never emptied,
but the checkout was moved forward six times and ``make signoff`` was
started again five times, each after a fault in the build's own stages, as
the following table gives. The content stamps kept every stage whose inputs
had not changed.

========  =======  ==============================================================
Time      Commit   Cause and what ran again
========  =======  ==============================================================
23:48     d0adbad  during the route stage, before the ECO: the ECO routes every
                   wire again (run cts-3); no restart
00:08     7f414b7  ECO margin 20 ps; finish, ECO lists and ECO again
00:18     d635b95  the ECO at 20 ps listed 4,625 endpoints and was stopped;
                   margin back to 6 ps; ECO lists and ECO again
00:22     815328c  the full route would move hold by up to 12.8 ps; the ECO
                   routes the cut nets alone and passes the routed database
                   through if that route stops; ECO again
00:44     102ca41  the views stopped on a log redirect inside the SRAM clock
                   table (UTL-0102); views again
00:59     c9f7cb2  the views stopped on the SRAM clock table's mean in shift
                   mode (-inf); views again
========  =======  ==============================================================

Synthesis, floorplan, placement, scan, repair, clock tree and route ran once,
from inputs equal to those of c9f7cb2. The stages and their figures are
given in the following table.

==============  =======  ======================================================
Stage           Minutes  Figures
==============  =======  ======================================================
synthesis       5        82,529 cells (the RTL of release 1.1)
floorplan       0.3      332 x 83 um, start 51.2%
placement       14       identical unit boxes to release-3
scan            1        16 chains
repair          6        setup +39.4 ps, hold +36.1 ps (SS, estimate)
clock tree      10.3     setup -0.3 ps (one endpoint), hold +12.2 ps at FF;
                         4,068 hold buffers; SRAM clocks 61.5 to 63.0 ps
route           52.2     global route setup +6.9 ps, hold +15.0 ps at FF
                         (410 then 82 hold buffers); detailed route 0 markers
                         in 7 passes (22,787, 3,074, 1,862, 60, 2, 2, 0),
                         429,703 um of wire, 505 um on M7
finish          2.5      fill and GDS
ECO             16       3 endpoints under 6 ps at FF (+3.9, +4.3, +5.1 ps);
                         the incremental route stopped (DRT-1231), so the
                         routed database passed through unchanged
views           10       VIEWS PASS: 10 views; GDS LAYERS PASS
==============  =======  ======================================================

The ECO's incremental route of the six cut nets stopped in its third pass::

    [INFO DRT-0199]   Number of violations = 177.
    [INFO DRT-0199]   Number of violations = 139.
    [ERROR DRT-1231] Pin u_cancel/u_slice_3/taps\[110\]$_SDFF_PP0_/SE does not have access point
    ECO route failed, the routed database passes through unchanged

The ECO's incremental route of the six cut nets stopped in its third pass
is given above. The three endpoints under the margin therefore keep their
slack, and the released database is the routed one with fill.

Sign-off of release-4
---------------------

``make signoff`` ran the sign-off command on the database after the views
(``signoff run signoff/ncf.toml -j 8``) and gave::

    FAIL  electrical   13 of 14 items passed, 331 s
            fail pending/slew/*: nothing fails under the pending row ncf:electrical:slew/*: remove the row
    PASS  slack        39 of 39 items passed, 344 s
    PASS  clocks       16 of 16 items passed, 867 s
    PASS  mutants      2 of 2 items passed, 1516 s
            note: survivor 10 (all): rtl/ncf_corr_accumulator.v:80: u_correlator.u_sums.g_partial[6].g_suffix.u_accumulator.held_carry_n[33] inverted (Yosys's $dff, pin Q, bit 33 of 34)
    FAIL  goals        2 of 3 items passed, 0 s
            fail port_skew_ns: 0.032746 (at most 0.03)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ncf (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The electrical failure is the pending row of the slew that release-4
closed: every slew is within the limit, the SRAM clock pins at 61.5 to
62.5 ps. The row has left ``signoff/pending``. The goal failure is the
skew of the port registers: one register of the correction unit, the first
of scan chain 11 (``correction_n[112]``), is clocked 32.7 ps before the
mean at SS against the specification's 30 ps::

    port_skew/func/SS/clk_mod pass 0.032746 ns (at most 0.05), u_correlator/u_correction/correction_n[112]$_SDFF_PP1_/CLK at 0.2578, mean 0.2905

The same register was the worst port register after the tree in run cts-3
and in release-4 (-33.2 ps at the clock-tree stage, before repair), and in
release-3 the worst was 21.1 ps at another register. The tree built around
the resized and fixed SRAM gates puts this register on an early branch, and
the clock-tree stage does not repair the arrival of port registers. It
stays open in ``signoff/pending`` (``ncf:goals:port_skew_ns``). The fix is
a delay on that register's clock at the clock-tree stage, which needs the
route again.

Run signoff-5: the sign-off command on release-4 without the slew row
---------------------------------------------------------------------

Run signoff-5 ran the sign-off command on the database of release-4 from a
clone of commit f0802cb, whose pending list has no slew row, with the build
folder linked in (``signoff run signoff/ncf.toml -j 8``, 1,730 s)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    FAIL  goals        2 of 3 items passed, 0 s
            fail port_skew_ns: 0.032746 (at most 0.03)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ncf (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The row of the port skew entered the pending list after the run had read
it. Run signoff-6 repeated the command with that row (commit 8699aba,
1,540 s)::

    OPEN  goals        2 of 3 items passed, 0 s
            fail port_skew_ns: 0.032746 (at most 0.03) [open: ...]
    SIGNOFF OPEN ncf (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures of the release, against release-3, are given in the following
table. Power, IR drop and the SRAM paths rest on the SRAM's typical-only
view and are estimates.

============================  ==============  ==============
Figure                        release-3       release-4
============================  ==============  ==============
Setup slack, SS               +25.1 ps        +37.7 ps
Hold slack, FF                +0.5 ps         +3.9 ps
Worst slew, SS                0.337 ns        0.307 ns
Worst slew, FF                -               0.3189 ns
SRAM clock pin slew, SS       0.337 ns        0.0625 ns
Port register skew, SS        21.1 ps         32.7 ps
Static IR drop                0.80%           0.83% (5.78 mV)
Power                         64.9 mW         64.9 mW
Placed cells                  86,639          86,744
Cell area                     12,174 um2      12,182 um2
Wire                          430,192 um      429,704 um
Coverage, lines / branches    99.2 / 98.8%    99.2 / 98.8%
Mutants, all / control        96.7 / 100%     96.7 / 100%
============================  ==============  ==============

The worst slew at FF, 0.3189 ns at an input of slice 2 against 0.32 ns, is
a data net that the placement and route repairs made with a 25% margin on
their estimates. It passes, with 1 ps to spare.

Hold at FF is +3.9 ps at the scan input of ``square_sum[0]`` from
``scan_in[13]``, one of the three endpoints under the ECO's margin of 6 ps
(+3.9, +4.3 and +5.1 ps at the ECO's extraction), which the ECO could not
route (above).

Own checks of release-4
-----------------------

``make signoff`` ran the own checks after its sign-off step::

    SCAN traced 16 chains holding 9415 of 9415 scan flops
    SCAN FAIL: no cell models
    RESET X PASS
    TAP LATENCY PASS: 4 updates, worst 6 cycles, limit 6
    SLVT: 228 of 86744 standard cells (0.3%) in build/ncf/7_final.odb, limit 32%
    UTILIZATION start: 82521 synthesized cells 11012.6 um2 + SRAM 2809.0 um2 over core 26982.6 um2 = 51.2% (target 50% +- 2.5)
    UTILIZATION placed: 7_final.odb, 86744 cells 12181.8 um2 + taps 103.2 um2 + SRAM 2809.0 um2 over core 26982.6 um2 = 55.9% (limit 65%)
    GDS LAYERS PASS: no shape above M7
    TRACKS PASS: 86428 routed signal nets, table in build/checks/tracks.txt
    VIEWS PASS: 10 views in /var/cache/ncf_rel12/build/ncf/views
    LMS CONVERGENCE FAIL
    ACQUISITION PASS: 1051200 cycles, taps and counts as the model's through decision 2050, 54 s

The scan check stopped before the shift: its two-state cell models had no
ICGx4, which the clock-tree stage now places at each SRAM. The model was
added to ``tests/scan/scan_cells.v``, and the check run by hand on the
release database (``scripts/check_scan.sh`` with the database of release-4
and a folder of its own) passed::

    scan_library: 163 cell models, 2 given
    SCAN PASS: 16 chains, 2064 shift cycles each

The convergence check fails on the three listed cases with the figures of
run lms-13, as in release 1.1. The tracks of M5 to M7 taken by power and by
signals::

    layer  direction  pitch_um  tracks  straps power_tracks  power_% signal_tracks  signal_%   free_%
    M5     vertical      0.048    6917     357       1564.0     22.6         154.6       2.2     75.2
    M6     horizontal    0.064    1297      59        424.2     32.7          98.9       7.6     59.7
    M7     vertical      0.064    5188     282       3102.0     59.8           6.1       0.1     40.1

Release bars
------------

``signoff run signoff/ncf.toml --release -j 6`` on the database of
release-4, from the same clone as run signoff-5 (pending list with the
``lms_convergence`` row only), ran beside it (2,020 s) and ended with the
same verdict::

    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL ncf (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It fails on the port register skew, not on the open ``lms_convergence``
row, which its output does not name.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 7f414b7 (the release's RTL, flow up
to the ECO margin, and the model's candidate), with an empty HOME and beside
the release build: ``ci: 13 passed, 0 failed`` in 1,419 s (run ci-1.2).

Not run or not met
------------------

- The port register skew goal (above), in ``signoff/pending``.
- The ECO margin at three endpoints (above).
- ``make signoff`` was not one uninterrupted run (above), and its own
  ``check-scan`` stopped for want of a two-state model of the ICGx4; the
  model was added to ``tests/scan/scan_cells.v`` and the check was run by
  hand on the release database.
- The ECO's incremental route and full route were tried only on the
  databases of runs cts-3 and release-4.

The pictures ``runs/routed.png`` (finish stage, which the ECO left
unchanged), ``runs/placed.png`` (repair stage) and ``runs/units_release.png``
(``make unit-picture`` on the repair stage's database, whose unit boxes
equal those of release-3) are those of release-4, reduced in colours with
ImageMagick's ``convert``.

Run cts-5: delay buffers at early port registers
------------------------------------------------

The clock-tree stage now gives every port register that arrives more than
15 ps before the mean register arrival at SS a BUFx2 (LVT) on its own clock
pin (specification, section 9). Run cts-5 ran the new stage on the placed
database of release-4 in a folder of its own (4 threads, 14.2 min). Nine
registers got one buffer each, which delayed them by 20 to 23 ps::

    Port register u_correlator/u_correction/correction_n[112]$_SDFF_PP1_/CLK: 1 delay buffers, -33.2 ps to -12.8 ps against the mean 335.9 ps at SS
    Port register u_correlator/u_power/power_sum[13]$_SDFF_PP0_/CLK: 1 delay buffers, -17.5 ps to 5.7 ps against the mean 335.9 ps at SS
    Port register delay buffers: 9

After the repair the worst port registers lie within 20 ps of the mean,
against 35.4 ps at the same stage of release-4::

    clk_mod  late  port registers  101  worst offset from mean   16.9 ps at u_aligner/s2_port[16]$_SDFF_PP0_/CLK
    clk_fe   late  port registers  109  worst offset from mean   20.0 ps at u_output_crossing/fe_out_data[25]$_DFFE_PP_/CLK

Setup (-0.3 ps at one endpoint), hold at FF (+12.5 ps) and the SRAM clock
table equal those of release-4 at this stage, with 4,075 hold buffers
against 4,068.

Run eco-5: the ECO tried again after DRT-1231
---------------------------------------------

The make recipe of the ECO now lists the pin of each DRT-1231 stop, and the
next try removes the wires of that pin's cell as well as those of the cut
nets, up to four tries (specification, section 12.8). Run eco-5 ran the
recipe's loop by hand on the finished database of release-4 (10 threads).
The first try stopped on the same pin as in release-4 after 953 s. The
second routed ten nets to 0 violations in 1,105 s::

    try 1 stopped on DRT-1231 after 953 s
    ECO: wires of u_cancel/u_slice_3/taps\[110\]$_SDFF_PP0_ routed again, for u_cancel/u_slice_3/taps\[110\]$_SDFF_PP0_/SE
    ECO: 10 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The database was extracted with ``flow/extract.tcl`` and timed at FF with
``flow/eco_hold.tcl`` in both modes, listing every endpoint under 20 ps. The
worst hold is +7.8 ps, above the 6 ps margin. Of the three endpoints that
release-4 left under it, the scan input of ``read_word[25]`` reads +18.6 ps
and the other two are over 20 ps::

    u_correlator/u_sram_b1_2/u_macro/wd_in[20] 7.8
    u_correlator/u_buffer_control/read_word[25]$_SDFF_PP0_/SI 18.6
    fast  clk_mod  hold  WNS      7.8 ps  TNS        0.0 ps  failing endpoints 0

The lowest endpoint, ``wd_in[20]`` of SRAM b1_2, was not under the margin in
release-4 either. The database of run eco-5 is a trial and is not released.

Run release-5: make signoff of release 1.2
------------------------------------------

Run release-5 is ``make signoff`` of one clean clone of commit ecec87b with
an empty HOME, started at 03:38 and run once to its end, with no stage
reused and nothing else writing into its folder. Its commit adds the port
register delays of run cts-5 and the ECO tries of run eco-5 to the flow of
release-4, and takes the port skew row out of ``signoff/pending``. The
stages and their figures are given in the following table.

==============  =======  ======================================================
Stage           Minutes  Figures
==============  =======  ======================================================
synthesis       4        82,529 cells (the RTL of release 1.1)
floorplan       0.3      332 x 83 um, start 51.2%
placement       14       stage report equal to release-4's
scan            0.5      16 chains
repair          6        setup +39.4 ps, hold +36.1 ps (SS, estimate); stage
                         report equal to release-4's
clock tree      11.2     9 port register delays; setup -0.3 ps (one
                         endpoint), hold +12.5 ps at FF; 4,075 hold buffers;
                         port registers within 20.0 ps of the mean
route           43.1     global route setup +6.7 ps, hold +15.0 ps at FF
                         (416 then 86 hold buffers); detailed route 0 markers
                         in 7 passes (22,987, 2,789, 1,866, 71, 6, 6, 0),
                         429,746 um of wire, 551 um on M7
finish          2.0      fill and GDS
ECO lists       5        2 endpoints under 6 ps at FF: the scan input of
                         ``square_sum[0]`` (-1.3 ps) and ``wd_in[22]`` of
                         SRAM b1_1 (+5.3 ps)
ECO             41       one BUFx2 before each; tries 1 and 2 stopped on
                         DRT-1231, try 3 routed 12 nets to 0 violations
views           12       VIEWS PASS: 10 views; GDS LAYERS PASS
sign-off        25       SIGNOFF PASS (below)
==============  =======  ======================================================

The ECO's tries stopped on pins of cells far from both buffers, as in runs
cts-3 and release-4. Each try added its pin's cell to the ones routed again::

    [ERROR DRT-1231] Pin u_decimator/u_halfband1/g_phase\[3\].total_high\[0\]$_SDFF_PP0_/SE does not have access point
    ECO try 1 stopped on DRT-1231
    [ERROR DRT-1231] Pin u_correlator/g_running\[2\].g_stepped.value\[13\]$_SDFF_PP0_/D does not have access point
    ECO try 2 stopped on DRT-1231
    ECO: 12 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The hand-off views' sessions, one corner each on the extracted routing, read
+35.1 ps of setup at SS and +7.1 ps of hold at FF, and the port registers
within 21.7 ps of the mean arrival at every corner::

    slow  clk_mod  setup WNS     35.1 ps  TNS        0.0 ps  failing endpoints 0
    fast  clk_mod  hold  WNS      7.1 ps  TNS        0.0 ps  failing endpoints 0
    clk_fe   late  port registers  109  worst offset from mean   21.7 ps at u_output_crossing/fe_out_valid$_SDFF_PN0_/CLK

Sign-off of release-5
---------------------

``make signoff`` ran the sign-off command on the database after the views
(``signoff run signoff/ncf.toml -j 8``, 1,503 s) and gave::

    PASS  electrical   13 of 13 items passed, 335 s
    PASS  slack        39 of 39 items passed, 345 s
    PASS  clocks       16 of 16 items passed, 817 s
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  mutants      2 of 2 items passed, 1503 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The pending list held only the ``lms_convergence`` row of the project's own
convergence check, which the command does not judge. The figures of the
release, against release-3 and release-4, are given in the following table.
Power, IR drop and the SRAM paths rest on the SRAM's typical-only view and
are estimates.

============================  ================  ================  ================
Figure                        release-3         release-4         release-5
============================  ================  ================  ================
Setup slack, SS               +25.1 ps          +37.7 ps          +35.1 ps
Hold slack, FF                +0.5 ps           +3.9 ps           +7.1 ps
Worst slew, SS                0.337 ns          0.307 ns          0.285 ns
Worst slew, FF                -                 0.3189 ns         0.282 ns
SRAM clock pin slew, SS       0.337 ns          0.0625 ns         0.0626 ns
Port register skew, SS        21.1 ps           32.7 ps           20.3 ps
Clock skew                    -                 -                 62.4 ps
Static IR drop                0.80%             0.83% (5.78 mV)   0.83% (5.78 mV)
Power                         64.9 mW           64.9 mW           64.9 mW
Placed cells                  86,639            86,744            86,771
Cell area                     12,174 um2        12,182 um2        12,184 um2
Wire                          430,192 um        429,704 um        429,751 um
Coverage, lines / branches    99.2 / 98.8%      99.2 / 98.8%      99.2 / 98.8%
Mutants, all / control        96.7 / 100%       96.7 / 100%       96.7 / 100%
============================  ================  ================  ================

The mutant run leaves the survivor of release 1.1 (``held_carry_n[33]``,
above and in ``runs/release-1.1.rst``). The worst slew at FF fell from
0.3189 ns to 0.282 ns at the same input of slice 2; the routes of the two
releases were not compared to find why.

Own checks of release-5
-----------------------

``make signoff`` ran the own checks after its sign-off step and ended with
exit code 0 after 10,455 s in all::

    SCAN traced 16 chains holding 9415 of 9415 scan flops
    SCAN PASS: 16 chains, 2064 shift cycles each
    RESET X PASS
    TAP LATENCY PASS: 4 updates, worst 6 cycles, limit 6
    SLVT: 228 of 86771 standard cells (0.3%) in build/ncf/7_final.odb, limit 32%
    UTILIZATION start: 82521 synthesized cells 11012.6 um2 + SRAM 2809.0 um2 over core 26982.6 um2 = 51.2% (target 50% +- 2.5)
    UTILIZATION placed: 7_final.odb, 86771 cells 12183.6 um2 + taps 103.2 um2 + SRAM 2809.0 um2 over core 26982.6 um2 = 55.9% (limit 65%)
    GDS LAYERS PASS: no shape above M7
    TRACKS PASS: 86455 routed signal nets, table in build/checks/tracks.txt
    VIEWS PASS: 10 views in /var/cache/ncf_rel5/build/ncf/views
    LMS CONVERGENCE FAIL
    ACQUISITION PASS: 1051200 cycles, taps and counts as the model's through decision 2050, 61 s
    Own checks passed but for the listed misses (signoff/pending): check-lms-convergence
    make signoff: 10455 s

The convergence check misses the three listed cases with the figures of run
lms-13, as in release 1.1 and run release-4. The tracks of M5 to M7 taken by
power and by signals::

    layer  direction  pitch_um  tracks  straps power_tracks  power_% signal_tracks  signal_%   free_%
    M5     vertical      0.048    6917     357       1564.0     22.6         153.8       2.2     75.2
    M6     horizontal    0.064    1297      59        424.2     32.7          99.2       7.6     59.6
    M7     vertical      0.064    5188     282       3102.0     59.8           6.7       0.1     40.1

Release bars of release-5
-------------------------

Run signoff-7 is ``signoff run signoff/ncf.toml --release -j 6`` on the
database of release-5, from a clone of commit 08f7924 (documents after
ecec87b, the same pending list and sign-off configuration) with the build
folder linked in and an output folder of its own. It ran beside the
release's own sign-off step (1,940 s) and gave::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars pass with the ``lms_convergence`` row in the pending list,
since that row names one of the project's own checks and not an item of the
command.

Run signoff-8 is ``signoff run signoff/ncf.toml --record -j 8`` on the same
database from the same clone (1,427 s). It wrote release-5's figures to
``runs/signoff.csv``, against which later runs are compared, and gave::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ecec87b with an empty HOME, beside
the release build: ``ci: 13 passed, 0 failed`` in 1,501 s (run ci-1.2b).
Again on a clean clone of commit a3ea94a, after the documents, pictures and
record of release-5: ``ci: 13 passed, 0 failed`` in 1,546 s (run ci-1.2c).

Not run or not met
------------------

- The LMS convergence target on three of the nine cases, the listed miss.
- The ECO needed three tries. The router's stop on pins that the ECO did
  not touch (DRT-1231) was not traced to its cause in the router, and the
  recipe passes the routed database through after a fourth stop.
- The worst slew at FF fell from 0.3189 ns in release-4 to 0.282 ns at the
  same pin in release-5; why was not examined.

The pictures ``runs/routed.png`` (finish stage, before the ECO's two
buffers), ``runs/placed.png`` (repair stage) and ``runs/units_release.png``
(``make unit-picture`` on the repair stage's database) are those of
release-5, reduced in colours with ImageMagick's ``convert``.
