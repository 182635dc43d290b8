# Maypop-NCF

Maypop-NCF is the noise-cancellation and decimation back end of an 8 GS/s
two-stage sigma-delta ADC. Each 1.0 GHz cycle it takes eight 4-bit samples
from each modulator stage, cancels the first stage's quantization noise with
an adaptive FIR on the stage-2 stream, decimates the residual by 8 in three
half-band stages and sends one 16-bit sample per cycle to the 500 MHz front
end. A background LMS correlator adapts the taps from blocks captured in
eight 256x32 SRAMs. The block is one flat hardened level, `ncf`, on ASAP7
with the metal stack cut to M7.

![routed layout](runs/routed.png)

## Targets and results

The following table gives each target of the specification against the
measured figure and the run that gave it. The figures come from the RTL of
commit 0481acd (RTL freeze) and the flow of commit dbe783d, on the routed
database of run drt-2 and its sign-off, run signoff-2 (`runs/signoff-2.rst`).
`make signoff` of a clean checkout (run signoff-3, `runs/signoff-3.rst`)
rebuilt the same database and gave the same figures.
Power, IR drop and the SRAM paths rest on the SRAM's typical-only view and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_mod setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps uncertainty | +33.4 ps routed and extracted (+54.4 ps placed) | signoff-2 (dpl-2) |
| clk_fe setup | 500 MHz, 60 ps uncertainty | met at every corner | signoff-2 |
| Hold, every corner and mode | 8 ps uncertainty | +6.1 ps at FF | signoff-2 |
| Throughput | at least 999 samples per 1,000 cycles | 1,000 | signoff-2 (bench run workload) |
| Tap update latency | at most 6 cycles, all slices on one edge | 5 cycles, one edge | check-tap-latency in signoff-3 |
| Cells | about 50,000 (8 to 16 taps) | 70,043 synthesized at 8 taps (65,461 without buffers and ties) | synth-t8, signoff-2 |
| Outline, starting utilization | 4:1, 50% | 320 x 80 um, 49.8% | check-utilization in signoff-3 |
| SLVT share | at most 32% | 0.2% (140 of 75,775 cells) | check-slvt on drt-2 |
| Port registers against mean arrival | within 30 ps | 24.9 ps (SS), 12.6 ps (FF) | signoff-2 |
| Ports | a buffer at every digital port | 0 ports without one | signoff-2 |
| Static IR drop, 1.5 mW added per SRAM | at most 3% per rail | 0.80% (5.6 mV), estimate | signoff-2 |
| DRC and LVS | no error beyond a stock block's | 0 markers, LVS passes | signoff-2 |
| No shape above M7 | none | none (layers 75 to 95 empty) | check-gds-layers on drt-2 |
| Coverage | 90% of lines and branches | 99.0% and 97.7% | signoff-2 (coverage) |
| Mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 | signoff-2 (mutants) |
| Scan | 16 chains, none across a domain | 16 chains, 8,894 flops, shift passes on the final netlist | check-scan on drt-2 |
| M5 to M7 tracks, power against signals | reported | M5 22.5% / 1.5%, M6 32.0% / 8.0%, M7 60.3% / 0% | check-tracks on drt-2 |

## Status

The RTL is frozen at commit 0481acd. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, interface and review table; the bit-exact model;
the full RTL at 8 taps; the testbench with nine runs against the model, with
coverage and mutants passing in the sign-off command; the kit derivation; the
two mode constraints; synthesis, floorplan, power grid, placement with a
buffer at every port, scan stitching and repair; clock trees, routing to zero
router markers, fill and GDS; the hold ECO stage, which found nothing to mend
on drt-2 (run eco-3); the hand-off views; the own checks. `make signoff` of a clean
checkout gave SIGNOFF PASS (28 checks passed, none failed) and every check
of `make own-checks` passed (run signoff-3). One miss of the model's own
convergence report stays listed in `signoff/pending` (R17, below).

Open:
- Signals route on M2 to M6, because the router crashes on M7 wires while
  the derived kit keeps the Pad layer above M7 with no via to it
  (`runs/backend.rst`). M7 carries the power grid.
- The incremental detailed route of the ECO stage has been run only through
  its first pass (run eco-2, `runs/eco.rst`).
- Skew at the port registers is held by a sign-off goal on the command's own
  figure (24.9 ps against 30 ps in signoff-2) and printed in every back-end
  stage report. No separate script of the project measures it, since it
  would repeat a check that the sign-off command makes.
- The clock tree, route and views stages read the constraints before any
  parasitics, so their port budgets count from a register chosen on clock
  arrivals without wires. The hold ECO reads the SPEF first and matches
  sign-off's hold to 0.01 ps (run eco-4, `runs/eco-4.rst`).
- R17: the LMS update settles near the full-band least-squares taps and
  gains little over taps at 0 (57.4 dB in-band SNR after 200 blocks against
  84.4 dB with ideal taps, from `model/convergence.py`). It needs a change of the update rule and its own
  review, and stands in `signoff/pending`.
- Synthesis now merges the adder modules into the modules that use them,
  which takes the tie cells at the floorplan from 1,987 to 168 (runs
  synth-ties-2 and fp-ties-2, `runs/synth-ties.rst`). The back end has not
  been rerun on that netlist, so the figures above come from the earlier
  synthesis. 112 of the remaining tie cells drive unused buffers on the
  correlator's `central_taps` port.
- The SRAM input registers are not kept in the channels next to the SRAMs
  (6% of the channel logic lies in its channel, `runs/floorplan.rst`).
- The placement does not follow the specification's regions: the slices lie
  as stripes in the middle of the strip, the correlator in the west and the
  decimator in the east (`runs/units.png`). Fencing each slice into its lane
  column (run region-1) lost 27.6 ps of setup slack and added 23% of wire
  length at global route, and was not kept.

## Use

The test command is `make ci` (continuous integration runs `.ci/run`, which
calls it). It runs the sign-off command on the function checks, the model's
own checks, the tap latency check, the kit derivation, the flow through scan
stitching after global placement, the early sign-off of the placed database
and the floorplan check, and ends with a line `ci: N passed, N failed`.

| Target | What it builds |
|---|---|
| `make platform` | the ASAP7 kit without M8 and M9 in build/platform |
| `make synth` | synthesis in OpenROAD-flow-scripts at the slow corner |
| `make floorplan place scan dpl` | the project's own floorplan, power grid, placement, scan and repair stages |
| `make cts route finish` | clock trees, routing, fill and GDS |
| `make eco views` | the hold ECO on the routed database, and the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) |
| `make unit-picture` | the placement picture with each unit in its colour, and each unit's share of its region (`runs/units.png`) |
| `make own-checks` | the project's own checks that sign-off does not make |
| `make signoff` | every stage from a clean checkout, the full sign-off and the own checks |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. The ASAP7 platform is read where it is installed and
never copied into the repository.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | the Verilog of the block, one module per file |
| sim/ | models of the SRAM and the clock gate for the project's own simulations |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model, the half-band design and the vector generator |
| constraints/ | the SDC of the func and shift modes |
| flow/ | the kit derivation, the synthesis settings and the Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, the interface, the design review and the integration notes |
| runs/ | the runs table, run records and layout pictures |
| tests/ | scenario files, generated vectors and bad inputs of the checks |
