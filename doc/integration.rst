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

Every figure below names the run that made it. All come from one build, the
``make signoff`` of a clean checkout of commit dbe783d (RTL of commit
0481acd), and from two runs on its final database ``7_final``:

=========  ==================================================  =====================================
Run        What it gave                                        Where a rebuild renews it
=========  ==================================================  =====================================
signoff-3  sign-off of ``7_final``: timing with port drivers,  ``build/signoff/ncf/report.json``
           power, static IR drop, the own checks
views-2    ``make views`` on the same database: the views,     ``build/ncf/reports/7_views_*.rpt``,
           pins, clock arrivals and port timing per corner     ``build/ncf/logs/7_views_abstract.log``
=========  ==================================================  =====================================

After a rebuild, ``make views`` and the sign-off write the same reports
again, and each table below is renewed from the file named in its run's row.
Figures that rest on the SRAM's typical-only view are estimates and are
marked so.

2. Outline, pins and layers
===========================

2.1 Outline
-----------

The block is a rectangle of 320 um by 80 um (25,600 um2), with its origin at
the south-west corner. The core is 318.87 um by 77.22 um inside a margin of
0.54 um (signoff-3).

2.2 Signal pins
---------------

Every signal pin is a rectangle on the die edge, 0.024 um wide and 0.192 um
deep. The pin groups are given in the following table (views-2, abstract log
and LEF).

=====  =====  =====  =========================================================
Edge   Layer  Pins   Ports and position
=====  =====  =====  =========================================================
South  M5     73     ``clk_mod`` at x = 160.0 um. ``mod_s1_data``,
                     ``mod_s2_data`` and ``mod_dither`` of lane ``p`` in the
                     column above which slice ``p`` sits, from x = 2.2 to
                     317.8 um
North  M5     102    ``clk_fe`` at x = 160.0 um. ``fe_cfg_data`` from x = 80.0
                     to 116.5 um, ``fe_rsp_data`` from 117.7 to 154.1 um,
                     ``fe_cfg_valid``, ``fe_cfg_ready``, ``fe_rsp_valid``,
                     ``fe_rsp_ready`` from 155.3 to 158.8 um, ``fe_out_valid``
                     and ``fe_out_data`` from 161.2 to 198.8 um
West   M4     36     ``scan_in`` and ``scan_out`` from y = 1.0 to 30.5 um,
                     ``scan_en``, ``test_mode``, ``rst_mod_n`` and
                     ``rst_fe_n`` from 31.5 to 34.3 um
East   -      0      none
=====  =====  =====  =========================================================

The abstract holds each pin on the layer and edge of this table, and
``make views`` fails on any pin elsewhere.

2.3 Layers
----------

The block uses M1 to M7 and holds no shape above M7 (views-2, the check of
the copied GDS, and check-gds-layers in signoff-3). Signals and clock trees
are routed on M2 to M6. M7 carries only the power grid, because the router
fails on M7 wires in the derived kit (the runs record of the back end).

The block leaves no layer free over itself. Its LEF abstract blocks M1 to M7
over the whole outline, to the edge on all four sides. The M7 gaps between
the straps are 0.42 um wide over the SRAM buffers and 0.74 um over the
centre, and chip wires there would couple into the block's M6 signals and
clock wires, which its sign-off did not see.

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
both ends, 1.0 um deep. The straps are given in the following table
(views-2, abstract log, and the power grid script).

========================  ===========================================
Item                      Value
========================  ===========================================
Straps per net            137, each with a pin at the north and the
                          south edge
Width                     0.544 um
Pitch of one net          1.920 um over the SRAM buffers at both
                          ends, 2.560 um over the centre
First strap               ``VSS`` at x = 0.716 um, ``VDD`` at 1.676 um
Last strap                ``VSS`` at x = 317.186 um, ``VDD`` at 318.146 um
========================  ===========================================

``VDD`` and ``VSS`` straps alternate. The LEF lists each strap end twice,
as two equal rectangles, because the grid writes a pin for each M7 wire
segment of a strap.

3.2 Connection of the chip's grid
---------------------------------

The chip has no M8 or M9, so it cannot strap over the block and drop vias
onto it. Its grid must meet the strap ends on M7 in the channels north and
south of each copy. The chip extends every strap across the edge with an M7
wire of the same x and width and joins these extensions to its own M6
horizontal supply wires in the channel, one per net on each side. Every
strap end of both edges must be connected, because the block's IR analysis
took all 548 pin shapes of each net at the supply voltage (signoff-3). A
strap that is fed at one end only, or not at all, raises the drop inside the
block above the figures of section 3.3.

3.3 Static IR drop and power
----------------------------

The static drop and the power of one copy are given in the following table
(signoff-3). Both rest on the SRAM's typical-only view and the
specification's added 1.5 mW for each SRAM, and are estimates. Power is that
of the testbench's workload run in func mode at the typical corner.

====================================  =======================================
Item                                  Value (estimate)
====================================  =======================================
Drop on ``VSS``                       5.59 mV, 0.80% of 0.7 V
Drop on ``VDD``                       5.25 mV, 0.75% of 0.7 V
Total power                           61.47 mW
  of which SRAMs                      23.75 mW, with the 8 x 1.5 mW added
  of which clock network              6.76 mW
  of which leakage                    1.09 mW
====================================  =======================================

The limit of 3% (21 mV) holds from the chip's supply to every cell, and the
drops of the two levels add. The block takes 0.80%, so 2.20% (15.4 mV) of
each rail remains for the chip's grid between its supply and the strap ends
of each copy. The four copies draw about 246 mW together.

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
loaded (views-2, ``7_views_slow.rpt``, ``7_views_typical.rpt`` and
``7_views_fast.rpt``).

========  ========  =========  =========  ==========  =======
Clock     Corner    Mean (ps)  Least      Greatest    Spread
========  ========  =========  =========  ==========  =======
clk_mod   slow      282.8      248.5      308.9       60.4
clk_mod   typical   211.4      184.9      232.1       47.2
clk_mod   fast      171.1      149.3      189.1       39.8
clk_fe    slow      128.9      117.9      145.7       27.8
clk_fe    typical   98.7       89.0       111.6       22.6
clk_fe    fast      82.9       73.1       93.5        20.4
========  ========  =========  =========  ==========  =======

``clk_mod`` reaches 8,481 registers and the eight SRAMs, ``clk_fe`` 417
registers. The port registers lie within 24.9 ps of the mean arrival at the
slow corner and 12.6 ps at the fast corner, against the specification's
30 ps (signoff-3).

4.3 What the chip's clock trees must give
-----------------------------------------

The port budgets count from the mean clock arrival at the block's registers.
The chip's tree must therefore deliver each clock to the block's pin earlier
than to the chip's own registers on the other side of a port, by the mean
insertion delay of section 4.2 (282.8 ps for ``clk_mod`` at the slow
corner). In clock tree synthesis the clock pin is a sink with that
insertion delay. The Liberty models of section 8 state it as
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin.

The four copies share no data path, so their trees need not be balanced
against each other. Each copy needs its own ``clk_mod`` and ``clk_fe`` at
the frequencies of the specification, with jitter inside the block's
uncertainties (30 ps setup and 8 ps hold on ``clk_mod``, 60 ps and 8 ps on
``clk_fe``). The block was timed with a BUFx4 (LVT) driving each clock pin
through 10 fF of wire, and the chip's driver must give an edge at least as
fast.

5. Port timing
==============

5.1 Budgets
-----------

The delays outside the block in func mode are given in the following table.
They count from the clock edge at the mean register arrival, and the least
outside delay is 0 for every port.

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
input capacitance that the driver sees is under 1 fF on every data pin
except ``mod_s1_data[4:0]``, which carry 14.6 fF to 23.9 fF of wire to their
port buffers, and ``scan_en`` and ``test_mode``, which carry 25.3 fF and
15.5 fF (views-2, ``ncf_slow.lib``).

5.2 Slack at the ports
----------------------

The following table gives the worst slack of each port group against the
budgets at each corner, without port drivers, as the timing models see the
ports (views-2). Setup and hold are from the block's own constraints at the
mean arrival, each corner in a session of its own.

=============  ===============  ===============  ===============
Group          Slow, setup      Typical, setup   Fast, hold
               and hold (ps)    and hold (ps)    (ps)
=============  ===============  ===============  ===============
mod inputs     354.8, 46.1      442.1, 24.1      2.5
mod outputs    292.3, 103.1     383.1, 67.5      56.7
fe inputs      444.5, 45.8      631.8, 24.7      11.7
fe outputs     714.5, 124.5     826.2, 83.5      59.9
scan inputs    267.3, 26.3      329.5, 17.1      0.1
scan outputs   233.3, 105.7     309.3, 69.2      58.4
=============  ===============  ===============  ===============

With a BUFx4 on each input, the worst hold of the block is +6.1 ps at the
fast corner, at ``scan_in[11]``, and the worst setup +33.4 ps at the slow
corner, inside the block (signoff-3).

5.3 Hold margin at the top
--------------------------

The block meets hold at its inputs with only a few ps of its own at the fast
corner. An input edge faster than that of the assumed BUFx4 takes 6.0 ps
from it (views-2 against signoff-3), and two extractions of one layout have
differed by 4.2 ps in hold (the runs record of the ECO stage). Timed flat in
the chip, a block's hold therefore reads a few ps worse than in its own
sign-off. The chip must keep at least 11 ps of hold slack on every path that
ends at a block input, in its own timing with the block's models, which
covers both effects.

6. Resets, test and configuration
=================================

6.1 Resets
----------

``rst_mod_n`` and ``rst_fe_n`` are asynchronous, active low, and each is
released through a two-stage synchronizer of its domain. The clock of a
reset's domain must run while the reset is low. The minimum low time is
40 ns for ``rst_mod_n`` and 4 ns for ``rst_fe_n``. The resets may be
asserted and released in any order, because either one starts a link reset
that each side leaves only after a handshake with the other. At power-up
both are held low with both clocks running and released in either order.
Input cycle 0 is the set of samples at the pins at the fourth rising edge of
``clk_mod`` after ``rst_mod_n`` rises. The configuration link opens
(``fe_cfg_ready`` high) about 8 to 11 ns after ``rst_mod_n`` rises, or 12 to
17 ns after ``rst_fe_n`` rises, and the output stream starts 20 to 25 ns
after the link opens. The effect of each reset alone is given in the
interface, section 7.

6.2 Test
--------

``test_mode`` is held at 0 in operation and at 1 for the whole of a scan
test, where it bypasses the reset synchronizers and lets the reset pins act
directly. ``scan_en`` is 0 in operation and 1 while the chains shift, which
also opens every clock gate. In shift both clocks run at 100 MHz, and the
reset pins are held high.

The 16 chains are given in the following table (check-scan in signoff-3, on
``7_final``). No chain crosses a clock domain. Only the four flip-flops of
the two reset synchronizers are outside the chains.

=========  ========  ================  ====================================
Chains     Clock     Flip-flops each   Total
=========  ========  ================  ====================================
0 to 14    clk_mod   563 to 568        8,479
15         clk_fe    415               415
=========  ========  ================  ====================================

The longest chain has 568 flip-flops, so one load takes 568 shift cycles,
5.68 us at 100 MHz. ASAP7's scan flip-flop has only an inverted output, so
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
   ``COMMIT`` (0x0A).
#. Write ``S1_DELAY`` and ``S1_COEF0`` to ``S1_COEF3``, and ``MU`` if
   the LMS update will run.
#. Write ``CTRL`` with ``dither_en`` set, and with ``freeze`` cleared only
   if the LMS update is to run.
#. Clear ``STATUS`` by writing 0xF, and take the output stream from the
   first word with ``fe_out_valid`` high.

Tap writes are dropped with ``freeze`` clear, so ``CTRL`` must be written
in an earlier packet or an earlier word than the taps. The LMS update in
this release settles near the full-band least-squares taps and gains little
over taps at 0 (57.4 dB of in-band SNR after 200 blocks, against 84.4 dB
with the ideal taps, from the model's convergence report). Until the update
rule is revised, ``freeze`` should stay set with taps loaded by the front
end.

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
are given in the following table, with their sizes in views-2. The SPEF
gives the same total capacitance as the sign-off's own extraction to each of
the 75,225 nets that both files name alike, of 75,431, and the same sum of
57.29 pF (views-2 against signoff-3).

===================  ============  =================================================
File                 Size (bytes)  Content
===================  ============  =================================================
``ncf.gds``          105,984,360   layout, streamed from ``7_final``; the SRAMs are
                                   empty cells of their abstract's name
``ncf.lef``          93,898        abstract with pins and supply pins, every layer
                                   blocked over the outline
``ncf_slow.lib``     168,711       timing model, SS 0.63 V 100 C
``ncf_typical.lib``  168,526       timing model, TT
``ncf_fast.lib``     168,282       timing model, FF
``ncf.v``            17,769,505    netlist without supply pins, fill and taps removed
``ncf_pg.v``         20,043,037    netlist with supply pins
``ncf.spef``         101,601,387   parasitics of ``7_final``, extracted as sign-off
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
