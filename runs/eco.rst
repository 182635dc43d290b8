.. ----------------------------------------------------------------------------
.. eco.rst  ECO stage on the routed ncf block
.. ----------------------------------------------------------------------------

===================================================
Runs eco-1 and eco-2: hold ECO on the routed layout
===================================================

Run signoff-1 left one hold miss at FF (-2.6 ps at the register of
``mod_s2_data[1]``) and 17 ports without a buffer. Run eco-1 tried to mend
both on the routed database of run drt-t8 and failed. The causes were found
on the same database, and the fix moved the port buffers into the flow and
rebuilt the ECO stage.

Cause of the false hold list
----------------------------

The ECO stage of eco-1 called ``extract_parasitics`` and then timed hold, but
the timer reads extracted parasitics only through ``read_spef``. It timed the
wires as bare pin loads and listed 148 endpoints, mostly SRAM write-data
pins, where sign-off lists one. A second difference came from the
platform's RC script, whose per-layer wire figures for placement replace the
technology's layer resistances when the extraction runs in the same session.

The following table gives hold at FF in mode func on the drt-t8 database
for each way of getting the parasitics. Sign-off's figures are -2.6 ps on
``clk_mod`` (one endpoint) and +11.6 ps on ``clk_fe``.

=============================================  =======  ======  =========
Parasitics                                     clk_mod  clk_fe  Endpoints
=============================================  =======  ======  =========
extracted, no ``read_spef`` (eco-1)            -22.7    -10.1   146
extracted with the RC script, read as SPEF     -6.8     +7.8    1
sign-off's own SPEF                            -2.6     +11.6   1
``flow/extract.tcl`` (database alone)          -2.6     +11.6   1
=============================================  =======  ======  =========

``flow/extract.tcl`` reads the database alone and takes over only the cut
resistances of the RC script, since the technology LEF has none. Its hold
figures equal sign-off's to 0.1 ps. It now serves the ECO stage and the
hand-off SPEF.

Incremental routing (eco-2)
---------------------------

Run eco-2 put one BUFx2 before ``u_aligner/s2_port[1]`` on the drt-t8
database, with fill removed, every placed cell locked, the wires of the two
cut nets destroyed and the rest kept. The global router rerouted 1 net, and
the detailed router's first pass ran in its incremental mode, in which nets
that keep their wires are not ripped up::

    [INFO GRT-0009] rerouting 1 nets.
    Completing 30% with 31 violations.
    Completing 100% with 128 violations.
    [INFO DRT-0199]   Number of violations = 128.
    Metal Spacing       26    102      (M1, M2)

The pass took 24.5 minutes on 8 threads and 23.6 GB, because every worker
still checks its whole region. The run was stopped after it, so that the
detailed route of the next full run had the memory, and the 128 spacing
markers were left to the later passes, which were not run. Run eco-1's
674,075 violations in its first pass came with 243 new cells, among them
port buffers on nets that were cut at the port, and were not reproduced
with one buffer.

Views on the old database (views-1)
-----------------------------------

``make views`` was run once on the drt-t8 database to try the stage before
the new layout existed. It wrote the abstract, both netlists and a Liberty
model and SPEF for each corner in 8 minutes on 3 threads, with no warning.
Timed without port drivers, as the views are, hold at FF read -13.2 ps on
``clk_mod`` there (the port register above). Its SPEF came from an
extraction in a session with the platform's RC script loaded, which the
table above shows to read about 4 ps pessimistic, so the views stage now
reads the SPEF of ``flow/extract.tcl``. These views were not kept.

Fix
---

* Every switching port gets a BUFx2 at detailed placement (``buffer_ports``
  in ``flow/detail_place.tcl``), ahead of repair and the tree, so the ports
  need no ECO. The buffer also adds a gate delay to the input hold paths.
* ``flow/eco_hold.tcl`` lists the hold endpoints of each mode at FF, one
  corner and one mode a session, on the SPEF of ``flow/extract.tcl``, with the
  mode's own constraints (scan_en under case analysis).
* ``flow/eco.tcl`` buffers those endpoints with the placed cells locked and
  routes only the cut nets again. With no endpoint the routed database passes
  through unchanged as ``7_final``, which sign-off reads.

The incremental detailed route of ``flow/eco.tcl`` has been run only as far
as the first pass of eco-2. It is untested to the end.
