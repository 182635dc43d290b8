.. ----------------------------------------------------------------------------
.. power.rst  Workload power of release-12b by part, unit and clock
.. ----------------------------------------------------------------------------

=================================================================
Run power-r12b: where the workload's power goes in release 1.6
=================================================================

Run power-r12b broke down the power that the sign-off power check measured
on release 1.6's build, run release-12b (commit dcfbbd6, CR-2 in the RTL,
with the ECO's clock buffer before four ``clk_fe`` spare flip-flops), which
gave ``SIGNOFF PASS ncf: 28 passed``. Nothing in the design was changed. It
ran ``make power-breakdown
POWER_SIGNOFF=/var/cache/ncf_release-12/build/signoff/ncf POWER_RUN=power-r12b
POWER_OUT=build/power/r12b`` on the sign-off folder of that build. The
activity, parasitics and database are those of the sign-off power check:
the testbench's workload from the check's gate-level run (12,028 cycles of
``clk_mod``, 12,028.23 ns), the check's extracted parasitics at the typical
corner (``TT.spef``), its port loads and its routed database
(``layout/final.odb``), in func mode. No sign-off check was run again.

Run release-13, the clean build of record at the same commit, gave the
same final database, and its sign-off folder holds the same activity file
and per-instance power (``activity/activity.tcl`` and
``power/instances.tsv`` equal byte for byte) and the same power figures.
This breakdown therefore holds for release-13, and it was not run on that
folder again.

The total, the shares and every SRAM figure below rest on the SRAM's
typical-only view, whose access energy and leakage are fixed numbers, and
on the specification's added 1.5 mW for each SRAM. They are estimates, and
the tables that hold them say so. The activity comes from a run without
cell delays, so glitches are not counted, as in the check.

1. Method
=========

``scripts/power_breakdown.py`` first reads the sign-off folder and fails on
a missing file, a figure missing from ``report.json``, or a line of the
activity file that does not set one pin's activity. The OpenROAD session
``scripts/power_breakdown.tcl`` (4 threads, about 3 minutes for the whole
target) then takes the libraries, database, parasitics, port loads and
activity from the check's own script ``power/power.tcl`` and loads them in
the same order. It computes the power of every cell with no clock defined,
as the check does, because the activity is given in transitions per second
and a defined clock would scale it. The cells fall into the check's groups
(registers, clock network, macros, the rest) as its clock session
``power/clocks.log`` lists them.

Later in the same session the internal power of each register is split into
a clock-pin part and a data part. Every pin of the registers, SRAMs
and clock gates other than the clock pin is given a toggle rate of zero and
keeps its duty, first the inputs and then the outputs, so that each internal
power table and its condition stay as they were. What is left is the power
that the clock pin's own edges draw (``CLK`` of the flip-flops, ``clk`` of
the SRAM). The data part is the rest of the registers' internal power, with
the switching power of their outputs. Each pin's internal power scales with
that pin's own toggle rate at a fixed duty, so the two parts add up to the
register's power.

The clock path of every register, SRAM and clock gate is traced up through
buffers and inverters to the first clock gate or to the clock pin of the
block. A register with no gate on that path is ungated. After the power is
written, the session reads the check's func-mode constraints
(``power/mode.sdc``), and each cell takes as its clock the set of clocks
that launch the paths through its outputs. Combinational cells therefore
belong to the clock of the registers and ports in their fan-in. A cell with
both clocks is crossing logic. A dummy load of the clock tree, which drives
nothing, takes the clock at its input.

The ECO's clock buffer ``eco_clock_112946`` (BUFx4f) is in the check's
clock group, so it counts as clock tree power and as ``clk_fe`` power. Its
name does not follow the tree builder's, so the unit table puts it under
Rest as the ECO clock buffer rather than with the clock tree. It draws
4.30 uW (1.05 uW internal, 3.25 uW switching), and its net carries 13.3 fF
to the clock pins of the four spare flip-flops.

A net's switching power is its toggle rate times its capacitance (pins and
extracted wire, as the timer sums them) times V\ :sup:`2`/2 at 0.7 V. Over
the 85,746 nets this sums to 14.726 mW against the timer's 14.713 mW.

The report step sums the parts, adds the added figure of
``signoff/ncf.limits.toml`` (1.5 mW for each ``fakeram7_256x32``), and fails
when its total differs from the check's ``power_mw`` by more than 0.5%.
``build/power/r12b/power_breakdown.rpt`` holds every table of this record
and the full lists behind them.

2. Results
==========

2.1 Total and annotation
------------------------

The session's total is compared with the check's own figures in the
following table (run power-r12b, and release-12b, sign-off, estimates).

========================  ==========  =================
Figure                    power-r12b  Release-12b check
========================  ==========  =================
Total power               58.925 mW   58.925 mW
Internal                  31.116 mW   31.116 mW
Switching                 14.713 mW   14.713 mW
Leakage                   1.095 mW    1.095 mW
Clock group               7.119 mW    7.119 mW
Register group            13.662 mW   13.662 mW
Combinational group       14.398 mW   14.398 mW
Macros with added figure  23.746 mW   23.746 mW
Annotated pins            297,793 of  297,793 of
                          297,793     297,793
========================  ==========  =================

The total agrees to within 0.001%, and each of the 195,561 cells agrees
with the check's ``power/instances.tsv`` to within 0.12 nW. The target
printed::

    POWER BREAKDOWN session: 195561 cells, 297793 of 297793 pins annotated, 9552 clock-pin cells
    POWER BREAKDOWN total: 58.925 mW, the check's power_mw 58.925 mW (-0.000%, limit 0.5%)
    POWER BREAKDOWN PASS: 58.925 mW within 0.5% of the check, 100.00% of pins annotated, report build/power/r12b/power_breakdown.rpt

2.2 By part
-----------

The power of each part is given in the following table (run power-r12b, in
mW, estimates).

==================================  ========  =========  ======  =======
Part                                Internal  Switching  Total   Share
==================================  ========  =========  ======  =======
SRAM access, Liberty view           10.680    0.035      10.715  18.2%
SRAM added figure, 8 x 1.5 mW       -         -          12.000  20.4%
Clock tree buffers and inverters    3.153     3.880      7.033   11.9%
Clock gates (44 ICG cells)          0.028     0.051      0.079   0.1%
Register clock pins                 8.683     -          8.683   14.7%
Registers, data part                3.104     1.850      4.954   8.4%
Combinational cells                 5.469     8.897      14.366  24.4%
Leakage, all cells                  -         -          1.095   1.9%
Total                               31.116    14.713     58.925  100%
==================================  ========  =========  ======  =======

The clock network (tree, gates and register clock pins) takes 15.795 mW,
more than the SRAMs' own Liberty power. Of the leakage, 1.031 mW is the
SRAM view's fixed 128.9 uW for each macro.

2.3 By unit and by clock
------------------------

The following table splits each part by unit, with the units found by the
instance prefixes of ``scripts/unit_area.py`` (run power-r12b, in mW,
estimates). The SRAM column holds the Liberty power and the added figure,
and the clock network column the tree and the gates. Rest holds the top
level's clock tree, hold buffers, port buffers, repair buffers and the
ECO's clock buffer.

===============================  ======  =======  =========  ========  ======  =======  ======
Unit                             SRAM    Tree     Register   Register  Comb    Leakage  Total
                                         and      clock      data
                                         gates    pins
===============================  ======  =======  =========  ========  ======  =======  ======
Input aligner                    -       -        0.182      0.154     0.123   0.001    0.459
Stage-1 path                     -       -        0.748      0.251     0.596   0.004    1.599
Cancellation FIR                 -       0.004    2.193      1.489     4.582   0.013    8.280
Decimator                        -       -        2.270      1.951     2.316   0.008    6.545
LMS correlator                   22.715  0.160    1.440      1.036     5.637   1.052    32.040
Configuration and crossing       -       0.058    1.756      0.073     0.249   0.008    2.144
of which port and resets         -       0.058    0.196      0.001     0.004   0.001    0.260
of which u_config_crossing       -       -        0.237      0.017     0.012   0.001    0.267
of which u_response_crossing     -       -        0.660      0.001     0.008   0.003    0.672
of which u_output_crossing       -       -        0.663      0.054     0.225   0.002    0.945
Spare cells                      -       -        0.094      0.000     0.000   0.001    0.095
Rest                             -       6.890    -          -         0.863   0.009    7.762
of which clock tree              -       6.886    -          -         -       0.006    6.892
of which ECO clock buffer        -       0.004    -          -         -       0.000    0.004
of which hold buffers            -       -        -          -         0.652   0.000    0.653
of which port buffers            -       -        -          -         0.114   0.000    0.114
Total                            22.715  7.112    8.683      4.954     14.366  1.095    58.925
===============================  ======  =======  =========  ========  ======  =======  ======

The same parts are split by clock in the following table (run power-r12b,
in mW, estimates). The ECO's clock buffer is in the ``clk_fe`` row.

============  ======  =========  =========  ========  ======  =======  ======
Clock         SRAM    Tree and   Register   Register  Comb    Leakage  Total
                      gates      clock      data
============  ======  =========  =========  ========  ======  =======  ======
clk_mod       22.715  6.924      8.423      4.914     14.136  1.091    58.203
clk_fe        -       0.188      0.259      0.040     0.153   0.002    0.642
Both clocks   -       -          -          -         0.077   0.000    0.077
No clock      -       -          -          -         -       0.002    0.002
============  ======  =========  =========  ========  ======  =======  ======

2.4 SRAMs
---------

The duty of each SRAM's pins over the workload is given in the following
table (run power-r12b). Clocked is the toggle rate of the macro's ``clk``
pin over two edges a ``clk_mod`` cycle, CE and WE are the duty of ``ce_in``
and ``we_in``, and reads are CE less WE.

===============  ========  =====  =====  =====  ==============  ==========
SRAM             Clocked   CE     WE     Reads  Power, Liberty  Energy a
                                                (estimate)      clock cycle
===============  ========  =====  =====  =====  ==============  ==========
u_sram_b0_0..3   50.8%     50.8%  25.8%  25.0%  1.375-1.382 mW  2.69 pJ
u_sram_b1_0..3   47.9%     48.0%  24.5%  23.4%  1.297-1.303 mW  2.69 pJ
===============  ========  =====  =====  =====  ==============  ==========

Each SRAM's gate opens exactly in the cycles with ``ce_in`` high, so no SRAM
is clocked without an access. The power column is the macro's internal and
switching power without its leakage. The clock pin draws 98.9% to 99.5% of
it, 1.368 mW and 1.290 mW, because the view charges its access energy on
every clock edge.

2.5 Clock gates
---------------

The 44 clock gates are summarized in the following table, with gates of one
kind on one row (run power-r12b). Open is the share of clock edges that
pass the gate, which equals the duty of ``ENA`` to 0.1% for every gate.

============================================  =====  =======  ===========  ==========  ==========
Gates                                         Count  Open     Registers    Tree below  Clock pins
                                                              each         (uW)        below (uW)
============================================  =====  =======  ===========  ==========  ==========
``u_correlator/u_accumulate_gate``            1      97.5%    676          668.8       775.6
``u_correlator/u_buffer_control``, capture    1      51.0%    128          71.1        74.6
``u_correlator/u_sram_*/u_clock_gate``        8      47.9 to  SRAM         -           -
                                                     50.8%
``u_correlator/u_correction``, result, unit   2      2.2%,    144, 132     5.0, 6.8    3.6, 4.7
                                                     2.9%
``u_correlator/u_resolve_gate``               1      0.8%     274          1.9         2.6
``u_correlator/g_running[*]``                 8      0.6 to   18 to 26     0.2 to 0.3  0.1 to 0.3
                                                     0.8%
``u_cancel/u_slice_*/u_tap_gate``             8      0.8%     112          0.9 to 1.0  1.1
``u_config/g_stage[*]``, ``g_coef[*]``,       15     0.6%     2 to 14      0.1 to 0.2  0.0 to 0.1
mu, delay, ctrl
============================================  =====  =======  ===========  ==========  ==========

The gates cover 2,606 registers and the eight SRAMs. The correlator's
accumulate gate is open in 97.5% of the cycles, because one buffer or the
other correlates in every cycle of a frame (the specification, section
3.2), so its 51-cell tree runs nearly all the time.

2.6 Registers that no gate covers
---------------------------------

The registers that no gate covers are given by unit in the following table
(run power-r12b). Their clock pins see one rising edge every cycle of their
clock. D and Q are the mean toggle rates of the data input and the output
per cycle, and the last two columns count the registers whose output
toggles in under 5% of cycles.

===============================  =========  ==========  =====  =====  ==========  ==========
Unit                             Registers  Clock pins  D      Q      Q under 5%  Their clock
                                            (mW)                                  pins (mW)
===============================  =========  ==========  =====  =====  ==========  ==========
Input aligner                    159        0.182       0.466  0.466  0           -
Stage-1 path                     623        0.748       0.185  0.185  320         0.401
Cancellation FIR                 1,885      2.184       0.379  0.379  182         0.228
Decimator                        1,976      2.270       0.399  0.399  55          0.069
LMS correlator                   492        0.577       0.304  0.304  112         0.137
Configuration port and resets    160        0.194       0.002  0.002  160         0.194
u_config_crossing                345        0.237       0.046  0.046  313         0.219
u_response_crossing              566        0.660       0.001  0.001  566         0.660
u_output_crossing                607        0.663       0.057  0.057  526         0.600
Spare cells                      81         0.094       0      0      81          0.094
Total                            6,894      7.810       -      -      2,315       2.602
===============================  =========  ==========  =====  =====  ==========  ==========

The three crossings and the configuration port hold 1,678 ungated
registers, and the outputs of 1,565 of them toggle in under 5% of cycles in
this workload. They are the FIFO entries of the crossings and the
configuration port's response and setting registers.

2.7 Highest cells and nets
--------------------------

The eight SRAMs are the cells of highest Liberty power, 1.426 mW to
1.511 mW each. They are followed by twelve cells of the clock tree at
23.4 uW to 29.5 uW, eleven BUFx8 (``clkbuf_5_21_0_clk_mod_regs`` the
highest) and the BUFx12f ``delaybuf_3_clk_mod``. The 20 nets of highest
switching power are all nets of the clock tree, at 18.3 uW to 25.7 uW. The
first five are given in the following table (run power-r12b), and the
report lists all 20.

============================================  =========  =======  =====  =====
Net                                           Toggles    C (fF)   Loads  uW
                                              a ns
============================================  =========  =======  =====  =====
``clknet_5_21_0_clk_mod_regs``                2.000      52.43    17     25.69
``clknet_5_22_0_clk_mod_regs``                2.000      51.10    14     25.04
``clknet_5_20_0_clk_mod_regs``                2.000      50.25    16     24.62
``clknet_5_23_0_clk_mod_regs``                2.000      44.72    11     21.91
``clknet_5_25_0_clk_mod_regs``                2.000      42.52    13     20.83
============================================  =========  =======  =====  =====

2.8 Against release-11
----------------------

The parts of run power-r12b are compared with those of run power-r11 in the
following table (in mW, estimates). Run power-r11 was made in the same way
on release-11 (commit 2c6c1b1, release 1.5's base, whose RTL does not hold
CR-2).

==================================  =========  ==========  ======
Part                                power-r11  power-r12b  Change
==================================  =========  ==========  ======
SRAM access, Liberty view           10.716     10.715      -0.001
SRAM added figure                   12.000     12.000      0
Clock tree buffers and inverters    7.052      7.033       -0.019
Clock gates                         0.079      0.079       0
Register clock pins                 8.688      8.683       -0.005
Registers, data part                4.977      4.954       -0.023
Combinational cells                 14.251     14.366      +0.115
Leakage, all cells                  1.097      1.095       -0.002
Total                               58.860     58.925      +0.065
==================================  =========  ==========  ======

The total rises by 0.065 mW (0.11%). The combinational cells take
0.115 mW more, which is 0.071 mW more in hold buffers (4,975 cells against
4,860) and 0.076 mW more in the LMS correlator, whose RTL now holds CR-2's
lines, less about 0.03 mW in the other units. The registers' data part takes
0.023 mW less. The clock tree takes 0.019 mW less, the ECO's clock buffer
included, and the accumulate gate's tree has 51 cells against 53.
The branch estimate of section 3 falls to 0.341 mW to 0.513 mW (0.352 mW
to 0.546 mW in run power-r11), because the new tree has 39 such branches
against 43. The SRAM duties, the gates' open shares, the ungated registers
and the quiet groups agree with run power-r11 to within the last digit.

3. What a bit-exact change could recover
========================================

The following table estimates, from the figures above and without trying
any change, what a change that leaves every output bit the same could
recover from each part (run power-r12b, in mW, estimates). A quiet group is
one bus or one FIFO entry of ungated registers (the register name less its
last index) whose every output toggles in under 5% of cycles. Its gate must
open in every cycle in which a bit changes, so the low figure takes it open
in as many cycles as all its bits toggle together and the high figure only
as often as its busiest bit. Both take off one ICGx1 for each new gate at
0.39 uW, the mean clock-pin power of the design's own ICGx1 cells.

======================  ==================================================  =====  =====  ==============================================
Part                    Change                                              Low    High   Figures it rests on
======================  ==================================================  =====  =====  ==============================================
SRAM access             clock each SRAM only in cycles with an access       0      0      clocked share equals the CE duty (2.4)
SRAM added figure       none, a fixed figure of the specification           0      0      8 x 1.5 mW
Register clock pins     gate 131 quiet groups (1,746 registers)             1.554  1.834  their clock pins draw 1.900 mW
Register clock pins     tie off the clock pins of the 81 spare flip-flops   0.094  0.094  1.17 uW a spare clock pin on average
Register clock pins     narrower enables on gated registers                 0.002  0.014  33 gates open twice as often as their
                                                                                          registers' outputs toggle
Clock tree              a gate at the top of each of 39 branches that       0.341  0.513  84 buffers feed only gates or quiet groups
                        feed only gates or quiet groups
Clock tree              a tree balanced without its 455 dummy loads         0      0.461  the dummy loads drive no net and draw
                                                                                          0.461 mW
Registers, data part    hold the data input while the register does not     0      0.036  D-pin power times the share of D toggles
                        load it                                                           that Q does not follow
Combinational cells     a layout that needs none of the hold buffers        0      0.652  hold buffers draw 0.652 mW
Combinational cells     none found for the FIR's partial products           -      -      2.901 mW on nets at 0.334 toggles a cycle
Leakage                 none                                                0      0      1.031 mW is the SRAM view's fixed leakage
======================  ==================================================  =====  =====  ==============================================

The quiet groups are mostly FIFO entries and the registers behind the
configuration port, as the following table gives by unit (run power-r12b,
in mW, estimates).

===============================  ======  =========  ==========  =====  =====
Unit                             Groups  Registers  Clock pins  Low    High
===============================  ======  =========  ==========  =====  =====
Stage-1 path                     4       101        0.127       0.125  0.125
Decimator                        3       7          0.009       0.007  0.007
LMS correlator                   20      79         0.098       0.090  0.090
Configuration port and resets    34      160        0.194       0.174  0.179
u_config_crossing                20      313        0.219       0.210  0.210
u_response_crossing              26      566        0.660       0.639  0.648
u_output_crossing                24      520        0.593       0.309  0.573
===============================  ======  =========  ==========  =====  =====

The largest single groups are the stage-1 coefficient registers
``u_stage1/coef_negative`` (36 registers, 45.1 uW) and
``u_stage1/coef_early`` (32, 40.1 uW), the correlator's
``u_correlator/tap_shift_n`` (35, 44.2 uW) and the response register
``u_config/response_data`` (31, 38.2 uW). Each entry of the response FIFO
(31 registers, about 38 uW) toggles in under 0.1% of cycles. A gate per
FIFO entry opened by that entry's write would be exact. For the derived
registers of the stage-1 path and the correlator an enable that covers
every change must come from the writes of the registers they are derived
from, which is not checked here.

The ECO's clock buffer drives only the clock pins of four spare flip-flops,
so a tie-off of the spare clock pins would make it needless too and save
4.3 uW more, which the table does not count.

The branch estimate counts the buffers of a branch at the open share of the
branch's highest buffer, and assumes that the quiet groups below it are
gated too, so it adds to the register estimate only when both are made. The
branch that feeds the 44 clock gates from ``clkbuf_0_clk_mod`` has 46
buffers, draws 483.3 uW and can save at most 12.0 uW, since the accumulate
gate below it is open 97.5% of the time. The FIR's partial products toggle
at the rate of the data itself (0.334 toggles a cycle on average, and 70 of
its 16,738 nets above 0.6), because the activity has no glitches, and no
saving was estimated for them. Taken together, the estimates come to
2.0 mW to 3.6 mW, 3.4% to 6.1% of the total.

4. Bad inputs
=============

``make power-breakdown-bad`` spoils a folder of links to the sign-off
folder with ``tests/cases/power/spoil_signoff.py`` and expects each case to
fail. The activity file cut inside a line's braced figures must fail the
whole target in its first step and the session on its own, and a
``report.json`` whose ``power_mw`` is 1% high must fail the comparison. On
release-11's folder (run power-r11) all three cases failed as expected.

The first run on release-12b's folder failed the bad-input target itself.
The spoiler then cut the file at a fixed 12,000,000 bytes, which fell just
after the word ``set`` that opens line 156,775, so the session stopped with
Tcl's argument error and not with the missing brace that the case expects::

    truncated_session: the breakdown failed, but not with '^POWER BREAKDOWN FAIL: .*activity.tcl: missing close-brace'
    POWER BREAKDOWN FAIL: .../bad/truncated/activity/activity.tcl: wrong # args: should be "set varName ?newValue?"

The spoiler now cuts three bytes after the first brace past 12,000,000
bytes, so that the cut falls inside a braced value in any run's file. The
target then passed on release-12b's folder, with every case failing as
expected::

    POWER BREAKDOWN FAIL: .../bad/truncated/activity/activity.tcl line 156775 is not understood: set "::so::activity(u_correlator.g_step\[4\].u_tap._1544_.A)" {7.
    truncated: failed as expected
    POWER BREAKDOWN FAIL: .../bad/truncated/activity/activity.tcl: missing close-brace
    truncated_session: failed as expected
    POWER BREAKDOWN FAIL: total 58.925 mW is -0.990% from the check's 59.514 mW, more than 0.5%
    wrong_total: failed as expected

5. What was not done
====================

* No change was tried. Every recovery above is an estimate from the
  figures, and none was checked against the testbench.
* The breakdown was not run on release-13's sign-off folder, whose inputs
  equal release-12b's byte for byte.
* The workload is 12,028 cycles after reset. The configuration writes and
  the first frame, in which buffer 1 holds no data, weigh more in it than in
  steady operation, so the quiet groups and the SRAM duty of a longer run
  may differ.
* The SRAM figures rest on the typical-only view of ``fakeram7_256x32``,
  which charges a fixed energy on every clock edge whatever the access, and
  on the specification's added 1.5 mW. Read and write energy are not told
  apart.
* Glitch power is left out, as in the check, so the combinational figures
  and the FIR's toggle rates are low bounds.
* The clock of a combinational cell comes from launch clocks only. A cell
  that only a port drives takes that port's input-delay clock.
* The dummy-load and hold-buffer estimates are upper bounds for a layout
  change, and the tree builder or the hold repair may need part of those
  cells in any layout.
* The report step in the wrong-total case reads the tables of the last good
  session, so that case tests the comparison only, not the session.
