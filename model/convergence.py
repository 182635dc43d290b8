#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# convergence.py  Check of the LMS update against the convergence target
# ----------------------------------------------------------------------------

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import collections
import concurrent.futures
import inspect
import multiprocessing
import sys
import time
import traceback

import numpy as np

import modulator
import ncf_model

# ----------------------------------------------------------------------------
# Measurement settings
# ----------------------------------------------------------------------------

WINDOW         = 8192
SETTLE         = 600
PASS_BAND      = 0.4
SIGNAL_GUARD   = 4
DC_GUARD       = 4

# From taps at 0 the figure ends within FROM_ZERO_DB of the ideal taps', and
# from the ideal taps no update takes it more than FROM_IDEAL_DB below
FROM_ZERO_DB   = 3.0
FROM_IDEAL_DB  = 1.0
UPDATES        = 4000
FREEZE_BLOCKS  = 40
MEDIAN_UPDATES = 1000
SCATTER_BLOCKS = 600
RULES          = getattr(ncf_model, "RULES", ("dual", "shaping", "dither", "fullband"))

# The model's default rule is the built one
BUILT_RULE     = inspect.signature(ncf_model.run).parameters["rule"].default

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Bins are those of the 8192-point output window, so bin b is the frequency
# b / 65536 of the input rate and the pass band ends at bin 3276.8. The
# blocker is (amplitude, bin). idle is the number of updates from blocks
# without the sine ahead of the case's updates. Every case runs from taps at
# 0 and from the ideal taps of its own mismatch set, and each tap set is
# judged on the case's sine. The blocker runs with a second seed as well,
# because its figure after the last update swings by several dB with the
# draw.
Case = collections.namedtuple("Case", "key label amplitude signal_bin seed mismatch dither blocker idle")

CASES = (
    #    key          label                 amplitude  bin   seed  set  dither  blocker      idle
    Case("inband-6",  "-6 dBFS",            0.5,       127,  1,    "A", True,   None,        0),
    Case("inband-20", "-20 dBFS",           0.1,       301,  2,    "A", True,   None,        0),
    Case("edge",      "-6 dBFS edge",       0.5,       2617, 3,    "A", True,   None,        0),
    Case("blocker",   "-20 dBFS blocker",   0.1,       301,  4,    "A", True,   (0.5, 9829), 0),
    Case("blocker-2", "-20 dBFS blocker 2", 0.1,       301,  11,   "A", True,   (0.5, 9829), 0),
    Case("idle",      "-6 dBFS idle",       0.5,       127,  5,    "A", True,   None,        1000),
    Case("no-dither", "-6 dBFS no dither",  0.5,       127,  6,    "A", False,  None,        0),
    Case("set-b",     "-6 dBFS set B",      0.5,       127,  7,    "B", True,   None,        0),
    Case("set-c",     "-6 dBFS set C",      0.5,       127,  8,    "C", True,   None,        0),
    Case("set-d",     "-6 dBFS set D",      0.5,       127,  9,    "D", True,   None,        0),
)

# Cases outside the check, run with --extra or by key. Set E
# has a stage-2 loop error, which no rule's stage-2 noise term follows.
EXTRA_CASES = (
    Case("set-e",     "-6 dBFS set E",     0.5,       127,  10,   "E", True,   None,        0),
)

# A subset runs its cases from the ideal taps only, over fewer updates, and
# is judged on the from-ideal and freeze targets
SUBSETS = {
    "short": (("inband-6", "blocker", "no-dither", "set-c"), 1000),
}


def control_word(case):
    return ncf_model.DITHER_EN if case.dither else 0


def idle_cycles(case):
    # the sine starts with the first block after the idle updates
    return (case.idle + 1) * ncf_model.BUFFER_OFFSET if case.idle else 0


def frequency(signal_bin):
    return signal_bin / WINDOW / ncf_model.LANES


# ----------------------------------------------------------------------------
# In-band SNR
# ----------------------------------------------------------------------------

def blackman_harris(size):
    n = np.arange(size)
    phase = 2.0 * np.pi * n / size
    return 0.35875 - 0.48829 * np.cos(phase) + 0.14128 * np.cos(2 * phase) - 0.01168 * np.cos(3 * phase)


def alias_bin(blocker):
    # the blocker's image in the output window after the decimation by 8
    if blocker is None:
        return None
    image = blocker[1] % WINDOW
    return WINDOW - image if image > WINDOW // 2 else image


def in_band_snr(samples, signal_bin, image=None):
    # The image of a blocker is the decimator's stopband response (about
    # 75 dB at 0.15 of the input rate), not the update's, so it is left out
    # of the noise.
    size = samples.size
    window = blackman_harris(size)
    spectrum = np.abs(np.fft.rfft(samples / 4096.0 * window)) ** 2
    signal = spectrum[signal_bin - SIGNAL_GUARD:signal_bin + SIGNAL_GUARD + 1].sum()
    noise = spectrum[DC_GUARD + 1:int(PASS_BAND * size) + 1].sum() - signal
    if image is not None and image <= PASS_BAND * size:
        noise -= spectrum[image - SIGNAL_GUARD:image + SIGNAL_GUARD + 1].sum()
    return 10.0 * np.log10(signal / noise)


# ----------------------------------------------------------------------------
# Register writes
# ----------------------------------------------------------------------------

def commit_writes(taps, start, control):
    # freeze set, taps staged, committed, then the control word of the run
    writes = [(start, ncf_model.ADDR_CTRL, control | ncf_model.FREEZE)]
    for k, tap in enumerate(taps):
        writes.append((start + 1 + k, ncf_model.ADDR_TAP_STAGE + k, int(tap) & 0x3FFF))
    writes.append((start + 1 + len(taps), ncf_model.ADDR_COMMIT, 1))
    return writes


# ----------------------------------------------------------------------------
# Work done in the processes
# ----------------------------------------------------------------------------

# Stimuli by case key, filled before the workers of the second pool fork
STIMULUS = {}


def make_stimulus(case, cycles):
    started = time.time()
    writes = [(0, ncf_model.ADDR_CTRL, control_word(case))]
    dither = ncf_model.dither_stream(cycles, writes, 8)
    blocker = None
    if case.blocker:
        blocker = (case.blocker[0], frequency(case.blocker[1]))
    s1, s2 = modulator.modulate(cycles, case.amplitude, frequency(case.signal_bin), case.seed, dither,
                                mismatch=case.mismatch, blocker=blocker, idle_cycles=idle_cycles(case))
    return s1.astype(np.int8), s2.astype(np.int8), time.time() - started


def snr_of_taps(case, taps, count):
    # The model with the taps committed and freeze set, on the last cycles
    s1, s2 = STIMULUS[case.key]
    cycles = WINDOW + SETTLE
    control = control_word(case)
    writes = [(0, ncf_model.ADDR_CTRL, control)] + commit_writes(taps, 1, control)
    run = ncf_model.run(s1[-cycles:], s2[-cycles:], writes, count)
    return in_band_snr(run.out[-WINDOW:].astype(float), case.signal_bin, alias_bin(case.blocker))


def adapt(case, start, ideal, rule, count, updates, mu):
    s1, s2 = STIMULUS[case.key]
    control = control_word(case)
    writes = [(0, ncf_model.ADDR_CTRL, control), (1, ncf_model.ADDR_MU, mu)]
    if start == "ideal":
        writes += commit_writes(ideal, 2, control)
        writes.append((3 + count + 1, ncf_model.ADDR_CTRL, control))
    run = ncf_model.run(s1, s2, writes, count, rule)
    applied = [tuple(int(tap) for tap in taps) for _, _, taps, done in run.decisions if done][:updates]
    cache = {}
    track = []
    for taps in applied:
        if taps not in cache:
            cache[taps] = snr_of_taps(case, np.array(taps), count)
        track.append(cache[taps])
    return applied, track


def dither_bits(groups, cycles):
    applied = np.concatenate(([0], groups[:cycles - 1]))
    return (applied.repeat(ncf_model.LANES) >> (np.arange(cycles * ncf_model.LANES) % ncf_model.LANES)) & 1


def scatter(case, ideal, rule, count):
    # The step of each block with the ideal taps held (freeze set): its mean
    # is the rule's bias and its spread the noise that an update averages
    s1, s2 = STIMULUS[case.key]
    blocks = min(SCATTER_BLOCKS, (s1.shape[0] - ncf_model.UPDATE_DELAY) // ncf_model.BUFFER_OFFSET)
    cycles = ncf_model.UPDATE_DELAY + ncf_model.BUFFER_OFFSET * blocks
    control = control_word(case)
    writes = [(0, ncf_model.ADDR_CTRL, control)] + commit_writes(ideal, 1, control)
    run = ncf_model.run(s1[:cycles], s2[:cycles], writes, count, rule)
    s2_flat = s2[:cycles].ravel().astype(np.int64)
    bits = dither_bits(run.dither, cycles)
    steps = []
    for block in range(1, blocks):
        lo = block * ncf_model.BUFFER_OFFSET * ncf_model.LANES
        hi = lo + ncf_model.BLOCK_SAMPLES
        e_block, s2_block = ncf_model.capture_block(run.residual, s2_flat, lo, rule)
        steps.append(ncf_model.block_step(e_block, s2_block, ideal, rule, bits[lo:hi]))
    steps = np.array(steps, dtype=float)
    return blocks - 1, steps.mean(axis=0), steps.std(axis=0), steps.sum(axis=1).std()


def freeze_check(case, ideal, rule, count):
    s1, s2 = STIMULUS[case.key]
    cycles = ncf_model.UPDATE_DELAY + ncf_model.BUFFER_OFFSET * FREEZE_BLOCKS
    control = control_word(case)
    writes = [(0, ncf_model.ADDR_CTRL, control)] + commit_writes(ideal, 1, control)
    run = ncf_model.run(s1[:cycles], s2[:cycles], writes, count, rule)
    moved = sum(1 for _, _, taps, _ in run.decisions if not np.array_equal(taps, ideal))
    applied = sum(1 for decision in run.decisions if decision[3])
    return len(run.decisions), applied, moved


# ----------------------------------------------------------------------------
# Pools
# ----------------------------------------------------------------------------

def pool(jobs):
    # A process that dies takes the pool down with an error instead of
    # leaving its task unanswered, so a lost worker is a miss, never a hang.
    return concurrent.futures.ProcessPoolExecutor(max_workers=jobs, mp_context=multiprocessing.get_context("fork"))


def collect(futures, misses):
    results = {}
    for name, future in futures.items():
        try:
            results[name] = future.result()
        except Exception as error:
            misses.append("%s: worker error, %s: %s" % (" ".join(name), type(error).__name__, error))
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report_from_zero(case, figure, track, misses):
    final = track[-1] if track else float("nan")
    target = figure - FROM_ZERO_DB
    within = [index + 1 for index, value in enumerate(track) if value >= target]
    stays = next((index + 1 for index in range(len(track)) if all(value >= target for value in track[index:])),
                 None)
    print("%-18s from 0      ideal %.1f dB, after update %d %.1f dB, first within %.0f dB at %s, "
          "within from update %s on, median of the last half %.1f dB"
          % (case.label, figure, len(track), final, FROM_ZERO_DB, within[0] if within else "none",
             stays if stays else "none", np.median(track[len(track) // 2:]) if track else float("nan")))

    # The median of the last updates is printed but not judged. It shows
    # whether the figure after the last update is typical of the taps.
    last = track[-MEDIAN_UPDATES:]
    print("%-18s from 0      median of updates %d to %d %.1f dB, %.1f dB from the ideal taps"
          % (case.label, len(track) - len(last) + 1, len(track),
             np.median(last) if last else float("nan"), np.median(last) - figure if last else float("nan")))
    if not final >= target:
        misses.append("%s from 0: %.1f dB after %d updates, target %.1f dB" % (case.label, final, len(track), target))


def report_from_ideal(case, figure, track, misses):
    lowest = min(track) if track else float("nan")
    where = track.index(lowest) + 1 if track else 0
    target = figure - FROM_IDEAL_DB
    below = sum(1 for value in track if value < target)
    print("%-18s from ideal  ideal %.1f dB, lowest %.1f dB at update %d, %d of %d updates more than "
          "%.0f dB below, median %.1f dB"
          % (case.label, figure, lowest, where, below, len(track), FROM_IDEAL_DB,
             np.median(track) if track else float("nan")))
    if not lowest >= target:
        misses.append("%s from ideal: lowest %.1f dB, target %.1f dB" % (case.label, lowest, target))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="LMS convergence check of the ncf model")
    parser.add_argument("--updates", type=int, help="updates judged per case, %d unless a subset sets it" % UPDATES)
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--rule", choices=RULES, default=BUILT_RULE,
                        help="%s by default, the built rule; fullband is the first rule, kept to show the check "
                             "failing" % BUILT_RULE)
    parser.add_argument("--mu", type=int, help="MU written after reset, %d (%d for the filtered rule) by default"
                        % (ncf_model.MU_RESET, ncf_model.FILTERED_MU))
    parser.add_argument("--jobs", type=int, default=4, help="processes")
    parser.add_argument("--cases", nargs="+", choices=[case.key for case in CASES + EXTRA_CASES],
                        help="cases to run, those of the check by default")
    parser.add_argument("--extra", action="store_true", help="add the cases outside the check (set E)")
    parser.add_argument("--subset", choices=sorted(SUBSETS), help="named subset, from the ideal taps only")
    return parser.parse_args()


def main():
    options = arguments()
    if options.mu is None:
        options.mu = ncf_model.FILTERED_MU if options.rule == "filtered" else ncf_model.MU_RESET
    started = time.time()
    misses = []

    # selection
    keys = [case.key for case in CASES]
    updates = UPDATES
    starts = ("zero", "ideal")
    if options.subset:
        keys, updates = SUBSETS[options.subset]
        starts = ("ideal",)
    if options.cases:
        keys = options.cases
    if options.extra:
        keys = list(keys) + [case.key for case in EXTRA_CASES if case.key not in keys]
    if options.updates:
        updates = options.updates
    cases = [case for case in CASES + EXTRA_CASES if case.key in keys]

    # stimuli, with two blocks of margin because the first update after a
    # commit is skipped
    lengths = {case.key: ncf_model.UPDATE_DELAY + ncf_model.BUFFER_OFFSET * (case.idle + updates + 2)
               for case in cases}
    with pool(min(options.jobs, len(cases))) as workers:
        futures = {(case.label, "stimulus"): workers.submit(make_stimulus, case, lengths[case.key])
                   for case in cases}
        stimuli = collect(futures, misses)
    for case in cases:
        if (case.label, "stimulus") not in stimuli:
            continue
        s1, s2, seconds = stimuli[(case.label, "stimulus")]
        STIMULUS[case.key] = (s1, s2)
        print("stimulus   %-18s %d input cycles, set %s, dither %s, stage-1 levels %d to %d, "
              "stage-2 levels %d to %d, %.0f s"
              % (case.label, s1.shape[0], case.mismatch, "on" if case.dither else "off", s1.min(), s1.max(),
                 s2.min(), s2.max(), seconds))
    del stimuli
    cases = [case for case in cases if case.key in STIMULUS]

    # ideal taps of each mismatch set
    ideal = {}
    for case in cases:
        if case.mismatch not in ideal:
            ideal[case.mismatch] = np.round(modulator.ideal_taps(options.taps, case.mismatch)).astype(int)

    # runs, the longest first
    order = sorted(cases, key=lambda case: -case.idle)
    with pool(options.jobs) as workers:
        futures = {}
        for case in order:
            for start in starts:
                futures[(case.label, "from " + start)] = workers.submit(
                    adapt, case, start, ideal[case.mismatch], options.rule, options.taps, case.idle + updates,
                    options.mu)
        for case in cases:
            futures[(case.label, "scatter")] = workers.submit(scatter, case, ideal[case.mismatch], options.rule,
                                                               options.taps)
            futures[(case.label, "reference")] = workers.submit(snr_of_taps, case, ideal[case.mismatch],
                                                                 options.taps)
        if cases:
            futures[("freeze",)] = workers.submit(freeze_check, cases[0], ideal[cases[0].mismatch], options.rule,
                                                  options.taps)
        results = collect(futures, misses)

    # figures
    print("rule       %s, %d taps, mu %d, %d updates%s"
          % (options.rule, options.taps, options.mu, updates,
             ", %s subset judged from the ideal taps and on freeze only" % options.subset if options.subset else ""))
    for name in sorted(ideal):
        print("ideal taps set %s %s" % (name, " ".join("%d" % tap for tap in ideal[name])))
    for case in cases:
        figure = results.get((case.label, "reference"))
        if figure is None:
            continue
        if "zero" not in starts:
            print("%-18s from 0      not run in the %s subset" % (case.label, options.subset))
        for start in starts:
            outcome = results.get((case.label, "from " + start))
            if outcome is None:
                continue
            applied, track = outcome
            # A rule that holds on the idle input applies fewer updates, and
            # its taps do not move while it holds.
            if len(applied) < updates:
                misses.append("%s from %s: %d updates applied of %d"
                              % (case.label, start, len(applied), updates))
            if start == "zero":
                report_from_zero(case, figure, track, misses)
            else:
                report_from_ideal(case, figure, track, misses)
            print("%-18s from %-5s  final taps %s"
                  % (case.label, "0" if start == "zero" else start,
                     " ".join("%d" % tap for tap in applied[-1]) if applied else "none"))
    for case in cases:
        outcome = results.get((case.label, "scatter"))
        if outcome is None:
            continue
        blocks, mean, spread, total = outcome
        print("%-18s steps at the ideal taps over %d blocks%s: mean %s, spread %s, spread of the sum %.0f"
              % (case.label, blocks, " of idle input" if case.idle >= blocks else "",
                 " ".join("%.0f" % value for value in mean), " ".join("%.0f" % value for value in spread), total))
    if ("freeze",) in results:
        decisions, applied, moved = results[("freeze",)]
        print("freeze     %s, %d update decisions, %d applied, %d moved the taps"
              % (cases[0].label, decisions, applied, moved))
        if applied or moved:
            misses.append("freeze: %d updates applied, %d moved the taps" % (applied, moved))

    # every result present
    expected = ["stimulus"] + ["from " + start for start in starts] + ["scatter", "reference"]
    for key in keys:
        label = next(case.label for case in CASES + EXTRA_CASES if case.key == key)
        for kind in expected:
            if (label, kind) not in results and not (kind == "stimulus" and key in STIMULUS):
                misses.append("%s: no %s result" % (label, kind))
    if ("freeze",) not in results:
        misses.append("freeze: no result")

    print("time       %.0f s" % (time.time() - started))
    for miss in misses:
        print("miss       %s" % miss)
    print("LMS CONVERGENCE %s%s" % ("FAIL" if misses else "PASS",
                                    " (%s subset)" % options.subset if options.subset else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("miss       crash: %s" % traceback.format_exc().strip().splitlines()[-1])
        print("LMS CONVERGENCE FAIL")
        status = 1
    sys.exit(status)
