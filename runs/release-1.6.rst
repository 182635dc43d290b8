.. ----------------------------------------------------------------------------
.. release-1.6.rst  CR-2 in the RTL, full-layer build and power
.. ----------------------------------------------------------------------------

==================================================================
Release 1.6: CR-2 in the RTL, built at full layers
==================================================================

Release 1.6 takes change request CR-2 into the RTL and model, so that RTL,
netlist, layout and specification agree again after release 1.5's metal
fix. The function is exactly release 1.5's: a standing ``packet_error``
skips every update whose window holds a set cycle, up to the cycle before
the update cycle (specification, sections 3.3 and 13.2). No other
behaviour and no limit changed. The hold ECO now times every endpoint again
after its route, and the workload's power is broken down by part, unit and
clock for the power recovery that follows (``runs/power.rst``).

Run release-13 is the build of record: a clean clone of commit dcfbbd6 at
``/var/cache/ncf_release-13`` with an empty HOME, ``make signoff`` on the
pinned thread counts (4 for synthesis and placement, 12 for the back end).
Run release-12, the first clean build of the folded RTL at commit
bf8dcc4, failed sign-off on clock slew, and its fix is the only change to
the flow (below). Its first start, at commit 5f170a9 before the ECO's
re-timing was added, was stopped after placement and started again in a
fresh clone at bf8dcc4.

The fold
========

Sources
-------

The lines of release 1.5's ``eco/cr2/rtl.patch`` and ``eco/cr2/model.patch``
(commit 24033e4) were applied to ``rtl/`` and ``model/`` with ``patch -F0``,
and nothing else changed in the RTL. In the model the only other change is
the default of ``gen_vectors.py --overlay``: the config run's flag spans
that the testbench's own traffic makes, which the locked scenario does not
hold, moved from ``eco/cr2/cases/config.scn`` to
``tests/cases/flags/config.scn``, and the model reads them for the
scenario of the same name in the cases folder. The four fault patches
whose hunks moved by the new lines (``no_stage1_skip``, ``no_freeze_skip``,
``late_strobe``, ``acquire_2047``) and ``tests/cases/reset_x/ctrl_no_reset.patch``
were rebased; their changed lines are the same.

The synthesized netlist of release-13 equals that of release 1.5's CR-2
synthesis (``make cr2-synth`` in release-11's clone) in every line but the
source attributes, which named ``build/cr2/rtl/`` there. It has 78,726
cells, 67 more than release 1.4's RTL, as release 1.5 recorded.

Vectors
-------

``python3 -B model/gen_vectors.py`` regenerated ``tests/cases/vectors``.
Each of the 55 files was compared below its header line with release 1.5's
ECO vectors (``make cr2-vectors`` at 24033e4, ``build/cr2/vectors`` in
release-11's clone)::

    for file in tests/cases/vectors/*.hex; do
      cmp <(tail -n +2 $file) <(tail -n +2 ECO/$(basename $file))
    done

All 55 are equal. ``signoff lock`` gives ``pass files: 0 of 58 locked
files are missing or changed``, so the 45 locked vector files are byte for
byte as before. Of the ten that the lock no longer holds, eight changed:
the five of ``config`` (only the header line of ``_dither`` and ``_in``,
which now names the overlay) and ``freeze_commit``'s ``_out``, ``_regs``
and ``_taps``. These ten are the mainline's vectors from this release on.

Checks
------

``make check-cr2`` now runs on the mainline RTL, in CI and in the own
checks: the nine stand-ins on the locked bench, the config overlay's spans
measured again with the status probe, the directed bench at the window
edges and the five mutants. In run release-13's own checks::

    CR2 PASS: 9 stand-ins, 1 overlay, edges pass, 5 of 5 mutants killed, 236 s

``check-cr2-bad`` (the flag taken out of both windows) fails as expected
in release-13's clone (run cr2-bad-2): eight stand-ins, the overlay and the
directed bench fail, and ``dropped``, which skips no update, passes::

    CR2 FAIL: clear_edge freeze inside overlap readonly reset unmapped update_edge overlay-config edges; 9 stand-ins, 1 overlay, edges fail, 5 of 5 mutants killed, 249 s
    cr2: failed as expected

That the same cases fail on release 1.4's RTL stays as run cr2-1's record (``runs/release-1.5.rst``); that comparison is
no longer made. ``check-skip-window`` and its bad inputs are unchanged and
pass (``SKIP WINDOW PASS: 8 of 8 cases``).

Release 1.5's metal stage (``flow/cr2.mk``, ``eco/cr2/``,
``signoff/ncf_cr2.toml``, the spare-leg, picture and stuck-at scripts) was
dropped from the mainline make, because its patches no longer apply to the
folded sources. Release 1.5 is rebuilt from its commit with ``git checkout
24033e4``, ``make signoff`` and ``make cr2-signoff``.

Run release-12: clock slew at four spare flip-flops
===================================================

Run release-12 (commit bf8dcc4, 4,909 s) ended with::

    FAIL  clocks       14 of 16 items passed, 389 s
    SIGNOFF FAIL ncf (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The two items were ``slew/func/TT`` and ``slew/shift/TT``: ``81.519 ps (at
most 60), spare_28_dff_fe_0/CLK; 4 of 9500 pins over``. Every other check
and every own check passed (but the listed convergence miss). The tree
builder had put the ``clk_fe`` spare flip-flops of groups 17, 22, 23 and 28,
at x = 157.7 to 216.9 um on y = 67.2 um, on the leaf
``clknet_leaf_16_clk_fe`` with thirteen registers of the configuration
crossing and the link reset synchronizer at x = 84.6 to 97.0 um, driven
from x = 117.5 um. The four read 64.1 to 81.5 ps at TT; the registers
beside the leaf buffer read 50.3 to 51.9 ps from the far load. Release-11,
with the same spare places, had 35.0 ps at worst. The synthesized netlist
differs from release-11's by 67 cells, so the placement and the tree
builder's clusters differ too.

The fix is a step of the ECO, so that the tree and everything before it
stay as built. ``flow/eco_clock.tcl`` lists the register clock pins over
55 ps at TT on the finish stage's database with extracted parasitics, and
``eco.tcl`` gives each listed net's pins a ``BUFx4f_ASAP7_75t_L`` at their
centre and routes both nets again. The 55 ps lies between the far and the
near pins of run release-12. On a copy of release-12's database (run
clock-eco-1) the four pins fell to 31.8 to 33.2 ps, the worst register
clock pin was 49.4 ps, and the route ended with 0 violations. Run
release-12b is release-12's clone moved to commit dcfbbd6, where ``make
signoff`` redid the ECO and every stage after it.

The hold ECO re-timed
=====================

After its route the ECO stage times every endpoint again, at SS, TT and
FF in both modes (``flow/eco_retime.tcl``): every register and SRAM data
pin, clock-gate enable and output, 28,853 in all, on the finish stage's
database and on the ECO's, each with its extracted parasitics, in twelve
sessions of one corner, mode and database each. ``flow/eco_retime_check.tcl``
then takes as touched every endpoint whose setup or hold slack moved, and
fails the stage on:

* a negative setup or hold slack at a touched endpoint
* a buffered endpoint whose hold slack fell
* a touched endpoint whose hold fell below the ECO's 6 ps margin, or whose
  setup fell below the route stage's 10 ps margin

A setup loss above the margins is reported and allowed, because a hold
buffer's own delay comes off its endpoint's setup, and the nets that the
ECO routes again (the split nets of DRT-1231 among them) move thousands of
slacks by a few picoseconds either way. On release-11's databases (run
retime-1) 12,282 endpoints moved at SS in func mode, by up to 2.68 ps of
hold and 7.88 ps of setup away from the two buffered ones, and the check
passed.

The bad input (``make check-eco-retime-bad``) runs the ECO again on a copy
of the finish stage's database with eleven hold buffers forced before the
endpoint of least setup slack at SS. On release-11's database (run
retime-bad-1)::

    ECO bad input: 11 buffers before u_correlator/g_product[6].u_product/product_carry_n[9]$_SDFF_PP1_/D
      slow func: setup at u_correlator/g_product[6].u_product/product_carry_n[9]$_SDFF_PP1_/D is -305.28 ps, 28.81 ps before
    ECO RETIME FAIL: 1 failures, see .../reports/7_eco_retime.rpt
    eco_retime: failed as expected

On release 1.6's database (run retime-bad-2, in release-12b's clone,
whose finish-stage database equals release-13's) the forced buffers went
before the shared-sum register that holds the worst setup path (below), and the ECO
also added its clock buffer::

    ECO bad input: 11 buffers before u_correlator/u_sums/u_shared/held_sum_n[18]$_SDFF_PP1_/D
      slow func: setup at u_correlator/u_sums/u_shared/held_sum_n[18]$_SDFF_PP1_/D is -265.75 ps, 48.62 ps before
    ECO RETIME FAIL: 1 failures, see .../eco_retime_bad/reports/7_eco_retime.rpt
    eco_retime: failed as expected

The ECO of release-13 added no hold buffer (no endpoint at FF was at or
under 6 ps) and the clock buffer above. Its re-timing is given in the
following table (``reports/7_eco_retime.rpt``, slacks in ps).

========  =====  =======  ================  ================  ===========  ==========
Corner    Mode   Touched  Setup WNS,        Hold WNS,         Worst setup  Worst hold
                          before, after     before, after     loss         loss
========  =====  =======  ================  ================  ===========  ==========
SS        func   12,864   +48.62, +48.33    +19.89, +19.39    2.14         1.99
SS        shift  8,497    +574.93, +574.93  +33.63, +33.78    2.15         1.64
TT        func   12,596   +297.11, +297.08  +12.08, +11.64    1.79         1.30
TT        shift  8,360    +710.38, +710.38  +20.15, +20.13    1.76         1.11
FF        func   12,466   +346.67, +346.41  +6.10, +6.33      1.76         1.13
FF        shift  12,624   +788.20, +788.20  +6.10, +6.33      1.76         1.13
========  =====  =======  ================  ================  ===========  ==========

The clock buffer and the 58 split nets that the ECO routed again moved
about 12,500 endpoints by at most 2.15 ps, and no touched slack went
negative or under a margin. The hold at FF rose from +6.10 to +6.33 ps.

Full-layer build
================

Run release-13 ran ``make signoff`` in 6,593 s and ended with::

    PASS  slack        39 of 39 items passed, 169 s
    PASS  clocks       16 of 16 items passed, 370 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 709 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    CR2 PASS: 9 stand-ins, 1 overlay, edges pass, 5 of 5 mutants killed, 236 s
    Own checks passed but for the listed misses (signoff/pending): check-lms-convergence

Its databases equal those of run release-12 byte for byte from synthesis
through the finish stage (``1_synth.v`` to ``6_final.odb``), and those of
run release-12b, the moved clone, from there to the final database and its
views, but for the dates in the GDS records (1,716 bytes of equal-sized
files) and the SPEF header's ``*DATE`` line. The detailed route therefore
repeats in a second folder, which release 1.5's comparison (run fold-2) had
shown only through global route. The two sign-off reports give the same
figures, but for the RTL simulation's run time, and the same timing
reports, activity file and per-instance power. Run release-12b took 2,972
s, since it redid only the ECO and the stages after it. The layout picture
``runs/routed.png`` is release-13's finish stage, before the ECO's clock
buffer.

Its figures against release 1.5's base (release-11) and release 1.5's CR-2
in metal (signoff-18) are given in the following table, from each run's
sign-off report. Power, IR drop and the SRAM paths rest on the SRAM's
typical-only view and are estimates.

==============================  ==============  ==============  ==============
Figure                          release-13      release-11      signoff-18
==============================  ==============  ==============  ==============
Cells at synthesis              78,726          78,659          78,726
Cells, final                    86,498          86,098          86,098
Cell area, um2                  10,672.0        10,651.7        10,651.7
Utilization                     55.8%           55.8%           55.8%
Setup, func, SS / TT / FF       +48.3 / +297.1  +28.8 / +294.9  +28.9 / +294.9
                                / +346.4 ps     / +337.9 ps     / +338.2 ps
Setup, shift, SS                +574.9 ps       +551.4 ps       +551.4 ps
Hold, SS / TT / FF              +19.4 / +11.6   +21.1 / +14.4   +20.8 / +14.2
                                / +6.3 ps       / +6.8 ps       / +6.8 ps
Slew, SS / TT / FF              269 / 226 /     268 / 241 /     268 / 243 /
                                237 ps          243 ps          244 ps
Clock slew at registers, TT     49.4 ps         35.0 ps         35.0 ps
Clock skew                      105.3 ps        77.4 ps         77.3 ps
Port skew                       12.6 ps         18.4 ps         18.4 ps
Wire, vias                      398,418 um,     394,939 um,     395,035 um,
                                816,557         809,809         809,918
IR drop                         0.89%, 6.23 mV  0.76%, 5.31 mV  0.76%, 5.31 mV
Power                           58.9 mW         58.9 mW         58.9 mW
Coverage, lines / branches      99.2% / 98.8%   the same        the same
Mutants, all / control          96.7% / 100%    the same        the same
==============================  ==============  ==============  ==============

The cells by unit at synthesis are given in the following table
(``make unit-area``), against release-11. Only the LMS correlator and the
configuration unit changed, by the flag's port and its OR into both window
registers' next state.

==========================  ===============  ===============
Unit                        release-13       release-11
==========================  ===============  ===============
Input aligner               417, 69.7        417, 69.7
Stage-1 path                7,070, 743.2     7,070, 743.2
Cancellation FIR            19,817, 2,476.4  19,817, 2,476.4
Decimator                   13,135, 1,581.3  13,135, 1,581.3
LMS correlator              29,230, 3,174.9  29,226, 3,175.4
Configuration and crossing  9,039, 1,094.8   8,976, 1,091.6
Top level and wrappers      18, 1.3          18, 1.3
Total                       78,726, 9,141.6  78,659, 9,139.0
==========================  ===============  ===============

The figures are cells and cell area in um2. The final database has 400
cells more than release-11's, mostly hold buffers of the route stage
(4,975 against 4,860, run power-r12b) and the tree. The worst setup path
moved within the correlator: release-11's ran from ``lane_unused[2]`` into
the product register ``g_product[6].u_product/product_carry_n[9]``;
release-13's runs from a product register through the shared sum to
``u_sums/u_shared/held_sum_n[18]``, whose capture clock behind the
accumulate gate arrives 76 ps before the launch clock. Its
excerpt from ``timing/func/SS/setup.rpt``::

    Startpoint: u_correlator/g_product[2].u_product/product_carry_n[15]$_SDFF_PP1_
    Endpoint: u_correlator/u_sums/u_shared/held_sum_n[18]$_SDFF_PP1_
    ...
        25   15.3529    0.0244    0.0477    0.3025 ^ clkbuf_leaf_1_clk_mod_regs/Y (BUFx12f_ASAP7_75t_L)
                        0.0246    0.0010    0.3035 ^ u_correlator/g_product[2].u_product/product_carry_n[15]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
    ...
         2    5.9432    0.1510    0.0854    0.6138 ^ u_correlator/u_sums/_0731_/Y (XOR2xp5_ASAP7_75t_L)
    ...
         1    0.5733    0.0159    0.0256    1.1253 ^ u_correlator/u_sums/u_shared/_1946_/Y (OR2x2_ASAP7_75t_L)
                        0.0159    0.0000    1.1254 ^ u_correlator/u_sums/u_shared/held_sum_n[18]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)
    ...
         1    1.9718    0.0277    0.0245    1.1238 ^ u_correlator/u_accumulate_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
    ...
                        0.0192    0.0003    1.2273 ^ u_correlator/u_sums/u_shared/held_sum_n[18]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.1973   clock uncertainty
                                 -0.0236    1.1737   library setup time
    ...
                                            0.0483   slack (MET)

The worst hold path at FF is the scan input ``scan_in[11]`` into
``u_correlator/u_correction/correction_n[124]``, a port budget, at +6.3 ps
(``timing/func/FF/hold.rpt``)::

    Startpoint: scan_in[11] (input port clocked by clk_mod)
    Endpoint: u_correlator/u_correction/correction_n[124]$_SDFF_PP1_
    ...
         1   11.8606    0.0373    0.0198    0.1801 v input6615/Y (BUFx2_ASAP7_75t_R)
                        0.0541    0.0129    0.1930 v u_correlator/u_correction/correction_n[124]$_SDFF_PP1_/SI (SDFHx1_ASAP7_75t_L)
    ...
         1    0.6108    0.0048    0.0121    0.1784 ^ port_delay_37070/Y (BUFx2_ASAP7_75t_L)
                        0.0048    0.0001    0.1784 ^ u_correlator/u_correction/correction_n[124]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1864   clock uncertainty
                                  0.0002    0.1867   library hold time
    ...
                                            0.0063   slack (MET)

The clock skew grew from 77 to 105 ps, and the VDD drop from 5.31 to 6.23
mV; both stay within their limits, and neither was traced further.

Update skip paths
-----------------

``make window-paths`` times the paths that the skip rule depends on, with
the extracted parasitics at each corner in func mode. Run window-1 ran it
in release-12b's clone, whose final database and parasitics equal
release-13's; run window-r11 ran the same script at SS on release-11's
final database, and gave release 1.5's recorded +396.1, +390.2 and +84.4 ps. Their slacks are
given in the following table against release 1.5's base and metal fix
(release-11 and cr2-rewire-1, from ``runs/release-1.5.rst``), in ps.

==========================================  ==========  ==========  ==========
Path                                        release-13  release-11  CR-2 in
                                                                    metal
==========================================  ==========  ==========  ==========
Into ``buffer0_disturbed/D``, setup at SS   +338.9      +396.1      +323.8
Into ``buffer1_disturbed/D``, setup at SS   +336.5      +390.2      +318.4
Flag register to them, setup at SS          +678.8      (none)      +687.3
Flag register to them, hold at FF           +79.7       (none)      +68.4
Worst through ``disturb``, setup at SS      +91.2       +84.4       +84.2
==========================================  ==========  ==========  ==========

With the flag placed by synthesis, the window registers' path keeps 15 ps
more than the metal fix gave it, and the decision path, which the flag
does not enter, keeps +91.2 ps.

Spare cells
-----------

The floorplan check on the final database (``make check-floorplan
PNR_CHECK_DB=build/ncf/7_final.odb``) passes: ``Spares: 37 groups,
farthest register 29.6 um from a group``, every spare input on its group's
tie cells and every spare output unloaded. On release 1.5's CR-2 database
the same check fails on the two used spares, ``Spare output
spare_10_nand2_0/Y is loaded`` among seven findings. The four spare
flip-flops that the ECO's clock buffer now drives are still clocked from
``clk_fe`` and keep their tied inputs.

Sign-off runs
-------------

Run signoff-20 is ``signoff run signoff/ncf.toml --release`` and run
signoff-21 ``signoff run signoff/ncf.toml --record``, side by side in
release-13's clone with 7 threads each, after its ``make signoff``.
Signoff-21 writes the ``ncf`` rows of ``runs/signoff.csv``. They ended
with (1,026 s and 1,018 s)::

    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The recorded rows move from release-8's figures to release-13's: setup
+48.3 ps, hold +6.3 ps, 78,726 cells at synthesis, 10,672 um2, 398,418 um
of wire and 58.92 mW. The ``ncf-cr2`` rows stay as release 1.5's record.

Continuous integration
======================

``.ci/run`` in a clean clone with an empty HOME. Run ci-1.6c is on the
commit that records this release. Runs ci-1.7a and ci-1.7b are on a454f13 and
69fe416, which change the documents and one comment of the func-mode
constraints, and the layout was not built again for them.

=======  =======  =====================  =======
Run      Commit   Result                 Seconds
=======  =======  =====================  =======
ci-1.6a  04bfb6e  16 passed, 0 failed    1,206
ci-1.6b  455a117  16 passed, 0 failed    1,215
ci-1.6c  88778d5  16 passed, 0 failed    1,100
ci-1.7a  a454f13  16 passed, 0 failed    1,122
ci-1.7b  69fe416  16 passed, 0 failed    1,173
=======  =======  =====================  =======

Not done
========

* The clock-slew step of the ECO takes its 55 ps from one case, run
  release-12. A net whose near pins read over 55 ps would get them in its
  buffer too, and the sign-off check would judge the result.
* The re-timing allows a setup loss above the 10 ps margin, as set out
  above; only the bad input, with eleven forced buffers, shows it failing.
* Release 1.5 was not rebuilt from its commit. Its files there are
  untouched.
* The power breakdown's estimates were not tried (``runs/power.rst``).
* The clock-skew and VDD-drop changes against release-11 were not traced.
