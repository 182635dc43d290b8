.. ----------------------------------------------------------------------------
.. m7.rst  Track assignment with signals on M7
.. ----------------------------------------------------------------------------

==============================================
Run m7-ta: track assignment with signals on M7
==============================================

With M7 among the signal layers, the detailed router of the first route
attempts stopped at the start of track assignment (``runs/backend.rst``).
The route stage's log of that attempt ends as follows::

    Number of layers:     16
    [INFO DRT-0167] List of default vias:
      Layer V6
        default via: VIA67
    [INFO DRT-0035]   Complete M7 (guide).
    [INFO DRT-0035]   Complete Pad (guide).
    [INFO DRT-0036] M7 guide region query size = 11.
    [INFO DRT-0181] Start track assignment.
    Signal 11 received
     2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&)
     3# drt::FlexTAWorker::assignIroute(drt::taPin*)

Signals and clocks were then held to M6, and M7 carried only the grid
(60.3% of its tracks in run drt-2). Run m7-ta found the cause on a scratch
copy of the signed-off global-route database.

Cause
-----

The stock ASAP7 technology LEF stacks M7, V7, M8, V8, M9, V9 and Pad. The
derived one removes V7 to V9, M8 and M9 and used to keep Pad, so Pad (a
routing layer, horizontal, pitch 0.08 um) followed M7 directly with no cut
layer between them (derived LEF lines 524 to 564 for M7, 572 to 588 for Pad).
No via reaches M7 from above. VIA67 (line 595), ``M7_M6`` (656) and
``M7_M6widePWR1p152`` (734) all connect M7 to M6. In the stock file, V7
(line 566) and the default via VIA78 (665) lie above M7.

The detailed router numbers the layers as it reads them and takes them to
be metal and cut in turn, so a metal layer has an even number and the layer
one above it is its upper cut. Pad got the number of M7's upper cut. In
track assignment, a wire on a layer whose wires must lie on its tracks (M7
has ``LEF58_RIGHTWAYONGRIDONLY``, line 556) takes the default via of the
layer one above to keep its tracks clear of the die edge
(``FlexTAWorker::assignIroute_availTracks`` in the router's
``FlexTA_assign.cpp``). The via is looked up without a check, and Pad, being
a metal layer, has none, so the router read through a null pointer on the
first M7 wire. M6 works because its upper cut V6 has VIA67, and the stock
kit works because V7 has VIA78.

The same numbering puts Pad's rules in M7's place elsewhere. The router
indexes non-default rules by half the layer number, which is the same for
M7 and Pad, and the clock tree's rules ``CTS_NDR_0`` to ``CTS_NDR_29`` end
with ``LAYER Pad WIDTH 40 SPACING 4000``, which would replace M7's 64 nm
spacing with 4 um for any clock wire on M7.

The other suspects were read and ruled out. The M7 tracks (offset 16 nm,
pitch 64 nm, 5,000 vertical and 1,250 horizontal) match the layer's pitch
and direction. The 274 M7 straps, 0.544 um wide, lie 2, 7 or 12 nm off the
track grid, which costs tracks but cannot make a null pointer, and a layer
without tracks gives the router's error DRT-0406, not a crash. The route
stage calls ``detailed_route`` as the stock flow does, and the stock ASAP7
flow routes signals up to M7.

Run
---

The suspected difference was the only change. The scratch technology LEF is
the derived one without its ``LAYER Pad`` block (17 lines). The scratch DEF
was written from ``build/ncf/5_grt.odb`` (run grt-2) with ``write_def`` and
lost its two Pad track lines and the 30 Pad lines of the clock tree's
non-default rules. The cell LEFs are the derived kit's. The run used 8
threads::

    openroad -no_init -exit -threads 8 m7_ta.tcl

    read_lef tech_m7_nopad.lef
    read_lef asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef fakeram7_256x32.lef
    read_def 5_grt_nopad.def
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -verbose
    detailed_route -verbose 1

The router was stopped once it had started its first routing pass. Its lines
after global routing::

    M7              228238           138            0.06%             0 /  0 /  0
    Number of layers:     15
    [INFO DRT-0036] M7 guide region query size = 14.
    [INFO DRT-0181] Start track assignment.
    [INFO DRT-0184] Done with 294907 vertical wires in 12 frboxes and 209713 horizontal wires in 3 frboxes.
    [INFO DRT-0186] Done with 30170 vertical wires in 12 frboxes and 48786 horizontal wires in 3 frboxes.
    [INFO DRT-0182] Complete track assignment.
    [INFO DRT-0194] Start detail routing.

The following table compares the failed attempt with run m7-ta.

=================================  ===============  ===============
Item                               Failed attempt   m7-ta
=================================  ===============  ===============
Layer above M7                     Pad (metal)      none
Router's layer count               16               15
M7 demand in global routing        181 (0.08%)      138 (0.06%)
M7 guides                          11               14
Track assignment                   signal 11        complete, 33 s
=================================  ===============  ===============

Fix
---

``flow/derive_platform.py`` now removes Pad with the other layers. Pad is
reached only through V9 from M9, and the stock layer map gives it no GDS
number, so it can hold no shape of this block. Its removal deletes the
``LAYER Pad`` block and the Pad line of ``make_tracks.tcl``. The derived
technology LEF is then byte for byte the scratch LEF of run m7-ta, and
``flow/platform.diff`` stays removals only (460 lines removed). The removal
goes one layer beyond the literal list of M8, M9 and their vias. It changes
no shape, rule or connection that the stack up to M7 can use.

``flow/backend.mk`` lets signals use M2 to M7, since the grid leaves about
40% of the M7 tracks free (1,986 of 5,000). Clocks stay on M4 to M6, as
they were built and timed.

Not run
-------

No detailed route or sign-off has run with the fix. A change of the
derivation script changes the platform's stamp, so the next ``make`` builds
again from synthesis. The crash was not repeated on the scratch DEF with Pad
kept. Run m7-ta had no timing constraints, so the global router found no
clock nets and routed them with the signals, and the clock tree's M7 rules
were not exercised.
