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
measured figure and the run that gave it. The figures come from run
release-6 (`runs/release-1.3.rst`), the release build of release 1.3: one
clean `make signoff` of commit e8f65e4 with an empty HOME, which gave
`SIGNOFF PASS ncf: 28 passed`. Power, IR drop and the SRAM paths rest on the
SRAM's typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_mod setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps uncertainty | +45.1 ps routed and extracted (-5.7 ps after the placement's repair, -5.8 ps at global route) | release-6 |
| clk_fe setup | 500 MHz, 60 ps uncertainty | met at every corner and mode | release-6 |
| Hold, every corner and mode | 8 ps uncertainty | +8.1 ps at FF, the ECO's margin being 6 ps | release-6 |
| Throughput | at least 999 samples per 1,000 cycles | 1,000 in every bench run | release-6 (bench) |
| Tap update latency | at most 6 cycles, all slices on one edge | 6 cycles, one edge | check-tap-latency on release-6 |
| LMS convergence (specification, section 3.5) | within 3 dB of the ideal taps after 4,000 updates, within 1 dB from them | **met on 15 of 20 targets, missed on five**: near the band edge 74.1 dB against 81.2 (from 0) and 80.3 against 83.2 (from ideal), with a blocker 69.3 against 69.6 (from ideal) and, on its second seed, 64.9 against 67.6 (from 0), set C 78.7 against 82.3 (from 0) | lms-32 |
| Cells and area at synthesis | about 50,000 (8 to 16 taps); release 1.3: 15% less area than release 1.2 | 78,659 cells, 9,139.0 um2 (-17.0% against 11,012.6 um2) | area-7 |
| Cell area, final | reported | 84,589 cells, 10,488.6 um2 without taps and fill (-13.9% against release 1.2's 12,183.6 um2) | release-6 (`make flow-area`) |
| Outline, starting utilization | 4:1, 50%; die area goal at most 27,556 um2 | 316 x 79 um (24,964 um2), 49.1% | release-6 |
| SLVT share | at most 32% | 0.5% (433 of 84,589 cells) | check-slvt on release-6 |
| Port registers against mean arrival | within 30 ps | 15.1 ps at SS | release-6 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | worst slew 0.280 ns at SS and 0.269 ns at FF against 0.32 ns | release-6 (electrical) |
| Static IR drop, 1.5 mW added per SRAM | at most 3% per rail | 0.90% on VDD (6.27 mV) and 0.74% on VSS, estimate | release-6 |
| Power | reported | 58.3 mW, of which SRAMs 23.7 mW, estimate | release-6 |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS passes | release-6 |
| No shape above M7 | none | none | check-gds-layers on release-6 |
| Coverage | 90% of lines and branches | 99.2% of lines and 98.8% of branches (RTL of release 1.2) | release-6 |
| Mutants | 85% of all, 70% in control | 96.7% of all and 100% in control | release-6 |
| Scan | 16 chains, none across a domain | 16 chains, shift passes on the final netlist (2,064 shift cycles each) | check-scan on release-6 |
| M5 to M7 tracks, power against signals | reported | M5 22.8% / 2.4%, M6 32.4% / 9.5%, M7 61.2% / 0.0% (140 um of signal wire) | check-tracks on release-6 |

## Release 1.3

Release 1.3 recovers standard-cell area without a change of function and
places the block in a smaller outline. The RTL, the bench, the vectors and
the model are those of release 1.2. The bench and its data are locked.

- **Area.** The synthesis maps with the kit's fractional-drive cells, which
  the platform bars, so ABC had mapped every XOR, majority and NAND gate at
  x1 or x2. The synthesized cell area falls from 11,012.6 to 9,139.0 um2
  (-17.0%, runs area-1 and area-7), and the cells from 82,521 to 78,659. The
  repairs of the later stages still bar those cells, and the two five-input
  xp2 cells stay barred, because NAND5xp2's output pin lies 9 nm from its
  edge and left an M1 marker that routing could not clear (run
  candidate-1). The bench passes on the synthesized netlist (run
  gatesim-1), and `runs/area.rst` gives each unit by kind, what the flow
  adds, the five largest contributors beyond the plan with their causes,
  and the RTL changes that would recover more but change the function.
- **Outline.** 316 um by 79 um (24,964 um2, 4:1), starting at 49.1%, with
  the floorplan derived from the data flow as before (specification,
  sections 8 and 10): the SRAMs in the two north corners with 8 um
  channels, their clock gates beside their clock pins, the modulator pins
  in eight lane columns of 39.5 um on the south edge, the front-end pins
  over the centre of the north edge, the M7 straps denser over the buffers.
- **Flow.** The ECO's route stopped on pins that it had not touched
  (DRT-1231) because the route stage leaves wires split on pins' M2 shapes
  at the router's box edges (run eco-6). The ECO now routes those nets
  again before its first try, logs what its legalization moved and reports
  each stop with its cell and neighbours; the retries stay as a fallback
  (specification, section 12.8). One proc removes a cell's wires in the
  ECO, and one proc gives the mean clock arrival to the clock-tree stage
  and the reports.
- **Convergence records.** `signoff/pending` gives the best figures of the
  three update rules with their runs and limits. The convergence check
  reports the median of updates 3,001 to 4,000 and judges a second seed of
  the blocker case, on which the built rule misses (run lms-32: 15 of 20
  targets). The integration notes (section 6.4) give a corrected procedure
  for a leaky modulator, and the specification (section 3.3) the built
  rule's time constants (runs lms-32 to lms-39).

Run release-6 (`runs/release-1.3.rst`) is the release build: one clean
`make signoff` of commit e8f65e4, 9,327 s from synthesis to the last own
check. Detailed routing reached 0 violations in six passes, the ECO routed
in one try, and the sign-off command gave `SIGNOFF PASS ncf: 28 passed`,
with setup +45.1 ps at SS, hold +8.1 ps at FF and a final cell area of
10,488.6 um2 (release-5: 12,183.6 um2). Every own check passes but the
listed `check-lms-convergence`. The release bars pass
(`signoff run signoff/ncf.toml --release`, run signoff-9), and run
signoff-10 (`--record`) wrote release-6's figures to `runs/signoff.csv`.
Run candidate-2, the same stages run as separate commands before the
release, gave the same figures in every report.

The following table compares release 1.3 with release 1.2. Power and IR
drop rest on the SRAM's typical-only view and are estimates.

| Figure | Release 1.2 (release-5) | Release 1.3 (release-6) |
|---|---|---|
| Cells and cell area at synthesis | 82,521, 11,012.6 um2 | 78,659, 9,139.0 um2 |
| Cells and cell area, final, without taps and fill | 86,771, 12,183.6 um2 | 84,589, 10,488.6 um2 |
| Die, starting and final utilization | 332 x 83 um (27,556 um2), 51.2%, 55.9% | 316 x 79 um (24,964 um2), 49.1%, 55.1% |
| Setup after placement's repair, at global route, at sign-off (SS) | +39.4, +6.7, +35.1 ps | -5.7, -5.8, +45.1 ps |
| Hold at sign-off (FF), ECO | +7.1 ps, 2 buffers in 3 tries | +8.1 ps, 6 buffers in 1 try |
| Port skew, clock skew | 20.3 ps, 62.4 ps | 15.1 ps, 77.2 ps |
| Worst slew, SS and FF | 0.285, 0.282 ns | 0.280, 0.269 ns |
| IR drop, worst rail | 0.83% (5.78 mV) | 0.90% (6.27 mV) |
| Power | 64.9 mW | 58.3 mW |
| Wire (route log), of which on M7 | 429,746 um, 551 um | 385,896 um, 140 um |
| M7 tracks, power and signals | 59.8%, 0.1% | 61.2%, 0.0% |
| Coverage, lines and branches; mutants, all and control | 99.2%, 98.8%; 96.7%, 100% | 99.2%, 98.8%; 96.7%, 100% |

The block is **not signed off**, because the convergence target is missed
(below). Every other target of the specification is met.

## Releases

Each release rebuilds from its commit: clone the repository, `git checkout
COMMIT`, and run `make signoff` with the tools of the Use section. Run
rebuild-1.2, a clean `make` of a commit whose stage inputs equal those of
ecec87b, gave the stage reports of release-5 exactly up to the ECO
(`runs/area.rst`).

| Release | Commit | Build | Sign-off | Record |
|---|---|---|---|---|
| 1.3 | e8f65e4 | release-6 | `SIGNOFF PASS ncf: 28 passed`, also with `--release` (signoff-9); every own check passes but `check-lms-convergence` | `runs/release-1.3.rst` |
| 1.2 | ecec87b | release-5 | `SIGNOFF PASS ncf: 28 passed`, also with `--release` (signoff-7); every own check passes but `check-lms-convergence` | `runs/release-1.2.rst` |
| 1.1 | 552fce4 | release-3 | `SIGNOFF FAIL`: the SRAM clock slew (0.337 ns against 0.32 ns); die area goal open | `runs/release-1.1.rst` |
| 1.0 | fa4eb8b | release-2 | `SIGNOFF OPEN`: die area goal | `runs/release.rst` |

Release 1.3 recovered 17% of the cell area at synthesis and shrank the
outline to 24,964 um2 (above). Release 1.2 closed the SRAM clock slew (each
SRAM's gate an ICGx4 beside its clock pin, specification, section 9.1), the
setup margin at global route, the ECO's hold margin of 6 ps (section 12.8),
the skew at the port registers (delay buffers on early port registers'
clocks, section 9) and the ECO's retries after DRT-1231. Release 1.1 built
the zero-sum update rule and its review, and release 1.0 the first complete
layout on M1 to M7.

## Deliverables

Every view below was built by run release-6 (`make views`) and checked by
`check-views`, `check-gds-layers` and `check-tracks` in the same run.

| Deliverable | Where | Run |
|---|---|---|
| Routed GDS, no shape above M7 | `build/ncf/views/ncf.gds` from `make views`; checked by `check-gds-layers` (`scripts/check_gds_layers.py`) | release-6 |
| LEF abstract, pins on the specified edges, supply pins on the M7 strap ends | `build/ncf/views/ncf.lef` (`flow/views.tcl`) | release-6 |
| Timing models at SS, TT and FF, one corner a session | `build/ncf/views/ncf_slow.lib`, `ncf_typical.lib`, `ncf_fast.lib` | release-6 |
| Netlists with and without supply pins, SPEF of sign-off's extraction, SDC per mode | `build/ncf/views/ncf_pg.v`, `ncf.v`, `ncf.spef`, `ncf_func.sdc`, `ncf_shift.sdc`; `make views` fails on a missing or empty view (`scripts/check_views.sh`) | release-6 |
| Kit derivation and its diff against the stock kit, removals only | `flow/derive_platform.py`, `flow/platform.diff` (M8, M9, V7 to V9 and Pad removed) | release-6 (`make platform`) |
| M5 to M7 tracks taken by power and by signals | `scripts/check_tracks.tcl`; table in `runs/release-1.3.rst` | release-6 |
| Area by unit and what the flow adds | `make unit-area`, `make flow-area` (`scripts/unit_area.py`); `runs/area.rst` | area-1, area-7, rebuild-1.2, release-6 |
| Integration notes | `doc/integration.rst` | release-6 |

## Open

- The LMS convergence target: three update rules have missed it, and the
  built rule meets 15 of the 20 targets of the extended check (run lms-32).
  `signoff/pending` gives each rule's best figures and what limits it. The
  findings F1 to F9 of the filtered candidate (`doc/design_review.rst`,
  section 5) stay open.
- The area that the RTL could still give (`runs/area.rst`): the FIFOs, the
  residual alignment registers, the correlator's step logic and the
  decimator's widths. Each changes the function or needs a proof over the
  reset transient, and none was built.
- The correlator's update path is the tightest in the new cells: -5.7 ps
  after the placement's repair and -5.8 ps after the global route's, against
  +39.4 and +6.7 ps in release-5. The tree's and the route's repairs close
  it, and sign-off reads +45.1 ps (run release-6).
- The router leaves wires split on pins' M2 shapes at its box edges, which
  stopped the ECO's route (DRT-1231, run eco-6). The ECO now routes those
  nets again first; the split itself lies in the router. The ECO routes
  every split net again (63 in release-6), although only some of them block
  a pin's access. The retries stay as a fallback.
- NAND5xp2 and NOR5xp2 are barred at synthesis, because NAND5xp2's output
  pin lies 9 nm from its edge and the detailed placer does not know the M1
  spacing that an abutting cell then needs (run candidate-1). A placement
  rule for that abutment would be the deeper fix. MAJIxp5 and NOR5xp2 keep
  pins 17 nm from the edge, against 18 nm elsewhere, and routing cleared
  every MAJIxp5 abutment in release-6.
- The sign-off's mutant run on the RTL leaves one survivor in the top bit of
  a block-sum register (the carry vector of the tap-7 sum). It can change no
  output while `scan_en` is 0, by the argument in `runs/release-1.1.rst`
  (made by hand, not by a formal proof), and it still counts as a survivor.
- The clock tree, route and views stages' repair and reports before the
  SPEF read take the port budgets from a register chosen on clock arrivals
  without wires; the hold ECO and the Liberty sessions read the SPEF first
  (run eco-4).
- Skew at the port registers is held by a sign-off goal on the command's own
  figure; no separate script of the project measures it, since it would
  repeat a check that the sign-off command makes. The clock-tree stage
  reports it on estimated wires.
- Why the worst slew at FF, on an input of slice 2, fell from 0.3189 ns in
  release-4 to 0.282 ns in release-5 was not examined.
- The floorplan of release-1 inserted 236 tie cells, not traced since.
- Small repeats in the scripts: `flow/eco.tcl` formats a cell's move twice
  in its stop report and walks the result of `unroute_cell` twice, and
  `scripts/unit_slack.tcl` repeats the unit names of `scripts/unit_area.py`.
- Verilator's lint of the RTL is clean at 8 and 16 taps, but the clock-gate
  model in sim/ gives one LATCH warning per gate.

## Use

The test command is `make ci` (continuous integration runs `.ci/run`, which
calls it). It runs the sign-off command on the function checks, the model's
own checks, the tap latency check, the kit derivation, the flow through scan
stitching after global placement, the early sign-off of the placed database
and the floorplan check, and ends with a line `ci: N passed, N failed`.

| Target | What it builds |
|---|---|
| `make platform` | the ASAP7 kit without M8, M9 and Pad in build/platform |
| `make synth` | synthesis in OpenROAD-flow-scripts at the slow corner |
| `make floorplan place scan dpl` | the project's own floorplan, power grid, placement, scan and repair stages |
| `make cts route finish` | clock trees, routing, fill and GDS |
| `make eco views` | the hold ECO on the routed database, and the hand-off views in build/ncf/views |
| `make own-checks` | the project's own checks that sign-off does not make |
| `make check-acquisition-long` | the bench run past the end of the acquisition (1.05 million cycles, about a minute), one of the own checks and not in `make ci` |
| `make unit-picture` | the placement drawn by unit against the specification's regions |
| `make unit-area`, `make flow-area` | cells and area of each unit by kind at synthesis, and what the flow added by the final database |
| `make unit-slack` | the worst setup slack of each unit on the repaired placement |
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
| model/ | the bit-exact reference model, the convergence check, the half-band design and the vector generator |
| constraints/ | the SDC of the func and shift modes |
| flow/ | the kit derivation, the synthesis settings and the Tcl stages |
| scripts/ | the project's own checks, the unit picture and the area reports |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, the interface, the design review and the integration notes |
| runs/ | the runs table, run records and layout pictures |
| tests/ | scenario files, generated vectors and bad inputs of the checks |
