.. ----------------------------------------------------------------------------
.. signoff-3.rst  make signoff from a clean checkout
.. ----------------------------------------------------------------------------

===============================================
Run signoff-3: make signoff of a clean checkout
===============================================

``make signoff`` was run on a fresh clone of commit dbe783d, with an empty
home folder, and rebuilt the block from the RTL to the hand-off views:
platform, synthesis, floorplan, placement, scan, repair, clock trees,
routing, fill and GDS, the hold ECO and the views. It then ran the sign-off
command on ``7_final`` and the own checks. Before the sign-off step began,
the clone was moved to commit 2bb47e2, which changes only documents, the
pending list and ``runs/signoff.csv``, so that the command read the current
lists. No input of any stage changed with it.

Sign-off result
---------------

The command passed::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_out_samples_per_kcycle=1000 bench_cycles=12028 synth_cells=70043 die_area_um2=25600
             core_area_um2=24623 cell_area_um2=10630 wire_length_um=3.5464e+05 power_mw=61.472 period_ns=1
             setup_slack_ns=0.033382 hold_slack_ns=0.006122 timed_endpoints=36129 exceptions=16
             excepted_endpoints=488 max_delays_ns=3
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
folder. In the repository it passes (``signoff run signoff/ncf.toml --only
lock``). Power, IR drop and the SRAM paths rest on the SRAM's typical-only
view and are estimates.

The build repeated run signoff-2 exactly. Detailed routing gave the same
marker counts after each pass (16,926, 2,246, 1,280, 36, 0), the ECO stage
again found no hold endpoint, and every recorded figure is equal.

Own checks
----------

Every own check passed on ``7_final``, with the same figures as on the
build of run signoff-2::

    SCAN PASS: 16 chains, 2064 shift cycles each
    RESET X PASS
    TAP LATENCY PASS: 4 updates, worst 5 cycles, limit 6
    SLVT: 140 of 75775 standard cells (0.2%) in build/ncf/7_final.odb, limit 32%
    UTILIZATION start: ... = 49.8% (target 50% +- 2.5)
    UTILIZATION placed: 7_final.odb, ... = 55.0% (limit 65%)
    GDS LAYERS PASS: no shape above M7
    TRACKS PASS: 75431 routed signal nets
    Own checks passed

Time
----

The following table gives the wall time of each part. The machine also ran
the continuous integration checks and a sign-off of another build during
the first half of the run, so the route stage took 108 minutes on 12
threads against 82 in run drt-2.

======================================  =========  =======
Part                                    Ended at   Minutes
======================================  =========  =======
start                                   01:28:31   -
platform, synthesis, floorplan          01:31:08   2.6
global placement                        01:41:48   10.7
scan stitching                          01:42:42   0.9
repair and detailed placement           01:47:41   5.0
clock trees                             02:02:30   14.8
global and detailed routing             03:50:29   108.0
fill and GDS                            03:53:53   3.4
extraction, hold lists, ECO, GDS        03:59:27   5.6
hand-off views                          04:06:00   6.5
sign-off command (-j 8)                 04:35:30   29.5
own checks                              04:41:20   5.8
``make signoff``                        -          192.8
======================================  =========  =======

``make signoff`` printed ``make signoff: 11569 s`` and ended with status
0. The end times are those of the stage logs, and the sign-off and own
check lines are read from the run's output to the nearest half minute.
