.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes of the hardened ncf block
.. ----------------------------------------------------------------------------

======================
Maypop-NCF integration
======================

1. Design
=========

The block ``ncf`` is hardened once and placed four times in the receiver SoC.
The SoC's stack ends at M7, like the block's, so the chip reaches the block
only through its views (section 8) and the rules below. The ports, links,
registers and resets are those of the Maypop-NCF interface. The budgets come
from the specification, section 12.

Every figure below names the run that made it. The figures of the layout,
the views, the sign-off and the own checks come from run release-6, the
``make signoff`` of release 1.3 (commit e8f65e4). Release 1.3 keeps the RTL,
and so the function, of release 1.2 and changes its implementation.
Synthesis now maps with the kit's fractional-drive cells and gives
9,139.0 um2 of cells, 17% less than the 11,012.6 um2 of release 1.2
(release-6, floorplan log, against run area-1). The outline shrinks from
332 um by 83 um to 316 um by 79 um (section 2.1), and the floorplan is
derived again for it: the pins (section 2.2), the SRAM positions in the two
north corners (the specification, section 8.3) and the M7 straps (section
3.1). The hold ECO now first routes again the nets that the route stage left
split on a pin's shape at a gcell line, which had stopped its incremental
route in release 1.2, and keeps its further tries as a fallback (section
5.2). Release 1.2 had placed each SRAM's clock gate, an
ICGx4, beside its clock pin and given each port register that the tree
clocks early a delay buffer on its own clock pin (section 4.2). Release 1.1
had changed the LMS update.

Release-6 is one uninterrupted ``make signoff`` of a clean clone of commit
e8f65e4 with an empty HOME. Every stage from synthesis to the views ran in
it, none kept from an earlier build, and the sign-off command and the own
checks followed. The files of release-6 that the figures were read from are
given in the following table, with the one earlier run whose figure is still
quoted.

====================  =============================================  ==========================================
Run                   What it gave                                   Where a rebuild renews it
====================  =============================================  ==========================================
release-6, stages     outline, scan chains, delay buffers of the     ``build/ncf/logs/2_floorplan.log``,
                      port registers, wire on M7, hold of the ECO    ``build/ncf/reports/scan_chains.rpt``,
                      stage                                          ``build/ncf/logs/4_cts.log``,
                                                                     ``build/ncf/logs/5_route.log``,
                                                                     ``build/ncf/logs/7_eco_hold_*.log``,
                                                                     ``build/ncf/logs/7_final*.log``,
                                                                     ``build/ncf/7_final.def``
release-6, views      the views, pins, supply pins, clock            ``build/ncf/reports/7_views_*.rpt``,
                      arrivals, SRAM clocks, port timing per corner  ``build/ncf/logs/7_views_abstract.log``,
                      and input capacitance                          ``build/ncf/views``
release-6, sign-off   timing with port drivers, skew at the port     ``build/signoff/ncf/report.json``,
                      registers, slew, power, static IR drop,        ``build/signoff/ncf/timing``,
                      parasitics                                     ``build/signoff/ncf/parasitics``
release-6, checks     scan chains traced, tracks on M5 to M7,        ``build/checks/scan.log``,
                      convergence of the LMS update on the           ``build/checks/tracks.txt``,
                      bit-exact model and the end of the             ``build/checks/lms_convergence.log``,
                      acquisition (section 6.4)                      ``build/checks/acquisition_long.log``
eco-1                 hold of one layout with two extractions        not renewed, a development run on a
                      (section 5.3)                                  layout before release 1.0
====================  =============================================  ==========================================

The sign-off command of release-6 ended with the following line::

    SIGNOFF PASS ncf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No pin is over the slew limit of 0.32 ns at any corner. The worst slew is
0.280 ns at the slow corner, at an input of slice 4
(``u_cancel/u_slice_4/partial_rows[83]$_SDFF_PP0_/D``), and 0.269 ns at the
fast corner, at an input of slice 0 (``u_cancel/u_slice_0/_3683_/A2``). The
SRAM clock pins see a slew of 63.1 ps at most (section 4.2). The goals check
passes with a skew of 15.1 ps at the port registers against the goal of
30 ps (section 4.2), and with a die area of 24,964 um2 against the goal of at
most 27,556 um2 (section 2.1). The 28 checks that passed include setup and hold
in both modes at every corner, the static IR drop, DRC and LVS.

The own checks of ``make signoff`` ran after the sign-off command. The scan,
reset, tap latency, SLVT, utilization, GDS layer, track and views checks
passed, the scan check with a shift through every chain (section 6.2). The
convergence check of the LMS update failed with the figures of run lms-32
(section 6.4), and the block's list of pending items holds it. The long
bench run of the acquisition passed (section 6.4). ``make signoff`` ended
with exit code 0, because the one failing check is a listed miss. Until that
row is closed the block is not signed off.

After a rebuild, ``make views`` and the sign-off write the same files
again, and each table below is renewed from the file named in its run's row.
Figures that rest on the SRAM's typical-only view are estimates and are
marked so.

2. Outline, pins and layers
===========================

2.1 Outline
-----------

The block is a rectangle of 316 um by 79 um (24,964 um2), with its origin at
the south-west corner. The core is 314.874 um by 77.22 um, from (0.540,
0.540) to (315.414, 77.760) um, so its top lies 1.24 um below the north edge
(release-6, floorplan log). The core ends at the highest row boundary on the
M4 track grid, so that the SRAMs, which stand flush with it, reach the M4
tracks with their pins. The outline is sized for a starting utilization of
50% from the synthesized cell area of release 1.3 (the specification,
section 8.1). The block's own goal is a die area of at most 27,556 um2,
which release-6 meets (section 1).

2.2 Signal pins
---------------

Every signal pin is a rectangle on the die edge, 0.024 um wide and 0.192 um
deep. The pin groups are given in the following table, with the positions of
the pin centres (release-6, views, abstract log and LEF).

=====  =====  =====  =========================================================
Edge   Layer  Pins   Ports and position
=====  =====  =====  =========================================================
South  M5     73     ``clk_mod`` at x = 158.0 um. ``mod_s1_data``,
                     ``mod_s2_data`` and ``mod_dither`` of lane ``p`` in the
                     39.5 um column ``p`` of the edge
                     (x = 39.5p to 39.5p + 39.5 um), from x = 2.2 to 313.8 um
North  M5     102    ``clk_fe`` at x = 158.0 um. ``fe_cfg_data`` from x = 78.0
                     to 114.4 um, ``fe_rsp_data`` from 115.6 to 152.1 um,
                     ``fe_cfg_valid``, ``fe_cfg_ready``, ``fe_rsp_valid``,
                     ``fe_rsp_ready`` from 153.3 to 156.8 um, ``fe_out_valid``
                     and ``fe_out_data`` from 159.2 to 196.8 um
West   M4     36     ``scan_in`` and ``scan_out`` from y = 1.0 to 30.5 um,
                     ``scan_en``, ``test_mode``, ``rst_mod_n`` and
                     ``rst_fe_n`` from 31.5 to 34.3 um
East   -      0      none
=====  =====  =====  =========================================================

The abstract holds each pin on the layer and edge of this table, and
``make views`` fails on any pin elsewhere. The lane columns spread the pins
only. The cancellation slices are not placed by lane, because each reads the
stage-2 samples of every lane, and they gather in the middle of the strip
(the specification, section 8.2).

2.3 Layers
----------

The block uses M1 to M7 and holds no shape above M7 (release-6, the check of
the copied GDS in ``make views`` and the own check of ``7_final.gds``).
Signals are routed on M2 to M7. Clock nets are given M4 to M6 in global
routing and reach their register pins on M2 and M3, and they hold 6.6 mm of
wire on M4 to M6 and 11.8 mm on M2 and M3 (release-6, ``7_final.def`` read
by a report script). M7 carries the power grid and, in the gaps between its
straps, 139.7 um of the block's wire (release-6, sign-off). This wire lies
on 22 nets, with 46 vias from M6, and none of them is a clock net
(release-6, ``7_final.def`` read by a report script).

No layer is free over the block. Its LEF abstract blocks M1 to M7 over the
whole outline, to the edge on all four sides, so the chip must route around
the block. Inside the block the M7 straps take 61.2% of the M7 tracks and
its signals the length of 1.8 tracks (under 0.1%), which leaves 38.8% unused
(release-6, the track check). These tracks lie in the gaps between the
straps, 0.42 um wide over the SRAM buffers, 0.74 um over the centre and
1.61 um at the two places where the pitch changes, next to the block's
own M7 wires and over its M6 signal and clock wires. Chip wires there would
couple into them, which the block's sign-off did not see, so the gaps are
not offered to the chip.

The block needs no placement keep-out of its own. At the north and south
edges the chip's supply connections of section 3.2 take M6 and M7 outside
the outline, over the full width of the block, and chip signals must reach
the M5 pins there underneath them.

3. Power
========

3.1 Supply pins
---------------

``VDD`` and ``VSS`` are the ends of the block's vertical M7 straps on the
north and south edges. Each strap runs over the whole height and is a pin at
both ends. The straps are given in the following table (release-6, views,
abstract log and LEF).

========================  ===========================================
Item                      Value
========================  ===========================================
Straps per net            135, each with a pin at the north and the
                          south edge
Width                     0.544 um
Pitch of one net          1.920 um over the SRAM buffers at both
                          ends (26 straps each), 2.560 um over the
                          centre (83 straps), 3.117 um and 3.437 um
                          where the two pitches meet
First strap               ``VSS`` at x = 0.716 um, ``VDD`` at 1.676 um
Last strap                ``VSS`` at x = 313.190 um, ``VDD`` at 314.150 um
Pin depth                 1.0 um from the die edge
========================  ===========================================

``VDD`` and ``VSS`` straps alternate. The database and the LEF hold each
strap end as two pin rectangles at the same x, one 1.0 um and one 0.032 um
deep, so each net has 540 pin shapes.

3.2 Connection of the chip's grid
---------------------------------

The chip has no M8 or M9, so it cannot strap over the block and drop vias
onto it. Its grid must meet the strap ends on M7 in the channels north and
south of each copy. The chip extends every strap across the edge with an M7
wire of the same x and width and joins these extensions to its own M6
horizontal supply wires in the channel, one per net on each side. Every
strap end of both edges must be connected, because the block's IR analysis
took all 540 pin shapes of each net at the supply voltage (release-6,
sign-off). A strap that is fed at one end only, or not at all, raises the
drop inside the block above the figures of section 3.3.

3.3 Static IR drop and power
----------------------------

The static drop and the power of one copy are given in the following table
(release-13, sign-off, with the split of the power from run power-r12b,
whose sign-off inputs equal release-13's byte for byte).
Both rest on the SRAM's typical-only view and the specification's added
1.5 mW for each SRAM, and are estimates. Power is that of the testbench's
workload run in func mode at the typical corner, with the sign-off's
extracted parasitics.

====================================  =======================================
Item                                  Value (estimate)
====================================  =======================================
Drop on ``VDD``                       6.23 mV, 0.89% of 0.7 V
Drop on ``VSS``                       5.17 mV, 0.74% of 0.7 V
Total power                           58.92 mW
  of which SRAMs                      22.71 mW, 10.71 mW of access and the
                                      8 x 1.5 mW added
  of which clock tree and gates       7.11 mW
  of which register clock pins        8.68 mW
  of which registers' data            4.95 mW
  of which combinational cells        14.37 mW
  of which leakage                    1.10 mW, 1.03 mW of it in the SRAMs
====================================  =======================================

The clock network, with the register clock pins, takes 15.79 mW, and 6,894
of the 9,500 flip-flops are clocked on every cycle (run power-r12b). The
limit of 3% (21 mV) holds from the chip's supply to every cell, and the
drops of the two levels add. The block takes 0.89% on ``VDD`` and 0.74% on
``VSS``, so at least 2.11% (14.8 mV) of each rail remains for the chip's
grid between its supply and the strap ends of each copy. The four copies
draw about 236 mW together.

4. Clocks
=========

4.1 Clock pins
--------------

``clk_mod`` (1.0 GHz) enters at the centre of the south edge and ``clk_fe``
(500 MHz) at the centre of the north edge. The two clocks are asynchronous
to each other, and every crossing is a two-flip-flop synchronizer or a
Gray-pointer FIFO. ``clk_fe`` must nevertheless be locked to the
modulator's reference at a ratio of exactly 2, because the output FIFO
absorbs phase but not frequency (the specification, section 7.3).

4.2 Insertion delay and skew
----------------------------

The insertion delay is the clock arrival at the block's registers, counted
from the clock pin with an ideal edge there. The following table gives the
mean, least and greatest arrival over the registers (SRAMs aside) at each
corner, with the late derate of 1.05, each from a session with one corner
loaded (release-6, views, ``7_views_slow.rpt``, ``7_views_typical.rpt`` and
``7_views_fast.rpt``).

========  ========  =========  =========  ==========  =======
Clock     Corner    Mean (ps)  Least      Greatest    Spread
========  ========  =========  =========  ==========  =======
clk_mod   slow      296.3      249.9      330.4       80.5
clk_mod   typical   221.6      186.6      247.7       61.1
clk_mod   fast      179.4      151.0      200.5       49.5
clk_fe    slow      118.4      103.9      134.1       30.2
clk_fe    typical   89.2       75.8       103.2       27.4
clk_fe    fast      74.0       61.0       86.7        25.7
========  ========  =========  =========  ==========  =======

``clk_mod`` reaches 9,002 registers and the eight SRAMs, ``clk_fe`` 417
registers (release-6, views). Each SRAM clock pin is driven by its own ICGx4,
placed 1.40 um to 2.25 um from the pin and joined to it by 1.23 um to
2.15 um of wire. At the slow corner the SRAM clock pins see a slew of at most
63.1 ps, and their clock arrives from 25.3 ps to 1.4 ps before the mean
arrival at the registers (release-6, views). The slew is an estimate,
because the pin's load comes from the SRAM's typical-only view.

The clock-tree stage gives every port register that the tree clocks more
than 15 ps before the mean arrival at the slow corner a BUFx2 (LVT) on its
own clock pin (the specification, section 9). Eight registers got one
buffer each (release-6, clock-tree log). All are registers of the correction
unit at the ends of scan chains 0 to 5, and they moved from 20.5 to 23.4 ps
early to between 3.4 ps early and 0.5 ps late.

After the route the port registers lie within 15.1 ps of the mean arrival
of ``clk_mod`` at the slow corner and 14.5 ps at the fast corner, and within
14.8 ps and 11.9 ps of that of ``clk_fe``, against the specification's
30 ps (release-6, sign-off). The worst are registers that the tree clocks
late and that carry no delay buffer, ``u_aligner/s2_port[18]`` on
``clk_mod`` and ``u_output_crossing/fe_out_data[0]`` on ``clk_fe`` at the
slow corner.

4.3 What the chip's clock trees must give
-----------------------------------------

The port budgets count from the mean clock arrival at the block's registers.
The chip's tree must therefore deliver each clock to the block's pin earlier
than to the chip's own registers on the other side of a port, by the mean
insertion delay of section 4.2 (296.3 ps for ``clk_mod`` at the slow
corner). In clock tree synthesis the clock pin is a sink with that
insertion delay. The Liberty models of section 8 state it as
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin.

The four copies share no data path, so their trees need not be balanced
against each other. Each copy needs its own ``clk_mod`` and ``clk_fe`` at
the frequencies of the specification, with jitter inside the block's
uncertainties (30 ps setup and 8 ps hold on ``clk_mod``, 60 ps and 8 ps on
``clk_fe``). The block was timed with a BUFx4 (LVT) driving each clock pin
directly, with no wire load outside the pin (release-6, the sign-off's
constraints), and the chip's driver must give an edge at least as fast.

5. Port timing
==============

5.1 Budgets
-----------

The delays outside the block in func mode are given in the following table,
as the hand-off constraints of release-6 state them (section 8). They count
from the clock edge at the mean register arrival, and the least outside
delay is 0 for every port.

========================================  =======  ============  =============
Ports                                     Clock    Outside       Inside
========================================  =======  ============  =============
``mod_s1_data``, ``mod_s2_data``          clk_mod  350 ps        620 ps
``mod_dither``                            clk_mod  350 ps        620 ps
``fe_cfg_data``, ``fe_cfg_valid``,        clk_fe   900 ps        1,040 ps
``fe_rsp_ready``
``fe_out_*``, ``fe_cfg_ready``,           clk_fe   900 ps        1,040 ps
``fe_rsp_data``, ``fe_rsp_valid``
``scan_in[14:0]``, ``scan_out[14:0]``     clk_mod  500 ps        470 ps
``scan_in[15]``, ``scan_out[15]``         clk_fe   1,000 ps      940 ps
========================================  =======  ============  =============

In shift mode (both clocks at 10 ns) the scan ports have 4,000 ps outside,
and the other ports keep the budgets of func mode. The reset pins carry a
maximum delay of one period of their domain to the reset synchronizers.

The budgets assume a BUFx4 (LVT) driving each input and a load of 10 fF on
each output, which is the receiving cell and about 50 um of chip wire. The
input capacitance that the driver sees is under 1 fF on every data pin (at
most 0.71 fF), and 14.1 fF on ``scan_en`` and 14.9 fF on ``test_mode``
(release-6, views, ``ncf_slow.lib``).

5.2 Slack at the ports
----------------------

The following table gives the worst slack of each port group against the
budgets at each corner, without port drivers, as the timing models see the
ports (release-6, views). Setup and hold are from the block's own
constraints at the mean arrival, each corner in a session of its own. Each
session reads the extracted parasitics before the constraints, so the
register at the mean arrival, from which the budgets count, is chosen on the
extracted clock tree, as in sign-off.

=============  ===============  ===============  ===============
Group          Slow, setup      Typical, setup   Fast, hold
               and hold (ps)    and hold (ps)    (ps)
=============  ===============  ===============  ===============
mod inputs     377.6, 50.3      449.7, 26.9      15.0
mod outputs    321.6, 109.8     410.6, 73.0      50.2
fe inputs      542.0, 58.9      694.3, 33.7      19.2
fe outputs     776.1, 116.9     863.8, 73.1      48.2
scan inputs    263.8, 40.1      332.0, 24.7      12.3
scan outputs   201.1, 143.7     285.3, 96.5      68.8
=============  ===============  ===============  ===============

With a BUFx4 on each input, the worst hold at an input of the block is
+13.3 ps at the fast corner, at ``scan_in[14]``, and +15.9 ps at a modulator
input, ``mod_s2_data[3]`` (release-6, sign-off). Inside the block the worst
hold is +8.1 ps (estimate) at the fast corner, at a write-data pin of SRAM 1
of buffer 1 (``u_correlator/u_sram_b1_1/u_macro/wd_in[14]``), and the worst
setup +45.1 ps at the slow corner, at a response register of the
configuration port (``u_config/response_data[10]``) (release-6, sign-off).
Paths into the SRAMs rest on the SRAM's typical-only view and are estimates.

The hold ECO stage, which times hold at the fast corner as sign-off does,
read the finished database at +2.5 ps in both modes and listed six
endpoints under its margin of 6 ps, all SRAM inputs: four write-data pins of
SRAMs 1 and 3 of buffer 1 and the address pin ``addr_in[7]`` of SRAMs 0 and
1 of buffer 0, from +2.5 ps to +5.5 ps. It placed a BUFx2 (RVT) before each,
and its legalization moved no other cell. It routed the cut nets again
together with the 63 nets that the route stage had left split on a pin's
shape at a gcell line, 74 nets in all, to 0 violations in one try
(release-6, ECO logs). At sign-off the six endpoints read +11.1 ps to
+23.5 ps (estimate) at the fast corner (release-6, sign-off).

5.3 Hold margin at the top
--------------------------

The block meets hold at its inputs with about 12 ps of its own at the fast
corner (section 5.2). An input edge faster than that of the assumed BUFx4
takes 1.0 ps from it (release-6, views against sign-off, at ``scan_in[14]``).
In release-6 the extraction of the flow and the sign-off's own give every net
the same capacitance (section 8). Two extractions of one earlier layout, one
of them made with the platform's RC script loaded, differed by 4.2 ps in hold
(run eco-1, the runs record of the ECO stage). That figure comes from a
development run before release 1.0, and no release build repeats the
comparison. Timed flat in the chip with another extraction, a block's hold can
therefore read a few ps worse than in its own sign-off. The chip must keep at
least 6 ps of hold slack on every path that ends at a block input, in its own
timing with the block's models. The two effects above add to 5.2 ps (1.0 ps in
release-6 and 4.2 ps in run eco-1), inside this margin.

6. Resets, test and configuration
=================================

6.1 Resets
----------

``rst_mod_n`` and ``rst_fe_n`` are asynchronous, active low, and each is
released through a two-stage synchronizer of its domain. The clock of a
reset's domain must run while the reset is low. The minimum low times, and
the time that ``rst_mod_n`` must stay high after either reset rises, are
given in the interface, section 7.3. Within those limits the resets may be
asserted and released in any order, because either one starts a link reset
that each side leaves only after a handshake with the other. At power-up
both are held low with both clocks running and released in either order.
Input cycle 0 is the set of samples at the pins at the fourth rising edge of
``clk_mod`` after ``rst_mod_n`` rises. The times at which the configuration
link opens (``fe_cfg_ready`` high), also when both resets were low, and the
output stream starts are given in the interface, section 7.5, and the
effect of each reset alone in section 7.

6.2 Test
--------

``test_mode`` is held at 0 in operation and at 1 for the whole of a scan
test, where it bypasses the reset synchronizers and lets the reset pins act
directly. ``scan_en`` is 0 in operation and 1 while the chains shift, which
also opens every clock gate. In shift both clocks run at 100 MHz, and the
reset pins are held high.

The 16 chains are given in the following table (release-6, the chain report
of the scan stage, ``scan_chains.rpt``). The scan check of release-6 traced
the same chains in ``7_final``, holding 9,415 of 9,415 scan flip-flops, and
shifted a pattern through every chain without error (``SCAN PASS: 16
chains, 2064 shift cycles each``). No chain crosses a clock domain. Only the
four flip-flops of the two reset synchronizers are outside the chains.

=========  ========  ================  ====================================
Chains     Clock     Flip-flops each   Total
=========  ========  ================  ====================================
0 to 14    clk_mod   595 to 605        9,000
15         clk_fe    415               415
=========  ========  ================  ====================================

The longest chain has 605 flip-flops, so one load takes 605 shift cycles,
6.05 us at 100 MHz. ASAP7's scan flip-flop has only an inverted output, so
the data inverts at each flip-flop along a chain. The chain order of each
copy is in ``build/ncf/reports/scan_chains.rpt`` of the build.

6.3 Configuration after reset
-----------------------------

Every register takes its reset value from ``rst_mod_n`` (the interface,
section 5). The following sequence sets up a copy after both resets.

#. Wait for ``fe_cfg_ready`` high.
#. Read ``ID`` (0x004E4346) and ``PARAMS`` (8 taps) to check the copy.
#. Write ``CTRL`` with ``freeze`` set (0x1).
#. Write the eight taps to ``TAP_STAGE`` (0x10 to 0x17), then any word to
   ``COMMIT`` (0x0A). ``TAP`` (0x20 to 0x27) then reads the committed taps.
#. Write ``S1_DELAY`` and ``S1_COEF0`` to ``S1_COEF3``, and ``MU`` if
   the LMS update will run.
#. Write ``CTRL`` with ``dither_en`` set, and with ``freeze`` cleared only
   if the LMS update is to run (0x2), or kept set (0x3).
#. Clear ``STATUS`` by writing 0xF, and take the output stream from the
   first word with ``fe_out_valid`` high.

Tap writes are dropped with ``freeze`` clear, so ``CTRL`` must be written
in an earlier packet or an earlier word than the taps. ``freeze`` is clear
after reset, so the LMS update may change the taps before step 3, and the
commit of step 4 replaces them. Every write of steps 3 to 6 skips the
updates of the blocks that it overlaps (section 6.4).

6.4 LMS update
--------------

While ``freeze`` is clear, the correlator updates all taps once per
captured block, two blocks per frame of 1,024 ``clk_mod`` cycles. The taps
of a block whose first input cycle is ``M`` apply from input cycle
``M + 780`` on, in all eight slices at once (the specification, section
3.4). An update is skipped when ``freeze`` is set in its update cycle, or
when a write to ``CTRL``, ``MU``, ``S1_DELAY``, ``S1_COEF0`` to
``S1_COEF3``, ``TAP_STAGE`` or ``COMMIT`` was applied from 32 cycles before
the block's first capture cycle to its update cycle, or when ``STATUS[3]``
(``packet_error``) was set in that window before the update cycle, or when
the block is held (below). For the first block after reset the window
starts at reset. A packet error therefore stops the update until the front
end clears the flag, and a block whose window saw it set is never used.
``UPDATES`` counts the applied updates in bits [15:0] and the skipped ones
in bits [30:16], so the front end can see when the update runs.

``TAP`` reads the taps in effect, formed from the central tap register's
running sums one ``clk_mod`` cycle before the slices load them. A read of
several ``TAP`` words can straddle an update and return words of both sets,
so ``freeze`` must be set first to read a consistent set.

The update adapts the taps in the zero-sum vectors only, so it never changes
the sum of the taps: reset sets it to 0 and a commit to the committed taps'
sum (the specification, section 3.3). For a stage-1 loop whose integrator
leak factor is at least about 0.975, 0 is close enough to the best sum. A
modulator with more leak needs its sum committed (below).

The update has two phases. After reset, the first 2,048 applied updates use
the shift ``mu - 3`` to acquire the taps, about 1.05 ms at two updates per
1,024 ``clk_mod`` cycles. After that, and from a commit on, every update
uses ``mu``. The long bench run of 1,051,200 cycles matches the model's taps
and update counts through update decision 2,050, past the end of the
acquisition (release-6, the acquisition check). The reset value ``mu = 18``
suits the target. The update is stable for ``mu`` of 11 and more (8 without
the acquisition) and stalls above about 24 (the specification, section 3.3).
The specification, section 3.3, gives the time constants of the update's
directions. At ``mu`` 18 they are about 0.9 ms along the stage-2 gain
direction, 11.7 ms for the other directions of taps 0 to 5 and 47 ms for
the tails on taps 6 and 7, and each step of ``mu`` halves or doubles them.
The update lags a drift of the modulator by about the drift rate times the
time constant of the directions that the drift moves, and a drift of the
stage-1 loop's leak or feedback moves mostly taps 0 to 5. A smaller ``mu``
follows a drift faster but keeps more of the step's noise in the taps. The
following table gives the in-band SNR that the bit-exact model gives with
the reset settings (release-6, the convergence check, whose figures equal
those of run lms-32). Figures rest on the model's modulator, not on a
measured one.

=================================  =========  ============  ============  ============
Case                               Ideal      From reset,   From reset,   From a commit
                                   taps       first within  after 4,000   of the ideal
                                              3 dB          updates       taps, lowest
=================================  =========  ============  ============  ============
-6 dBFS in-band sine               84.3 dB    update 937    84.0 dB       83.9 dB
-20 dBFS in-band sine              70.7 dB    update 1,300  69.9 dB       70.4 dB
-6 dBFS at 0.8 of the band edge    84.2 dB    update 953    74.1 dB       80.3 dB
-20 dBFS sine, -6 dBFS blocker     70.6 dB    update 1,466  71.1 dB       69.3 dB
The same, second seed              70.6 dB    update 704    64.9 dB       70.3 dB
1,000 idle blocks, then -6 dBFS    84.2 dB    update 874    83.3 dB       84.2 dB
-6 dBFS, dither off                84.5 dB    update 931    83.2 dB       84.4 dB
=================================  =========  ============  ============  ============

From reset with the signal in the band, the taps settle within 3 dB of the
ideal taps after about 1,000 updates (0.5 ms) and stay there. At the band
edge, and with the blocker on its second seed, they reach 3 dB but do not
stay. From a commit of good taps the update keeps them within 1 dB, except
near the band edge and with a strong blocker (the specification, section
3.5, and the block's list of pending items). With a signal that stays near
the band edge for milliseconds, the taps should be committed and ``freeze``
set, or the update run only while the signal lies lower in the band.

A modulator with more leak needs its sum, ``-H(1) 2^14 / g``, from a
calibration of the stage-1 loop. A commit ends the acquisition, so a commit
of the sum alone leaves the update at ``mu``, where the middle directions of
the taps take about 11.7 ms (the specification, section 3.3), and the taps
end far from the ideal ones. The following table gives the procedures that
were run on the model for a leak of 0.95 (sum -8) with a -6 dBFS sine in the
band, whose ideal taps give 83.1 dB (run lms-36, in-band SNR in dB). Run
lms-28 gives 76.1 and 66.7 dB for the fourth and the last row on a shorter
input.

=========================================================  ============  ============
Procedure                                                  After 4,000   After 8,000
                                                           updates       updates
=========================================================  ============  ============
Commit of the calibrated taps, ``mu`` 18                   83.1          83.1
Commit of the sum with ``MU`` 12, 15 after 2,048 applied   83.0          83.3
updates, 18 after 4,096
Reset (sum 0), ``MU`` 15 from reset (shift 12 in the       80.7          80.8
acquisition), 18 after 4,096 updates
Reset (sum 0), reset value of ``MU``                       76.4          78.9
Commit of the sum with ``MU`` 15, 18 after 2,048 applied   72.9          74.7
updates
Commit of the sum, ``MU`` 18                               66.9          68.5
=========================================================  ============  ============

The whole tap set is best committed when the calibration gives it: the update
then holds it, with a lowest figure of 82.8 dB over 8,000 updates. When only
the sum is known, ``MU`` is written to 12 with the commit, to 15 after 2,048
applied updates and to 18 after 4,096, with the applied updates read from
``UPDATES``. The taps were then first within 1 dB of the ideal ones at update
850 (0.44 ms, judged every 50 updates). The low shifts take more of the
input's noise, so this procedure should run with the signal low in the band.
At 0.8 of the band edge the median of updates 3,001 to 4,000 was 76.2 dB
against 80.7 dB from reset, and with a -6 dBFS blocker at 0.15 of the input
rate 62.4 dB against 57.6 dB (ideal taps 83.2 and 69.1 dB, run lms-38). The
third row shows what the sum of 0 alone costs, about 2.4 dB for this leak.

``freeze`` must be set while taps are written and committed, to read a
consistent tap set, and whenever the front end wants the taps held. Writes to
the settings skip the updates of the blocks that they overlap, so the
configuration need not freeze the update for them.

The dither must stay on (``dither_en`` set). The update itself does not use
it, and with dither off it converges as with it, but the dither decorrelates
the stage-1 quantization error for small and idle inputs. On an idle input
the update holds: a block whose stage-2 power is below 4,096 (about 2 a
sample, against about 6 with any signal) is counted as skipped and leaves
the taps as they are, so the taps do not wander while no signal is present.
A block above 32,768 (an overloaded stage-1 loop) is held too. A -6 dBFS
blocker out of the band does not stop the update; from good taps it costs up
to 1.3 dB (the table above).

7. Timing model limits
======================

The Liberty models are written by OpenSTA's ``write_timing_model`` from the
extracted layout in func mode (``test_mode`` and ``scan_en`` at 0). Their
limits are listed below.

- Each model holds the arcs at one corner, from a session with that corner
  alone, because a session with several corners gives every model the slow
  corner's clock-to-output.
- The models are written without port drivers, so an arc holds no delay of
  an outside driver. The chip's timer adds its own.
- One RC extraction serves every corner, because the kit has one set of
  rules, so wire delay does not move with the corner.
- The SRAM has a typical view only, used at every corner with a 10%
  derate. Paths through the SRAMs are estimates.
- The models hold setup, hold and clock-to-output arcs and the clock tree
  paths. They hold no power, no slew or capacitance limit, no
  asynchronous crossing and no shift-mode timing. Shift mode is checked in
  the block's sign-off and through the hand-off constraints of shift mode.

8. Views
========

``make views`` writes the views into ``build/ncf/views`` from the final
database ``7_final`` and its extraction, and fails when any view is missing
or empty, when a hand-off constraint file sources a file or names an inner
pin, or when the GDS holds a shape above M7. No view is committed. The views
are given in the following table, with their sizes in release-6. The SPEF
gives the same total capacitance as the sign-off's own extraction to each of
its 84,297 nets, once the hierarchy dividers of the two files are made
alike, and the same sum of 61.36 pF (release-6, views against sign-off,
compared by a report script).

===================  ============  =================================================
File                 Size (bytes)  Content
===================  ============  =================================================
``ncf.gds``          122,321,892   layout, streamed from ``7_final``; the SRAMs are
                                   empty cells of their abstract's name
``ncf.lef``          92,956        abstract with pins and supply pins, every layer
                                   blocked over the outline
``ncf_slow.lib``     168,776       timing model, SS 0.63 V 100 C
``ncf_typical.lib``  168,520       timing model, TT
``ncf_fast.lib``     168,226       timing model, FF
``ncf.v``            20,177,974    netlist without supply pins, fill and taps removed
``ncf_pg.v``         22,715,926    netlist with supply pins
``ncf.spef``         122,884,552   parasitics of ``7_final``, extracted as sign-off
                                   extracts them
``ncf_func.sdc``     5,727         constraints of func mode
``ncf_shift.sdc``    5,219         constraints of shift mode
===================  ============  =================================================

The constraint files are written from the block's own constraints of each
mode. The block's own files time the port budgets from a register near the
mean clock arrival, through a procedure of the sign-off tool. The hand-off
files keep every clock, uncertainty, derate, case analysis, driver, load,
budget and exception with its reason. They source no file and name no pin
inside the block, and their budgets are plain numbers against the clocks at
the pins. They equal the block's own constraints when the clock reaches the
pin earlier by the insertion delay of section 4.2, as section 4.3 asks of
the chip. Read without that offset, as ``make views`` reads them back on the
block alone, the inputs gain the insertion delay and the outputs and hold
checks lose it (``7_views_sdc_func.rpt``).

9. Spare cells
==============

The block holds 37 groups of spare cells for metal-only changes after
tape-out (specification, section 8.5). Every spare cell is named
``spare_NN_KIND_I`` (group ``NN``), and every tie net of the spares
``spare_NN_tie_net_I``. The netlists, the LEF abstract and the GDS hold them
as ordinary cells. Their inputs are tied low and their outputs are open, so
they add nothing to the timing models, and their flip-flops load only the
block's own clock trees. The chip's flow must keep them, so a netlist
optimization at the top must not remove a cell of that name.

A fix is written as a list of pin moves (``eco/spare_trial.rewire`` gives
the form) and applied by ``make spare-rewire`` to a copy of the final
database. The stage moves the listed pins, routes the changed nets
incrementally and fails when any cell is added, removed, moved or changed.
It times the rewired paths at SS and FF from the new extraction. The block
is then signed off again from that database with
``signoff run signoff/ncf_rewire.toml -D stage=8_rewire_final``, whose
``[frozen]`` table holds the cells, places, pins and outline of the
released layout.
