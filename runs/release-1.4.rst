.. ----------------------------------------------------------------------------
.. release-1.4.rst  Spare cells and the release build of release 1.4
.. ----------------------------------------------------------------------------

==================
Release 1.4 builds
==================

Release 1.4 adds 37 groups of spare cells to the floorplan of release 1.3
(specification, section 8.5), so that a fix after tape-out can be made in
the metal layers alone. The RTL, the bench, the vectors and the model are
those of release 1.3, and so is the die of 316 um by 79 um. Runs spares-1
and spares-2 placed the first groups on release-6's floorplan, and run
signoff-11 took the placed database through the function and logic checks.
Run release-7, the first release build, failed on setup, slew and hold. The
flow was mended, run candidate-4 built the mended flow from release-7's scan
database, and run release-8 is the release build of the mended flow (commit
47e2b9a), which gave ``SIGNOFF PASS``. Runs signoff-13 and signoff-14 are
the release bars and the record on its database, and rewire-2 the trial
rewire on a copy of it.

Run spares-1: a tie net named as its cell
-----------------------------------------

The first spare stage named each tie net after its tie cell
(``spare_00_tie_0``). The placement was clean, but the netlist that the
sign-off command writes from the database held a wire and a cell of one
name, which Yosys refuses, so the equivalence, RTL, structure and crossing
checks could not run::

    ERROR rtl          0 of 1 items passed, 18 s
            error run: yosys exited with 1: .../layout/final.v:80305: ERROR: Cannot add
            cell `\spare_00_tie_0' because a signal with the same name was already
            created at .../layout/final.v:77471.7-77471.21!

The tie nets are now named ``spare_NN_tie_net_I``. The same run also showed
that ``global_connect`` skips a don't-touch cell (ODB-0383, 1,480 supply
pins left open), so the stage connects the supplies first and sets
don't-touch after.

Run spares-2: the placed database with spares
---------------------------------------------

Run spares-2 is the spare stage, global placement, scan and repair on
release-6's floorplan (the same synthesis and floorplan databases, whose
stamps did not change). The following table compares its stage reports
with release-6's. Area is standard-cell area without the SRAMs.

==============================  ===============  ===============
Figure                          release-6        spares-2
==============================  ===============  ===============
Spare cells, area               none             821, 91.6 um2
Setup after global placement    +7.8 ps          -10.4 ps
Setup after the repair          -5.7 ps          +6.5 ps
Hold after the repair (SS)      +35.2 ps         +35.3 ps
Area after the repair           9,964 um2        10,057 um2
Congestion estimate, overflow   0                0
Global route wire estimate      486,247 um       491,937 um
==============================  ===============  ===============

The placement moved around the fixed groups without a visible change in
where the units lie (``make unit-picture``). ``make check-floorplan`` passed:
37 groups, the farthest register 29.6 um from a group against the target of
33 um, and 218 registers that the placement put in the SRAM channels, which
the distance rule leaves out. ``make check-floorplan-bad`` failed the check
on a spare moved into channel 0, an input taken off its tie cell and an
output given a load, as it should. The early sign-off of the scan database
passed (run early-2, 5 passed, 38,593 timed endpoints as in release-6, so
the spare flip-flops, whose data is constant, add none).

Run signoff-11: the function and logic checks on the placed spares
------------------------------------------------------------------

``signoff run signoff/ncf.toml -D stage=3_dpl --only function,logic -j 8``
on spares-2's repaired database gave::

    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  crossings    6 of 6 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  rtl          6 of 6 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 271 s
    PASS  gatesim      20 of 20 items passed, 394 s
    SIGNOFF PARTIAL ncf (not signed off): 10 passed; not applicable: frozen

The command takes an unloaded spare as the design intends: structure
reports no unread or undriven net for the open outputs and tied inputs,
equivalence and the RTL match need no entry for the 81 added flip-flops,
and the gate-level bench passes from random starts. No item went into
``signoff/pending``.

Run eco-7: the mended ECO on release-6
--------------------------------------

``flow/eco.tcl`` now takes its wire removal and its split-net search from
``flow/reroute.tcl``, formats a cell's move in one proc, and lets
``unroute_cell`` record the nets itself. Run eco-7 ran the mended ECO on a
copy of release-6's build, with the same 12 threads. Its ``7_final.def`` is
byte-identical to release-6's, and its ``ECO:`` log lines are the same (63
split nets, 74 nets routed again, one try).

Run release-7: the release build, failed on setup
-------------------------------------------------

Run release-7 is ``make signoff`` of one clean clone of commit c5d8026 with
an empty HOME, started at 03:43 UTC, 56 minutes into the session, and run
once to its end. Its stages reproduced spares-2 exactly up to the repaired
placement (the same database sizes and reports). The clock tree closed
setup at +1.6 ps at SS and hold at +11.0 ps at FF, against +3.5 and +11.3 ps
in release-6. The global route's repair then failed. Its setup pass reached
+10.1 ps, but the two hold passes that follow put 400 and 145 hold buffers
in, against 268 and 62 in release-6, and the report after them read::

    slow  clk_mod  setup WNS    -91.1 ps  TNS     -272.8 ps  failing endpoints 7

The worst paths run from the port register ``u_correlator/history[13]``,
clocked 27 ps after the mean, through two BUFx3 of 26 and 27 loads to the
product registers of ``g_product[6]``, clocked 47 ps before it, which lie
behind a correlator clock gate (specification, section 9). A hold buffer
(``hold7886``, 45.1 ps) sits on ``product_sum_n[9]/D``, where a short path
and this long one meet, so the hold pass delayed the long path too.

The route stage should have stopped there, since it starts detailed routing
only down to -50 ps. Its check compared the timer's worst slack, which is in
seconds, with the limit in ps, so -91.1 ps (-9.11e-11) passed. The check
now converts the slack first; on release-7's figure it fails the stage. On
the extracted routing of ``6_final`` the same paths read -64.1 ps at SS
(``make clock-spread`` on release-7's database, run spread-2), so the build
cannot pass the slack check, and the ECO repairs hold only.

Run grt-r1: a last setup repair at global route
-----------------------------------------------

Run grt-r1 took release-7's clock-tree database through the route stage's
global route and repairs with one more setup repair after the two hold
passes, and stopped before detailed routing (6 threads, against the flow's
12). The setup pass resized 57 cells and added 6 buffers, and left the hold
buffers in place. The following table gives the stage reports.

==================================  ==========  ==========
Figure at global route              release-7   grt-r1
==================================  ==========  ==========
Setup at SS, before repair          -65.0 ps    -65.0 ps
Setup at SS, after the hold passes  -91.1 ps    -91.1 ps
Setup at SS, repaired               -91.1 ps    +10.1 ps
Hold at FF, repaired                +14.4 ps    +10.9 ps
Hold buffers                        545         545
==================================  ==========  ==========

The hold margin of the route stage is 15 ps, and the last setup pass took
3.5 ps of it at FF. The ECO's margin of 6 ps lies below, so the ECO repairs
what the detailed route moves. The route stage now ends with that pass
(commit 577bfbe).

The following table gives release-7's stages with their minutes, which
include the CI run ci-1.4a and run grt-r1 beside them.

==============  =======  ======================================================
Stage           Minutes  Figures
==============  =======  ======================================================
synthesis       5.7      78,659 cells, 9,139.0 um2, as release-6
floorplan       0.4      316 x 79 um, start 49.1%
spares          1.1      37 groups, 821 cells, 91.6 um2
placement       15.9     setup -10.4 ps (ideal clocks)
scan            1.1      16 chains
repair          5.1      setup +6.5 ps, 10,057 um2
clock tree      11.6     setup +1.6 ps at SS, hold +11.0 ps at FF
route           57.4     global route -91.1 ps repaired; detailed route 0
                         violations
finish          2.5      fill, GDS
ECO lists       3.4      3 SRAM inputs under 6 ps at FF
ECO             21.4     3 buffers, 56 split nets, 61 nets routed again, 1 try
views           14.4     10 views
sign-off, own   53.2     sign-off 36.3, own checks 16.9
checks
==============  =======  ======================================================

``make signoff`` took 11,583 s and ended with exit status 2. The sign-off
command gave::

    FAIL  electrical   7 of 13 items passed, 759 s
            fail slew/func/SS: 104 pins over; worst u_cancel/u_slice_7/_2444_/A 0.4817 ns (at most 0.32)
    FAIL  slack        36 of 39 items passed, 769 s
            fail setup/func/SS: -0.064128 ns (at least 0), u_correlator/history[13]$_SDFF_PP0_/QN
                 to u_correlator/g_product[6].u_product/product_sum_n[9]$_SDFF_PP1_/D; 4 of 19206 endpoints miss
            fail hold/func/FF: -0.00077 ns (at least 0), u_correlator/u_buffer_control/sram_address[5]$_SDFF_PP0_/QN
                 to u_correlator/u_sram_b0_0/u_macro/addr_in[5]; 2 of 19201 endpoints miss
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: -0.064128, recorded as 0.04507 (within 0.02)
    SIGNOFF FAIL ncf (not signed off): 25 passed; failed: slack, electrical, record

Every own check passed but the listed ``check-lms-convergence``: scan (16
chains, 2,064 shift cycles each), reset-x, tap latency (6 cycles), SLVT
(347 of 85,756 cells, 0.4%), utilization (49.1% at the start, 55.6% final),
GDS layers, tracks (M7 61.2% power, 0.1% signals), views and the long
acquisition run. ``--release`` and ``--record`` were not run on a build
that fails.

The slew misses lie on one net of slice 7, ``u_cancel/u_slice_7/net5524``,
which the placement's repair made: one BUFx10 drives 116 AND2 inputs of the
synchronous reset in a box of 22 by 19 um, with 150.8 um of wire. The
driver's output switches in 27.5 ps, but the routed wire's resistance gives
154 ps of wire delay and 0.46 ns of slew at the far loads, which the
placement and global-route estimates, with one mean resistance for every
layer, did not show. Release-6's placement had made no such net. The hold
misses lie on two SRAM address inputs that the ECO had buffered from
+1.7 ps by its own timing. The project's own timing of ``6_final`` and
``7_final`` at FF, each with its extraction, agrees with the ECO's list
before and with the sign-off after (+1.7 and -0.77 ps). Before the ECO,
``u_correlator/place5964`` drove 20.7 fF over a long wire to both SRAMs'
``addr_in[5]``, with 32.5 ps of wire delay to ``u_sram_b0_0``. The ECO's
BUFx2 stands beside the SRAM pin and cuts that wire: it adds 27.7 ps of cell
delay and takes away the 32.5 ps of wire, so the path became 2.5 ps faster.
The ECO counts at least 10 ps for each buffer and does not time the
endpoints again after its route.

The figures against release-6, which passed, are given in the following
table. Power and IR drop are estimates.

=============================================  ==================  ====================
Figure                                         release-6 (1.3)     release-7 (1.4)
=============================================  ==================  ====================
Cells, final, with spares                      84,589              85,756
Cells, final, without spares                   84,589              84,935
Cell area, final (um2), with spares            10,488.6            10,607.5
Cell area, final (um2), without spares         10,488.6            10,515.9
Utilization, start and final                   49.1%, 55.1%        49.1%, 55.6%
Setup after placement's repair (ps)            -5.7                +6.5
Setup after the tree (ps)                      +3.5                +1.6
Setup at global route, repaired (ps)           -5.8                -91.1
Setup at sign-off, SS (ps)                     +45.1               -64.1
Hold at sign-off, FF (ps)                      +8.1                -0.77
ECO                                            1 try, 6 buffers    1 try, 3 buffers
Port skew, clock skew (ps)                     15.1, 77.2          24.1, 75.7
Worst slew SS (ns)                             0.280               0.482
IR drop, worst rail (estimate)                 0.90% (6.27 mV)     0.76% (5.33 mV)
Power, of which clock (estimate, mW)           58.3, 6.9           58.8, 7.1
Wire (um), on M7                               385,896, 140        393,436, 398
M7 tracks, power and signals                   61.2%, 0.0%         61.2%, 0.1%
DRC, LVS                                       0, pass             0, pass
Coverage, lines and branches                   99.2%, 98.8%        99.2%, 98.8%
Mutants, all and control                       96.7%, 100%         96.7%, 100%
=============================================  ==================  ====================

The spare flip-flops' clock pins and the tree's added branches put about
0.2 mW on the clock power. The spare groups by unit, measured on release-8's
repaired placement by ``make unit-picture``, are given in the following
table (the share of cell area within 15 um of each group, shares under 10%
left out; on release-7's placement only group 24 differed, with 20% of the
cancellation FIR). ``runs/units_release.png`` draws them on release-8's
placement.

=========  ==============  =====  ========================================================================
Group      Centre (um)     Cells  Units within 15 um                                                      
=========  ==============  =====  ========================================================================
spare_00     20.3,  12.7   22     LMS correlator 92%
spare_01     20.3,  27.8   22     LMS correlator 97%
spare_02     59.8,  12.7   22     LMS correlator 99%
spare_03     59.8,  27.8   22     LMS correlator 100%
spare_04     59.8,  46.5   22     LMS correlator 100%
spare_05     59.8,  67.5   22     LMS correlator 99%
spare_06     79.6,  67.5   22     LMS correlator 78%, configuration and crossing 21%
spare_07     99.3,  12.7   22     LMS correlator 99%
spare_08     99.3,  27.8   22     LMS correlator 100%
spare_09     99.3,  46.5   22     LMS correlator 100%
spare_10     99.2,  67.5   23     configuration and crossing 74%, LMS correlator 25%
spare_11    118.9,  67.5   23     configuration and crossing 85%, LMS correlator 14%
spare_12    119.0,  12.7   22     LMS correlator 95%
spare_13    138.8,  12.7   22     cancellation FIR 46%, LMS correlator 40%
spare_14    138.8,  27.8   22     LMS correlator 37%, cancellation FIR 34%, configuration and crossing 27%
spare_15    138.8,  46.5   22     configuration and crossing 45%, LMS correlator 41%, cancellation FIR 11%
spare_16    138.7,  67.5   23     configuration and crossing 95%
spare_17    158.4,  67.5   23     cancellation FIR 76%, configuration and crossing 21%
spare_18    158.6,  12.7   22     cancellation FIR 79%, stage-1 path 11%
spare_19    178.3,  12.7   22     cancellation FIR 56%, stage-1 path 36%
spare_20    178.3,  27.8   22     cancellation FIR 100%
spare_21    178.5,  46.5   22     cancellation FIR 99%
spare_22    178.3,  67.5   23     cancellation FIR 99%
spare_23    197.9,  67.5   23     cancellation FIR 90%
spare_24    198.0,  12.7   22     stage-1 path 77%, cancellation FIR 19%
spare_25    217.8,  12.7   22     stage-1 path 96%
spare_26    217.8,  27.8   22     stage-1 path 74%, cancellation FIR 25%
spare_27    217.8,  46.5   22     cancellation FIR 83%
spare_28    217.7,  67.5   23     cancellation FIR 66%, configuration and crossing 20%, LMS correlator 11%
spare_29    237.6,  67.5   22     configuration and crossing 61%, cancellation FIR 15%, decimator 13%
spare_30    237.6,  12.7   22     decimator 43%, stage-1 path 42%, cancellation FIR 13%
spare_31    257.3,  12.7   22     decimator 99%
spare_32    257.3,  27.8   22     decimator 99%
spare_33    257.3,  46.5   22     decimator 98%
spare_34    257.3,  67.5   22     configuration and crossing 83%, decimator 14%
spare_35    296.8,  12.7   22     decimator 99%
spare_36    296.8,  27.8   22     decimator 99%
=========  ==============  =====  ========================================================================

The upper centre's control groups at x = 158, 197.5 and 217.25 um (groups
17, 23 and 28) lie mostly among slice cells, because the slices reach the
north edge there. The configuration unit's registers around them are still
within 23.1 um of a group.

Run rewire-1: a metal-only change from spares
---------------------------------------------

Run rewire-1 applied ``eco/spare_trial.rewire`` to a copy of release-7's
final database with ``flow/spare_rewire.tcl`` (4 threads). The change sets
``dither_en`` while ``freeze`` is set, with an inverter and a NAND of group
14 beside ``CTRL``, and delays ``tap_write_dropped`` by one cycle through a
spare flip-flop and an inverter of group 15. It changes the function, so it
is a trial only and ships in no release. The stage's log gives::

    Rewire: spare_14_inv_0/A from spare_14_tie_net_1 to net4803
    Rewire: spare_14_nand2_0/A from spare_14_tie_net_0 to eco_spare_14_inv_0_Y
    Rewire: spare_14_nand2_0/B from spare_14_tie_net_0 to u_config/_0073_
    Rewire: u_config/ctrl_value[1]$_SDFF_PP0_/D from net4803 to eco_spare_14_nand2_0_Y
    Rewire: spare_15_dff_mod_0/D from spare_15_tie_net_0 to u_config/_0332_
    Rewire: spare_15_inv_0/A from spare_15_tie_net_1 to eco_spare_15_dff_mod_0_QN
    Rewire: u_config/status[0]$_SDFF_PP0_/D from u_config/_0332_ to eco_spare_15_inv_0_Y
    Rewire: 23 nets split on a pin's shape at a gcell line
    Rewire: 7 pins moved, 34 nets routed again, wire +38.47 um on them, +37.30 um in all (393473.7 um)
    Rewire: 0 cells added, removed or changed
    Router violations: 0 in .../reports/8_rewire_final_drc.rpt, 0 in the router's record

The 11 changed nets and the 23 split ones were routed again, to 0
violations, with 38.5 um more wire. No cell was added, moved or changed.
The rewired paths were timed from the new extraction, one session a corner
(``flow/rewire_timing.tcl``). Their worst slacks are given in the following
table, in ps.

=========================================  ==========  =========
Rewired path                               Setup, SS   Hold, FF
=========================================  ==========  =========
into ``ctrl_value[1]`` (inverter, NAND)    +292.0      +31.5
into the spare flip-flop's D               +390.8      +45.6
spare flip-flop to ``status[0]``           +844.5      +3.6
=========================================  ==========  =========

The sign-off command judged the rewired database against release-7's final
one with ``signoff run signoff/ncf_rewire.toml -D stage=8_rewire_final
--only frozen,routing`` (run signoff-12)::

    PASS  frozen       5 of 5 items passed, 342 s
    PASS  routing      7 of 7 items passed, 752 s

Its frozen figures are 0 cells added, removed, resized or moved, and 138
nets rerouted: the 34 that the stage routed again and the neighbours whose
wires the router moved. The placement, base layers, ports, pins and outline
are those of release-7.

The short path from the spare flip-flop through one inverter to
``status[0]`` keeps +3.6 ps of hold at FF, under the ECO's 6 ps margin, so
a real fix of that kind would also take a delay cell. The run took about 50
minutes beside two other builds, most of it the router's pin access over
the whole block.

Run candidate-3: a route stage that lost its script
---------------------------------------------------

Run candidate-3 rebuilt the route stage with the last setup repair on
release-7's clock-tree database (12 threads). Global route gave +10.1 ps at
SS after the repair, as grt-r1 did, and detailed routing reached 0
violations in 54 minutes. The stage then stopped on its last lines::

    [ERROR STA-0341] incomplete command at end of file.

``flow/route.tcl`` had been edited, for the setup limit's units, while the
stage ran, and the interpreter reads the script as it goes. The routed
database was not written. No flow file is now edited while a stage that
reads it runs.

Run grt-f1: the fanout limit to global route
--------------------------------------------

Run grt-f1 rebuilt the repair stage with a fanout limit of 40 on
release-7's scan database, then the clock tree and the route stage up to
the repaired global route, with its last setup pass (4 threads). The
placement's repair split 206 nets with 347 buffers, for 31 um2 more cell
area. The following table compares the stage reports with release-7's.

==================================  ==========  ==========
Figure                              release-7   grt-f1
==================================  ==========  ==========
Setup after placement's repair      +6.5 ps     -2.8 ps
Area after placement's repair       10,057 um2  10,088 um2
Setup at global route, repaired     -91.1 ps    +10.0 ps
Hold at FF at global route          +14.4 ps    +13.5 ps
Largest net after global route      136 loads   40 loads
==================================  ==========  ==========

Run eco-8: hold buffers beside the driver
-----------------------------------------

Run eco-8 ran the ECO on a copy of release-7's final database before its
ECO, with each hold buffer placed beside its net's driver (4 threads). The
ECO took the same three SRAM inputs, moved no other cell, routed the 61
nets again in one try to 0 violations, and the project's timing at FF on
the new extraction gave the following slacks, against release-7's
sign-off.

==================================  ==========  =========
Endpoint, hold at FF                release-7   eco-8
==================================  ==========  =========
``u_sram_b0_0/u_macro/addr_in[5]``  -0.77 ps    +7.14 ps
``u_sram_b0_1/u_macro/addr_in[5]``  -0.77 ps    +7.70 ps
``u_sram_b1_0/u_macro/wd_in[5]``    met         +22.74 ps
Worst hold, func mode               -0.77 ps    +6.37 ps
==================================  ==========  =========

Run candidate-4: the mended flow
--------------------------------

Run candidate-4 built the mended flow (route stage with the last setup pass
and the unit-safe limit, the fanout limit of 40, ECO buffers beside the
driver; commit d16bcef) from release-7's scan database in the project
checkout: repair, clock tree, route, finish, ECO and views as separate
``make`` targets on the flow's 12 threads, then ``signoff run
signoff/ncf.toml --record -j 8``. The synthesis, floorplan, spares,
placement and scan stages are release-7's, whose inputs did not change. It
is not a release build. The stages and their figures are given in the
following table.

==============  =======  ======================================================
Stage           Minutes  Figures
==============  =======  ======================================================
repair          about 5  206 nets over 40 loads split, setup -2.8 ps, 10,088 um2
clock tree      16.2     setup +0.7 ps at SS, hold +11.0 ps at FF
route           53.1     global route +10.0 ps repaired, 406 and 69 hold
                         buffers; detailed route 0 violations
finish          2.7      fill, GDS
ECO lists       5.7      2 endpoints under 6 ps at FF
ECO             17.1     2 buffers beside their drivers, 66 nets routed again,
                         1 try
views           13.5     10 views, no shape above M7
sign-off        26.8     ``SIGNOFF PASS``
==============  =======  ======================================================

The sign-off command gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but the listed ``check-lms-convergence``: scan (16
chains), reset-x, tap latency (6 cycles), SLVT (462 of 86,098 cells, 0.5%),
utilization (55.8% final), GDS layers, tracks (M7 61.2% power, 0.1%
signals), views and the long acquisition run. Setup at SS is +29.1 ps, on a correlator product register
(``g_product[6].u_product/product_carry_n[9]``, skew -0.7 ps), hold at FF
+6.8 ps, and the worst slew 0.268 ns at SS. ``runs/signoff.csv`` now holds
candidate-4's figures, so that a release build of the mended flow is
compared with them. The following table compares it with release-7 and
release-6. Power and IR drop are estimates.

=============================================  ============  ============  ============
Figure                                         release-6     release-7     candidate-4
=============================================  ============  ============  ============
Cells, final, with spares                      84,589        85,756        86,098
Cell area, final (um2), with spares            10,488.6      10,607.5      10,651.7
Cell area, final (um2), without spares         10,488.6      10,515.9      10,560.1
Utilization, final                             55.1%         55.6%         55.8%
Setup at global route, repaired (ps)           -5.8          -91.1         +10.0
Setup at sign-off, SS (ps)                     +45.1         -64.1         +29.1
Hold at sign-off, FF (ps)                      +8.1          -0.77         +6.8
Worst slew SS (ns)                             0.280         0.482         0.268
Port skew, clock skew (ps)                     15.1, 77.2    24.1, 75.7    18.1, 77.5
IR drop, worst rail (estimate)                 0.90%         0.76%         0.76%
Power, of which clock (estimate, mW)           58.3, 6.9     58.8, 7.1     58.9, 7.1
Wire (um), on M7                               385,896, 140  393,436, 398  394,985, 315
DRC, LVS                                       0, pass       0, pass       0, pass
=============================================  ============  ============  ============

``runs/routed.png`` and ``runs/placed.png`` are candidate-4's own pictures
of its routed and repaired databases, with the spare groups in place.

Run release-8: the release build
--------------------------------

Run release-8 is ``make signoff`` of one clean clone of commit 47e2b9a with
an empty HOME, started at 10:03 UTC, a minute into the session, and run
once to its end (8,455 s, exit status 0), with no stage reused and nothing
else running beside it. The back end ran on its 12 threads. Its flow is
candidate-4's: the commits after d16bcef change only documents and
``runs/signoff.csv``. Every stage report equals candidate-4's but for run
times, and its final DEF differs from candidate-4's only in four net names
that hold the clone's path, so every figure below is candidate-4's too. The
floorplan check's script, run by hand on release-8's scan database, gives
37 groups with the farthest register 29.6 um from a group, as in release-7.
The stages are given in the following table, with minutes from the files'
times.

==============  =======  ======================================================
Stage           Minutes  Figures
==============  =======  ======================================================
synthesis       3.4      78,659 cells, 9,139.0 um2 (the RTL of release 1.2);
                         the minutes include the clone and the platform
floorplan       0.4      316 x 79 um, start 49.1%
spares          0.8      37 groups, 821 cells, 91.6 um2
placement       12.1     setup -10.4 ps (estimated wires)
scan            0.8      16 chains
repair          5.7      206 nets over 40 loads split; setup -2.8 ps,
                         10,088 um2
clock tree      11.5     setup +0.7 ps at SS, hold +11.0 ps at FF
route           45.4     global route: setup +10.0 ps repaired, hold +13.5 ps
                         at FF, no overflow; detailed route 0 violations
finish          3.2      fill, GDS and extraction
ECO lists       3.6      2 endpoints under 6 ps at FF (+3.4 and +5.8 ps)
ECO             14.2     2 buffers beside their drivers, 0 other cells moved,
                         nets routed again to 0 violations in one try
views           9.9      10 views, no shape above M7
sign-off        18.1     ``SIGNOFF PASS`` (below)
own checks      11.7     all pass but the listed ``check-lms-convergence``
==============  =======  ======================================================

The ECO's log gives its two buffers::

    ECO: 2 hold endpoints
    ECO: BUFx2_ASAP7_75t_R eco_hold_1 before u_aligner/mod_dither[3]$_SDFF_PP0_/SI (3.4 ps)
    ECO: BUFx2_ASAP7_75t_R eco_hold_2 before u_correlator/u_sram_b1_0/u_macro/wd_in[5] (5.8 ps)
    ECO: legalization moved 0 cells besides the 2 new buffers

``make signoff`` ran ``signoff run signoff/ncf.toml -j 8`` on the database
after the views (1,088 s), then the own checks, and ended with::

    PASS  electrical   13 of 13 items passed, 278 s
    PASS  slack        39 of 39 items passed, 285 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1088 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    Own checks passed but for the listed misses (signoff/pending): check-lms-convergence
    make signoff: 8455 s

The lock check is not applicable in the clone, which has no lock beside it;
in the project's own checkout ``signoff lock`` gives ``LOCK PASS``. The
goals check gives the die area as 24,964 um2 against the goal of at most
24,964 um2 and the port skew as 18.1 ps against 30 ps. The record check
compared the figures with candidate-4's in ``runs/signoff.csv`` and found
all 17 within its tolerance. The worst paths at sign-off are::

    setup/func/SS  +0.029122 ns  u_correlator/lane_unused[2]$_SDFF_PP1_/QN
                                 to u_correlator/g_product[6].u_product/product_carry_n[9]$_SDFF_PP1_/D
    hold/func/FF   +0.00679 ns   u_correlator/u_buffer_control/write_data[59]$_SDFF_PP0_/QN
                                 to u_correlator/u_sram_b1_1/u_macro/wd_in[27]
    slew/func/SS   0.2681 ns     u_correlator/u_buffer_control/_1854_/B (at most 0.32)

The own checks: scan (16 chains, 2,064 shift cycles each), reset-x, tap
latency (6 cycles), SLVT (462 of 86,098 cells, 0.5%), utilization (49.1% at
the start, 55.8% final), GDS layers (no shape above M7), tracks (85,110
routed signal nets), views (10), the long acquisition run (1,051,200 cycles)
and the listed miss ``check-lms-convergence`` (15 of 20 targets, as in run
lms-32).

The figures of release 1.4 against release 1.3 are given in the following
table. Power and IR drop are estimates. The spare cells are counted in the
release-8 figures where the row says so; release-6 had none.

=============================================  ==================  ====================
Figure                                         release-6 (1.3)     release-8 (1.4)
=============================================  ==================  ====================
Cells, final, with spares                      84,589              86,098
Cells, final, without spares                   84,589              85,277
Cell area, final (um2), with spares            10,488.6            10,651.7
Cell area, final (um2), without spares         10,488.6            10,560.1
Utilization, start and final                   49.1%, 55.1%        49.1%, 55.8%
Setup after placement's repair (ps)            -5.7                -2.8
Setup after the tree (ps)                      +3.5                +0.7
Setup at global route, repaired (ps)           -5.8                +10.0
Setup at sign-off, SS (ps)                     +45.1               +29.1
Hold at sign-off, FF (ps)                      +8.1                +6.8
ECO                                            1 try, 6 buffers    1 try, 2 buffers
Port skew, clock skew (ps)                     15.1, 77.2          18.1, 77.5
Worst slew SS (ns)                             0.280               0.268
IR drop, worst rail (estimate)                 0.90% (6.27 mV)     0.76% (5.30 mV)
Power, of which clock (estimate, mW)           58.3, 6.9           58.9, 7.1
Wire (um), on M7                               385,896, 140        394,985, 315
M7 tracks, power and signals                   61.2%, 0.0%         61.2%, 0.1%
DRC, LVS                                       0, pass             0, pass
Coverage, lines and branches                   99.2%, 98.8%        99.2%, 98.8%
Mutants, all and control                       96.7%, 100%         96.7%, 100%
=============================================  ==================  ====================

Release 1.4 spends 163 um2 more cell area than release 1.3: 91.6 um2 of
spares, and 71.5 um2 more of the flow's own cells, among them the 347
buffers that split the nets over 40 loads (31 um2) and more hold buffers at
global route (406 and 69, against 268 and 62). Setup at sign-off is 16 ps
lower than in release 1.3, on a correlator product register.

``runs/routed.png`` and ``runs/placed.png`` are the stage reports' own
pictures; release-8's are byte for byte those of candidate-4, which the
repository already held. ``runs/units_release.png`` is ``make
unit-picture`` on release-8's repaired placement, with the spares in
magenta.

Runs signoff-13 and signoff-14: release bars and record
-------------------------------------------------------

Run signoff-13 is ``signoff run signoff/ncf.toml --release -j 7`` on
release-8's database, in the same clone with an output folder of its own
(1,182 s, with the trial rewire running beside it)::

    PASS  slack        39 of 39 items passed, 256 s
    PASS  drc          3 of 3 items passed, 1134 s
    PASS  mutants      2 of 2 items passed, 1182 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars pass with the ``lms_convergence`` row in the pending list,
since that row names one of the project's own checks and not an item of the
command. Run signoff-14 is ``signoff run signoff/ncf.toml --record -j 8``
after it, in the same clone with its own output folder (1,156 s)::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` with the same figures as candidate-4's, so
the file in the repository is unchanged and now stands for release-8.

Run rewire-2: the trial rewire on release-8
-------------------------------------------

Run rewire-2 applied ``eco/spare_trial.rewire`` to a copy of release-8's
final database with ``flow/spare_rewire.tcl`` of the release commit (4
threads, 32 minutes, with the release bars and the record running beside
it). Like rewire-1, it ran by hand with the environment of ``make
spare-rewire`` in a folder of its own, since the target first checks the
back-end stamps of the clone. It then extracted the result and timed the
rewired paths one session a corner (``flow/rewire_timing.tcl``). The
change is rewire-1's. The stage's
log gives::

    Rewire: 7 pins moved, 11 nets changed
    Rewire: 21 nets split on a pin's shape at a gcell line
    Rewire: 32 nets to route again
    Router violations: 0 in .../reports/8_rewire_final_drc.rpt, 0 in the router's record
    Rewire: 7 pins moved, 32 nets routed again, wire +38.71 um on them, +32.60 um in all (395017.9 um)
    Rewire: 0 cells added, removed or changed

The worst slacks of the rewired paths, in ps, are given in the following
table, with rewire-1's on release-7 beside them.

=========================================  ===========  ==========  ===========  ==========
Rewired path                               Setup, SS    Hold, FF    Setup, SS    Hold, FF
                                           rewire-2     rewire-2    rewire-1     rewire-1
=========================================  ===========  ==========  ===========  ==========
into ``ctrl_value[1]`` (inverter, NAND)    +221.9       +31.8       +292.0       +31.5
into the spare flip-flop's D               +332.5       +42.9       +390.8       +45.6
spare flip-flop to ``status[0]``           +837.0       +8.0        +844.5       +3.6
=========================================  ===========  ==========  ===========  ==========

The setup path into ``ctrl_value[1]`` starts at the reset register
``u_mod_reset_control/core_reset`` and lost 70 ps against rewire-1. In
release-8 the repair's limit of 40 loads split the reset buffer
``place5713`` (47 loads in release-7), and the path now passes one more
buffer (``fanout6880``, BUFx2, 40 loads, 98.6 ps); its capture clock also
arrives 7 ps earlier. The spare inverter and NAND add 34.8 ps to the path,
which keeps more than the 150 ps that the spare plan gives a rewire
(specification, section 8.5). The short path from the spare flip-flop
through one inverter keeps +8.0 ps of hold at FF, above the ECO's 6 ps
margin this time.

The sign-off command judged the rewired database against release-8's final
one with ``signoff run signoff/ncf_rewire.toml -D stage=8_rewire_final
--only frozen,routing -j 4`` (run signoff-15, in the release clone). The
rewired database and its GDS were copied in first; the GDS was streamed
with the command line of the flow's GDS rule::

    PASS  frozen       5 of 5 items passed, 261 s
    PASS  routing      7 of 7 items passed, 596 s

Its frozen figures are 0 cells added, removed, resized or moved, and 152
nets rerouted: the 32 that the stage routed again and the neighbours whose
wires the router moved. The placement, base layers, ports, pins and outline
are those of release-8.

Run spread-1: clock arrivals of release-6
-----------------------------------------

Run spread-1 is ``make clock-spread`` on release-6's final database and its
extraction, at SS. It gave the early and late registers and the skew on the
worst paths that the specification's section 9 gives. Two earlier tries of
the script crashed OpenSTA (signal 11), because a pin's arrival started a
new search, which freed the paths that the script was still reading; the
script now reads the paths first. Run spread-2 is the same report on
release-7's routed database before its ECO.

Continuous integration
----------------------

Each run ran ``.ci/run`` on a clean clone with an empty HOME. The commits
between ci-1.4b and the release commit change ``flow/eco.tcl``, which CI
does not run, the records and ``runs/signoff.csv``, which CI does not
compare. Run ci-1.4c is on the commit that records release-8; the commits
after it change only the records and one README sentence.

=======  =======  ====================  =======
Run      Commit   Result                Seconds
=======  =======  ====================  =======
ci-1.4a  c5d8026  13 passed, 0 failed   1,736
ci-1.4b  2620610  13 passed, 0 failed   1,685
ci-1.4c  5de4195  13 passed, 0 failed   1,676
=======  =======  ====================  =======

Not run or not met
------------------

- Release-7, the first release build, failed and was not taken through
  ``--release``; release-8 replaces it.
- The trial rewire and its GDS ran by hand with the flow's commands, not
  through ``make spare-rewire``, whose back-end stamps name the repaired
  placement by an absolute path (README, Open).
- The ECO does not time its endpoints again after its route.
- A metal-only fix cannot serve paths with less slack than a rewire takes,
  and a used spare flip-flop cannot join a chain (design review, section 6,
  S1 and S2).
- The convergence target (15 of 20, listed in ``signoff/pending``).
