#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# convergence.py  Check of the LMS update against the convergence target
# ----------------------------------------------------------------------------
#
# The bit-exact model runs the two-stage modulator of modulator.py, dither on,
# with an in-band sine at -6 dBFS and at -20 dBFS. For each sine it runs the
# update from taps at 0 and from the ideal taps, and judges the taps after
# every applied update by the in-band SNR that they give with freeze set. The
# specification's target (section 3.5):
#   - from taps at 0, the taps after the last update come within 3 dB of the
#     ideal taps' figure;
#   - from the ideal taps, no update takes the figure more than 1 dB below it;
#   - with freeze set, the taps do not move.
# The check prints one line per figure and ends with LMS CONVERGENCE PASS or
# LMS CONVERGENCE FAIL, and exits with 1 on a miss.

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import multiprocessing
import sys
import time

import numpy as np

import modulator
import ncf_model

# ----------------------------------------------------------------------------
# Measurement settings
# ----------------------------------------------------------------------------

WINDOW        = 8192
SETTLE        = 600
PASS_BAND     = 0.4
SIGNAL_GUARD  = 4
DC_GUARD      = 4
FROM_ZERO_DB  = 3.0
FROM_IDEAL_DB = 1.0
FREEZE_BLOCKS = 40
SCATTER_BLOCKS = 600

# name, amplitude of full scale, signal bin of the 8192-point output window, seed
STIMULI = (
    ("-6 dBFS", 0.5, 127, 1),
    ("-20 dBFS", 0.1, 301, 2),
)


def blackman_harris(size):
    n = np.arange(size)
    phase = 2.0 * np.pi * n / size
    return 0.35875 - 0.48829 * np.cos(phase) + 0.14128 * np.cos(2 * phase) - 0.01168 * np.cos(3 * phase)


def in_band_snr(samples, signal_bin):
    size = samples.size
    window = blackman_harris(size)
    spectrum = np.abs(np.fft.rfft(samples / 4096.0 * window)) ** 2
    signal = spectrum[signal_bin - SIGNAL_GUARD:signal_bin + SIGNAL_GUARD + 1].sum()
    noise = spectrum[DC_GUARD + 1:int(PASS_BAND * size) + 1].sum() - signal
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
# Work shared by the processes
# ----------------------------------------------------------------------------

STIMULUS = {}


def make_stimulus(item):
    name, amplitude, signal_bin, seed, cycles = item
    writes = [(0, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN)]
    dither = ncf_model.dither_stream(cycles, writes, 8)
    frequency = signal_bin / WINDOW / ncf_model.LANES
    s1, s2 = modulator.modulate(cycles, amplitude, frequency, seed, dither)
    return name, s1, s2


def snr_of_taps(name, taps, signal_bin, count):
    # The model with the taps committed and freeze set, on the last cycles
    s1, s2 = STIMULUS[name]
    cycles = WINDOW + SETTLE
    writes = [(0, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN)] + commit_writes(taps, 1, ncf_model.DITHER_EN)
    run = ncf_model.run(s1[-cycles:], s2[-cycles:], writes, count)
    return in_band_snr(run.out[-WINDOW:].astype(float), signal_bin)


def adapt(item):
    name, signal_bin, start, rule, count, updates, mu = item
    s1, s2 = STIMULUS[name]
    writes = [(0, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN), (1, ncf_model.ADDR_MU, mu)]
    if start == "ideal":
        ideal = np.round(modulator.ideal_taps(count)).astype(int)
        writes += commit_writes(ideal, 2, ncf_model.DITHER_EN)
        writes.append((3 + count + 1, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN))
    run = ncf_model.run(s1, s2, writes, count, rule)
    applied = [tuple(int(tap) for tap in taps) for _, _, taps, done in run.decisions if done][:updates]
    cache = {}
    track = []
    for taps in applied:
        if taps not in cache:
            cache[taps] = snr_of_taps(name, np.array(taps), signal_bin, count)
        track.append(cache[taps])
    return name, start, applied, track


def scatter(item):
    # The step of each block with the ideal taps held (freeze set): its mean
    # is the rule's bias and its spread the noise that an update averages
    name, count, rule = item
    s1, s2 = STIMULUS[name]
    blocks = min(SCATTER_BLOCKS, (s1.shape[0] - ncf_model.UPDATE_DELAY) // ncf_model.BUFFER_OFFSET)
    cycles = ncf_model.UPDATE_DELAY + ncf_model.BUFFER_OFFSET * blocks
    ideal = np.round(modulator.ideal_taps(count)).astype(int)
    control = ncf_model.DITHER_EN | ncf_model.FREEZE
    writes = [(0, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN)] + commit_writes(ideal, 1, control)
    run = ncf_model.run(s1[:cycles], s2[:cycles], writes, count, rule)
    s2_flat = s2[:cycles].ravel()
    steps = []
    for block in range(1, blocks):
        lo = block * ncf_model.BUFFER_OFFSET * ncf_model.LANES
        hi = lo + ncf_model.BLOCK_SAMPLES
        steps.append(ncf_model.block_step(run.residual[lo:hi], s2_flat[lo:hi], ideal, rule,
                                          dither_bits(run.dither, cycles)[lo:hi]))
    steps = np.array(steps, dtype=float)
    return name, blocks - 1, steps.mean(axis=0), steps.std(axis=0), steps.sum(axis=1).std()


def dither_bits(groups, cycles):
    applied = np.concatenate(([0], groups[:cycles - 1]))
    return (applied.repeat(ncf_model.LANES) >> (np.arange(cycles * ncf_model.LANES) % ncf_model.LANES)) & 1


def freeze_check(item):
    name, count, rule = item
    s1, s2 = STIMULUS[name]
    cycles = ncf_model.UPDATE_DELAY + ncf_model.BUFFER_OFFSET * FREEZE_BLOCKS
    ideal = np.round(modulator.ideal_taps(count)).astype(int)
    control = ncf_model.DITHER_EN | ncf_model.FREEZE
    writes = [(0, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN)] + commit_writes(ideal, 1, control)
    run = ncf_model.run(s1[:cycles], s2[:cycles], writes, count, rule)
    moved = sum(1 for _, _, taps, _ in run.decisions if not np.array_equal(taps, ideal))
    applied = sum(1 for decision in run.decisions if decision[3])
    return len(run.decisions), applied, moved


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="LMS convergence check of the ncf model")
    parser.add_argument("--updates", type=int, default=4000)
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--rule", choices=("dual", "shaping", "dither", "fullband"), default="dual",
                        help="the built rule is dual; the others are the alternatives of the specification, "
                             "and fullband is the first rule, kept to show the check failing")
    parser.add_argument("--mu", type=int, default=ncf_model.MU_RESET, help="MU written after reset")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    # two blocks of margin: the first update after a commit is skipped
    cycles = ncf_model.UPDATE_DELAY + ncf_model.BUFFER_OFFSET * (arguments.updates + 2)
    pool = multiprocessing.get_context("fork")
    with pool.Pool(min(arguments.jobs, len(STIMULI))) as workers:
        for name, s1, s2 in workers.map(make_stimulus, [item + (cycles,) for item in STIMULI]):
            STIMULUS[name] = (s1, s2)
    print("stimulus   %d input cycles per sine, dither on, %.0f s" % (cycles, time.time() - started))

    bins = {name: signal_bin for name, _, signal_bin, _ in STIMULI}
    ideal = np.round(modulator.ideal_taps(arguments.taps)).astype(int)
    jobs = [(name, bins[name], start, arguments.rule, arguments.taps, arguments.updates, arguments.mu)
            for name, _, _, _ in STIMULI for start in ("zero", "ideal")]
    with pool.Pool(arguments.jobs) as workers:
        references = workers.starmap(snr_of_taps, [(name, ideal, bins[name], arguments.taps) for name in bins])
        results = workers.map(adapt, jobs)
        frozen = workers.map(freeze_check, [(STIMULI[0][0], arguments.taps, arguments.rule)])
        spreads = workers.map(scatter, [(name, arguments.taps, arguments.rule) for name in bins])
    reference = dict(zip(bins, references))

    print("rule       %s, %d taps, mu %d, %d updates" % (arguments.rule, arguments.taps, arguments.mu,
                                                        arguments.updates))
    print("ideal taps %s" % " ".join("%d" % tap for tap in ideal))
    misses = []
    for name, start, applied, track in results:
        figure = reference[name]
        if len(applied) < arguments.updates:
            misses.append("%s from %s: %d updates applied of %d" % (name, start, len(applied), arguments.updates))
        if start == "zero":
            final = track[-1] if track else float("nan")
            within = [index + 1 for index, value in enumerate(track) if value >= figure - FROM_ZERO_DB]
            stays = next((index + 1 for index in range(len(track))
                          if all(value >= figure - FROM_ZERO_DB for value in track[index:])), None)
            print("%-9s from 0      ideal %.1f dB, after update %d %.1f dB, first within %.0f dB at %s, "
                  "within from update %s on, median of the last half %.1f dB"
                  % (name, figure, len(track), final, FROM_ZERO_DB, within[0] if within else "none",
                     stays if stays else "none", np.median(track[len(track) // 2:]) if track else float("nan")))
            if not final >= figure - FROM_ZERO_DB:
                misses.append("%s from 0: %.1f dB after %d updates, target %.1f dB"
                              % (name, final, len(track), figure - FROM_ZERO_DB))
        else:
            lowest = min(track) if track else float("nan")
            where = track.index(lowest) + 1 if track else 0
            below = sum(1 for value in track if value < figure - FROM_IDEAL_DB)
            print("%-9s from ideal  ideal %.1f dB, lowest %.1f dB at update %d, %d of %d updates more than "
                  "%.0f dB below, median %.1f dB"
                  % (name, figure, lowest, where, below, len(track), FROM_IDEAL_DB,
                     np.median(track) if track else float("nan")))
            if not lowest >= figure - FROM_IDEAL_DB:
                misses.append("%s from ideal: lowest %.1f dB, target %.1f dB"
                              % (name, lowest, figure - FROM_IDEAL_DB))
        print("%-9s from %-5s  final taps %s" % (name, start, " ".join("%d" % tap for tap in applied[-1])
                                                    if applied else "none"))
    for name, blocks, mean, spread, total in spreads:
        print("%-9s steps at the ideal taps over %d blocks: mean %s, spread %s, spread of the sum %.0f"
              % (name, blocks, " ".join("%.0f" % value for value in mean),
                 " ".join("%.0f" % value for value in spread), total))
    decisions, applied, moved = frozen[0]
    print("freeze     %d update decisions, %d applied, %d moved the taps" % (decisions, applied, moved))
    if applied or moved:
        misses.append("freeze: %d updates applied, %d moved the taps" % (applied, moved))
    print("time       %.0f s" % (time.time() - started))
    for miss in misses:
        print("miss       %s" % miss)
    print("LMS CONVERGENCE %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
