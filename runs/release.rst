.. ----------------------------------------------------------------------------
.. release.rst  Release build of ncf 1.0
.. ----------------------------------------------------------------------------

=============================================
Runs release-1 and release-2: release build
=============================================

The release is built by ``make signoff`` from a clean checkout with an empty
home folder: platform, synthesis, floorplan, placement, scan, repair, clock
trees, routing, fill and GDS, the hold ECO, the views, the full sign-off and
the project's own checks.

Run release-1
=============

``make signoff`` ran on a fresh clone of commit 3b973df. It rebuilt the
block from the RTL of commit 7083813 (the update rule of the specification,
section 3.3) with the adder merge at synthesis, the 328 um by 82 um die,
signals on M2 to M7, the rebuilt ECO and views stages, and ended after
8,566 s with status 2: the sign-off failed on one check.

Floorplan: 10,187.5 um2 of synthesized cells (76,803 cells) and 2,809 um2
of SRAMs over a core of 25,951 um2 start at 50.1% (run fp-r17-2; the same
netlist on the 320 um by 80 um die starts at 52.8%, run fp-r17-1, in a
synthesis and floorplan of the same RTL in a scratch copy).

=================  ===========  ====================================================
Stage              End (min)    Figures
=================  ===========  ====================================================
synthesis          3            76,803 cells
floorplan          3            starting utilization 50.1%, 236 tie cells
placement          19           clk_mod setup +140.3 ps (ideal clocks, SS)
scan               20           16 chains
repair             24           clk_mod setup +124.3 ps, hold +35.2 ps
clock tree         35           setup +96.8 ps at SS, hold +9.7 ps at FF
route              83           global route no overflow, setup +54.9 ps at SS,
                                hold +10.8 ps at FF; detailed route 19,599,
                                2,569, 1,660, 71, 5, 5, 0 markers
finish             86           fill and GDS
ECO                93           0 hold endpoints in func and shift (+2.6 ps at FF)
views              102          10 views, no shape above M7
sign-off           132          26 passed, electrical failed, goals open
own checks         142          all pass but the listed miss check-lms-convergence
=================  ===========  ====================================================

The sign-off figures::

    figures: bench_out_samples_per_kcycle=1000 bench_cycles=12028 synth_cells=76803 die_area_um2=26896
             core_area_um2=25951 cell_area_um2=11284 wire_length_um=3.8918e+05 power_mw=62.444 period_ns=1
             setup_slack_ns=0.10801 hold_slack_ns=0.002586 timed_endpoints=38119 exceptions=16
             excepted_endpoints=488 max_delays_ns=3
    SIGNOFF FAIL ncf (not signed off): 26 passed; failed: electrical; open: goals; not applicable: lock,
             frozen, antenna, rebuilt, levels, faults

The electrical check failed on slew::

    fail slew/func/SS: 50 pins over; worst u_cancel/u_slice_6/_2523_/A 0.3532 ns (at most 0.32)
    fail slew/func/FF: 61 pins over; worst u_cancel/u_slice_6/_2523_/A 0.3887 ns (at most 0.32)

Every pin over the limit is a load of one net of slice 6, ``net2975``, with
93 loads, driven by a BUFx10 that placement had inserted. The route stage
repairs slew on global-route parasitics, on which the net met the limit; the
extracted detailed routing took it over. Commit fa4eb8b gives the route
stage's repair a slew and capacitance margin of 25%.

The goal ``die_area_um2`` (26,896 against 25,600) is open and listed in
``signoff/pending``. The own checks: scan shift passes on all 16 chains
(9,300 scan flops of ``7_final``), reset-x passes, tap latency 6 cycles on
all four updates, SLVT 154 of 80,306 cells (0.2%), utilization 50.1% at the
start and 54.7% placed, no GDS shape above M7, the views check passes, and
the convergence check gives the figures of run lms-4 and is the listed miss
``lms_convergence``.

Tracks of M5 to M7 taken by power and by signals (``check-tracks`` on
``7_final``)::

    layer  direction  pitch_um  tracks  straps power_tracks  power_% signal_tracks  signal_%   free_%
    M5     vertical      0.048    6833     354       1530.7     22.4         114.0       1.7     75.9
    M6     horizontal    0.064    1281      58        416.0     32.5         101.6       7.9     59.6
    M7     vertical      0.064    5125     280       3080.0     60.1           1.6       0.0     39.9

Run release-2
=============

The clone of release-1 was copied with its build, moved to commit fa4eb8b
(the route stage's repair margin of 25%) and ``make signoff`` ran again with
an empty home folder. The stamps are content-based and relative to the
project root, so only the stages whose inputs changed were redone: route,
finish, ECO, views, then the full sign-off and the own checks. The stages up
to the clock tree are those of release-1. A sign-off ``--record`` run of the
figure checks ran beside the sign-off and renewed ``runs/signoff.csv`` (run
record-3)::

    signoff run signoff/ncf.toml --record --only bench,slack,size,placement,routing,power,constrained,
        exceptions,electrical,clocks,parasitics,goals -j 6 --out build/so_record

=================  ===========  ====================================================
Stage              End (min)    Figures
=================  ===========  ====================================================
route              43           repair found 18 slew violations with the margin and
                                inserted 21 buffers in 14 nets; global route no
                                overflow, setup +54.9 ps at SS, hold +10.8 ps at
                                FF; detailed route 19,937, 2,635, 1,487, 69, 4,
                                4, 0 markers
finish             45           fill and GDS
ECO                53           0 hold endpoints in func and shift (+3.7 ps at FF)
views              65           10 views, no shape above M7
sign-off           98           27 passed, goals open
own checks         109          all pass but the listed miss check-lms-convergence
=================  ===========  ====================================================

The sign-off result::

    figures: bench_out_samples_per_kcycle=1000 bench_cycles=12028 synth_cells=76803 die_area_um2=26896
             core_area_um2=25951 cell_area_um2=11288 wire_length_um=3.8925e+05 power_mw=62.445 period_ns=1
             setup_slack_ns=0.098594 hold_slack_ns=0.003701 timed_endpoints=38119 exceptions=16
             excepted_endpoints=488 max_delays_ns=3
    SIGNOFF OPEN ncf (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
folder; in the repository ``signoff lock`` passes. Every check passed; the
open goal is ``die_area_um2`` (26,896 against 25,600 um2), listed in
``signoff/pending``. Among the figures of ``report.json``: setup +98.6 ps
(func, SS) and hold +3.7 ps (func and shift, FF); port registers within
14.6 ps of the mean arrival; IR drop 5.97 mV (0.85%) and power 62.4 mW, of
which 23.7 mW in the SRAMs, both estimates on the SRAM's typical-only view;
0 DRC violations (73,566 markers in the 16 rules that stock blocks break too,
not judged), LVS passes; coverage 99.1% of lines and 98.6% of branches;
mutants 100%, 100% in control; wire 389,252 um, 132 um of it on M7.

Own checks::

    SCAN PASS: 16 chains, 2064 shift cycles each        (9,300 of 9,300 scan flops of 7_final)
    RESET X PASS
    TAP LATENCY PASS: 4 updates, worst 6 cycles, limit 6
    SLVT: 156 of 80326 standard cells (0.2%) in build/ncf/7_final.odb, limit 32%
    UTILIZATION start: 76803 synthesized cells 10187.5 um2 + SRAM 2809.0 um2 over core 25950.6 um2 = 50.1%
    UTILIZATION placed: 7_final.odb, 80326 cells 11288.4 um2 + taps 101.2 um2 + SRAM 2809.0 um2 = 54.7%
    GDS LAYERS PASS: no shape above M7
    TRACKS PASS: 80106 routed signal nets
    VIEWS PASS: 10 views
    LMS CONVERGENCE FAIL                                 (the figures of run lms-4)
    Own checks passed but for the listed misses (signoff/pending): check-lms-convergence

``make signoff`` printed ``make signoff: 6595 s`` (from the route stage on)
and ended with status 0.

Tracks of M5 to M7 taken by power and by signals (``check-tracks`` on
``7_final``)::

    layer  direction  pitch_um  tracks  straps power_tracks  power_% signal_tracks  signal_%   free_%
    M5     vertical      0.048    6833     354       1530.7     22.4         113.8       1.7     75.9
    M6     horizontal    0.064    1281      58        416.0     32.5         101.8       7.9     59.6
    M7     vertical      0.064    5125     280       3080.0     60.1           1.6       0.0     39.9

Release run
===========

After the docs of commit 1f1f594 were pulled into the release-2 clone (they
change no stage input), the release bars were run on the same build (run
release-bars)::

    signoff run signoff/ncf.toml --release -j 8 --out build/signoff_release

It printed::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 26896 (at most 25600) [open: 26,896 um2 (328 x 82 um) against the goal ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ncf (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna,
             rebuilt, levels, faults

With nothing allowed open, the die area goal fails; every other check passes
as in release-2. The release is not signed off on the die area goal and on
the LMS convergence target, the project's own check that stays a listed
miss.

Continuous integration (``.ci/run``, which calls ``make ci``) on a clean
clone of commit 1f1f594 with an empty home folder: ``ci: 12 passed, 0
failed`` in 1,788 s, beside the release run.

What was not run or not met
===========================

- No single clean checkout of fa4eb8b was built end to end; release-2
  reused release-1's stages up to the clock tree, whose inputs fa4eb8b does
  not change.
- The LMS convergence target is missed (runs lms-1 to lms-5, the own check
  ``check-lms-convergence``), and the die area goal is missed; both stand in
  ``signoff/pending``.
- The ECO stage found no hold endpoint to mend, so its incremental route did
  not run.
- The pictures ``runs/routed.png`` and ``runs/placed.png`` are the finish
  and repair stages' own pictures of release-2 and release-1, reduced to 32
  colours; ``runs/units_release.png`` is ``make unit-picture`` on the
  placement of release-1, which release-2 keeps.

