# ----------------------------------------------------------------------------
# modulator.py  Two-stage sigma-delta stimulus for the ncf model
# ----------------------------------------------------------------------------

import collections
import math

import numpy as np

import ncf_model

# ----------------------------------------------------------------------------
# Modulator parameters
# ----------------------------------------------------------------------------

LEVEL_MIN         = -8
LEVEL_MAX         = 7
FULL_SCALE        = 8.0
STAGE2_GAIN       = 8.0

DITHER_STEP       = 0.125
NOISE_RMS         = 1.0e-4

# ----------------------------------------------------------------------------
# Stage-1 mismatch sets
# ----------------------------------------------------------------------------

# Stage 1 is the analog loop, so it gets leaky integrators and feedback
# coefficients off their nominal values. Its noise transfer function then has
# poles inside the unit circle and the ideal cancellation filter becomes a
# decaying impulse response instead of the nominal (1 - z^-1)^2 / g.
#
# The level L fed back into the first integrator is
#   (1 - delay) L[n] + delay L[n-1] + pulse (L[n-1] - L[n-2])
# so delay is the fraction of the pulse that arrives one sample late, and the
# pulse error returns a share of the previous transition one sample late. The
# form pulse (L[n] - L[n-1]) is not used because it equals an excess loop
# delay of -pulse. Set C adds the pulse error to set A, and no choice of the
# other five values gives its noise transfer function. Set D is set A with
# the leak at which the tap sum, which the update keeps, costs about 1 dB.
#
# Set E is set A with stage 2 off its nominal loop: its integrators leak and
# its feedback coefficients are off, so its quantization noise is no longer
# shaped by (1 - z^-1)^2 and the stage-2 noise term of the update is wrong.
# The input still reaches the stage-2 quantizer unchanged, so the ideal taps
# are those of set A.
Mismatch = collections.namedtuple("Mismatch", "leak a1 a2 gain_error delay pulse stage2_leak stage2_b1 stage2_b2",
                                  defaults=(1.0, 2.0, 1.0))

MISMATCH = {
    "A": Mismatch(leak=0.985, a1=2.0 * (1.0 - 0.04), a2=1.0 * (1.0 + 0.03), gain_error=0.015,
                  delay=0.0,  pulse=0.0),
    "B": Mismatch(leak=0.993, a1=2.0 * (1.0 + 0.03), a2=1.0 * (1.0 - 0.05), gain_error=-0.02,
                  delay=0.03, pulse=0.0),
    "C": Mismatch(leak=0.985, a1=2.0 * (1.0 - 0.04), a2=1.0 * (1.0 + 0.03), gain_error=0.015,
                  delay=0.0,  pulse=0.02),
    "D": Mismatch(leak=0.975, a1=2.0 * (1.0 - 0.04), a2=1.0 * (1.0 + 0.03), gain_error=0.015,
                  delay=0.0,  pulse=0.0),
    "E": Mismatch(leak=0.985, a1=2.0 * (1.0 - 0.04), a2=1.0 * (1.0 + 0.03), gain_error=0.015,
                  delay=0.0,  pulse=0.0, stage2_leak=0.98, stage2_b1=2.0 * (1.0 + 0.05),
                  stage2_b2=1.0 * (1.0 - 0.05)),
}


def mismatch_set(mismatch):
    if isinstance(mismatch, str):
        return MISMATCH[mismatch]
    return mismatch


# ----------------------------------------------------------------------------
# Seeded uniform numbers, independent of the numpy version
# ----------------------------------------------------------------------------

def uniform(seed, count):
    mask = (1 << 64) - 1
    index = np.arange(1, count + 1, dtype=np.uint64)
    with np.errstate(over="ignore"):
        z = np.uint64(seed & mask) + index * np.uint64(0x9E3779B97F4A7C15)
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        z = z ^ (z >> np.uint64(31))
    return (z >> np.uint64(11)).astype(np.float64) / float(1 << 53)


# ----------------------------------------------------------------------------
# Loops
# ----------------------------------------------------------------------------

def stage1_loop(inputs, offsets, mismatch, quantized=True):
    # Levels and quantizer inputs of stage 1. The offset is added ahead of the
    # quantizer. With quantized clear the level is the quantizer input plus
    # the offset, so a unit offset at n = 0 gives the noise transfer function.
    leak, a1, a2, delay, pulse = mismatch.leak, mismatch.a1, mismatch.a2, mismatch.delay, mismatch.pulse
    now = 1.0 - delay
    late = delay + pulse
    tail = -pulse
    floor = math.floor
    first = 0.0
    second = 0.0
    previous = 0
    before = 0
    levels = [0] * len(inputs)
    sums = [0.0] * len(inputs)
    for n, (x, offset) in enumerate(zip(inputs, offsets)):
        loop = x + a1 * first + a2 * second
        if quantized:
            level = floor(loop + offset + 0.5)
            if level > LEVEL_MAX:
                level = LEVEL_MAX
            elif level < LEVEL_MIN:
                level = LEVEL_MIN
        else:
            level = loop + offset
        feedback = now * level + late * previous + tail * before
        second = leak * second + first
        first = leak * first + x - feedback
        before = previous
        previous = level
        levels[n] = level
        sums[n] = loop
    return levels, sums


def stage2_loop(levels1, sums1, actual_gain, mismatch=MISMATCH["A"]):
    # Levels and quantizer inputs of stage 2, which digitizes the amplified
    # stage-1 error with a second-order loop, nominal but for set E
    leak, b1, b2 = mismatch.stage2_leak, mismatch.stage2_b1, mismatch.stage2_b2
    floor = math.floor
    first = 0.0
    second = 0.0
    levels = [0] * len(levels1)
    sums = [0.0] * len(levels1)
    for n, (level1, loop1) in enumerate(zip(levels1, sums1)):
        x2 = actual_gain * (loop1 - level1)
        loop = x2 + b1 * first + b2 * second
        level = floor(loop + 0.5)
        if level > LEVEL_MAX:
            level = LEVEL_MAX
        elif level < LEVEL_MIN:
            level = LEVEL_MIN
        second = leak * second + first
        first = leak * first + x2 - level
        levels[n] = level
        sums[n] = loop
    return levels, sums


# ----------------------------------------------------------------------------
# Ideal cancellation taps
# ----------------------------------------------------------------------------

def ideal_taps(count, mismatch=MISMATCH["A"], gain=STAGE2_GAIN):
    # Impulse response of the stage-1 noise transfer function, from the loop
    # run with the quantizer replaced by an error impulse
    mismatch = mismatch_set(mismatch)
    impulse = [1.0] + [0.0] * (count - 1)
    response, _ = stage1_loop([0.0] * count, impulse, mismatch, quantized=False)
    actual_gain = gain * (1.0 + mismatch.gain_error)
    return -np.array(response) / actual_gain * (1 << 14)


# ----------------------------------------------------------------------------
# Modulator
# ----------------------------------------------------------------------------

def modulate(cycles, amplitude, frequency, seed, dither=False, gain=STAGE2_GAIN, mismatch=MISMATCH["A"],
             blocker=None, idle_cycles=0, parts=False):
    # blocker is (amplitude, frequency) of a second tone, which also runs in
    # the idle cycles at the start. parts returns x, the dither term and the
    # quantizer errors e1 = level1 - loop1 - dither term and e2 = level2 -
    # loop2 in stage-1 steps, shaped like s1, so s1 = STF x + NTF1 (e1 +
    # dither) and s2 = -g (e1 + dither) + (1 - z^-1)^2 e2.
    mismatch = mismatch_set(mismatch)
    samples = cycles * ncf_model.LANES

    # dither bits, those of cycle j go with the samples of cycle j + 1
    if dither is True:
        groups = ncf_model.lfsr_groups(cycles)
    elif dither is False or dither is None:
        groups = np.zeros(cycles, dtype=np.int64)
    else:
        groups = np.asarray(dither, dtype=np.int64)
    groups = np.concatenate(([0], groups[:cycles - 1]))
    lanes = np.arange(samples) % ncf_model.LANES
    offsets = (DITHER_STEP * ((groups.repeat(ncf_model.LANES) >> lanes) & 1)).tolist()

    # input sine with a seeded phase and a little thermal noise
    draws = uniform(seed, samples + 2)
    phase = 2.0 * math.pi * draws[0]
    noise = (NOISE_RMS * math.sqrt(12.0) * (draws[1:samples + 1] - 0.5)).tolist()
    peak = amplitude * FULL_SCALE
    omega = 2.0 * math.pi * frequency
    idle_samples = idle_cycles * ncf_model.LANES
    inputs = [0.0] * idle_samples + [peak * math.sin(omega * n + phase)
                                     for n in range(idle_samples, samples)]

    # blocker with its own seeded phase
    if blocker is not None:
        blocker_peak = blocker[0] * FULL_SCALE
        blocker_omega = 2.0 * math.pi * blocker[1]
        blocker_phase = 2.0 * math.pi * draws[samples + 1]
        inputs = [x + blocker_peak * math.sin(blocker_omega * n + blocker_phase) for n, x in enumerate(inputs)]
    inputs = [x + e for x, e in zip(inputs, noise)]
    del noise

    # Both loops feed their input forward to the quantizer, so neither delays
    # the signal and the reset stage-1 path (D = 0, c = 64, 0, 0, 0) aligns.
    levels1, sums1 = stage1_loop(inputs, offsets, mismatch)
    levels2, sums2 = stage2_loop(levels1, sums1, gain * (1.0 + mismatch.gain_error), mismatch)

    shape = (cycles, ncf_model.LANES)
    s1 = np.array(levels1, dtype=np.int64).reshape(shape)
    s2 = np.array(levels2, dtype=np.int64).reshape(shape)
    if not parts:
        return s1, s2
    offset = np.array(offsets).reshape(shape)
    return s1, s2, {
        "x":      np.array(inputs).reshape(shape),
        "e1":     s1 - np.array(sums1).reshape(shape) - offset,
        "e2":     s2 - np.array(sums2).reshape(shape),
        "dither": offset,
    }
