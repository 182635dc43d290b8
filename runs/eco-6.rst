.. ----------------------------------------------------------------------------
.. eco-6.rst  Cause of the ECO's route stops on pins without access
.. ----------------------------------------------------------------------------

==========================================================
Run eco-6: the ECO's stops on pins without an access point
==========================================================

The ECO's incremental route stopped on a pin without an access point
(DRT-1231) in runs cts-3, release-4 and release-5, each time on a cell that
no new buffer stood next to, and the recipe's tries only mended it one pin
at a time. Run eco-6 traced the stop on the finished database of a clean
rebuild of release 1.2 (commit 67ea3e1, same flow as release-5), copied into
a build folder of its own. ``flow/eco.tcl`` ran by hand with the recipe's
environment on 4 threads, first with the new stop report alone (try A) and
then with the fix below (try B). The rebuild's hold lists were those of
release-5 in kind: the scan input of ``square_sum[0]`` at -1.1 ps and
``wd_in[22]`` of SRAM b1_1 at +4.9 ps, one BUFx2 before each.

Trace
-----

Try A stopped in the first pass of the detailed route, at the pin where the
first try of release-5 and the rebuild's own ECO also stopped. The new
report shows that the legalization moved no cell but the two buffers, that
the stopped cell did not move, and that no cell within 5 um was placed or
moved::

    ECO: legalization moved 0 cells besides the 2 new buffers
        Completing 70% with 103 violations.
    [ERROR DRT-1231] Pin u_decimator/u_halfband1/g_phase\[3\].total_high\[0\]$_SDFF_PP0_/SE does not have access point
    ECO stop: pin u_decimator/u_halfband1/g_phase\[3\].total_high\[0\]$_SDFF_PP0_/SE, cell u_decimator/u_halfband1/g_phase\[3\].total_high\[0\]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) at 266.112, 59.400 um, R0, not moved in the legalization, net scan_enable_313 keeping its wires

The ECO holds every placed cell LOCKED while it legalizes, so a moved cell
was ruled out. Pin access is computed again at the start of every
``detailed_route``, and the ECO's computation equalled the route stage's:
569 unique instances, 15,920 access points generated and 13,132 valid via
access points in both logs, with 4 more pins for the two buffers.

OpenROAD's source (a public copy, read because the machine holds only the
26Q2 binary, so its version may differ) raises DRT-1231 where a router box
sets up a pin that a wire of its net touches inside the box, keeping only
those of the pin's access points that lie inside the box, and none are left.
The public bug reports of OpenROAD that were searched for DRT-1231 hold no
report of this case.

The cause lies in the routed wires. The detailed router works in boxes of 7
by 7 gcells (0.57 um each) and writes each wire back split at the box edges.
A wire that runs along a pin's M2 shape across a box edge therefore keeps a
path point on that pin, on a gcell line. When a later ``detailed_route``
processes a box whose edge is that line, it finds the pin through the path
point inside the box, finds none of the pin's access points inside it, and
stops. A split made by one pass lies on a box edge again only in a pass with
the same box offset. In the route stage those are late passes, which work
only where markers remain, while the ECO's first pass works through every
box of the die.

At the stopped pin the scan enable wire is split at x = 267.330 um, on a
gcell line that is a box edge of the first pass, while every access point
stored for the pin lies left of that line, from x = 266.337 um::

    u_decimator/u_halfband1/g_phase\[3\].total_high\[0\]$_SDFF_PP0_/SE: wire point (267.330 59.445), access points from (266.337 59.445)

The line comes from the scan below, which read the access points that the
route stage stored in the database.

A scan of the routed database (an OpenROAD Python session, not kept in the
repository) found 76 signal nets with such a point on one of their own pins,
all on M2 shapes of SDFHx1 and of some two-input gates (26 SI, 16 SE, 15 D,
12 A and 7 B pins). Every point lies on a gcell line whose index is 0, 2 or
5 modulo 7, which are the box edges of the first three passes of a route.
Both pins at which release-5's ECO stopped are among them, the second
(``g_running[2].g_stepped.value[13]`` D, point at x = 136.800 um, access
points right of it from x = 136.809 um) on an edge of the third pass. No
clock net has such a point.

Fix
---

``flow/eco.tcl`` now finds these nets before the route (28 s) and removes
their wires with those of the cut nets, so that the router routes them
afresh from their guides. The tries after a stop stay in the recipe. Each
stop now also reports the pin, its cell, whether and how far the
legalization moved it, whether its net was routed again, and the cells
within 5 um that the legalization placed or moved.

Try B found the 76 nets and routed them with the 4 nets of the buffers, 80
in all, to 0 violations in one try::

    ECO: legalization moved 0 cells besides the 2 new buffers
    ECO: 80 nets to route again
    [INFO DRT-0199]   Number of violations = 485.
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The committed script, which differs from try B's only in its messages and
variable names, ran once more (try C, 43.1 min on a quieter machine) and
gave the same passes and the same DEF, byte for byte.

Hold was then timed at FF in both modes on the extracted routing of try B,
as the ECO's hold sessions time it but listing every endpoint under 20 ps.
The worst endpoint is ``wd_in[20]`` of SRAM b1_2 at +7.7 ps, the pin that
release-5 signed off at +7.1 ps, and none is under the 6 ps margin. Of the
4,546 endpoints under 20 ps both before and after the ECO, none moved by
more than 2.8 ps and 16 by more than 1 ps. The twelve pins among them whose
own nets were routed again moved by 0.3 ps at most. The hold sessions read,
in each mode::

    fast  clk_mod  hold  WNS      7.7 ps  TNS        0.0 ps  failing endpoints 0
    fast  clk_fe   hold  WNS      9.5 ps  TNS        0.0 ps  failing endpoints 0

The following table compares the finished database before the ECO with
tries A and B. Times are on 4 threads beside two other builds, about twice
what an idle machine takes.

==========================  ===============  ===================  ===============
Figure                      Before the ECO   Try A                Try B
==========================  ===============  ===================  ===============
nets routed again           -                4                    80
detailed route              -                stopped (DRT-1231)   0 violations
time                        -                38.5 min             57.0 min
worst hold at FF, func      -1.1 ps          -                    +7.7 ps
worst hold at FF, shift     -1.1 ps          -                    +7.7 ps
endpoints under 6 ps        2                -                    0
==========================  ===============  ===================  ===============

Not checked
-----------

The scan finds the path points on a pin's shape at a gcell line, but does
not ask whether the pin's own access points lie on both sides of the line,
which the database does not tell through the scripting interface. It may
therefore route some nets again that would not stop the router. Only 39 of
the 76 have every access point stored for their master pin beyond the line.
Try
A was not carried on to its later tries, tries B and C were not signed
off, and the make recipe itself was not run. The stop report's neighbour
list was checked only on a made-up stop, since no cell near the real one
moved.
