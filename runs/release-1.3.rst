.. ----------------------------------------------------------------------------
.. release-1.3.rst  Candidate builds of release 1.3
.. ----------------------------------------------------------------------------

============================================================
Release 1.3: runs candidate-1 and candidate-2
============================================================

Release 1.3 keeps the RTL of release 1.2 and synthesizes it with the kit's
fractional-drive cells, 17% less cell area (``runs/area.rst``), in a die of
316 um by 79 um (specification, section 8.1). These runs build that design
from a clean checkout, to find what the new cells and the smaller outline
do to the later stages before the release build.

Run candidate-1: an M1 marker that routing could not clear
----------------------------------------------------------

Run candidate-1 is ``make signoff`` of a clean clone of commit 4156deb with
an empty HOME. Its stages up to global route equal those of run trial-1
(``runs/area.rst``), which ran the same netlist on 8 threads in place of
12: +10.4 ps after the placement's repair, +6.6 ps with 13.0 ps of hold at
FF after the tree, and +3.2 ps with 15.0 ps of hold after the global
route's repair, with no overflow. The clock-tree stage gave 13 port
registers a delay buffer (release-5: 9).

Detailed routing fell from 26,520 violations to 4,547, 3,375, 149 and 4 in
its first passes (release-5: 22,858, 2,840, 1,769 and 43), and then held one
marker for more than 40 passes::

    violation type: Metal Spacing
        srcs: net:u_correlator/g_running\[3\].u_difference/_016_ net:u_correlator/g_running\[3\].u_difference/_066_
        bbox = (136.1710, 31.7320) - (136.1880, 31.7540) on Layer M1

The two nets are the outputs of a MAJIxp5 and of the NAND5xp2 that abuts
it on its east side (both MX, at x = 135.810 and 136.188 um). In the kit's
LEF the NAND5xp2's output pin runs on M1 9 nm from the cell's west edge,
and the MAJIxp5's output pin ends 17 nm from its east edge. The marker lies
between the MAJIxp5's pin and the cell boundary, so no route can clear it.
Every other cell of the kit that the netlist uses keeps its signal pins 17
to 18 nm from both edges (a scan of the LEF). The run was stopped in the
52nd pass, because the route stage would have failed on the marker.

Synthesis now bars the two five-input xp2 cells, NAND5xp2 and NOR5xp2
(commit 8cf3a3a). The repairs of the later stages already bar every
fractional-drive cell.

Run candidate-2
---------------

CANDIDATE-2 PENDING
