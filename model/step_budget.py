#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# step_budget.py  Step noise of the update rules, by source
# ----------------------------------------------------------------------------
#
# The model holds the ideal taps (freeze set) and splits each block's step
# into the shares of its sources. Each share, less its mean, is taken through
# the inverse of the rule's loop Jacobian into a tap error and weighted over
# the band: the root mean square over the pass band of the tap error's
# frequency response, in tap LSBs. The steady state of an update at the
# given mu follows from the per-block noise and the rule's gains.

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import multiprocessing
import sys

import numpy as np

import modulator
import ncf_model

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

TAPS          = 8
BLOCKS        = 400
BAND_EDGE     = 0.05
BAND_POINTS   = 64
LSB_PER_DB    = 1.9
CLOCK_HZ      = 1.0e9
SOURCES       = ("input", "stage-2 noise", "leakage", "rounding", "control sum", "correction term", "all")

# name, amplitude, signal bin of the 8192-point output window, seed, blocker
CASES = (
    ("-6 dBFS", 0.5, 127, 1, None),
    ("-20 dBFS", 0.1, 301, 2, None),
    ("band edge", 0.5, 2621, 3, None),
    ("blocker", 0.1, 301, 4, (0.5, 0.15)),
)

FIRST = TAPS - 1
LAST  = ncf_model.BLOCK_SAMPLES - 1
OMEGA = np.linspace(0.0, 2.0 * np.pi * BAND_EDGE, BAND_POINTS)
PHASE = np.exp(-1j * np.outer(OMEGA, np.arange(TAPS)))


def in_band(taps):
    return np.sqrt(np.mean(np.abs(taps @ PHASE.T) ** 2, axis=-1))


# ----------------------------------------------------------------------------
# Rules as linear maps of the lag sums (lags -1 to T)
# ----------------------------------------------------------------------------

LAGS = np.arange(-1, TAPS + 1)


def shaping_matrix():
    matrix = np.zeros((LAGS.size, TAPS))
    for row, k in enumerate(LAGS):
        for j in range(TAPS):
            if abs(j - k) <= 2:
                matrix[row, j] = ncf_model.SHAPING[j - k + 2]
    return matrix


def subspace_matrix(weights=(ncf_model.REST_WEIGHT, ncf_model.MODEL_WEIGHT, ncf_model.GAIN_WEIGHT)):
    columns = []
    for j in range(TAPS):
        unit = np.zeros(TAPS, dtype=np.int64)
        unit[j] = 1
        shared = (int(unit.sum()), int(unit[:6].sum()), int(unit[0] - 2 * unit[1] + unit[2]))
        columns.append(ncf_model.subspace_step(unit, shared, weights))
    return np.array(columns, dtype=float).T


def capture_matrix():
    # The filtered rule's sum of lag k is that of lags k-1 to k+1 of the
    # residual, weighted by the capture filter
    matrix = np.zeros((TAPS, LAGS.size))
    for k in range(TAPS):
        for offset, coefficient in zip((-1, 0, 1), ncf_model.CAPTURE_FILTER):
            matrix[k, k + offset + 1] = coefficient
    return matrix


def rule_map(rule):
    # step = map @ lag sums, and the shift that turns a step into central
    # register units before the mu shift
    lag_map = np.zeros((TAPS, LAGS.size))
    if rule == "dual":
        lag_map[:, 1:TAPS + 1] = np.eye(TAPS)
        lag_map[:, 0] = -1.0
        return lag_map, 2.0 ** ncf_model.FRACTION_BITS
    if rule == "filtered":
        return subspace_matrix(ncf_model.FILTERED_WEIGHTS) @ capture_matrix(), 2.0
    lag_map[:, 1:TAPS + 1] = subspace_matrix()
    return lag_map, 2.0


# ----------------------------------------------------------------------------
# Sums of one case
# ----------------------------------------------------------------------------

def case_sums(case):
    name, amplitude, signal_bin, seed, blocker = case
    cycles = ncf_model.UPDATE_DELAY + ncf_model.BUFFER_OFFSET * (BLOCKS + 2)
    writes = [(0, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN | ncf_model.FREEZE)]
    dither = ncf_model.dither_stream(cycles, writes, TAPS)
    frequency = signal_bin / 8192.0 / ncf_model.LANES
    s1, s2, parts = modulator.modulate(cycles, amplitude, frequency, seed, dither, blocker=blocker, parts=True)
    ideal = np.round(modulator.ideal_taps(TAPS)).astype(np.int64)
    for k, tap in enumerate(ideal):
        writes.append((1 + k, ncf_model.ADDR_TAP_STAGE + k, int(tap) & 0x3FFF))
    writes.append((1 + TAPS, ncf_model.ADDR_COMMIT, 1))
    run = ncf_model.run(s1, s2, writes, TAPS)

    # The residual in units of e: 64 s1 less the cancellation, with
    # s1 = x + h * e1 and s2 = -g e1 + (1 - z^-1)^2 e2
    s2_flat = s2.ravel().astype(float)
    weights = ideal.astype(float)
    shaped = np.convolve(parts["e2"].ravel(), [1.0, -2.0, 1.0])[:s2_flat.size]
    linear = 64.0 * s1.ravel() - np.convolve(s2_flat, weights)[:s2_flat.size] / 256.0
    shares = {
        "input": 64.0 * parts["x"].ravel(),
        "stage-2 noise": -np.convolve(shaped, weights)[:s2_flat.size] / 256.0,
        "rounding": run.residual - linear,
    }
    shares["leakage"] = linear - shares["input"] - shares["stage-2 noise"]
    shares["all"] = run.residual.astype(float)

    lags = LAGS
    sums = {source: [] for source in shares}
    covariance = np.zeros((LAGS.size, LAGS.size))
    for block in range(1, BLOCKS):
        lo = block * ncf_model.BUFFER_OFFSET * ncf_model.LANES
        n = np.arange(lo + FIRST, lo + LAST)
        regressors = np.stack([s2_flat[n - k] for k in lags])
        for source, share in shares.items():
            sums[source].append(regressors @ share[n])
        covariance += regressors @ regressors.T
    covariance /= BLOCKS - 1
    return name, {source: np.array(value) for source, value in sums.items()}, covariance


# ----------------------------------------------------------------------------
# Budget of one rule
# ----------------------------------------------------------------------------

def jacobian(lag_map, covariance):
    # d(step)/d(taps): the lag sums fall by the regressor covariance over 256
    # and the correction terms rise by m/1024 of the shaping
    multiplier = ncf_model.correction_multiplier(TAPS) / 1024.0
    raw = -covariance[:, 1:TAPS + 1] / 256.0 + multiplier * shaping_matrix()
    return lag_map @ raw


def steady_state(gain, noise_covariance, jacobian_matrix, doublings=30):
    # Error covariance of x <- x + gain (J x + n) with white n, summed over
    # 2^30 blocks by doubling, because the slowest directions of the filtered
    # rule take some 10^5 blocks
    transition = np.eye(TAPS) + gain * jacobian_matrix
    state = gain * gain * noise_covariance
    for _ in range(doublings):
        state = state + transition @ state @ transition.T
        transition = transition @ transition
        transition[np.abs(transition) < 1e-150] = 0.0
    return state


def budget(name, sums, covariance, rule, mu):
    lag_map, scale = rule_map(rule)
    jac = jacobian(lag_map, covariance)
    inverse = np.linalg.pinv(jac)
    row = {}
    for source in SOURCES:
        if source == "correction term":
            # the correction follows the held taps exactly, so it does not scatter
            row[source] = 0.0
            continue
        if source == "control sum":
            if rule != "dual":
                row[source] = None
                continue
            lag_sums = np.zeros_like(sums["all"])
            lag_sums[:, 0] = sums["all"][:, 0]
        else:
            lag_sums = sums[source]
        steps = (lag_map @ (lag_sums - lag_sums.mean(axis=0)).T).T
        errors = (inverse @ steps.T).T
        row[source] = float(np.sqrt(np.mean(in_band(errors) ** 2)))
    steps = (lag_map @ (sums["all"] - sums["all"].mean(axis=0)).T).T
    gain = scale / 2.0 ** mu / 2.0 ** ncf_model.FRACTION_BITS
    state = steady_state(gain, np.cov(steps.T), jac)
    spread = float(np.sqrt(np.real(np.mean(np.einsum("wi,ij,wj->w", PHASE.conj(), state, PHASE)))))
    return row, spread


# ----------------------------------------------------------------------------
# Loop gains and time constants
# ----------------------------------------------------------------------------

def direction_bases():
    # Orthonormal bases of the built rule's three rates and of the tap sum.
    # The gain direction and the differences of taps 1 to 5 span the zero-sum
    # vectors of taps 0 to 5.
    unit = np.eye(TAPS)
    gain = np.zeros(TAPS)
    gain[:3] = ncf_model.GAIN_DIRECTION
    vectors = [gain] + [unit[j] - unit[j + 1] for j in range(1, TAPS - 1)]
    q, _ = np.linalg.qr(np.array(vectors).T)
    return (("gain", q[:, :1]), ("model", q[:, 1:ncf_model.MODEL_TAPS - 1]),
            ("rest", q[:, ncf_model.MODEL_TAPS - 1:]), ("sum", np.full((TAPS, 1), 1.0 / np.sqrt(TAPS))))


def loop_gains(covariance, rule, mu):
    # Tap error x changes by gain J x a block, so each eigenvalue of gain J
    # is the loop gain of one direction. The tap sum is not adapted and gives
    # the zero eigenvalue, which is left out.
    lag_map, scale = rule_map(rule)
    gain = scale / 2.0 ** mu / 2.0 ** ncf_model.FRACTION_BITS
    values, vectors = np.linalg.eig(gain * jacobian(lag_map, covariance))
    order = np.argsort(np.real(values))
    rows = []
    for index in order[:TAPS if rule == "dual" else TAPS - 1]:
        vector = np.real(vectors[:, index])
        vector /= np.linalg.norm(vector)
        shares = [float(np.sum((basis.T @ vector) ** 2)) for _, basis in direction_bases()]
        rows.append((-float(np.real(values[index])), shares))
    return rows


def print_loop_gains(name, covariance, rule, mu):
    block_seconds = ncf_model.BUFFER_OFFSET / CLOCK_HZ
    for loop_gain, shares in loop_gains(covariance, rule, mu):
        print("%-10s %-9s %3d %12.3e %12.0f %10.2f %s"
              % (name, rule, mu, loop_gain, 1.0 / loop_gain, 1e3 * block_seconds / loop_gain,
                 " ".join("%6.2f" % share for share in shares)))


# ----------------------------------------------------------------------------
# In-band SNR near the ideal taps
# ----------------------------------------------------------------------------

OFFSETS = (
    ("tap 0 +1", (1, 0, 0, 0, 0, 0, 0, 0)),
    ("tap 3 +1", (0, 0, 0, 1, 0, 0, 0, 0)),
    ("tap 7 +1", (0, 0, 0, 0, 0, 0, 0, 1)),
    ("tap 7 -1", (0, 0, 0, 0, 0, 0, 0, -1)),
    ("taps 0, 7 +1", (1, 0, 0, 0, 0, 0, 0, 1)),
    ("taps 0, 7 -1", (-1, 0, 0, 0, 0, 0, 0, -1)),
    ("tap 0 +1, tap 7 -1", (1, 0, 0, 0, 0, 0, 0, -1)),
    ("tap 3 +1, tap 4 -1", (0, 0, 0, 1, -1, 0, 0, 0)),
    ("tap 6 +1, tap 7 -1", (0, 0, 0, 0, 0, 0, 1, -1)),
    ("gain direction x 3", (3, -6, 3, 0, 0, 0, 0, 0)),
)


def sensitivity():
    # the -6 dBFS case of the convergence check, taps committed and frozen
    import convergence
    case = convergence.CASES[0]
    cycles = convergence.WINDOW + convergence.SETTLE
    writes = [(0, ncf_model.ADDR_CTRL, ncf_model.DITHER_EN)]
    dither = ncf_model.dither_stream(cycles, writes, TAPS)
    s1, s2 = modulator.modulate(cycles, case.amplitude, convergence.frequency(case.signal_bin), case.seed, dither)
    ideal = np.round(modulator.ideal_taps(TAPS)).astype(np.int64)

    def figure(taps):
        commit = writes + convergence.commit_writes(taps, 1, ncf_model.DITHER_EN)
        run = ncf_model.run(s1, s2, commit, TAPS)
        return convergence.in_band_snr(run.out[-convergence.WINDOW:].astype(float), case.signal_bin)

    reference = figure(ideal)
    print("in-band SNR at the ideal taps %.2f dB (%s, %d cycles)" % (reference, case.label, cycles))
    for name, offset in OFFSETS:
        offset = np.array(offset)
        print("%-20s in-band tap error %.2f LSB, SNR change %+.2f dB"
              % (name, in_band(offset.astype(float)), figure(ideal + offset) - reference))


def main():
    parser = argparse.ArgumentParser(description="Step noise of the update rules by source")
    parser.add_argument("--mu", type=int, default=None,
                        help="shift of every rule; by default 14 for the rule of release 1.0, the reset value for "
                             "the built rule and %d for the filtered rule" % ncf_model.FILTERED_MU)
    parser.add_argument("--rules", nargs="+", choices=("dual", "subspace", "filtered"), default=("dual", "subspace"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--loop", action="store_true",
                        help="also give the loop gain a block and the time constant of each direction of the taps")
    parser.add_argument("--sensitivity", action="store_true",
                        help="also give the in-band SNR of the ideal taps with small offsets")
    arguments = parser.parse_args()

    with multiprocessing.get_context("fork").Pool(min(arguments.jobs, len(CASES))) as workers:
        results = workers.map(case_sums, CASES)

    print("in-band tap error per block at the ideal taps, tap LSBs (%d blocks, band to %.2f of the sample rate)"
          % (BLOCKS - 1, BAND_EDGE))
    print("%-10s %-9s %s %10s %8s" % ("case", "rule", " ".join("%14s" % source for source in SOURCES),
                                      "steady", "cost dB"))
    print("steady: root mean square of the in-band tap error in steady state at the rule's shift, without its "
          "acquisition; cost: its share of 1 dB per %.1f LSBs" % LSB_PER_DB)
    for name, sums, covariance in results:
        for rule in arguments.rules:
            default = {"dual": 14, "subspace": ncf_model.MU_RESET, "filtered": ncf_model.FILTERED_MU}[rule]
            mu = arguments.mu if arguments.mu is not None else default
            row, spread = budget(name, sums, covariance, rule, mu)
            cost = 10.0 * np.log10(1.0 + (10.0 ** 0.1 - 1.0) * (spread / LSB_PER_DB) ** 2)
            print("%-10s %-9s %s %10.2f %8.2f" % (name, rule, " ".join(
                "%14s" % ("-" if row[source] is None else "%.1f" % row[source]) for source in SOURCES), spread, cost))
    if arguments.loop:
        print("loop gain a block of each direction of the taps, with its time constant in blocks and in ms at two "
              "blocks per %d cycles of %.1f GHz, and its share of the gain, model, rest and sum directions"
              % (2 * ncf_model.BUFFER_OFFSET, CLOCK_HZ / 1e9))
        print("%-10s %-9s %3s %12s %12s %10s %6s %6s %6s %6s"
              % ("case", "rule", "mu", "loop gain", "blocks", "ms", "gain", "model", "rest", "sum"))
        for name, sums, covariance in results:
            for rule in arguments.rules:
                default = {"dual": 14, "subspace": ncf_model.MU_RESET, "filtered": ncf_model.FILTERED_MU}[rule]
                print_loop_gains(name, covariance, rule, arguments.mu if arguments.mu is not None else default)
    if arguments.sensitivity:
        sensitivity()
    return 0


if __name__ == "__main__":
    sys.exit(main())
