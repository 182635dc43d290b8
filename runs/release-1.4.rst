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
Run release-7 is the release build.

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
