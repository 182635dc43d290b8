# Maypop-NCF

Maypop-NCF is the noise-cancellation and decimation back end of an 8 GS/s
two-stage sigma-delta ADC. Each 1.0 GHz cycle it takes eight 4-bit samples
from each modulator stage, cancels the first stage's quantization noise with
an adaptive FIR on the stage-2 stream, decimates the residual by 8 in three
half-band stages and sends one 16-bit sample per cycle to the 500 MHz front
end. A background LMS correlator adapts the taps from blocks captured in
eight 256x32 SRAMs. The block is one flat hardened level, `ncf`, on ASAP7
with the metal stack cut to M7, and from release 1.4 on it carries 37
groups of spare cells for metal-only fixes.

![routed layout of run release-11 with CR-2](runs/cr2_routed.png)

## Targets and results

Release 1.5 is **signed off**. Its base (run release-11, commit 2c6c1b1,
one clean `make signoff` with an empty HOME) gave `SIGNOFF PASS ncf: 28
passed`, with every own check passing but the listed convergence check
(Open). It is release 1.4's design, built so that it repeats in any
folder: a second clean clone at another path (run fold-2) gave the same
databases byte for byte through global route (`runs/release-1.5.rst`).
Change request CR-2 was then made on that layout in metal alone, with two
spare gates (below). The following table gives each target against
release-11 and release 1.4's build, release-8. Power, IR drop and the
SRAM paths rest on the SRAM's typical-only view and are estimates.

| Target | Specification | Release 1.5 base, release-11 (2c6c1b1) | Release 1.4, release-8 (47e2b9a) |
|---|---|---|---|
| clk_mod setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps uncertainty | +28.8 ps | +29.1 ps |
| clk_fe setup | 500 MHz, 60 ps uncertainty | met at every corner and mode | met |
| Hold, every corner and mode | 8 ps uncertainty | +6.8 ps at FF | +6.8 ps at FF |
| Slew, capacitance | 0.32 ns | 0.268 ns at SS | 0.268 ns |
| Throughput | at least 999 samples per 1,000 cycles | 1,000 in every bench run | 1,000 |
| Tap update latency | at most 6 cycles, one edge | 6 cycles, one edge | the same |
| LMS convergence (specification, section 3.5) | within 3 dB of the ideal taps after 4,000 updates, within 1 dB from them | **15 of 20 targets** (run lms-32, the same RTL) | 15 of 20 |
| Cells and area at synthesis | about 50,000 (8 to 16 taps) | 78,659 cells, 9,139.0 um2 (run area-7) | the same |
| Cells and cell area, final | reported | 86,098 and 10,651.7 um2, of which spares 821 and 91.6 um2 | the same |
| Die, utilization | die area at most 24,964 um2; 50% at the start | 316 x 79 um (24,964 um2), 49.1% at the start, 55.8% final | the same |
| Spare cells (specification, section 8.5) | no register over 33 um from a group | 37 groups, farthest register 29.6 um (release-8) | the same |
| Port registers against mean arrival | within 30 ps | 18.4 ps | 18.1 ps |
| Static IR drop | at most 3% per rail | 0.76% (5.31 mV), estimate | 0.76% (5.30 mV) |
| Power | reported | 58.9 mW, of which clock 7.1 mW, estimate | the same |
| DRC, LVS, shapes above M7 | none beyond a stock block's | 0 violations, LVS passes, none above M7 | the same |
| Coverage, mutants | 90% of lines and branches; 85% and 70% | 99.2% and 98.8%; 96.7% and 100% | the same |
| Scan | 16 chains, none across a domain | 16 chains, shift passes | the same |
| SLVT share | at most 32% | 0.5% (462 of 86,098 cells) | the same |

Change request CR-2 (specification, sections 13.2 and 13.3) makes a
standing `packet_error` skip every update whose window holds a cycle in
which the flag is set, up to the cycle before the update cycle. The update
decision's own path keeps 84.4 ps at SS, under the 150 ps that a rewire
takes, so the flag enters the two window registers. The RTL and model
changes are patches in `eco/cr2/`, and the layout change is a NAND2 and an
INV of spare group 10 rewired on a copy of release-11's final database
(`make cr2`, run cr2-rewire-1): 5 pins moved, 28 nets routed again to 0
violations with 100.7 um more wire on them (159 nets rerouted in all, with
the neighbours the router moved), no cell added, removed, resized
or moved, and the window registers' path at +318.4 ps of setup at SS and
+68.4 ps of hold at FF. `signoff run signoff/ncf_cr2.toml` gave `SIGNOFF
PASS ncf-cr2: 29 passed`, in full and with `--release` (runs signoff-18
and signoff-19), with equivalence against a synthesis of the patched RTL
and the frozen placement, base layers and clock tree. `make check-cr2` runs nine
stand-in scenarios on the locked bench, the locked runs with the ECO's
vectors (`config` and `freeze_commit` change by design), a directed bench
at the exact window cycles and five mutants; every case that CR-2 changes
fails on release 1.4's RTL (run cr2-1). All 14 stuck-at faults of the
rewired pins are detected in one capture cycle through scan (run
faults-1). The record is `runs/release-1.5.rst`.

Change request CR-1 (specification, section 13.1) is met by release 1.4's
skip rule with no change (run skip-1, `runs/skip-window.rst`).

## Releases

| Release | Commit | Build | Sign-off | Record |
|---|---|---|---|---|
| 1.5, CR-2 in metal | 24033e4 (stages from d79ea68) | release-11, `make cr2` | `SIGNOFF PASS ncf-cr2: 29 passed`, also with `--release` (signoff-18, -19) | `runs/release-1.5.rst` |
| 1.5 base | 2c6c1b1 | release-11 | `SIGNOFF PASS ncf: 28 passed` | `runs/release-1.5.rst` |
| 1.4 | 47e2b9a | release-8 | `SIGNOFF PASS ncf: 28 passed`, also with `--release` (signoff-13) | `runs/release-1.4.rst` |
| 1.4, rebuilt on the mended make files | cb1a8be | release-9 | `SIGNOFF PASS ncf: 28 passed` | `runs/stamps.rst` |
| 1.4, first build | c5d8026 | release-7 | `SIGNOFF FAIL`: setup, slew, hold at two SRAM pins | `runs/release-1.4.rst` |
| 1.3 | e8f65e4 | release-6 | `SIGNOFF PASS ncf: 28 passed`, also with `--release` (signoff-9) | `runs/release-1.3.rst` |
| 1.2 | ecec87b | release-5 | `SIGNOFF PASS ncf: 28 passed`, also with `--release` (signoff-7) | `runs/release-1.2.rst` |
| 1.1 | 552fce4 | release-3 | `SIGNOFF FAIL`: SRAM clock slew 0.337 ns against 0.32 ns | `runs/release-1.1.rst` |
| 1.0 | fa4eb8b | release-2 | `SIGNOFF OPEN`: die area goal | `runs/release.rst` |

From release 1.2 on every own check passes but `check-lms-convergence`,
the one listed miss. Each record gives what its release changed and its
figures against the one before.

## Build, rebuild and sign off

Sign-off is the installed `signoff` command, configured in
`signoff/ncf.toml` with the specification's locked limits. Only its
`SIGNOFF PASS` signs the block off, and `signoff/pending` lists the one
known miss.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: the function checks of `signoff`, the model's checks, the skip-window and CR-2 checks, the kit derivation, the flow through scan stitching, the early sign-off and the floorplan check |
| `make signoff` | every stage from synthesis to the hand-off views in `build/ncf/views`, then `signoff run signoff/ncf.toml` and the own checks |
| `git checkout COMMIT && make signoff` | rebuilds a release of the table above |
| `signoff run signoff/ncf.toml --release` | the release bars on a finished build |
| `make spare-rewire` | the trial metal-only change of `eco/spare_trial.rewire` on a copy of the final database, timed at SS and FF; `signoff run signoff/ncf_rewire.toml -D stage=8_rewire_final` then judges it |
| `make cr2` | CR-2 on the final database: patched copies of the RTL and model in `build/cr2`, the ECO's vectors, a synthesis of the patched RTL, the spare rewire (`build/ncf/8_cr2_final.odb`), slack of the joined pins before and after at every corner in both modes, the spares' legs, pictures and the views in `build/cr2/views` |
| `make cr2-signoff` | `make cr2`, then `signoff run signoff/ncf_cr2.toml` in full and with `--release`, and CR-2's own checks (`check-cr2`, `check-cr2-faults` and their bad inputs) |
| `make check-skip-window` | the update skip rule's cases, CR-1's among them, on the locked bench and a directed bench for the window edges |
| `make unit-picture`, `unit-area`, `flow-area`, `unit-slack`, `clock-spread` | placement by unit, area by unit and by flow step, slack by unit, clock arrivals |

The stages are `make platform synth floorplan spares place scan dpl cts
route finish eco views`. Each is redone only when the content of its
inputs changes, and a partial `make` of a later stage redoes the earlier
ones whose inputs changed (run stamps-1). The clock-tree stage mirrors cells in a session of its
own, so that a build repeats in any folder (run fold-2).

Tools needed: the `signoff` command, OpenROAD and OpenROAD-flow-scripts,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The
ASAP7 platform is read where it is installed and never copied.

## Open

- **LMS convergence.** Three update rules have missed the target, and the
  built rule meets 15 of the 20 targets (run lms-32). `signoff/pending`
  gives each rule's best figures and what limits it; the findings F1 to F9
  of the filtered candidate (`doc/design_review.rst`, section 5) stay open.
- **Spare cells.** A fix on a path with less slack than its rewire takes
  cannot be made in metal, as on the response registers (design review,
  section 6, S1). The spare flip-flops cannot join a scan chain (S2). The
  control groups at x = 158 to 217 um in the upper centre lie mostly among
  slice cells, because the slices reach the north edge there.
- **RTL area.** The FIFOs, the alignment registers, the correlator's step
  logic and the decimator's widths could give more (`runs/area.rst`); each
  changes the function or needs a proof over the reset transient.
- **ECO.** The ECO counts at least 10 ps for each hold buffer and does
  not time its endpoints again after its route, so a buffer that makes its
  path faster, as one did in release-7, is first seen at sign-off. Its
  buffers now stand beside their nets' drivers. The fanout limit of 40 and
  the last setup pass of the route stage mend release-7's slew and setup
  failures at the repair's depth; the deeper causes are the estimates'
  single mean layer resistance and hold buffers on endpoints that long
  paths share (`runs/release-1.4.rst`).
- **Flow.** The router leaves wires split on pins' M2 shapes, and the ECO
  routes all such nets again (DRT-1231, run eco-6). NAND5xp2 and NOR5xp2
  are barred at synthesis, where a placement rule for their M1 abutment
  would be the deeper fix. The clock-tree, route and views stages take the
  port budgets from clock arrivals without wires (run eco-4). The
  correlator's gated branches arrive about 47 ps before the mean
  (specification, section 9).
- **CR-2.** The flag does not count in the update cycle itself, because
  the decision's path has no room for a spare gate (specification, section
  13.3). The locked bench lands writes on every other cycle, so the exact
  window cycles rest on the directed bench alone. The `config` case's own
  packet errors reach the model as measured cycle spans
  (`eco/cr2/cases/config.scn`). The stuck-at check holds `test_mode` at 0
  and models one capture cycle; transition faults on the new legs are not
  counted. The spare flip-flops still cannot join a chain (S2); CR-2 uses
  none.
- **Repeatable builds.** The placement stage still mirrors in the session
  of its repairs; its databases were equal in every pair of runs here. The
  folder comparison ran through global route; the detailed route rests on
  run trace-1, which repeated it from one input.
- **Checks.** One mutant survivor (the tap-7 block sum's carry bit) rests
  on an argument by hand (`runs/release-1.1.rst`). Port skew is held only
  by the sign-off goal. The slew change at FF between release-4 and
  release-5 and the 236 tie cells of release-1's floorplan were not
  traced. The clock-gate model in sim/ gives one Verilator LATCH warning
  per gate.
