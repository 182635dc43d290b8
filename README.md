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
release-5, the build of release 1.2 (`runs/release-1.2.rst`): `make
signoff` of a clean checkout of commit ecec87b with the RTL of release 1.1,
with the sign-off command and the own checks that it ran on its database.
Power, IR drop and the SRAM paths rest on the SRAM's typical-only view and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_mod setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps uncertainty | +35.1 ps routed and extracted (+39.4 ps placed, +6.7 ps at global route) | release-5 |
| clk_fe setup | 500 MHz, 60 ps uncertainty | met at every corner and mode (+584.8 ps in shift at SS) | release-5 |
| Hold, every corner and mode | 8 ps uncertainty | +7.1 ps at FF, above the ECO's 6 ps margin | release-5 |
| Throughput | at least 999 samples per 1,000 cycles | 1,000 in every bench run | release-5 (bench) |
| Tap update latency | at most 6 cycles, all slices on one edge | 6 cycles, one edge | check-tap-latency on release-5 |
| LMS convergence (specification, section 3.5) | within 3 dB of the ideal taps after 4,000 updates, within 1 dB from them | **met on six of nine cases, missed on three**: near the band edge 74.1 dB against 81.2 (from 0) and 80.3 against 83.2 (from ideal), with a blocker 69.3 against 69.6 (from ideal), set C 78.7 against 82.3 (from 0) | lms-13 |
| Cells | about 50,000 (8 to 16 taps) | 82,529 synthesized at 8 taps | release-5 |
| Outline, starting utilization | 4:1, 50%; die area goal at most 27,556 um2 | 332 x 83 um (27,556 um2), 51.2% | release-5 |
| SLVT share | at most 32% | 0.3% (228 of 86,771 cells) | check-slvt on release-5 |
| Port registers against mean arrival | within 30 ps | 20.3 ps at SS | release-5 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | worst slew 0.285 ns at SS and 0.282 ns at FF against 0.32 ns; SRAM clock pins 61.5 to 62.6 ps at SS | release-5 (electrical) |
| Static IR drop, 1.5 mW added per SRAM | at most 3% per rail | 0.83% (5.78 mV), estimate | release-5 |
| Power | reported | 64.9 mW, of which SRAMs 23.7 mW, estimate | release-5 |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS passes | release-5 |
| No shape above M7 | none | none | check-gds-layers on release-5 |
| Coverage | 90% of lines and branches | 99.2% of lines and 98.8% of branches | release-5 |
| Mutants | 85% of all, 70% in control | 96.7% of all and 100% in control | release-5 |
| Scan | 16 chains, none across a domain | 16 chains, shift passes on the final netlist (2,064 shift cycles each) | check-scan on release-5 |
| M5 to M7 tracks, power against signals | reported | M5 22.6% / 2.2%, M6 32.7% / 7.6%, M7 59.8% / 0.1% (551 um of signal wire) | check-tracks on release-5 |

## Release 1.2

Release 1.2 is the build of run release-5: `make signoff` of one clean
checkout of commit ecec87b with an empty HOME, started at 03:38 and run
once to its end, every stage rebuilt and none reused. The RTL is that of
release 1.1 (commit 552fce4). Its sign-off step gives `SIGNOFF PASS ncf: 28
passed`, and `signoff run signoff/ncf.toml --release` on the same database
gives `SIGNOFF PASS ncf: 28 passed` as well (run signoff-7). Every own check
passes but the listed `check-lms-convergence`, whose row stays in
`signoff/pending`. The sign-off command passes, but the block is **not
signed off** as a whole while that own check fails: the LMS convergence
target of the specification, section 3.5, is still missed on three of nine
cases.

The commits after ecec87b change documents, pictures and
`runs/signoff.csv`, which the sign-off command wrote from release-5's
database with `--record` (run signoff-8).

An earlier build of the same release, run release-4 (commit c9f7cb2), was
restarted five times after faults of its own ECO and views stages and
failed the port skew goal (32.7 ps against 30 ps, runs signoff-5 and
signoff-6). Release-5 differs from it in two changes to the flow, both
tried first on release-4's databases (runs cts-5 and eco-5):

- The clock-tree stage gives every port register that arrives more than
  15 ps before the mean register arrival at SS a BUFx2 on its own clock pin
  (specification, section 9). Nine registers got one each, and the worst
  port register lies 20.3 ps from the mean at sign-off.
- The ECO is tried again when its incremental route stops on a pin without
  an access point (DRT-1231), with the wires of that pin's cell removed as
  well, up to four tries (specification, section 12.8). In release-5 the
  third try routed, and the two endpoints under the margin (-1.3 and
  +5.3 ps) each got a buffer.

Closed in this release:

- The SRAM clock slew (specification, section 9.1). The clock pin of an
  SRAM loads 25 fF, into which the wrapper's ICGx1 reached 0.337 ns at SS.
  The clock-tree stage turns each SRAM's gate into an ICGx4, places it in
  the channel 1 um from the clock pin and holds it there. The eight SRAM
  clock pins are driven at 61.5 to 62.6 ps at SS on the extracted routing
  (limit 320 ps, 240 ps with the data nets' 25% margin), with the stubs
  1.2 to 2.1 um long, and arrive 25.4 ps before to 17.4 ps after the mean
  register arrival at SS (run release-5).
- Setup at global route: the repair keeps a margin of 10 ps, and the route
  stage repairs hold a second time on the routes that its legalization
  leaves: +6.7 ps of setup and +15.0 ps of hold at FF at global route
  (release-3: -4.3 ps and +10.4 ps).
- The hold margin of the ECO is derived in the specification (section
  12.8): 6 ps, which the block keeps for the chip. The released database
  has +7.1 ps at FF.
- The skew at the port registers, 20.3 ps at SS against 30 ps.
- The surviving mutant of release 1.1: no input reaches it while `scan_en`
  is 0, by the argument in `runs/release-1.1.rst` (by hand, not a formal
  proof); it stays counted as a survivor.
- The end of the acquisition after 2,048 updates: the long bench run
  `check-acquisition-long` (1.05 million cycles, about a minute) checks the
  shift at updates 2,048 and 2,049 against the model and runs in `make
  signoff` (run acquisition-1, `runs/acquisition.rst`).
- `tests/faults/late_strobe.patch` applies with no fuzz and no offset, and
  the tap latency check's fault mode refuses a patch that does not.
- The integration notes' figures are renewed from run release-5, each
  with its run, and where a figure cannot come from a release build (two
  extractions of one layout, run eco-1) the notes say so.
- The next update rule is prepared in the model only (`runs/lms.rst`, runs
  lms-15 to lms-31, budget-2): a filter on both residual and regressors as
  they are captured meets 16 of the 18 targets of the nine cases at 4,000
  updates, but its review (`doc/design_review.rst`, section 5, F1 to F9)
  shows that it settles 0.9 to 2.6 dB under the ideal taps of sets A to D,
  so it is not the next rule as it stands. The specification keeps
  describing the built rule.

## Release 1.1

Release 1.1 is the build of run release-3 from commit 552fce4: `make signoff`
of one clean checkout with an empty HOME, started at 17:32, every stage from
the RTL rebuilt, none reused. It had built the routed and ECO database (7_final)
after 116 min and its views after 135 min. Its own sign-off step ended with
`SIGNOFF FAIL ncf (not signed off): 26 passed; failed: electrical; open:
goals`, and it was in its own checks when the session ended, which stopped
it. The
sign-off command (`signoff run signoff/ncf.toml --record -j 8`) and every own
check were run on that database in the same checkout, and
give `SIGNOFF FAIL ncf (not signed off): 25 passed; failed: electrical; open:
goals`. Every own check passes but the listed miss `check-lms-convergence`.
The release run with `--release` was not run; with three items open it would
fail. The block is **not signed off** on three items, which stay open in
`signoff/pending` with their figures and causes:

- Slew at the slow corner: the output of the clock gate of SRAM 3 of buffer
  0 reaches 0.337 ns against the limit of 0.32 ns in both modes. The gated
  SRAM clocks are not repaired as data nets and are not buffered by the clock
  tree; release 1.0 had 0.312 ns on the same kind of net.
- The LMS convergence target of the specification, section 3.5, is met on
  six of the nine cases of the convergence check and missed on three (run
  lms-13, and `check-lms-convergence` in release-3): a -6 dBFS sine at 0.8
  of the band edge (74.1 dB after 4,000 updates from taps at 0 against 81.2,
  down to 80.3 dB from the ideal taps against 83.2), the -20 dBFS sine with a
  -6 dBFS blocker from the ideal taps (69.3 against 69.6 dB) and the DAC
  pulse error of mismatch set C from taps at 0 (78.7 against 82.3 dB). Near
  the band edge the input's share of the step lies along taps with a large
  in-band response (746 tap LSBs a block, run budget-1), and a rest rate that
  would learn set C's tail takes more of the blocker's noise (run lms-12).
- The die is 332 um by 83 um (27,556 um2) against the locked goal of 26,896
  um2: the update of release 1.1 synthesizes to 82,529 cells (11,013 um2),
  which would start at 52.9% on 328 um by 82 um, so the outline follows the
  specification's 4:1 and starts at 51.2% (runs fp-11 and release-3).

Closed in this release:

- The update rule (specification, sections 3.3 to 3.5): the step stays in
  the zero-sum vectors of the taps, which the stage-1 loop's analog errors
  span, at three rates (the stage-2 gain direction, the zero-sum vectors of
  taps 0 to 5, the rest); the central register holds running sums of the
  taps, so the taps are rounded with the error carried and the tap sum is
  exact; 2,048 updates after reset acquire at `mu - 3`; blocks with a
  stage-2 power outside 4,096 to 32,768 are held; `MU` resets to 18. The two
  in-band cases of release 1.0 now pass: 84.0 and 69.9 dB from taps at 0,
  never below 83.9 and 70.4 dB from the ideal taps (lms-13), against 72.5,
  63.8, 61.9 and 48.6 dB for release 1.0.
- The budget of the step noise by source, in the specification (section 3.5)
  and `runs/lms.rst` (run budget-1, `model/step_budget.py`).
- The convergence check on nine cases from taps at 0 and from the ideal
  taps, with mismatch sets B to D in `model/modulator.py` (excess loop delay,
  DAC pulse error, a larger integrator leak); it fails on the rule of release
  1.0 (run lms-6, `check-lms-convergence-bad`), runs in full in `make
  signoff`, and a short subset runs in `make ci`.
- The design review of the rule before its RTL (`doc/design_review.rst`,
  section 4: U1 to U8 and R18 to R22 with their resolutions).
- RTL, bench scenarios `update_shift`, `update_hold`, `update_terms` and the
  reworked update scenarios, vectors from the model; coverage 99.2% of lines
  and 98.8% of branches, mutants 96.7% and 100% in control (release-3). The correction unit reads the central
  register through a multiplexer instead of holding a window of the taps
  (2,315 to 1,731 cells).
- The floorplan section describes the arrangement that closes, with the
  SRAM input registers in the north centre (specification, section 8.2,
  `runs/units_release.png`).
- The placement repair has the 25% slew and capacitance margins where long
  nets are made (run dpl-3); the data nets meet
  the slew limit (release-3), but an SRAM clock gate does not (above).
- The integration notes give the calibration's use (section 6.4).
- The ECO stage's incremental route ran to the end for the first time: six
  hold buffers at SRAM inputs, 12 nets routed again in five passes to 0
  markers (release-3).

## Release 1.0

Release 1.0 is the build of run release-2 from commit fa4eb8b. The sign-off
command gives `SIGNOFF OPEN ncf (not signed off): 27 passed; open: goals`,
and every own check passes but the listed miss `check-lms-convergence`.
The release run, `signoff run signoff/ncf.toml --release` (run
release-bars), gave `SIGNOFF FAIL ncf (not signed off): 27 passed; failed:
goals` against the die area goal of that time, 25,600 um2. The locked goal
now reads 26,896 um2 (328 x 82 um, 4:1 at 50.1% for these cells), which the
release's outline meets, and its row has left `signoff/pending`. The block
is **not signed off** on one item, which stays open in `signoff/pending`
with its figures and cause:

- The LMS update does not reach the convergence target of the
  specification, section 3.5. The rule of section 3.3 removes the bias of
  the first rule (mean step at the ideal taps zero within its noise), and
  from taps at 0 it gives 72.5 dB of in-band SNR after 4,000 updates at
  -6 dBFS against the target of 81.3 dB (the ideal taps give 84.3 dB), and
  63.8 dB at -20 dBFS against 67.7 dB; from the ideal taps it falls to 61.9
  and 48.6 dB against 83.3 and 69.7 dB. The cause is the scatter of its step
  over one block (run lms-4). Three other rules do worse (runs lms-1 to
  lms-3, lms-5; `runs/lms.rst`). The first rule gave 51.2 dB.

The die is 328 um by 82 um (26,896 um2): the rebuilt block synthesizes to
76,803 cells against 70,043 (the update of section 3.3 adds its control
sum, correction unit and fraction bits; the adder merge removes 1,539
cells), and the 320 um by 80 um die would start at 52.8% (run fp-r17-1).
The outline follows the specification's 4:1 at 50% and starts at 50.1%
(run fp-r17-2).

Closed in this release: the unbiased update rule with its own review
(`doc/design_review.rst`, section 3), RTL, bench run `update_rule` and the
model's convergence check; the tie cells of constant Booth rows (1,987 to
168, `runs/synth-ties.rst`); the router-report check, which fails on a
missing or unread report; the cause of the track-assignment crash on M7
(the kit's Pad layer, now removed) and signals on M2 to M7 (`runs/m7.rst`);
the ECO stage's hold figure, which matches sign-off's (run eco-4); the
floorplan tables and the unit picture (`runs/floorplan.rst`); the hand-off
views, with the self-contained constraints per mode, and the integration
notes (`doc/integration.rst`).

## Deliverables

Every view below was built by run release-5 (`make views`) and checked by
`check-views` (VIEWS PASS: 10 views), `check-gds-layers` and `check-tracks`
on release-5.

| Deliverable | Where | Run |
|---|---|---|
| Routed GDS, no shape above M7 | `build/ncf/views/ncf.gds` from `make views`; checked by `check-gds-layers` (`scripts/check_gds_layers.py`) | release-5 |
| LEF abstract, pins on the specified edges, supply pins on the M7 strap ends | `build/ncf/views/ncf.lef` (`flow/views.tcl`) | release-5 |
| Timing models at SS, TT and FF, one corner a session | `build/ncf/views/ncf_slow.lib`, `ncf_typical.lib`, `ncf_fast.lib` | release-5 |
| Netlists with and without supply pins, SPEF of sign-off's extraction, SDC per mode | `build/ncf/views/ncf_pg.v`, `ncf.v`, `ncf.spef`, `ncf_func.sdc`, `ncf_shift.sdc`; `make views` fails on a missing or empty view (`scripts/check_views.sh`) | release-5 |
| Kit derivation and its diff against the stock kit, removals only | `flow/derive_platform.py`, `flow/platform.diff` (M8, M9, V7 to V9 and Pad removed) | release-5 (`make platform`) |
| M5 to M7 tracks taken by power and by signals | `scripts/check_tracks.tcl`; table in `runs/release-1.2.rst` | release-5 |
| Integration notes | `doc/integration.rst` | release-5 |

## Open

- The LMS convergence target on three of the nine cases (Release 1.1,
  below), in `signoff/pending`. The candidate for the next rule (Release
  1.2, above) fails its review, whose findings F1 to F9
  (`doc/design_review.rst`, section 5) stay open, first of all its biased
  fixed point (F1).
- The ECO's incremental route stops on pins without an access point
  (DRT-1231) on cells that it did not touch. The recipe's tries mend it by
  routing those cells again (three tries in release-5), but the cause in
  the router was not found, and a fourth stop would pass the routed
  database through unchanged.
- The worst slew is 0.285 ns at SS against 0.32 ns (run release-5). In
  release-4 the same input of slice 2 reached 0.3189 ns at FF, 1 ps under
  the limit; the routes of the two releases were not compared to find why.
- The sign-off's mutant run on the RTL of release 1.1 left one survivor in
  the top bit of a block-sum register (the carry vector of the tap-7 sum).
  It can change no output while `scan_en` is 0, by the argument in
  `runs/release-1.1.rst` (made by hand, not by a formal proof), and it
  still counts as a survivor (29 of 30).
- The clock tree, route and views stages' repair and reports before the
  SPEF read take the port budgets from a register chosen on clock arrivals
  without wires; the hold ECO and the Liberty sessions read the SPEF first
  (run eco-4).
- The floorplan of release-1 inserted 236 tie cells, not traced since.
- Skew at the port registers is held by a sign-off goal on the command's own
  figure; no separate script of the project measures it, since it would
  repeat a check that the sign-off command makes. The clock-tree stage
  reports it on estimated wires.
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
| scripts/ | the project's own checks and the unit picture |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, the interface, the design review and the integration notes |
| runs/ | the runs table, run records and layout pictures |
| tests/ | scenario files, generated vectors and bad inputs of the checks |
