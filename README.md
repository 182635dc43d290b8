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

![routed layout of run release-13 at the finish stage](runs/routed.png)

## Targets and results

Release 1.6 is **not signed off**. One target is missed: the LMS
convergence check meets 15 of its 20 targets (run lms-32), after three
update rules missed it, and stands as the one row of `signoff/pending`
(Open). Every other check passes. Release 1.6 takes change request CR-2
into the RTL and model with release 1.5's function, and run release-13
(commit dcfbbd6, one clean `make signoff` with an empty HOME) gave the
sign-off command's `SIGNOFF PASS ncf: 28 passed`, also with `--release`,
and every own check but the convergence check passed. The following table
gives each target against release-13 and release 1.5's base, release-11.
Power, IR drop and the SRAM paths rest on the SRAM's typical-only view and
are estimates. The commits after dcfbbd6 change records, documents and one
comment of the func-mode constraints, and the block was not built again
after them.

| Target | Specification | Release 1.6, release-13 (dcfbbd6) | Release 1.5 base, release-11 (2c6c1b1) |
|---|---|---|---|
| clk_mod setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps uncertainty | +48.3 ps | +28.8 ps |
| clk_fe setup | 500 MHz, 60 ps uncertainty | met at every corner and mode | met |
| Hold, every corner and mode | 8 ps uncertainty | +6.3 ps at FF | +6.8 ps at FF |
| Slew, capacitance | 0.32 ns | 0.269 ns at SS | 0.268 ns |
| Clock slew at registers | 60 ps at TT | 49.4 ps | 35.0 ps |
| Throughput | at least 999 samples per 1,000 cycles | 1,000 in every bench run | 1,000 |
| Tap update latency | at most 6 cycles, one edge | 6 cycles, one edge | the same |
| LMS convergence (specification, section 3.5) | within 3 dB of the ideal taps after 4,000 updates, within 1 dB from them | **15 of 20 targets** (run lms-32, the same update rule) | 15 of 20 |
| Cells and area at synthesis | about 50,000 (8 to 16 taps) | 78,726 cells, 9,141.6 um2 | 78,659 cells, 9,139.0 um2 |
| Cells and cell area, final | reported | 86,498 and 10,672.0 um2, of which spares 821 and 91.6 um2 | 86,098 and 10,651.7 um2 |
| Die, utilization | die area at most 24,964 um2; 50% at the start | 316 x 79 um (24,964 um2), 49.1% at the start, 55.8% final | the same |
| Spare cells (specification, section 8.5) | no register over 33 um from a group | 37 groups, all whole, farthest register 29.6 um | 37 groups, 29.5 um |
| Port registers against mean arrival | within 30 ps | 12.6 ps | 18.4 ps |
| Static IR drop | at most 3% per rail | 0.89% (6.23 mV), estimate | 0.76% (5.31 mV) |
| Power | reported | 58.9 mW, of which clock 7.1 mW, estimate (split in run power-r12b, `runs/power.rst`) | 58.9 mW |
| DRC, LVS, shapes above M7 | none beyond a stock block's | 0 violations, LVS passes, none above M7 | the same |
| Coverage, mutants | 90% of lines and branches; 85% and 70% | 99.2% and 98.8%; 96.7% and 100% | the same |
| Scan | 16 chains, none across a domain | 16 chains, shift passes | the same |
| SLVT share | at most 32% | 0.5% (413 of 86,498 cells) | 0.5% (462 of 86,098 cells) |

Change request CR-2 (specification, sections 3.3 and 13.2) makes a
standing `packet_error` skip every update whose window holds a cycle in
which the flag is set, up to the cycle before the update cycle. Release
1.5 made it in metal on spare cells over a patched copy of the RTL; release
1.6 has the patch's lines in `rtl/` and `model/`, and the synthesized
netlist equals release 1.5's synthesis of the patched RTL. All 55 vector
files equal release 1.5's ECO vectors below their header line, and the 45
locked ones are unchanged. `make check-cr2` runs its nine stand-ins, the
config run's measured flag spans (`tests/cases/flags/config.scn`), the
directed bench at the window edges and five mutants on the RTL, in CI and
in the own checks. With the flag in the RTL, the window registers' path
keeps +338.9 ps at SS and the decision path +91.2 ps (`make window-paths`,
run window-1 on release-13's layout).
The first build, run release-12, failed sign-off's clock slew on four spare
flip-flops (81.5 ps at TT), which the ECO now mends with a clock buffer.
The ECO also times every endpoint again after its route. The record is
`runs/release-1.6.rst`, and the workload's power by part, unit and clock,
with estimates of what a bit-exact change could recover, is
`runs/power.rst`.

Change request CR-1 (specification, section 13.1) is met by the skip rule
of section 3.3 with no change (run skip-1, `runs/skip-window.rst`).

## Releases

| Release | Commit | Build | Sign-off | Record |
|---|---|---|---|---|
| 1.6, CR-2 in the RTL | dcfbbd6 | release-13 | `SIGNOFF PASS ncf: 28 passed`, also with `--release` (signoff-20) | `runs/release-1.6.rst` |
| 1.6, first build | bf8dcc4 | release-12 | `SIGNOFF FAIL`: clock slew 81.5 ps at four spare flip-flops | `runs/release-1.6.rst` |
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
`signoff/ncf.toml` with the specification's locked limits. The block is
signed off only when one `make signoff` gives its `SIGNOFF PASS` and every
own check passes. `signoff/pending` lists the one known miss, which keeps
release 1.6 from sign-off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: the function checks of `signoff`, the model's checks, the skip-window and CR-2 checks, the kit derivation, the flow through scan stitching, the early sign-off and the floorplan check |
| `make signoff` | every stage from synthesis to the hand-off views in `build/ncf/views`, then `signoff run signoff/ncf.toml` and the own checks |
| `git checkout COMMIT && make signoff` | rebuilds a release of the table above |
| `signoff run signoff/ncf.toml --release` | the release bars on a finished build |
| `git checkout 24033e4 && make signoff && make cr2-signoff` | rebuilds release 1.5 with CR-2 in metal; its metal stage (`make cr2`) is not in the mainline, since its patches no longer apply |
| `make spare-rewire` | the trial metal-only change of `eco/spare_trial.rewire` on a copy of the final database, timed at SS and FF; `signoff run signoff/ncf_rewire.toml -D stage=8_rewire_final` then judges it |
| `make check-skip-window`, `check-cr2` | the update skip rule's cases, CR-1's and CR-2's, on the locked bench and the directed benches for the window edges |
| `make check-eco-retime-bad` | the ECO run again with eleven hold buffers forced onto the least-setup path, which its re-timing must refuse |
| `make power-breakdown` | the sign-off power check's workload power by part, unit and clock, with duties and recovery estimates (`runs/power.rst`) |
| `make window-paths` | slack of the update skip paths at each corner on the final database |
| `make unit-picture`, `unit-area`, `flow-area`, `unit-slack`, `clock-spread` | placement by unit, area by unit and by flow step, slack by unit, clock arrivals |

The stages are `make platform synth floorplan spares place scan dpl cts
route finish eco views`. Each is redone only when the content of its
inputs changes, and a partial `make` of a later stage redoes the earlier
ones whose inputs changed (run stamps-1). The clock-tree stage mirrors
cells in a session of its own, so that a build repeats in any folder (runs
fold-2, release-12 and release-13).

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
- **ECO.** The ECO counts at least 10 ps for each hold buffer. After its
  route it times every endpoint again at every corner in both modes and
  fails on a negative slack, on lost hold at a buffered endpoint, and on
  any loss below its margins; a setup loss above the 10 ps margin is
  allowed, because the nets that it routes again move thousands of slacks
  by a few picoseconds (run retime-1). Its clock-slew step buffers the pins
  over 55 ps at TT, a figure set from run release-12's single case, and
  the deeper cause, the tree builder's leaf across 130 um, is not mended.
  The fanout limit of 40 and the last setup pass of the route stage mend
  release-7's slew and setup failures at the repair's depth; the deeper
  causes are the estimates' single mean layer resistance and hold buffers
  on endpoints that long paths share (`runs/release-1.4.rst`).
- **Flow.** The router leaves wires split on pins' M2 shapes, and the ECO
  routes all such nets again (DRT-1231, run eco-6). NAND5xp2 and NOR5xp2
  are barred at synthesis, where a placement rule for their M1 abutment
  would be the deeper fix. The clock-tree, route and views stages take the
  port budgets from clock arrivals without wires (run eco-4). The
  correlator's gated branches arrive about 47 ps before the mean
  (specification, section 9).
- **CR-2.** The flag does not count in the update cycle itself, the rule
  of release 1.5's layout, which the RTL keeps (specification, section
  13.3). The locked bench lands writes on every other cycle, so the exact
  window cycles rest on the directed bench alone. The `config` case's own
  packet errors reach the model as measured cycle spans
  (`tests/cases/flags/config.scn`), not derived ones.
- **Resets.** The link handshake needs `rst_mod_n` to stay high for 20 ns
  after either reset rises (interface, section 7.3), since an earlier fall
  can open the link ports briefly. The RTL keeps the handshake, and no
  testbench run checks the limit.
- **Power.** The breakdown reads the sign-off check's activity file, whose
  format it matches exactly, and its recovery estimates were not tried
  (`runs/power.rst`).
- **Repeatable builds.** The placement stage still mirrors in the session
  of its repairs; its databases were equal in every pair of runs here.
  Runs release-12 and release-13, in two folders, gave the same databases
  through the final one; only the GDS records' dates differ.
- **Checks.** One mutant survivor (the tap-7 block sum's carry bit) rests
  on an argument by hand (`runs/release-1.1.rst`). Port skew is held only
  by the sign-off goal. The slew change at FF between release-4 and
  release-5 and the 236 tie cells of release-1's floorplan were not
  traced. The clock-gate model in sim/ gives one Verilator LATCH warning
  per gate.
