.. ----------------------------------------------------------------------------
.. area.rst  Area of release 1.2 by unit and its recovery
.. ----------------------------------------------------------------------------

==============================================================================
Area recovery: runs rebuild-1.2, area-1 to area-7, trial-1, gatesim-1, early-1
==============================================================================

Release 1.2 synthesizes to 82,521 standard cells and 11,012.6 um2 at 8 taps,
against the plan's 55,000 cells at 12 taps. These runs measure where the
area lies, unit by unit, and recover it without a change of function.

All cell counts and areas below come from ``make unit-area``
(``scripts/unit_area.py``), which reads the hierarchical netlist of the
synthesis and the slow corner's Liberty areas. The SRAMs are left out.
Flip-flops are counted as synthesis maps them (DFFHQNx1), before the scan
replacement of the floorplan stage. AO22 and OA22 cells are counted as
multiplexers, and XOR, XNOR and majority cells as adders and compressors,
since the trees are built from them.

Run area-1: release 1.2 by unit
-------------------------------

Run area-1 is the synthesis of run rebuild-1.2, a clean ``make`` of commit
67ea3e1, whose stage inputs equal those of the release commit ecec87b. Its
floorplan log gives the same figures as run release-5::

    Floorplan: synthesized cells 11012.6 um2, SRAM 2809.0 um2, starting utilization 51.2%

The plan's estimate of each unit (specification, section 12.6, at 12 taps)
is compared with the synthesis at 8 taps in the following table.

==========================  ========  ======  ========  =======  =====  =======  =====  =======  =======
Unit                        Estimate  Cells   Area      Flops    Gates  Adders   Mux    Buffers  Other
                            (cells)           (um2)     (um2)    (um2)  (um2)    (um2)  (um2)    (um2)
==========================  ========  ======  ========  =======  =====  =======  =====  =======  =======
Input aligner               1,500     416     69.9      46.4     0.0    1.3      0.0    5.9      16.4
Stage-1 path                4,000     8,212   1,059.8   181.7    0.0    193.8    68.2   74.1     542.0
Cancellation FIR            22,000    20,370  2,919.8   810.9    2.1    1,264.5  228.3  158.3    455.6
Decimator                   9,000     13,433  1,857.5   576.2    0.0    635.1    40.6   98.6     507.0
LMS correlator              14,000    30,635  3,895.4   596.6    5.5    1,463.8  170.9  282.5    1,376.1
Configuration and crossing  4,500     9,437   1,209.0   535.1    3.9    16.8     9.9    117.0    526.3
Top level                   0         18      1.3       0.0      0.0    0.0      0.0    1.2      0.1
Total                       55,000    82,521  11,012.6  2,746.9  11.5   3,575.3  517.9  737.6    3,423.5
==========================  ========  ======  ========  =======  =====  =======  =====  =======  =======

Flip-flops are 9,419 cells and a quarter of the area. The clock gates are 44
cells. The "Other" column holds the AND, OR, NAND, NOR and AOI cells of the
Booth selects, the multiplexers that ABC maps into them and the reset gates
of the flip-flops.

The cells that ABC chose show one cause that runs through every unit. The
platform bars its fractional-drive cells (``*xp*``, for congestion), so
every XOR, XNOR, majority, NAND and NOR gate is mapped at x1 or x2. The ten
most used cells are DFFHQNx1 (6,937), INVx1, NOR2x1, AND2x2, XNOR2x2 (2,992
in RVT, 2,184 in LVT), AO21x1, MAJx2 (2,355 and 1,193), NAND2x1 and XOR2x2.
A full adder built of two XNOR2x2 and one MAJx2 takes 0.45 um2, against
0.36 um2 of two XNOR2xp5 and one MAJIxp5, and a NOR2x1 takes 0.087 um2
against 0.058 um2 of a NOR2xp33.

Five largest contributors beyond the estimate
---------------------------------------------

The five units that exceed the plan the most, with the cause read from the
netlist and the RTL, are listed below.

1. **LMS correlator, 30,635 cells against 14,000.** The update rule of
   release 1.1 (specification, section 3.3) forms each tap's running step
   from four carry-save sums weighted by their tap's constants: a tree of up
   to 16 rows of 37 bits, a 37-bit prefix adder and a coarse shift for each
   of the 8 taps (``g_step``, 8,027 cells, 1,005 um2), and then the fine
   shift, rounding, 26-bit add and saturation of each running sum
   (``g_running``, 5,495 cells, 634 um2). The plan's update was one
   shift-round-add a tap. The shared and partial sums (``u_sums``, 6,388
   cells) and the products (``g_product``, 5,648 cells) are as planned. The
   step logic works in the cycle after a block's last read and is idle for
   the other 511, but the latency limit of 6 cycles leaves no cycle to share
   it between taps.
2. **Configuration and crossing, 9,437 cells against 4,500.** The three
   asynchronous FIFOs are 7,433 of them: the output FIFO of 16 words (3,007
   cells, 550 flip-flops), the response FIFO of 16 words of 31 bits (2,917,
   534) and the configuration FIFO of 8 words (1,509, 286). Each stores its
   words in flip-flops with a write enable on every bit, and reads through a
   16-to-1 multiplexer on every bit. The plan counted 8 words for the output
   FIFO, which the design review raised to 16 (R1).
3. **Cancellation FIR, 20,370 cells against 14,700 at 8 taps** (22,000 at
   12). Each slice holds 315 flip-flops: its own copy of the taps (112), the
   first stage's rows (74), the second stage's (41), and 72 that align the
   residual with the correlator's capture (``residual_new``,
   ``residual_delay`` and ``residual``). The cancellation unit adds 192
   flip-flops that delay the stage-2 samples to the same point
   (``s2_delay``). The trees themselves are the plan's.
4. **Decimator, 13,433 cells against 9,000.** The half-band stages keep
   their input histories in flip-flops: 690 flip-flops in the first stage,
   491 in the second and 794 in the third, whose 31 taps hold 414 bits of
   history and 152 of symmetric pairs. The third stage's rows are 33 bits
   wide for 16 output bits, as the model's widths set them (specification,
   section 2.5).
5. **Stage-1 path, 8,212 cells against 4,000.** Each of the eight lanes has
   its own 4-tap FIR with Booth rows of the programmed coefficients, a tree
   of nine 14-bit rows and two register stages (208 and 112 flip-flops), and
   the delay of 0 to 31 samples is a five-level rotation over 168 bits. The
   plan's estimate did not count the rotation.

Across all units, the mapping at x1 and x2 adds about 1,900 um2 (run
area-2, below).

Run rebuild-1.2: what the flow added by the final netlist
---------------------------------------------------------

Run rebuild-1.2 is a clean ``make`` of commit 67ea3e1 with an empty HOME,
whose stage inputs equal those of release 1.2's commit ecec87b. Every stage
report equals run release-5's (repair +39.4 ps, clock tree -0.3 ps, global
route +6.7 ps), and its ECO stopped on the same pin as release-5's first
try::

    [ERROR DRT-1231] Pin u_decimator/u_halfband1/g_phase\[3\].total_high\[0\]$_SDFF_PP0_/SE does not have access point

The run was stopped there, because it held 14 GB while the candidate build
of release 1.3 routed. ``make flow-area`` on its finished database
(``6_final.odb``, the routed block before the ECO) gives what the flow added
to the synthesized netlist, in the following table. Instances are matched by
name; a new instance is classed by its name, or by its master for taps,
ties and fill. Release-5's ECO added two BUFx2 cells.

=========================================  =======  ==========
Origin                                     Cells    Area (um2)
=========================================  =======  ==========
Synthesized cells kept                     77,869   11,307.0
of which at synthesis                               10,614.1
Synthesized cells removed by the flow      4,652    398.5
Hold repair (clock-tree and route stages)  4,577    333.7
Clock trees                                1,153    239.9
Setup, slew and capacitance repair         2,329    225.1
Taps                                       3,538    103.2
Scan enable buffers                        341      49.7
Port buffers                               206      15.0
Ties                                       285      12.5
Port register delay                        9        0.7
ECO hold buffers (run release-5)           2        0.1
Fill and decap                             118,013  11,404.1
=========================================  =======  ==========

The synthesized cells grew by 692.9 um2, of which 686.6 um2 is the scan
replacement (9,419 DFFHQNx1 of 0.292 um2 each became SDFHx1 of 0.365 um2)
and the rest sizing. The flow removed the 4,652 buffers and inverters that
ABC had added, and added 876.7 um2 of its own buffers, hold buffers and
ties, and 103.2 um2 of taps. Without the taps and fill that is 12,183.6
um2, the cell area that sign-off gave for release-5.

Runs area-2 to area-6: the synthesis settings
---------------------------------------------

Each run changes one setting of run area-1 and synthesizes the same RTL
(``make synth`` with the setting on the command line, in a build folder of
its own). The results are given in the following table.

======  ===============================================  =======  ========  ======
Run     Setting                                          Cells    Area      Change
                                                                  (um2)
======  ===============================================  =======  ========  ======
area-1  release 1.2 (``*xp*`` barred, ABC speed script)  82,521   11,012.6  0
area-2  fractional-drive cells allowed                   78,774   9,145.8   -17.0%
area-3  ABC area script (``ABC_AREA = 1``)               113,282  13,620.3  +23.7%
area-4  ABC delay target of 3,000 ps                     82,521   11,012.6  0
area-5  as area-2, without the ``*xp33*`` cells          79,291   9,449.8   -14.2%
area-6  as area-5, without the ``*xp25*`` cells          80,379   9,507.9   -13.7%
area-7  as area-2, without the ``*5xp2*`` cells          78,659   9,139.0   -17.0%
======  ===============================================  =======  ========  ======

ABC's delay target does not change the mapping (area-4), and its area
script maps for delay with larger cells (area-3). Only the cell classes
move the area. Without the weakest class, xp33, the recovery falls short of
15% (area-5), so release 1.3 synthesizes with every fractional-drive cell
(area-2). The placement and route repairs keep the platform's bar
(``PNR_DONT_USE``), so every cell that they add or resize is x1 or larger.

Run candidate-1 (``runs/release-1.3.rst``) then found one cell of that
class, NAND5xp2, whose output pin lies 9 nm from its edge on M1 and which
left a spacing marker that detailed routing could not clear. Run area-7 is
the synthesis of release 1.3, which also bars the two five-input xp2 cells:
78,659 cells and 9,139.0 um2, -17.0% against area-1 and 6.8 um2 less than
area-2.

Run area-7 by unit is given in the following table, in um2.

==========================  ======  =======  ========  ======
Unit                        Cells   Area     Area-1    Change
==========================  ======  =======  ========  ======
Input aligner               417     69.7     69.9      -0.3%
Stage-1 path                7,070   743.2    1,059.8   -29.9%
Cancellation FIR            19,817  2,476.4  2,919.8   -15.2%
Decimator                   13,135  1,581.3  1,857.5   -14.9%
LMS correlator              29,226  3,175.4  3,895.4   -18.5%
Configuration and crossing  8,976   1,091.6  1,209.0   -9.7%
Top level                   18      1.3      1.3       0
Total                       78,659  9,139.0  11,012.6  -17.0%
==========================  ======  =======  ========  ======

The flip-flops and clock gates are unchanged. The adders and compressors
fall from 3,575.3 to 2,883.6 um2, the buffers and inverters from 737.6 to
583.5 um2, and the other logic from 3,423.5 to 2,884.8 um2.

Bit-exact
~~~~~~~~~

The RTL, the bench and the model are unchanged, so only the netlist can
differ. Run gatesim-1 is ``signoff run signoff/ncf.toml --only gatesim,size``
on the netlist of run area-2: every bench run passes on the synthesized
netlist, from three random starts and from all ones (10 of the 11 items);
the eleventh, the final netlist, had no database yet in that folder::

    ERROR gatesim      10 of 11 items passed, 195 s
            error final/build: files.odb: there is no file build/ncf/7_final.odb

The final netlist is judged by the full sign-off of the release build.

Placed timing, run trial-1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run trial-1 took the netlist of run area-2 through the floorplan, placement,
scan, repair, clock tree and global route stages in the die of section 8.1
of the specification (316 um by 79 um), with 8 threads for the clock-tree
and route stages. Timing is at SS with 5% OCV, the specification's
uncertainty, scan flip-flops and clock gates in, as the stage reports give
it. The worst setup slack of ``clk_mod`` at each stage is compared with run
rebuild-1.2 in the following table.

==================  ============  =======
Stage               rebuild-1.2   trial-1
==================  ============  =======
Placement           +44.7         +18.1
Repair              +39.4         +10.4
Clock tree          -0.3          +6.6
Global route        -30.0         -57.4
(before repair)
Global route        +6.7          +3.2
==================  ============  =======

Global route had no overflow in either run. Hold at FF after the global
route's repair is +15.0 ps in both.

``make unit-slack`` gives the worst setup slack of each unit's endpoints on
the repaired placement (ideal clocks), in ps, in the following table.

===================  ============  =======
Unit                 rebuild-1.2   trial-1
===================  ============  =======
Input aligner        +270.1        +255.7
Stage-1 path         +208.2        +207.4
Cancellation FIR     +125.9        +84.7
Decimator            +245.3        +212.5
LMS correlator       +39.4         +10.4
Configuration        +42.5         +19.9
Output crossing      +129.0        +201.9
===================  ============  =======

The correlator's update path (the tap difference into the correction unit)
and the configuration's response path are the tight ones in both runs. Both
lose about 25 ps at placement, because their xp33 gates are slower, and
both stay met. The repair works to a margin of 0 ps at this stage, so it
stops as soon as they meet. The budgets of the specification (section 12.1)
are unchanged: the SDC, the uncertainty and the derates are the same, and
the placed slack stays within the plan's 5% of the period.

Run early-1 is ``signoff run signoff/ncf.toml --early`` on the stitched
placement of run trial-1: ``SIGNOFF PARTIAL`` with its four checks passed.

What more the RTL could give
----------------------------

The following changes would recover more area. Each was examined by
reading the RTL and the netlist and none was built, because each changes
the function or needs a proof that this release does not have.

- **FIFOs** (configuration and crossing, 1,092.6 um2): an 8-word response
  FIFO would save about 150 um2, but a read of up to 16 registers must fit
  it whole (the interface specification), so the link's behaviour would
  change.
- **Residual alignment** (cancellation, about 170 um2 of flip-flops and
  their reset gates): the 3-cycle delay of each slice's 18-bit residual and
  the 6-cycle delay of the stage-2 samples could move behind the decimator,
  where the stream is 16 bits a cycle. The output stream would be the same
  in steady state, but the samples in the first cycles after a reset would
  come from the decimator's reset state at another time, so a proof over
  the reset transient is needed first.
- **Correlator steps** (1,303.6 um2 of ``g_step`` and ``g_running`` in run
  area-2): a rule that updates the taps in more than one cycle would share
  the logic between taps, but the tap update latency of 6 cycles
  (specification, section 12.4) has no spare edge.
- **Decimator widths**: the third stage's 33-bit rows follow the model's
  widths. Narrower rows change the rounding, and the model's cost in dB was
  not computed.

Not run
-------

- What the flow added to release 1.3's netlist comes from its release build
  (run release-6, ``runs/release-1.3.rst``), not from these runs.
- Run trial-1's detailed route was ended by the machine's memory limit in
  its fourth pass (2,519 violations half-way, after 26,520, 4,547 and
  3,375), while three other builds ran. The candidate build of release 1.3
  routes the same placement (``runs/release-1.3.rst``).
- Run area-2's netlist was not run through ``check-scan`` or
  ``check-reset-x``; both run on the release build.
