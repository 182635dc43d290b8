.. ----------------------------------------------------------------------------
.. stamps.rst  One name for each build file, and stamps by content
.. ----------------------------------------------------------------------------

=====================================================
Runs stamps-1 and signoff-16: stamps and partial make
=====================================================

Up to commit 34703ce the back end (``flow/backend.mk``) named the stage
databases by full path, ``$(PNR_RESULTS)/3_dpl.odb``, while the placement
stages (``flow/pnr.mk``) and the Makefile name them ``build/ncf/3_dpl.odb``.
Make takes the two names for two files, and the full one has no rule, so
``make cts`` never looked at the placement stages: a changed
``flow/detail_place.tcl`` left the old repaired placement in use until
``make dpl`` was named. The stamps also named the files that make passed by
full path as ``./build/...`` and the others as ``build/...``. Release 1.4's
rewire (run rewire-2) therefore ran by hand.

Commit cb1a8be gives every build file one make name, ``BUILD/...``, in the
back end too (``build_name``); the scripts still get the full paths of the
exported variables, so no tool sees another path. ``flow/stamp.sh`` names
every input under the root relative to it, without ``./``, and keeps an old
stamp's date when its content differs only in that form, so that existing
builds are not redone for it. The files that quick recipes make from
sources (the SRAM's fast Liberty, the clock-gate Liberty copies, the layer
map and the views' SDC) are written beside their target and kept with
their old date when their content is the same, since a checkout gives the
sources new dates.

Static check
------------

``make -n cts`` on release-8's finished build lists the stage commands that
make would consider. With the old make files it lists ``flow/cts.tcl``
alone; with commit cb1a8be it lists ``floorplan.tcl``, ``spares.tcl``,
``place.tcl``, ``scan_stitch.tcl``, ``detail_place.tcl`` and ``cts.tcl``,
that is the whole chain back to the floorplan.

Run stamps-1
------------

A fresh clone of 34703ce with cb1a8be's three make files, and a copy of
release-8's build folder with its dates (``cp -a``); release-8's rewire
outputs were deleted first. Each step ran ``make`` as given, with the
thread counts of the Makefile (4 for placement, 12 for the back end).

====  ====================================================  ==========================================================  =======
Step  Change, then command                                  Stages run                                                  Time
====  ====================================================  ==========================================================  =======
A     none; ``make views``                                  the views' SDC recipe only, which kept the file's date      3 s
B     ``touch flow/eco.tcl`` (date only); ``make views``    the same                                                    4 s
C     a comment added to ``flow/eco_hold.tcl``;             both hold lists of the ECO; the lists came out the same,    5.5 min
      ``make views``                                        so the ECO, its GDS and the views were not redone
D     the comment taken out; ``make spare-rewire``          the hold lists again (their script changed back), then      28.3 min
                                                            the rewire, its GDS, extraction and timing at SS and FF
E     a comment added to ``flow/detail_place.tcl``;         the placement repair; its database came out byte for byte   5.4 min
      ``make cts``                                          release-8's, so the tree was not redone
====  ====================================================  ==========================================================  =======

In step A no stamp changed its date, although all of them were rewritten
to the new form. Step D's rewire gave the figures of the hand run rewire-2
on the same database::

    Rewire: 7 pins moved, 32 nets routed again, wire +38.71 um on them, +32.60 um in all (395017.9 um)
    Rewire: 0 cells added, removed or changed
    REWIRE slow setup    221.9 ps  u_config/ctrl_value[1]$_SDFF_PP0_/D  from u_mod_reset_control/core_reset$_DFF_P_/QN to u_config/ctrl_value[1]$_SDFF_PP0_/D
    REWIRE fast hold       8.0 ps  u_config/status[0]$_SDFF_PP0_/D  from spare_15_dff_mod_0/QN to u_config/status[0]$_SDFF_PP0_/D

Run signoff-16
--------------

``signoff run signoff/ncf_rewire.toml -D stage=8_rewire_final --only
frozen,routing -j 2`` on step D's rewired database, with its own
``--out``.
It gave the same as signoff-15 on the hand run::

    PASS  frozen       5 of 5 items passed, 253 s
    PASS  routing      7 of 7 items passed, 808 s
    SIGNOFF PARTIAL ncf-rewire (not signed off): 2 passed; not run: ...

with 0 cells added, removed, resized or moved and 152 nets rerouted, as in
signoff-15. So the rewire stage now runs through ``make`` from a clone that
holds the final database, and redoes only what changed.

Run release-9: a clean build on the mended make files
------------------------------------------------------

One clean ``make signoff`` of commit cb1a8be in a fresh clone with an empty
HOME, started at 15:38 UTC and run once to its end in 9,257 s, exit status
0. The design's sources are release 1.4's (47e2b9a); only the three make
files differ. The stamps demonstration, signoff-16 and CI run ci-1.5a ran
beside it for part of the time, so its stage minutes are longer than
release-8's. The sign-off gave::

    PASS  slack        39 of 39 items passed, 348 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the own checks ``Own checks passed but for the listed misses
(signoff/pending): check-lms-convergence``.

Every stage report up to the global route equals release-8's but for its
run time, and the synthesized netlist equals release-8's once the clone's
folder name is replaced in it. The detailed route differs from its first
step: track assignment laid 38,438 vertical and 64,784 horizontal wires,
where release-8's laid 38,447 and 64,838, and its first pass left 26,752
violations for release-8's 26,632. Both ended at 0 violations. The
sign-off figures that follow from the route differ a little; the others
(cells, area, utilization, coverage, mutants, hold at FF) are equal.

==========================  =================  =================
Figure                      release-9          release-8
==========================  =================  =================
Setup at SS, func           +28.8 ps           +29.1 ps
Setup at SS, shift          +551.4 ps          +551.6 ps
Hold at FF, both modes      +6.8 ps            +6.8 ps
Hold at SS, at TT           +21.1, +14.4 ps    +20.5, +13.9 ps
Worst slew at SS            0.268 ns           0.268 ns
Port skew, clock skew       18.4, 77.4 ps      18.1, 77.5 ps
Wire, on M7                 394,939, 316 um    394,985, 315 um
Vias                        809,809            810,191
IR drop (estimate)          0.76% (5.31 mV)    0.76% (5.30 mV)
Power, clock (estimate)     58.9, 7.1 mW       58.9, 7.1 mW
==========================  =================  =================

The six nets whose names hold the clone's folder are the difference
between the two inputs. Yosys names the Gray-to-binary function results of
the three FIFO crossings after the source file's full path, such as
``u_config_crossing/u_fifo/gray_to_binary$func$/var/cache/CLONE/rtl/ncf_async_fifo.v:101$10254.$result[3]``,
so each clone gives them other names. Their hash entries are
the only bytes in which the databases from synthesis to the tree differ
(42 to 48 bytes each, once the folder name is replaced).

The first real difference is in the route stage's hold repair at global
route. It inserted the same buffers on the same endpoints, but at five
endpoints in another order, so that the new nets ``net12385`` to
``net12389`` join other buffers (for example ``hold12403`` drives
``hold11914/A`` in release-8 and ``u_stage1/history[50]$_SDFF_PP0_/SI`` in
release-9). Their global-route guides are the same shapes under other net
numbers, and the detailed router, which takes the nets in that order,
then routes a little differently. Three runs of the route stage on copies
traced it:

=======  =================================================  ===============================
Run      Input of the route stage                           Order of the five hold buffers
=======  =================================================  ===============================
trace-1  release-9's clock-tree database                    release-9's
trace-2  the same, the six nets renamed to release-8's      release-9's
         names in the database (stopped after the first
         step of the detailed route)
trace-3  release-8's clock-tree database, on commit         release-8's
         cb1a8be's make files (stopped after the global
         route)
=======  =================================================  ===============================

So the order follows the input database and not the make files or the
machine, and each input gives its own order again. A rename in the
database left its hash table in another order than release-8's (trace-2),
so the six names, through that table, are the likely cause, not proved.
Run trace-1 ran the whole route stage (63 minutes, beside other runs), and
its routed database is byte for byte release-9's. The fix would keep the clone's folder out of the netlist's
names, for example by reading the RTL by relative paths at synthesis; it is
listed as open.

CI run ci-1.5a
--------------

``.ci/run`` on commit 6bbc79e in a clean clone with an empty HOME: ``ci:
15 passed, 0 failed`` in 1,397 s, the skip-window check and its bad input
among them.

Run ci-1.5b, the same on commit 3eb9e4f, which adds only records and the
README: ``ci: 15 passed, 0 failed`` in 1,652 s.
