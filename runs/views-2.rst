.. ----------------------------------------------------------------------------
.. views-2.rst  Hand-off views of the signed-off database
.. ----------------------------------------------------------------------------

================================================
Run views-2: hand-off views of signoff-3's build
================================================

``make views BACKEND_THREADS=2`` was run on a copy of the build of run
signoff-3, after the views stage gained the hand-off constraints of each
mode, the whole-outline obstructions of the abstract, the pin check and the
view check. Only the views stage ran. The databases, the GDS and the SPEF
kept their dates, and the stage took 12.5 minutes on 2 threads. The build
had been copied from another folder, and its stamps name their inputs by
full path, so the paths in the copied stamps were changed to the new folder
first, after each stamp's settings were found equal.

The check at the end of the stage printed::

    VIEWS PASS: 10 views in build/ncf/views
    GDS LAYERS PASS: no shape above M7

Each view was then spoiled in turn in a folder of links (``make
check-views-bad``), and the check failed each time::

    VIEWS FAIL: ncf_typical.lib is empty
    VIEWS FAIL: ncf_shift.sdc is missing
    VIEWS FAIL: ncf_func.sdc is not self-contained: 26:set scan_en_free [expr {[info exists ::env(NCF_SCAN_EN_FREE)] && $::env(NCF_SCAN_EN_FREE)}]

The corner sessions, timed without port drivers, read the following (the
reports ``7_views_CORNER.rpt``)::

    slow  clk_mod  setup WNS     37.8 ps  TNS        0.0 ps  failing endpoints 0
    fast  clk_mod  hold  WNS      0.1 ps  TNS        0.0 ps  failing endpoints 0
    clk_mod  late  registers  8481  arrival mean  282.8  min  248.5  max  308.9 ps

The hold at the fast corner is +0.1 ps at ``scan_in[11]`` without a port
driver, against +6.1 ps with the BUFx4 of the sign-off. The hand-off
constraints, read back on the block with budgets against the clock pins
and no insertion delay ahead of the pins, fail by about that delay, as
expected (``7_views_sdc_func.rpt``)::

    slow  clk_mod  setup WNS    -80.8 ps  TNS     -612.9 ps  failing endpoints 14
    slow  clk_mod  hold  WNS   -242.3 ps  TNS   -15154.3 ps  failing endpoints 79

The figures of the integration notes come from this run and from run
signoff-3. Not done: a flat timing run of the block inside a top, and a
read of the models by any tool other than OpenSTA.
