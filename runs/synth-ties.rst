.. ----------------------------------------------------------------------------
.. synth-ties.rst  Tie cells on constant adder inputs
.. ----------------------------------------------------------------------------

=============================================
Runs synth-ties-1 to synth-ties-4: tie cells
=============================================

1. Runs
=======

The hierarchical synthesis of commit cc65861 (run synth-ties-1) left about
2,000 tie cells at the floorplan. The adder modules were then merged into
their parents before the hierarchy is kept (run synth-ties-2). Two other
settings were tried and not kept (runs synth-ties-3 and synth-ties-4). Every
run was ``make synth THREADS=2`` from a clean ``build/``, and the floorplans
fp-ties-1 and fp-ties-2 were ``make floorplan PNR_THREADS=2`` on the netlists
of synth-ties-1 and synth-ties-2.

The following table lists the runs and their settings.

============  =========================================================
Run           Synthesis settings
============  =========================================================
synth-ties-1  commit cc65861, every module kept, ``SYNTH_OPT_HIER = 1``
synth-ties-2  as synth-ties-1, with ``ncf_carry_save_adder``,
              ``ncf_csa_tree`` and ``ncf_prefix_adder`` merged into their
              parents (``flow/synth_flatten.tcl``)
synth-ties-3  as synth-ties-2, without ``SYNTH_OPT_HIER``
synth-ties-4  as synth-ties-1, with ``ncf_csa_tree`` and
              ``ncf_prefix_adder`` merged, and the adders of
              ``ncf_corr_tap`` made unique modules instead
============  =========================================================

2. Cause
========

The tie cells were counted in OpenROAD on ``build/ncf/1_synth.odb`` as the
input pins on the net of each TIELO or TIEHI cell. The floorplan's
``repair_tie_fanout`` gives each such pin its own tie cell, so this count
equals the tie cells at the floorplan, as fp-ties-1 confirms::

    [INFO RSZ-0042] Inserted 1904 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 83 tie TIEHIx1_ASAP7_75t_L instances.

The 1,987 tie loads of synth-ties-1 lie in the following places.

==================================================  =====  =====================
Loads in                                            Pins   Driven
==================================================  =====  =====================
``ncf_carry_save_adder`` instances of each tap      1,544  MAJ, XOR, XNOR, AND
``ncf_csa_tree`` instances of each slice            224    buffers to ports
``central_taps`` of ``ncf_correlator``              112    buffers to ports
``ncf_csa_tree`` of the decimator and stage 1       59     buffers to ports
``scan_out`` and ``fe_rsp_data[31]`` at the top     17     buffers to ports
other wrappers and crossings                        31     various
==================================================  =====  =====================

Each ``ncf_corr_tap`` has seven 18-bit and three 27-bit instances of
``ncf_carry_save_adder``. Every instance gets its own constant bits: the zero
extension of the Booth rows (five bits above a low row, three above a high
row), the row of negation counts and the accumulator start value
``27'h5800000``. With every module kept, Yosys's ``opt_hier`` moves a constant
into a module only when all instances of that module drive the same value, so
none of these constants entered the adder module. ABC then mapped each adder
alone with live inputs, and ``hilomap`` tied the constant port bits, for
example in the eight ``u_accumulate_start`` adders, where 144 MAJ and 144
XNOR inputs sat on TIELO cells. The constant outputs of the trees
(carry bit 0, the zero top bits) took the opposite path: ``opt_hier`` moved
them to the parent, but the kept module still drove its ports from a tie cell
through one buffer per bit.

3. Fix
======

``flow/synth_flatten.tcl`` runs in the canonicalize step of the flow
(``SYNTH_CANONICALIZE_TCL`` in ``flow/config.mk``), right after the hierarchy
is elaborated. It merges the instances of ``ncf_carry_save_adder``,
``ncf_csa_tree`` and ``ncf_prefix_adder`` into the modules that use them, so
the constants fold there before ``keep_hierarchy`` runs. These modules hold no
registers, and no constraint, scan or sign-off file names their instances.
Every other module is still kept, so slices, lanes, taps and wrappers keep
their instance names. The RTL is unchanged.

4. Results
==========

The following table compares the runs. Cells and area are Yosys's totals
with the eight SRAMs (``synth_stat.txt``), flops are its flip-flop cells,
and the tie loads are counted as in section 2. The slacks are for ``clk_mod`` from OpenSTA on
``build/ncf/1_synth.odb`` with the SS LVT and RVT libraries and
``constraints/ncf_func.sdc``, with ideal clocks and no wire parasitics.

============  ======  =========  =====  =====  =====  =====  ========  ========
Run           Cells   Area       TIEHI  TIELO  Tie    Flops  WNS (ps)  WNS, no
                      (um2)                    loads                   reset
============  ======  =========  =====  =====  =====  =====  ========  ========
synth-ties-1  70,051  12,193.9   33     171    1,987  8,933  +70.8     +164.6
synth-ties-2  68,512  11,971.3   2      23     168    8,739  +216.2    +270.2
synth-ties-3  68,558  11,974.8   2      20     46     8,747  -         -
synth-ties-4  68,785  11,989.5   18     111    768    8,755  -         -
============  ======  =========  =====  =====  =====  =====  ========  ========

In both timed runs the worst path starts at the core reset register, whose
net is not buffered before placement. The last column leaves that start
point out. The floorplans give the following lines.

====================  ============================  =====================
Floorplan             Tie cells inserted            Starting utilization
====================  ============================  =====================
fp-ties-1             1,904 TIELO, 83 TIEHI         49.8%
fp-ties-2             162 TIELO, 6 TIEHI            48.8%
====================  ============================  =====================

The merge removes 1,539 cells, 222.6 um2 and 1,819 tie cells. It also removes
194 registers whose input became constant zero (for example 15 bits of
``partial_rows``, ``negative_count`` and ``sum_rows`` in each slice). The
sign-off command's gate simulation passed every bench run on the netlist of
synth-ties-2 from three random starts and from all ones
(``signoff run signoff/ncf.toml --only gatesim,size``, own output folder).
Its item for the final netlist failed because no routed database was built.

The worst slack into each register group changed as follows (paths from
the core reset register left out).

====================================  ============  ============
Registers                             synth-ties-1  synth-ties-2
====================================  ============  ============
tap ``product_sum`` (edge 2)          +360.7        +270.2
tap ``accumulate_sum``                +398.5        +553.9
tap ``correlation`` (resolve)         +287.1        +363.4
slice ``partial_rows``                +294.2        +317.1
slice ``sum_rows``                    +613.3        +589.3
correlator ``central``                +164.6        +375.5
====================================  ============  ============

The resolve step, which was the worst path after placement in dpl-t8 and
dpl-2, gains 76 ps. The product compression of each tap loses 90 ps, because
ABC now maps its four levels of 3:2 counters as one cone and chooses
XOR2x2 and XNOR2x2 gates of 45 ps to 59 ps, where each separate adder module
was mapped to XNOR2x1 gates of 25 ps to 33 ps.

Run synth-ties-3 has fewer tie loads, but 46 more cells than synth-ties-2,
because without ``opt_hier`` no constant or unused port crosses a boundary.
Run synth-ties-4 keeps the product stage at +359.6 ps but leaves 768 tie loads
and 273 more cells. Neither was kept.

5. Open
=======

The 168 tie cells left at the floorplan are these. 112 drive buffers on
``central_taps`` of ``ncf_correlator``, which carries the same register as
``tap_bus``. ``opt_hier`` joins the two ports in the parent and leaves
``central_taps`` driven by a tie cell through 112 buffers that drive nothing.
17 hold ``scan_out`` and ``fe_rsp_data[31]`` low as the RTL states. 8 feed
``partial_rows[18]`` of each slice, a register that is constant zero but was
found so only by ABC, after the last register optimization. The other 31 sit
on the reset and request synchronizers, the SRAM clock gates and the
crossings.

The product stage of the taps is now the worst ``clk_mod`` group at
synthesis apart from the reset net (+270.2 ps). Placement, scan and repair
(``make dpl``) have not been run on synth-ties-2, so its placed slack is not
known. The starting utilization falls to 48.8%, within the floorplan check's
band of 45% to 55%, and the die stays 320 um by 80 um.
