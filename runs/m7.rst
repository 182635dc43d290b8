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

=============================================
Run m7-drt: detailed route with signals on M7
=============================================

Run m7-drt routed the block to the end with the routing layers of the fix,
on a scratch copy, before a full build uses them. It started from the inputs
of run m7-ta: the technology LEF without Pad (byte for byte the one that the
fixed ``flow/derive_platform.py`` writes), the derived kit's cell and SRAM
LEFs, and the DEF of ``build/ncf/5_grt.odb`` (run grt-2) without its Pad
track lines and the Pad lines of ``CTS_NDR_0`` to ``CTS_NDR_29``. Unlike
m7-ta, it read the slow and fast Liberty sets of ``flow/backend.mk``,
``build/ncf/1_synth.sdc`` with propagated clocks and ``NCF_SCAN_EN_FREE``
set, and the kit's RC values with the clock wire model on M5, as
``flow/route.tcl`` does. The global router found the 641 clock nets and kept
them on M4 to M6. The router settings are those of the route stage, on 10
threads::

    /usr/bin/time -v openroad -no_init -exit -threads 10 m7_drt.tcl

    set_routing_layers -signal M2-M7 -clock M4-M6
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -verbose -congestion_report_file grt_overflow.rpt
    detailed_route -output_drc drt.rpt -drc_report_iter_step 10 -verbose 1
    check_antennas -report_file antennas.rpt

The repair between global and detailed routing was not repeated, because
the input database is the repaired one. Global routing left no overflow and
put 130 of the 228,238 M7 resources in demand (0.06%).

Result
------

Detailed routing ended with no marker. The router's report is empty, and
its last lines are::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER M7 = 75 um.
    [INFO DRT-0267] cpu time = 04:49:50, elapsed time = 00:36:20, memory = 11262.39 (MB), peak = 12322.09 (MB)
    Router violations: 0
    [INFO ANT-0002] Found 0 net violations.

The following table gives the markers after each pass against run drt-2,
which routed signals on M2 to M6. The minutes of drt-2's own passes were
not recorded. The rebuild of run signoff-3 gave the same marker counts on
12 threads, with another sign-off running on the machine, and its minutes
are given instead.

====  ===========  ==========  ===============  =================
Pass  drt-2        m7-drt      m7-drt minutes   signoff-3 minutes
====  ===========  ==========  ===============  =================
0     16,926       16,989      14.5             27.3
1     2,246        2,145       11.1             33.3
2     1,280        1,391       7.1              18.3
3     36           32          2.7              9.8
4     0            5           0.2              2.4
5     -            5           0.0              -
6     -            0           0.7              -
====  ===========  ==========  ===============  =================

The markers of passes 1 to 5 lie on M1 to M5, as in drt-2, mostly
end-of-line keep-out and corner spacing on M2 and M3. The last five (passes
4 and 5) were on M2, three end-of-line keep-out, one end-of-line and one
corner spacing, and the final pass cleared them. Pass 0 had 77 markers on
M6 (59 shorts) and 3 cut spacing markers on V6, against 48 and none in
drt-2, and none on M7. None was left on these layers after pass 0.

M7 carries 75.7 um of signal wire on 20 nets, with 44 vias from M6, read
from the routed DEF. No clock net has M7 wire. The M7 wires are short
north-south hops, 0.1 to 9.5 um long. Of the 22 segments, 19 lie in
buffer 0 (x from 15.8 to 42.8 um), 2 in the first channel of buffer 1
(x = 278.5 um) and one just east of buffer 0 (x = 55.8 um). Sixteen of the
20 nets are SRAM write-data nets, one an address and one a read-data net.
The total wire length is 355,357 um against 354,636 um in drt-2.

The following table gives the time and memory of the run.

==============================  =============  =======================
Item                            m7-drt         signoff-3 (12 threads)
==============================  =============  =======================
Pin access                      9.6 min        7.1 min
Detailed routing passes         36.3 min       91.1 min
Router CPU time in the passes   4.8 h          13.2 h
Router's peak memory            12,322 MB      25,873 MB
Maximum resident set (time -v)  12,617,820 kB  -
Whole run, wall time            48.4 min       107.9 min (route stage)
==============================  =============  =======================

The whole run of m7-drt included no repair and no timing report, so it is
not the route stage's time. The router itself used about half the CPU time
and memory of signoff-3 in pass 0 at nearly the same marker count. The
cause was not found. The flow's database still holds the Pad lines of the
clock tree's rules, 4 um of spacing that the router reads in M7's place,
but no run has shown that this sets the router's work.

Not run
-------

No timing, extraction, fill, GDS or sign-off ran on the routed database,
which stays in the scratch folder. The route stage itself, with its repair
and reports, has not run with the fix, and the platform was not derived
again in the build.
