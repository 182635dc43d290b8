.. ----------------------------------------------------------------------------
.. release-1.1.rst  Build and sign-off of release 1.1
.. ----------------------------------------------------------------------------

====================================
Release 1.1: runs dpl-3, fp-11
====================================

Run dpl-3: margin of the placement repair
-----------------------------------------

The slew miss of run release-1 came from a 93-load net that the placement
stage's repair made and that met the limit only on its placement estimate.
``flow/detail_place.tcl`` now repairs with 25% slew and capacitance margins
(``PNR_SLEW_MARGIN``, ``PNR_CAP_MARGIN``). Run dpl-3 built a clean clone of
the commit that adds them, with the RTL of release 1.0, through the repair
stage. The repair found more nets to split, and timing at the slow corner is
that of release-1::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 7 nets.
    clk_mod  setup WNS    124.3 ps  TNS        0.0 ps  failing endpoints 0
    clk_mod  hold  WNS     35.2 ps  TNS        0.0 ps  failing endpoints 0

Run fp-11: outline of the zero-sum update
-----------------------------------------

The RTL of the zero-sum update was synthesized and floorplanned in a clone
with the working files of the RTL port (before its last edits). On the die of
release 1.0 its cells would start at 52.9%, outside 50% +- 2.5%, so the die
grows to the next 4:1 outline in whole micrometres, 332 um by 83 um::

    Floorplan: die 332.00 x 83.00 um, core 0.540 0.540 331.452 82.080
    Floorplan: synthesized cells 10987.3 um2, SRAM 2809.0 um2, starting utilization 51.1%

The die area of 27,556 um2 is over the goal of 26,896 um2, which stays in
``signoff/pending``.
