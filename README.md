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

![routed layout of run release-8](runs/routed.png)

## Targets and results

Release 1.4 is **signed off**: its release build (run release-8, commit
47e2b9a, one clean `make signoff` with an empty HOME) gave `SIGNOFF PASS
ncf: 28 passed`, and so did the release bars (`--release`, run signoff-13).
Every own check passes but the listed convergence check: the block still
misses one target, LMS convergence (Open). The first build of
release 1.4 (run release-7, commit c5d8026) failed on setup, slew and hold;
`runs/release-1.4.rst` traces each failure and the flow's mends. The
following table gives each target against release-8 and release 1.3's
build. Power, IR drop and the SRAM paths rest on the SRAM's typical-only
view and are estimates. Run release-9, a clean `make signoff` of commit
cb1a8be, rebuilt the same design on the mended stamps of the make files
(`runs/stamps.rst`) and gave `SIGNOFF PASS ncf: 28 passed` with the
listed convergence miss alone. Its stages matched release-8's up to the
global route. There the hold repair inserted its buffers at five endpoints
in another order, which the six net names that hold the clone's folder
most likely decide (runs trace-1 to trace-3), so the detailed route
differs a little: setup +28.8 ps at SS, hold +6.8 ps at FF, 394,939 um of
wire and port skew 18.4 ps; the other figures of the table equal
release-8's or differ only in their last digit.

| Target | Specification | Release 1.4, release-8 (47e2b9a) | Release 1.3, release-6 (e8f65e4) |
|---|---|---|---|
| clk_mod setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps uncertainty | +29.1 ps | +45.1 ps |
| clk_fe setup | 500 MHz, 60 ps uncertainty | met at every corner and mode | met |
| Hold, every corner and mode | 8 ps uncertainty | +6.8 ps at FF | +8.1 ps at FF |
| Slew, capacitance | 0.32 ns | 0.268 ns at SS | 0.280 ns |
| Throughput | at least 999 samples per 1,000 cycles | 1,000 in every bench run | 1,000 |
| Tap update latency | at most 6 cycles, one edge | 6 cycles, one edge | the same |
| LMS convergence (specification, section 3.5) | within 3 dB of the ideal taps after 4,000 updates, within 1 dB from them | **15 of 20 targets** (run lms-32, the same RTL) | 15 of 20 |
| Cells and area at synthesis | about 50,000 (8 to 16 taps) | 78,659 cells, 9,139.0 um2 (run area-7) | the same |
| Cells and cell area, final | reported | 86,098 and 10,651.7 um2, of which spares 821 and 91.6 um2 | 84,589 and 10,488.6 um2 |
| Die, utilization | die area at most 24,964 um2; 50% at the start | 316 x 79 um (24,964 um2), 49.1% at the start, 55.8% final | the same die, 55.1% final |
| Spare cells (specification, section 8.5) | no register over 33 um from a group | 37 groups, farthest register 29.6 um | none |
| Port registers against mean arrival | within 30 ps | 18.1 ps | 15.1 ps |
| Static IR drop | at most 3% per rail | 0.76% (5.30 mV), estimate | 0.90% |
| Power | reported | 58.9 mW, of which clock 7.1 mW, estimate | 58.3 mW |
| DRC, LVS, shapes above M7 | none beyond a stock block's | 0 violations, LVS passes, none above M7 | the same |
| Coverage, mutants | 90% of lines and branches; 85% and 70% | 99.2% and 98.8%; 96.7% and 100% | the same |
| Scan | 16 chains, none across a domain | 16 chains, shift passes (2,064 cycles each) | the same |
| SLVT share | at most 32% | 0.5% (462 of 86,098 cells) | 0.5% (433 of 84,589) |

The trial metal-only change on a copy of release-8's routed database (run
rewire-2, `runs/release-1.4.rst`) used an inverter and a NAND of spare group
14 and a spare flip-flop and inverter of group 15. It moved 7 pins, routed
32 nets again to 0 violations with 38.7 um more wire on them, changed no
cell, and left the rewired paths +221.9 ps of setup at SS and +8.0 ps of
hold at FF. The sign-off command's frozen check found the placement, base
layers, ports, pins and outline unchanged, and its routing check passed
(run signoff-15).

Change request CR-1 (specification, section 13.1) asks that an update be
skipped when a write to `S1_DELAY` or `S1_COEF0` to `S1_COEF3` lands
between its block's first captured sample and the update. Section 3.3 has
done so since the design review (finding R8), over a wider window, so
release 1.4 meets CR-1 with no change to the RTL or the layout. `make
check-skip-window` runs CR-1's eight cases: all pass on release 1.4's RTL,
and five fail with the stage-1 writes taken out of the rule (run skip-1,
`runs/skip-window.rst`).

## Releases

| Release | Commit | Build | Sign-off | Record |
|---|---|---|---|---|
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
| `make ci` | the landing checks that `.ci/run` calls: the function checks of `signoff`, the model's checks, the skip-window check, the kit derivation, the flow through scan stitching, the early sign-off and the floorplan check |
| `make signoff` | every stage from synthesis to the hand-off views in `build/ncf/views`, then `signoff run signoff/ncf.toml` and the own checks |
| `git checkout COMMIT && make signoff` | rebuilds a release of the table above |
| `signoff run signoff/ncf.toml --release` | the release bars on a finished build |
| `make spare-rewire` | the trial metal-only change of `eco/spare_trial.rewire` on a copy of the final database, timed at SS and FF; `signoff run signoff/ncf_rewire.toml -D stage=8_rewire_final` then judges it |
| `make check-skip-window` | the update skip rule's cases, CR-1's among them, on the locked bench and a directed bench for the window edges |
| `make unit-picture`, `unit-area`, `flow-area`, `unit-slack`, `clock-spread` | placement by unit, area by unit and by flow step, slack by unit, clock arrivals |

The stages are `make platform synth floorplan spares place scan dpl cts
route finish eco views`. Each is redone only when the content of its
inputs changes, and a partial `make` of a later stage redoes the earlier
ones whose inputs changed (run stamps-1).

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
- **Clone-dependent names.** Six nets of the FIFO crossings are named
  after the RTL's full path, so a build in another folder can order the
  global-route hold repair differently and route a little differently
  (release-9 against release-8, `runs/stamps.rst`).
- **CR-1's reading.** Taken literally, CR-1 would let an update apply after
  a write to `MU` or `CTRL`, or after a stage-1 write in the 32 cycles
  before the block's first capture cycle. Section 3.3 skips both and keeps
  doing so (finding R8); the release 1.4 RTL fails that literal reading's
  vectors, as it should (run skip-1). The `freeze` case of
  `check-skip-window` cannot fail on its bad input, since the `CTRL` writes
  that set and clear `freeze` count too.
- **Checks.** One mutant survivor (the tap-7 block sum's carry bit) rests
  on an argument by hand (`runs/release-1.1.rst`). Port skew is held only
  by the sign-off goal. The slew change at FF between release-4 and
  release-5 and the 236 tie cells of release-1's floorplan were not
  traced. The clock-gate model in sim/ gives one Verilator LATCH warning
  per gate.
