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
