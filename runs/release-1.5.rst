.. ----------------------------------------------------------------------------
.. release-1.5.rst  Base build of record and change request CR-2 in metal
.. ----------------------------------------------------------------------------

===========================================================
Release 1.5: a base that repeats, and CR-2 in metal only
===========================================================

Release 1.5 is release 1.4's design rebuilt so that its layout comes out
the same in any checkout, and change request CR-2 (specification, sections
13.2 and 13.3) made on that layout with two spare gates. The RTL, model,
bench, vectors and constraints of release 1.4 are unchanged. CR-2 lives in
``eco/cr2/`` as patches and a rewire list, which ``make cr2`` applies to
copies under ``build/``.

Run release-11 is the build of record: a clean clone of commit 2c6c1b1 at
``/var/cache/ncf_release-11`` with an empty HOME, ``make signoff`` on the
pinned thread counts (4 for synthesis and placement, 12 for the back end).
The same clone was then moved to commit d79ea68, which adds only the CR-2
stages and checks, and ran ``make cr2``, ``signoff run
signoff/ncf_cr2.toml --record`` and ``make cr2-signoff``. No base stage was
redone, since none of their inputs changed.

Run fold-2 is the second clone of 2c6c1b1, at
``/var/cache/fold_fold-2/second_checkout_of_ncf``, started beside
release-11 and stopped once it had written its global-route database.

A base that repeats in any folder
=================================

Names
-----

Synthesis read the RTL by absolute path, and Yosys names a function's
result net after its source file, so six nets of the FIFO crossings held the
clone's folder (``gray_to_binary$func$/var/cache/CLONE/rtl/ncf_async_fifo.v:101$10338.$result[4]``).
Commit e1c8d43 passes the RTL relative to the checkout. The synthesized
netlists of two clones at ``/var/cache/pt_a`` and
``/var/cache/pathtest_bb_longer`` were then equal byte for byte, and so
were their databases and SDC, and no name holds a folder.

The two-clone synthesis was run paths-1. Run release-10, the first build of
commit e1c8d43, was stopped after its ECO stage once fold-1 had shown that
its tree would not repeat; its final database served the trials below.

Run fold-1: the names were not the whole cause
----------------------------------------------

Run fold-1 built commit e1c8d43 in a second folder beside run release-10 in
a first. Synthesis, floorplan, spares, placement, scan and repair gave
identical databases, but the clock-tree databases differed in the
orientation of two hold buffers (``hold7173`` and ``hold7183``: ``FS`` in
release-10, ``S`` in fold-1), and the global-route hold repair then ordered
its last five buffers differently, as release-9 had against release-8. The
two stage logs differ in one line each::

    [INFO DPL-0020] Mirrored 23265 instances     (release-10)
    [INFO DPL-0020] Mirrored 23267 instances     (fold-1)

Runs cts-exp-a and cts-exp-b repeated the clock-tree stage on fold-1's
repaired placement, each in a private mount namespace with its clone at the
same path, ``/tmp/ncf_canon``. They mirrored 23,266 and 23,267 cells, so
the stage does not repeat even in one folder. The installed
``optimize_mirroring`` keeps the nets in a hash map keyed by address and
sorts them by wire length, so nets of equal length come in address order.
The tree and the repairs create their cells and nets in the same session,
at addresses that change from run to run.

Run mirror-1 took release-10's clock-tree database with every mirrored
cell set back to its row's orientation and ran ``optimize_mirroring`` alone
in six fresh sessions: two plain, two with address randomization off, and
two from a folder of another name length. All six mirrored 23,266 cells and
wrote the same DEF. Read from a database, the command repeats.

Commit 2c6c1b1 therefore writes the clock-tree stage's repaired placement
as ``4_cts_placed.odb`` and mirrors it in a session of its own
(``flow/mirror.tcl``), which also runs the stage's checks and report. The
placement stage's ``optimize_mirroring`` follows its repairs in one session
as before; its databases were equal in every pair of runs here, so it was
left as it is.

Run fold-2: identical through global route
------------------------------------------

Release-11 and fold-2 ran commit 2c6c1b1 side by side, each with 4 threads
to placement and 12 after it. Every database through global route is equal
byte for byte: ``1_synth.v``, ``1_synth.odb``, ``1_synth.sdc``,
``2_floorplan.odb``, ``2_spares.odb``, ``3_place.odb``, ``3_scan.odb``,
``3_dpl.odb``, ``4_cts_placed.odb``, ``4_cts.odb`` and ``5_grt.odb``. Every
stage report is equal but for its run-time line::

    3_dpl_congestion.rpt  [INFO GRT-0303] Global routing runtime = 00:01:37 / 00:01:39
    4_cts.rpt             Run time 1.7 min / Run time 1.6 min
    5_grt_congestion.rpt  [INFO GRT-0303] Global routing runtime = 00:00:10 / 00:00:09

Both mirrored 23,266 cells at the tree. The detailed route, finish, ECO and
views were not run in fold-2. An earlier run of the route stage on a copy of
its input database gave the same routed database byte for byte (run
trace-1, ``runs/stamps.rst``).

The base build of record
========================

``make signoff`` of release-11 took 5,299 s and ended with::

    PASS  slack        39 of 39 items passed, 228 s
    PASS  drc          3 of 3 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    Own checks passed but for the listed misses (signoff/pending): check-lms-convergence

Its ECO added two hold buffers, as release-8's did (``u_aligner/mod_dither[3]``
at +4.2 ps and an SRAM write-data pin at +5.8 ps before them).

The figures against release-8 are given in the following table. Cells,
area, utilization, coverage, mutants, hold at FF, IR drop and power are
equal. The routed figures equal release-9's to the last digit and differ
from release-8's as release-9's did.

==========================  =================  =================  =================
Figure                      release-11         release-9          release-8
==========================  =================  =================  =================
Setup at SS, func           +28.8 ps           +28.8 ps           +29.1 ps
Hold at FF, both modes      +6.8 ps            +6.8 ps            +6.8 ps
Port skew                   18.4 ps            18.4 ps            18.1 ps
Wire                        394,939 um         394,939 um         394,985 um
Vias                        809,809            809,809            810,191
Cells, cell area            86,098, 10,651.7   the same           the same
IR drop, power (estimates)  0.76%, 58.9 mW     the same           the same
==========================  =================  =================  =================

The difference from release-8 lies in the global-route hold repair's last
five buffers. In release-11, as in release-9, ``hold12403`` drives
``u_stage1/history[50]$_SDFF_PP0_/SI`` and ``hold12407`` drives
``hold11914/A``; in release-8 ``hold12403`` drives ``hold11914/A``. The
repair orders them by the clock-tree database it reads (runs trace-1 to
trace-3). Release-8's tree was built in one session with its mirroring, and
release-11's is mirrored from a fresh read, so their databases differ and
the order with them. Release-8's order cannot be rebuilt now: its tree
stage does not repeat (runs cts-exp-a and cts-exp-b). Release-9's did give
release-11's order, through the same kind of in-session tree.

Change request CR-2
===================

Where the flag can join
-----------------------

The first RTL patch ORed the flag into ``disturb``, so that it would also
count in the update cycle. Read on fold-1's clock-tree database, the path
through ``disturb`` into the decision gate ``u_correlator/_2316_`` and on
to the central tap register's clock-gate enables kept 12.0 ps at SS
(placement wires, an estimate), and 84.4 ps on release-11's routed and
extracted database; a rewire takes about 150 ps (specification, section
8.5). The window registers' next state, which the same signal reaches
through the inverter ``u_correlator/_2453_``, kept 390.2 ps. The
specification therefore lets the flag count up to the cycle before the
update cycle, and the RTL patch, the model patch, the directed bench and
the metal fix all take that cycle (sections 13.2 and 13.3). The flag
register ``u_config/status[3]$_SDFF_PP0_`` sits by the configuration
registers at (136.4, 38.9) um and the window registers at (88 to 89,
61) um, about 70 um apart.

The rewire
----------

Group 10, at about (99, 67) um, is 15.8 um from the inverter and 12.5 um
from the window registers' next-state gates; group 6 is 15.2 um from them
but 20 um further from the flag. ``eco/cr2/cr2.rewire`` takes a NAND2 and
an INV of group 10. Run cr2-rewire-1 (``make cr2-rewire`` in release-11's
clone) gave::

    Rewire: 5 pins moved, 6 nets changed
    Rewire: 22 nets split on a pin's shape at a gcell line
    Rewire: 28 nets to route again
    Router violations: 0 in .../reports/8_cr2_final_drc.rpt, 0 in the router's record
    Rewire: 5 pins moved, 28 nets routed again, wire +100.69 um on them, +95.82 um in all (395034.9 um)
    Rewire: 0 cells added, removed or changed

Each used spare's place, legs and routed wire (``scripts/spare_legs.tcl``)
are given in the following table. The distances are in x plus y between
pin centres.

=====================  =====  ==================  ===================================  ========  =========
Spare                  Group  Place, um           Leg                                  Distance  Net wire
=====================  =====  ==================  ===================================  ========  =========
``spare_10_nand2_0``   10     (99.52, 67.23)      A from ``u_correlator/_2453_/Y``     15.8 um   16.8 um
                                                  B from the flag register's ``QN``    66.3 um   71.7 um
                                                  Y to the INV                         3.7 um    3.7 um
``spare_10_inv_0``     10     (96.28, 67.50)      Y to ``_2454_/C`` and ``_2455_/C``   12.6 um   13.0 um
=====================  =====  ==================  ===================================  ========  =========

The flag's leg is long, but its path keeps 687.3 ps of setup at SS after
the change, so it needs no buffer. The flag register's ``QN`` net also
feeds a hold buffer and two gates of the configuration unit, whose paths
the sign-off run times.

Slack of the joined paths
-------------------------

``make cr2-base-timing`` and ``make cr2-timing`` time every joined pin in
one session a corner and mode, with the extracted parasitics and each
mode's own constraints, before and after the change. The worst paths
through them, in ps, are given in the following table (the shift mode's
setup has over 9 ns everywhere).

=============================================  =========  =========  =========  =========  ==========
Path                                           Setup SS   Setup SS   Hold FF    Hold FF    Hold FF
                                               before     after      before     after      shift,
                                                                                           after
=============================================  =========  =========  =========  =========  ==========
address decode to ``buffer0_disturbed/D``      +396.1     +323.8     +87.8      +68.4      +68.4
address decode to ``buffer1_disturbed/D``      +390.2     +318.4     +89.2      +69.5      +69.5
flag ``QN`` to the window registers            (none)     +687.3     (none)     +68.4      +68.4
window register to itself                      (hold)     (hold)     +29.9      +29.9      +29.9
decision gate ``_2316_/C``, not changed        +84.4      +84.2      +113.8     +113.7     +113.7
=============================================  =========  =========  =========  =========  ==========

The change costs the window registers' path 72 ps at SS, within the 150 ps
of section 8.5, and leaves 318.4 ps. The shortest new hold path, from the
flag through both spares, keeps 68.4 ps at FF, above the ECO's 6 ps
margin. The typical corner's lines are in the same reports.

The worst changed path at SS, from ``reports/8_cr2_final_timing_slow_func.rpt``
(the inverter ``_2453_``, an xp33 cell, now drives a 16.8 um leg to group 10)::

     2    9.9   53.3   49.6  738.7 v u_correlator/place4509/Y (BUFx2_ASAP7_75t_L)
     1    3.1  148.0   99.9  838.6 ^ u_correlator/_2453_/Y (INVxp33_ASAP7_75t_R)
     1    1.9   48.6   22.9  861.4 v spare_10_nand2_0/Y (NAND2x1_ASAP7_75t_L)
     2    2.7   29.3   21.9  883.4 ^ spare_10_inv_0/Y (INVx2_ASAP7_75t_L)
     1    0.9   54.2   34.3  917.7 v u_correlator/_2455_/Y (A2O1A1O1Ixp25_ASAP7_75t_R)
                54.2    0.1  917.9 v u_correlator/buffer1_disturbed$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                            1236.3   data required time
                             318.4   slack (MET)

Frozen figures
--------------

``signoff/ncf_cr2.toml`` freezes the placement, base layers, clock tree,
ports, pins, pin order and outline against release-11's final database,
with no ``except``. Its frozen check reported 0 changes in each, and its
goals held ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0. It counted 159 nets rerouted: the 28 that the stage
routed again and the neighbours whose wires the router moved.

The change's figures against release-11's are given in the following
table.

==========================  =================  =================
Figure                      CR-2               release-11
==========================  =================  =================
Setup at SS                 +28.9 ps           +28.8 ps
Hold at FF                  +6.8 ps            +6.8 ps
Port skew                   18.4 ps            18.4 ps
Wire, vias                  395,035 um,        394,939 um,
                            809,918            809,809
Cells                       86,098             86,098
IR drop, power (estimates)  0.76%, 58.9 mW     0.76%, 58.9 mW
Cells at synthesis          78,726 (patched)   78,659
==========================  =================  =================

The synthesis of the patched RTL, which only equivalence reads, has 67
cells more than the base's; the difference was not traced further. The
layout is not made from that netlist.

Sign-off of CR-2
----------------

``signoff/ncf_cr2.toml`` includes the locked limits and repeats
``ncf.toml``'s settings, with its own design description
(``eco/cr2/design.json``): the patched RTL and model under ``build/cr2``,
the locked testbench with the ECO's vectors, and ``files.synth`` from
``make cr2-synth``. Run signoff-17 is ``signoff run signoff/ncf_cr2.toml
--record`` in release-11's clone (517 s), which wrote the ``ncf-cr2`` rows
of ``runs/signoff.csv`` and passed every other check. Runs signoff-18 (the
full run) and signoff-19 (``--release``) then ran side by side from ``make
cr2-signoff``, 7 threads each::

    PASS  slack        39 of 39 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  frozen       7 of 7 items passed, 249 s
    PASS  rtl          6 of 6 items passed, 410 s
    PASS  drc          3 of 3 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 774 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf-cr2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release bars gave the same last line. Equivalence compared the
rewired layout with the synthesis of the patched RTL register by register
(with ``scan_en`` and ``test_mode`` at 0, as the base's does), the RTL check
compared it with the patched RTL, and the testbench, gate-level runs,
coverage and mutants ran on the patched RTL with the ECO's vectors. The
lock check is not applicable in a clone outside the project's own folder;
``signoff lock`` passes in the working copy.

Checks of the change
--------------------

``make cr2-signoff`` ended with CR-2's own checks, run cr2-1 (2,039 s for
both sign-off runs and these checks together)::

    CR2 PASS: 9 stand-ins, 8 failing on release 1.4 as expected, 10 of 10 locked runs with the ECO vectors (changed: config freeze_commit), edges pass, 5 of 5 mutants killed, 200 s
    CR2 FAIL: clear_edge freeze inside overlap readonly reset unmapped update_edge overlay-config locked-config locked-freeze_commit edges; ... 201 s
    cr2: failed as expected

The second line is ``check-cr2-bad``, with the flag taken out of both
windows (``tests/faults/cr2_no_flag.patch``). Each stand-in that CR-2
changes fails on release 1.4's RTL with the patched model's vectors, for
example::

    CR2 readonly on release 1.4: ERROR 1962.430 ns cycle 1854: output word 906 is d0b1c065, expected d0b3c065
    CR2 update_edge on release 1.4: ERROR 2472.430 ns cycle 2364: output word 1161 is 39331e2c, expected 39331e2d

The ``dropped`` stand-in (``tap_write_dropped`` and ``STATUS`` writes alone)
passes on both. The directed bench (``tests/cr2/cr2_tb.sv``) lands each
error and clear on its planned frame cycle and reads ``UPDATES`` after each
decision: on the CR-2 RTL ``CR2 EDGES PASS: 8 cases, 111 and 4 decisions, 31
flag episodes landed``; on release 1.4's RTL cases 1 to 6 and 8 fail, with
51 decisions ``applied, expected skipped (flag)``, and case 7 passes. Its
case 7 makes ``out_overflow`` and ``out_underflow`` by running ``clk_fe``
25% slow and then fast, far beyond the offsets of specification section
7.3. The five mutants of the patched lines (the flag term taken out of one
window or the other, the flag stuck at 1, inverted, or read from
``STATUS[2]``) are each killed by seven to nine stand-ins and the directed
bench.

Of the locked cases, ``config`` and ``freeze_commit`` change by design. In
``freeze_commit`` the writes to ``TAP_STAGE`` 8 to 11 with 8 taps are
writes to unmapped addresses, so the flag stands from cycle 2427 to the end
and the skipped updates go from ``4 6 7 8`` to ``4 5 6 7 8 9 10``. In
``config`` the flag is set by the scenario's write to tap 8 in cycle 396 and
by the testbench's own traffic, and cleared by its ``STATUS`` writes; the
skipped updates go from ``0 1 6 7 8 9 11`` to ``0 1 2 3 4 5 6 7 8 9 11``.
The testbench's own spans are not in the scenario, so they were measured on
release 1.4's RTL, which sets and clears the flag as CR-2's does, with a
probe around the locked bench (``tests/cr2/status_probe.sv``), and the
model reads them from ``eco/cr2/cases/config.scn``. ``check-cr2`` measures
them again on both RTLs and fails if they move. The other nine locked
scenarios give the locked vectors bit for bit below their header line.

Stuck-at faults
---------------

Run faults-1, ``make check-cr2-faults`` on the CR-2 database, lists 14
stuck-at faults on the change's pins (both pins of the INV, the three of
the NAND2 and the two moved load pins), 8 after equivalence collapsing, and
settles each with a SAT miter over one capture cycle of full scan
(``scan_en`` and ``test_mode`` at 0, every scan flip-flop loadable, the
SRAM and clock inputs unknown), confirmed in Icarus with the kit's cell
models::

    CR2 FAULTS netlist: 194886 instances, 9415 scan flip-flops on 16 chains, 0 SDFH cells off the chains
    CR2 FAULTS: 14 stuck-at faults on the change's pins (8 after collapsing), 14 detected in one capture cycle through scan, 0 not detected

All 14 are reachable by scan: the change uses no spare flip-flop, and both
gates lie between the scan flip-flops of the address decode, the flag and
the window registers. On release-11's database before the change, whose
spare pins are tied, 10 of them are not detected and the check fails, as
``check-cr2-faults-bad`` expects. Not modelled: transition faults on the
new legs, opens and bridges, and capture with ``test_mode`` at 1.

The skip-window check
---------------------

The ``freeze`` case of ``check-skip-window`` now sets ``freeze`` in block
4's window and clears it in block 9's, so blocks 7 and 8 are skipped for
``freeze`` alone. With ``freeze`` taken out of the rule
(``tests/faults/no_freeze_skip.patch``) it fails, in run ci-1.5d::

    SKIP WINDOW FAIL: 1 of 8 cases failed (freeze), 25 s
    skip_window_freeze: failed as expected

The stage-1 fault still fails the same five cases.

Trials on release-10
--------------------

Before release-11 finished, the CR-2 stages ran on release-10's final
database (commit e1c8d43's layout, built in one session with its mirroring),
with 4 threads. Run trial-1 (``make cr2-rewire cr2-timing cr2-views``) gave
the same rewire, wire and path slacks as cr2-rewire-1 to the last digit,
and its views passed. Run trial-2, a full ``signoff run
signoff/ncf_cr2.toml`` on it, passed 28 checks and failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ncf-cr2: run once with --record, and commit it

That is why the release ran ``--record`` (signoff-17) before the full run.
A first try of the patched synthesis in the trial clone stopped because
make passed the RTL list with newlines and both make files owned the
netlist; ``make cr2-synth`` now passes it on one line through a done file.

Continuous integration
----------------------

``.ci/run`` in a clean clone with an empty HOME. Run ci-1.5c, on commit
d79ea68, failed the CR-2 step: two mutant patches no longer applied
exactly after the RTL patch's comment grew by a line. Commit 24033e4
rebased them. Run ci-1.5e is on the commit that records this release, and
ci-1.5f on the one after the review mend; the commit after it changes only
records.

=======  =======  =====================  =======
Run      Commit   Result                 Seconds
=======  =======  =====================  =======
ci-1.5c  d79ea68  15 passed, 1 failed    1,084
ci-1.5d  24033e4  16 passed, 0 failed    1,016
ci-1.5e  b4d104d  16 passed, 0 failed    1,191
ci-1.5f  cfb3328  16 passed, 0 failed    1,120
=======  =======  =====================  =======

Not done
--------

The folder comparison stopped fold-2 after its global route; the detailed
route, finish, ECO and views were run once. Release 1.4 was not rebuilt
from its commit (47e2b9a) in this session; that commit's files are
untouched, so it stays buildable as it was. ``make spare-rewire`` (the
trial change of release 1.4) now passes the functional mode to the timing
script that CR-2 extended; it was not run again. The directed bench
``tests/cr2/cr2_tb.sv`` repeats the clock, reset and port scaffolding of the
other directed benches, which have no shared include. The picture of the change is
``runs/cr2_spares.png`` (used spares in magenta, with legs to the pins they
join) and the routed block is ``runs/cr2_routed.png``.
