.. ----------------------------------------------------------------------------
.. floorplan.rst  Placement of the units against the floorplan regions
.. ----------------------------------------------------------------------------

=====================================================
Units against the regions, and run region-1
=====================================================

Placement of the units
----------------------

``make unit-picture`` reads a placed database, finds each cell's unit from
its hierarchical name and measures it against the regions of the
specification (section 8.2). The regions are found from the placed SRAMs, so
they follow the database and not a copy of the table. The channel logic is
every cell from an SRAM input pin back through buffers to the register that
drives it, and the SRAM clock gates. The picture ``runs/units.png`` and the
figures below come from ``3_dpl.odb`` of run dpl-2, as rebuilt by run
signoff-3::

    make unit-picture UNITS_DB=build/ncf/3_dpl.odb \
      UNITS_TITLE="3_dpl.odb of run dpl-2, rebuilt by run signoff-3"

The following table gives each unit's cells, the share of its cell area that
lies in its region, the span of the middle 90% of its cell centres and its
area-weighted centroid. Top-level cells (port, repair and scan enable
buffers) belong to no unit and are left out.

==========================  ======  =====  ===============  ==========  ===========  ===========================
Unit                        Cells   Area   In its region    x (um)      y (um)       Centroid x, y (um)
==========================  ======  =====  ===============  ==========  ===========  ===========================
Input aligner               411     81     100% (band)      104 to 238  0.7 to 6.6   169, 2
Stage-1 path                6,759   932    68% (band)       190 to 230  5.5 to 55    207, 28
Cancellation FIR            21,538  3,288  44% (band)       118 to 212  6.1 to 73    161, 40
Decimator                   13,312  2,001  27% (centre)     228 to 310  7.2 to 54    265, 28
LMS correlator              18,593  2,418  49% (centre and  38 to 125   5.3 to 70    77, 36
                                           buffers)
Configuration and crossing  8,921   1,294  87% (centre)     91 to 266   31 to 76     156, 59
Channel logic               475     57     6% (own          60 to 269   54 to 76     170, 63
                                           channel)
==========================  ======  =====  ===============  ==========  ===========  ===========================

The aligner and the configuration unit sit in their regions. Every other
unit strays. The following table gives each slice against its lane column
(x = 40p to 40p + 40 um).

=====  ===============  ======================  ===========  =========
Slice  Column centre    Middle 90%, x (um)      Centroid x   Offset
=====  ===============  ======================  ===========  =========
0      20               108 to 189              132          +112
1      60               141 to 220              172          +112
2      100              147 to 217              176          +76
3      140              124 to 227              155          +15
4      180              144 to 215              173          -7
5      220              129 to 191              153          -68
6      260              147 to 190              167          -93
7      300              134 to 209              160          -140
=====  ===============  ======================  ===========  =========

The slices are not placed by lane. They lie as horizontal stripes, each
about 70 um to 100 um wide, stacked from the south edge to the north core
edge between x = 110 and 225 um, and less than 1% of any slice lies in its
column. Each slice forms one output phase from the stage-2 samples of every
lane and from the whole tap set, so its inputs come from the full width of
the port registers and from the correlator, and the placer gathers all eight
near the middle. The correlator lies west of x = 125 um over the full
height, so its logic is split from buffer 1 by the whole strip. The
decimator lies east of x = 228 um, where it fills lane columns 6 and 7 of
the south band. The stage-1 path sits in columns 4 and 5 and reaches into
the centre, and lane column 0, under buffer 0, holds almost no logic. Only
6% of the channel logic lies in the channel next to its SRAMs, and most of
it sits in the north half of the centre.

The centre region cannot hold its three units in any case. At the floorplan
they take 5,792 um2 against 9,240 um2 of rows (63%), more than the
placement density of 60% that ``flow/place.tcl`` asks for.

Run region-1: slice regions
---------------------------

The slices stray furthest, so run region-1 fenced each slice into its lane
column. ``flow/place.tcl`` made one region and group per slice from the
database, with the slice's cells found by their names
(``u_cancel/u_slice_p/``), the column edges on the site grid and the region
from ``PNR_SLICE_BASE`` (9.72 um, 34 rows above the core's south edge) up to
the SRAMs' lower edge. The strip below was left open for the port
registers, the aligner and the stage-1 path. The floorplan, the SRAMs, the
pins and the grid were not touched: the run started from ``2_floorplan.odb``
of the signed-off build. A region is exclusive in both the global and the
detailed placer, so no other cell may enter the eight columns.

The stages ran with the flow's own scripts and settings on 4 threads, in a
separate folder, up to global route and its repair::

    openroad -no_init -exit -threads 4 flow/place.tcl          (PNR_RESULTS=region-1)
    openroad -no_init -exit -threads 4 flow/scan_stitch.tcl
    openroad -no_init -exit -threads 4 flow/detail_place.tcl
    openroad -no_init -exit -threads 4 flow/cts.tcl            (BACKEND_THREADS=4)
    openroad -no_init -exit -threads 4 grt_only.tcl            (route.tcl up to 5_grt.odb)

``grt_only.tcl`` is ``flow/route.tcl`` cut before its detailed route. No
detailed route was run.

The following table compares run region-1 with the signed-off build (runs
dpl-2, cts-2 and grt-2, rebuilt by run signoff-3), stage by stage, from the
stage reports and logs. Timing is ``clk_mod`` at the slow corner, and hold
at the fast corner after the tree. Area is standard-cell area without the
SRAMs.

=============================================  ===================  ===================
Figure                                         Signed-off build     region-1
=============================================  ===================  ===================
Global placement, final HPWL                   247,616 um           310,128 um
Placed setup WNS (``3_place``)                 +71.4 ps             +29.6 ps
HPWL after detailed placement                  282,238 um           346,098 um
Setup WNS after repair (``3_dpl``)             +54.4 ps             +10.4 ps
Congestion estimate at ``3_dpl``, wire length  449,621 um           519,318 um
Clock tree, setup WNS after repair             +5.0 ps              +2.9 ps
Clock tree, hold buffers added                 4,157                5,028
Clock tree, mean late arrival at registers     343.7 ps             424.6 ps
Global route, wire length                      461,269 um           566,662 um
Global route, extra iterations to 0 overflow   1                    7
Global route, overflow after                   0                    0
Global route, usage M2 / M3 / M4 / M5 / M6     37 / 29 / 19 / 3 /   43 / 36 / 31 / 6 /
                                               15%                  15%
Global route, setup before repair              -25.2 ps, TNS -323   -80.4 ps, TNS
                                               ps, 31 endpoints     -3,908 ps, 127
                                                                    endpoints
Global route, setup after repair               +6.1 ps, TNS 0       -21.5 ps, TNS -103
                                                                    ps, 11 endpoints
Global route, hold after repair                +12.2 ps             +0.9 ps
Port registers, worst offset from mean (SS)    -20.3 ps             -24.4 ps
Area                                           10,725 um2           10,850 um2
=============================================  ===================  ===================

The congestion maps were compared by routing each ``5_grt.odb`` again with
the stage's layers and adjustment (``global_route -allow_congestion``, no
timing) and reading the routing congestion map of each gcell
(``gui::dump_heatmap Routing``, which needs ``-gui`` with an offscreen
display). Gcells under the SRAMs are left out. Both routes end without
overflow, at 469,581 um and 577,510 um. The following table gives the mean
usage, the 95th percentile and the count of gcells at 90% or more in each
region.

=============  ==========================  ==========================
Region         Signed-off build            region-1
=============  ==========================  ==========================
South band     54.7%, 72.2%, 85            61.3%, 82.9%, 485
Centre         62.0%, 76.5%, 80            62.9%, 77.8%, 122
Buffer 0       51.6%, 88.6%, 87            58.9%, 89.3%, 113
Buffer 1       49.6%, 83.3%, 59            59.8%, 89.3%, 114
Whole core     57.5%, 75.0%, 311           61.8%, 80.6%, 834
=============  ==========================  ==========================

The regions did what they were asked. Every slice has more than 99% of its
area in its column and its centroid within 6 um of the column centre
(``runs/units_region1.png``, drawn by ``scripts/unit_picture.py`` from the
boxes that ``scripts/unit_boxes.tcl`` wrote for region-1's ``3_dpl.odb``).
The cost came from two causes. First, every slice reads the stage-2 samples of all eight lanes and the whole tap set,
and the eight residuals converge on the decimator, so with the slices spread
over the strip these buses run its whole length. Wire length rose by 23% at
global route, and congestion rose most in the south band, where the gcells
at 90% or more went from 85 to 485. Second, a region is exclusive.
The slices' 3,306 um2 took eight columns of 1,040 um2 (38% full), and the
other units were pressed into the rest of the core. The global placer's
minimum feasible density of the top level rose from 0.52 to 0.59. The
correlator and the decimator filled the strip along the south edge that
was meant for the port registers and the stage-1 path, only 20% of the
stage-1 path stayed in the band, and the decimator took the channels of
buffer 1. The worst path after repair is the correlator's resolve step, as
in the signed-off build, now at -21.5 ps::

    Startpoint: u_correlator/g_tap[0].u_tap/product_sum[15]$_SDFF_PP0_
    Endpoint: u_correlator/g_tap[0].u_tap/correlation[7]$_SDFF_PP0_
    -21.5   slack (VIOLATED)

The regions were made in ``flow/place.tcl`` after the floorplan database was
read, with these commands for each lane ``p`` (the slice's cells found by
``regexp {^u_cancel/u_slice_(\d+)/}`` over the block's instances)::

    set region [odb::dbRegion_create $block slice_$lane]
    odb::dbBox_create $region $column_west $slice_base $column_east $band_top
    set group [odb::dbGroup_create $region slice_$lane]
    $group addInst $inst

Decision
--------

Run region-1 is worse at global route on every figure but the final
overflow, which is 0 in both. Setup fails by 21.5 ps after repair where the
signed-off build meets it with 6.1 ps, hold at the fast corner keeps 0.9 ps
instead of 12.2 ps, wire length is 23% longer and 2.7 times as many gcells
are at 90% or more. The slice regions are therefore not kept, and
``flow/place.tcl`` is unchanged. The other strays (the correlator west of
x = 125 um, the decimator in the east, the channel logic outside its
channels) were not fenced, because the same exclusive regions would press
the remaining units further.

The specification's claim that each lane runs straight up into its slice
does not hold for this FIR, whose every output phase reads every lane. The
placement that meets timing has the slices stacked in the middle of the
strip, and the regions of section 8.2 remain a plan that the placement does
not follow.

What was not run
----------------

No detailed route was run for region-1, and no sign-off. The signed-off
build's clock tree and routing stages ran on 12 threads, region-1's on 4.
To rule the thread count out, run grt-3 repeated the signed-off clock tree
and global route on 4 threads from the same ``3_dpl.odb``. Its stage
reports ``4_cts``, ``5_grt_initial`` and ``5_grt`` equal those of cts-2 and
grt-2 in every line but the run time, with the same 4,157 hold buffers and
461,269 um of wire. The placement stages ran on 4 threads in both. The
congestion map of each run comes from a second global route without timing,
not from the stage's own route. Regions for the decimator, the correlator or the channel logic,
and slice regions of other shapes, were not tried.
