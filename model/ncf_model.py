# ----------------------------------------------------------------------------
# ncf_model.py  Bit-exact reference model of the ncf block
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Formats and constants
# ----------------------------------------------------------------------------

LANES          = 8
Y1_BITS        = 14
TAP_BITS       = 14
F_BITS         = 22
R_BITS         = 18
E_BITS         = 12
HALFBAND_BITS  = 18
OUT_BITS       = 16
ACC_BITS       = 27
STEP_BITS      = 28
FRACTION_BITS  = 8
CENTRAL_BITS   = TAP_BITS + FRACTION_BITS

# Stage-2 noise correction. The stage-2 quantizer error is uniform over one
# step (variance 1/12) and shaped by (1 - z^-1)^2, whose autocorrelation is
# 1, -4, 6, -4, 1 at lags -2 to 2. Over the N = 2048 - T products of each sum
# the error e (2^-6) and the stage-2 sample (1) correlate through that noise
# by -N / 12 / 256 = -N / 3072 times the taps filtered by the autocorrelation.
# The block adds back round(N / 3) / 1024 of the filtered taps.
SHAPING          = (1, -4, 6, -4, 1)
CORRECTION_SHIFT = 10

# Update rule of section 3.3. The step stays in the zero-sum vectors of the
# taps with three rates, the central register holds the running sums of the
# taps, and a block whose stage-2 power lies outside HOLD_LOW to HOLD_HIGH
# is held: about 0.6 a sample is seen on an idle input, 6 with a signal, and
# above 16 the stage-1 loop is overloaded.
RULES          = ("subspace", "dual", "fullband", "filtered")
GAIN_DIRECTION = (1, -2, 1)
GAIN_WEIGHT    = 64
MODEL_WEIGHT   = 4
REST_WEIGHT    = 1
MODEL_TAPS     = 6
SHARED_BITS    = 31
STEP_SUM_BITS  = 37
RUNNING_BITS   = 26
HOLD_LOW       = 4096
HOLD_HIGH      = 32768

# The first updates after reset use a larger step
ACQUIRE_UPDATES = 2048
ACQUIRE_SHIFT   = 3

# Candidate rule "filtered": the residual is captured as its second
# difference 2 e[n] - e[n-1] - e[n+1], paired with the stage-2 sample of the
# same n, so the sums weight the residual by 4 sin^2(w/2) and the input in
# the band hardly enters them. Lane p of a row then holds sample n = 8m + p - 1,
# one sample early, so that e[n+1] is the current cycle's and no capture cycle
# is added. The stage-2 noise term follows the shaping filtered the same way.
# The step is the zero-sum step without its middle term. After reset the
# shift starts GEAR_FIRST below mu and rises by one each time the count of
# applied updates doubles from 256, so the step falls about as 1 / n and
# averages the noise of all blocks so far. A commit ends the gears.
CAPTURE_FILTER     = (-1, 2, -1)
FILTERED_SHAPING   = tuple(int(value) for value in np.convolve(CAPTURE_FILTER, SHAPING))
FILTERED_WEIGHTS   = (4, 0, 16)
FILTERED_MU        = 22
GEAR_FIRST         = 12
GEAR_BASE_BITS     = 8
GEAR_END           = 1 << (GEAR_BASE_BITS + GEAR_FIRST)

# Writes from this many cycles before a block's first capture cycle on skip
# its update: they cover the 8 cycles from the pins to the correlator, the
# commit broadcast and the stage-1 delay line.
SKIP_GUARD       = 32

BLOCK_CYCLES   = 256
BLOCK_SAMPLES  = BLOCK_CYCLES * LANES
BUFFER_OFFSET  = 512
CAPTURE_DELAY  = 8
LAST_READ      = 767
CENTRAL_LOAD   = 5

# The central taps load at the fifth edge after a block's last read, at the
# end of clock cycle M + 780, and from there apply to input cycle M + 780 on.
UPDATE_DELAY   = LAST_READ + CENTRAL_LOAD + CAPTURE_DELAY

LFSR_DEGREE    = 23
LFSR_TAP       = 18
HISTORY        = 5 * LANES
STAGE2_HISTORY = 16

COMMIT_EVENT   = 0
UPDATE_EVENT   = 1

# Half-band coefficients at odd offsets d = 1, 3, 5 ... in units of 2^-14
HB1_ODD = (4640, -544)
HB2_ODD = (4864, -900, 125)
HB3_ODD = (5184, -1600, 832, -476, 270, -144, 65, -18)
HB_CENTRE = 8192

# The specification's text says the first stage rounds by 2^16, but its
# product r*h1 has a weight of 2^-24 and u lies on the 2^-12 grid, so the
# shift that keeps unity gain is 12.
HB1_SHIFT = 12
HB2_SHIFT = 14
HB3_SHIFT = 14

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_ID        = 0x00
ADDR_CTRL      = 0x01
ADDR_MU        = 0x02
ADDR_S1_DELAY  = 0x03
ADDR_S1_COEF   = 0x04
ADDR_STATUS    = 0x08
ADDR_UPDATES   = 0x09
ADDR_COMMIT    = 0x0A
ADDR_PARAMS    = 0x0B
ADDR_TAP_STAGE = 0x10
ADDR_TAP       = 0x20
REGISTER_COUNT = 0x30

ID_VALUE       = 0x004E4346
MU_RESET       = 18
COEF_RESET     = (64, 0, 0, 0)

FREEZE         = 0x1
DITHER_EN      = 0x2

STATUS_TAP_WRITE_DROPPED = 0x1
STATUS_PACKET_ERROR      = 0x8


# ----------------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------------

def saturate(x, bits):
    limit = 1 << (bits - 1)
    return np.clip(x, -limit, limit - 1)


def round_convergent(x, shift):
    x = np.asarray(x, dtype=np.int64)
    quotient = x >> shift
    remainder = x - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def halfband(odd):
    taps = 4 * len(odd) - 1
    centre = taps // 2
    h = np.zeros(taps, dtype=np.int64)
    h[centre] = HB_CENTRE
    for index, value in enumerate(odd):
        d = 2 * index + 1
        h[centre - d] = value
        h[centre + d] = value
    return h


# ----------------------------------------------------------------------------
# Dither generator
# ----------------------------------------------------------------------------

def lfsr_groups(cycles):
    # b[t] = b[t-23] ^ b[t-18] with the 23 bits before t = 0 all ones, which
    # is the stepping of q[22:0] with q[0] taking the new bit.
    bits = np.ones(LFSR_DEGREE + LANES * cycles, dtype=np.uint8)
    for start in range(LFSR_DEGREE, bits.size, LFSR_TAP):
        stop = min(start + LFSR_TAP, bits.size)
        bits[start:stop] = bits[start - LFSR_DEGREE:stop - LFSR_DEGREE] ^ \
            bits[start - LFSR_TAP:stop - LFSR_TAP]
    groups = bits[LFSR_DEGREE:].reshape(cycles, LANES).astype(np.int64)
    return (groups << np.arange(LANES)).sum(axis=1)


# ----------------------------------------------------------------------------
# Configuration timeline
# ----------------------------------------------------------------------------

class Timeline:

    def __init__(self, cycles, taps):
        self.cycles = cycles
        self.taps = taps
        self.ctrl = np.zeros(cycles + 1, dtype=np.int64)
        self.mu = np.full(cycles + 1, MU_RESET, dtype=np.int64)
        self.delay = np.zeros(cycles + 1, dtype=np.int64)
        self.coef = np.tile(np.array(COEF_RESET, dtype=np.int64), (cycles + 1, 1))
        self.staged = [0] * taps
        self.status = 0
        self.disturb = []
        self.errors = []
        self.clears = []
        self.commits = []
        self.outcomes = []

    def not_writable(self, address):
        if address in (ADDR_ID, ADDR_UPDATES, ADDR_PARAMS):
            return True
        if ADDR_TAP <= address < ADDR_TAP + self.taps:
            return True
        if ADDR_TAP_STAGE <= address < ADDR_TAP_STAGE + self.taps:
            return False
        return address > ADDR_COMMIT

    def apply(self, cycle, address, value):
        value &= 0x7FFFFFFF
        after = slice(cycle + 1, None)
        frozen = self.ctrl[cycle] & FREEZE

        # read-only and unmapped addresses
        if self.not_writable(address):
            self.status |= STATUS_PACKET_ERROR
            self.errors.append(cycle)
            self.outcomes.append((cycle, address, value, "dropped, packet_error"))
            return

        # tap staging and commit
        if address == ADDR_COMMIT or address >= ADDR_TAP_STAGE:
            if not frozen:
                self.status |= STATUS_TAP_WRITE_DROPPED
                self.outcomes.append((cycle, address, value, "dropped, freeze clear"))
                return
            if address == ADDR_COMMIT:
                self.commits.append((cycle, [signed(tap, TAP_BITS) for tap in self.staged]))
            else:
                self.staged[address - ADDR_TAP_STAGE] = value & 0x3FFF
            self.disturb.append(cycle)
            self.outcomes.append((cycle, address, value, "applied"))
            return

        # status flags, write one to clear
        if address == ADDR_STATUS:
            self.status &= ~value & 0xF
            if value & STATUS_PACKET_ERROR:
                self.clears.append(cycle)
            self.outcomes.append((cycle, address, value, "applied"))
            return

        # settings
        if address == ADDR_CTRL:
            self.ctrl[after] = value & 0x3
        elif address == ADDR_MU:
            self.mu[after] = value & 0x1F
        elif address == ADDR_S1_DELAY:
            self.delay[after] = value & 0x1F
        else:
            self.coef[after, address - ADDR_S1_COEF] = signed(value, 8)
        self.disturb.append(cycle)
        self.outcomes.append((cycle, address, value, "applied"))

    def add_flag(self, first, last):
        # Testbench traffic that the writes do not hold: an error found in
        # cycle first - 1 and a clear applied in cycle last
        self.errors.append(first - 1)
        self.clears.append(last)

    def packet_error(self):
        # STATUS[3] in each cycle, an error found in a cycle winning over a
        # clear applied in it
        flag = np.zeros(self.cycles + 1, dtype=bool)
        errors = set(self.errors)
        for cycle in sorted(errors | set(self.clears)):
            flag[cycle + 1:] = cycle in errors
        return flag


def build_timeline(writes, cycles, taps, flags=()):
    timeline = Timeline(cycles, taps)
    previous = -1
    for cycle, address, value in sorted(writes, key=lambda write: write[0]):
        if not 0 <= cycle < cycles:
            raise ValueError("write at cycle %d lies outside the run of %d cycles" % (cycle, cycles))
        if cycle == previous:
            raise ValueError("two writes in cycle %d, the register file applies one a cycle" % cycle)
        if not 0 <= address <= 0xFF:
            raise ValueError("address 0x%x exceeds the 8-bit address field" % address)
        timeline.apply(cycle, address, value)
        previous = cycle
    for first, last in flags:
        if not 0 <= first <= last < cycles:
            raise ValueError("flag %d %d lies outside the run of %d cycles" % (first, last, cycles))
        timeline.add_flag(first, last)
    return timeline


def gated_dither(timeline):
    # mod_dither is registered, so it is gated by dither_en of the cycle before
    cycles = timeline.cycles
    enable = np.concatenate(([0], (timeline.ctrl[:cycles - 1] & DITHER_EN) >> 1))
    return lfsr_groups(cycles) * enable


def dither_stream(cycles, writes=(), taps=8):
    return gated_dither(build_timeline(writes, cycles, taps))


# ----------------------------------------------------------------------------
# Model result
# ----------------------------------------------------------------------------

class Result:

    def __init__(self):
        self.out = None
        self.residual = None
        self.dither = None
        self.decisions = []
        self.registers = None
        self.outcomes = []


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def shaped_taps(weights, lag, shaping=SHAPING):
    # Taps filtered by the autocorrelation of the stage-2 noise shaping
    total = 0
    reach = len(shaping) // 2
    for offset, coefficient in zip(range(-reach, reach + 1), shaping):
        k = lag + offset
        if 0 <= k < len(weights):
            total += coefficient * int(weights[k])
    return total


def correction_multiplier(taps):
    return int(round((BLOCK_SAMPLES - taps) / 3.0))


def subspace_step(acc, shared, weights=(REST_WEIGHT, MODEL_WEIGHT, GAIN_WEIGHT)):
    # Three rates: the gain direction (1, -2, 1), the zero-sum vectors of
    # taps 0 to 5, and the other zero-sum vectors. The step sums to zero
    # over the taps.
    rest, model, gain_weight = weights
    total, total6, gain = shared
    step = rest * (len(acc) * acc - total)
    step[:MODEL_TAPS] += model * (MODEL_TAPS * acc[:MODEL_TAPS] - total6)
    step[:3] += gain_weight * np.array(GAIN_DIRECTION) * gain
    return step


def running_step(step):
    # Steps of the running sums of the taps, the last always zero
    running = np.cumsum(step)
    if running[-1] != 0:
        raise AssertionError("step does not sum to zero")
    if np.abs(running).max() >= 1 << (STEP_SUM_BITS - 1):
        raise AssertionError("running step exceeds %d bits" % STEP_SUM_BITS)
    return running


def taps_of(running):
    whole = running >> FRACTION_BITS
    return saturate(np.diff(np.concatenate(([0], whole))), TAP_BITS)


def running_of(taps):
    return np.cumsum(np.asarray(taps, dtype=np.int64) << FRACTION_BITS) + (1 << (FRACTION_BITS - 1))


def capture_block(e, s2, lo, rule):
    # The residuals and stage-2 samples of the block whose first sample is
    # lo, as the buffer holds them
    if rule != "filtered":
        return e[lo:lo + BLOCK_SAMPLES], s2[lo:lo + BLOCK_SAMPLES]
    # samples before reset are zero
    start = max(lo - 2, 0)
    window = np.asarray(e[start:lo + BLOCK_SAMPLES], dtype=np.int64)
    window = np.concatenate((np.zeros(start - (lo - 2), dtype=np.int64), window))
    filtered = sum(coefficient * window[index:index + BLOCK_SAMPLES]
                   for index, coefficient in enumerate(CAPTURE_FILTER))
    start = max(lo - 1, 0)
    early = np.asarray(s2[start:lo - 1 + BLOCK_SAMPLES], dtype=np.int64)
    early = np.concatenate((np.zeros(start - (lo - 1), dtype=np.int64), early))
    return saturate(filtered, E_BITS), early


def gear_shift(applied):
    return max(GEAR_FIRST - (applied >> GEAR_BASE_BITS).bit_length(), 0)


def block_power(s2_block, taps):
    s2_used = s2_block[taps - 1:BLOCK_SAMPLES - 1]
    return int(np.dot(s2_used, s2_used))


def block_step(e_block, s2_block, weights, rule="subspace", dither_block=None):
    # Step of one block before the mu shift. "subspace" is the built rule,
    # "dual" the rule of release 1.0 and "fullband" the first rule, both kept
    # for the comparison of section 3.5, and "filtered" the candidate.
    taps = len(weights)
    if rule in ("subspace", "filtered"):
        shaping = FILTERED_SHAPING if rule == "filtered" else SHAPING
        first = taps - 1
        last = BLOCK_SAMPLES - 1
        e_used = e_block[first:last]
        lagged = np.array([s2_block[first - k:last - k] for k in range(taps)])
        acc = lagged @ e_used
        multiplier = correction_multiplier(taps)
        correction = np.array([(multiplier * shaped_taps(weights, k, shaping) + (1 << (CORRECTION_SHIFT - 1)))
                               >> CORRECTION_SHIFT for k in range(taps)], dtype=np.int64)
        total = int(np.dot(e_used, lagged.sum(axis=0))) + int(correction.sum())
        total6 = int(np.dot(e_used, lagged[:MODEL_TAPS].sum(axis=0))) + int(correction[:MODEL_TAPS].sum())
        gain = int(np.dot(e_used, lagged[0] - 2 * lagged[1] + lagged[2])) + \
            int(correction[0] - 2 * correction[1] + correction[2])
        acc = acc + correction
        if np.abs(acc).max() >= 1 << (ACC_BITS - 1):
            raise AssertionError("correlator sum exceeds 27 bits")
        if max(abs(total), abs(total6), abs(gain)) >= 1 << (SHARED_BITS - 1):
            raise AssertionError("shared sum exceeds %d bits" % SHARED_BITS)
        if rule == "filtered":
            return subspace_step(acc, (total, total6, gain), FILTERED_WEIGHTS)
        return subspace_step(acc, (total, total6, gain))
    if rule == "dual":
        # every sum over the same samples n = T-1 to 2046 of the block
        first = taps - 1
        last = BLOCK_SAMPLES - 1
        e_used = e_block[first:last]
        acc = np.array([np.dot(e_used, s2_block[first - k:last - k]) for k in range(taps)])
        control = int(np.dot(e_used, s2_block[first + 1:last + 1]))
        if max(np.abs(acc).max(), abs(control)) >= 1 << (ACC_BITS - 1):
            raise AssertionError("correlator sum exceeds 27 bits")
        base = shaped_taps(weights, -1)
        multiplier = correction_multiplier(taps)
        correction = np.array([(multiplier * (shaped_taps(weights, k) - base) + (1 << (CORRECTION_SHIFT - 1)))
                               >> CORRECTION_SHIFT for k in range(taps)], dtype=np.int64)
        step = acc - control + correction
        if np.abs(step).max() >= 1 << (STEP_BITS - 1):
            raise AssertionError("block step exceeds 28 bits")
        return step
    acc = np.array([np.dot(e_block[k:], s2_block[:BLOCK_SAMPLES - k]) for k in range(taps)])
    if np.abs(acc).max() >= 1 << (ACC_BITS - 1):
        raise AssertionError("correlator sum exceeds 27 bits")
    return acc


def run(s1, s2, writes=(), taps=8, rule="subspace", flags=()):
    s1 = np.asarray(s1, dtype=np.int64).reshape(-1, LANES)
    s2 = np.asarray(s2, dtype=np.int64).reshape(-1, LANES)
    cycles = s1.shape[0]
    if s2.shape[0] != cycles:
        raise ValueError("stage-1 and stage-2 streams differ in length")
    if not 8 <= taps <= 16:
        raise ValueError("NCF_TAPS %d lies outside 8 to 16" % taps)
    if s1.min() < -8 or s1.max() > 7 or s2.min() < -8 or s2.max() > 7:
        raise ValueError("input samples exceed 4 bits")

    timeline = build_timeline(writes, cycles, taps, flags)
    result = Result()
    result.outcomes = timeline.outcomes
    result.dither = gated_dither(timeline)

    # stage-1 path, settings of cycle m apply to input cycle m
    samples = cycles * LANES
    n = np.arange(samples)
    cycle_of = n // LANES
    s1_padded = np.concatenate((np.zeros(HISTORY, dtype=np.int64), s1.ravel()))
    delay = timeline.delay[cycle_of]
    coef = timeline.coef[cycle_of]
    y1 = np.zeros(samples, dtype=np.int64)
    for i in range(4):
        y1 += coef[:, i] * s1_padded[HISTORY + n - delay - i]
    if np.abs(y1).max(initial=0) >= 1 << (Y1_BITS - 1):
        raise AssertionError("stage-1 path exceeds 14 bits")

    # tap events, commits ahead of a decision in the same cycle
    events = [(cycle, COMMIT_EVENT, staged) for cycle, staged in timeline.commits]
    block = 0
    while block + UPDATE_DELAY < cycles:
        events.append((block + UPDATE_DELAY, UPDATE_EVENT, block))
        block += BUFFER_OFFSET
    events.sort(key=lambda event: (event[0], event[1]))

    # cancellation FIR and residuals, segment by segment
    s2_flat = s2.ravel()
    s2_padded = np.concatenate((np.zeros(STAGE2_HISTORY, dtype=np.int64), s2_flat))
    r = np.zeros(samples, dtype=np.int64)
    e = np.zeros(samples, dtype=np.int64)
    current = np.zeros(taps, dtype=np.int64)
    half = 1 << (FRACTION_BITS - 1)
    central = np.full(taps, half, dtype=np.int64)
    running = running_of(current)
    acquiring = ACQUIRE_UPDATES
    geared = 0
    history = [(0, current.copy())]
    # dither bit of each sample: the bits of cycle j go with the samples of cycle j + 1
    applied_groups = np.concatenate(([0], result.dither[:cycles - 1]))
    dither_bits = (applied_groups.repeat(LANES) >> (np.arange(samples) % LANES)) & 1
    applied = 0
    skipped = 0
    disturb = np.array(timeline.disturb, dtype=np.int64)
    packet_error = timeline.packet_error()

    def filter_segment(first, last, weights):
        if last <= first:
            return
        lo = first * LANES
        hi = last * LANES
        f = np.zeros(hi - lo, dtype=np.int64)
        for k in range(taps):
            f += weights[k] * s2_padded[STAGE2_HISTORY + lo - k:STAGE2_HISTORY + hi - k]
        if np.abs(f).max() >= 1 << (F_BITS - 1):
            raise AssertionError("cancellation FIR exceeds 22 bits")
        r[lo:hi] = saturate((256 * y1[lo:hi] - f) >> 4, R_BITS)
        e[lo:hi] = saturate(r[lo:hi] >> 4, E_BITS)

    start = 0
    for cycle, kind, payload in events:
        filter_segment(start, cycle, current)
        start = cycle

        # commit
        if kind == COMMIT_EVENT:
            current = np.array(payload, dtype=np.int64)
            central = (current << FRACTION_BITS) + half
            running = running_of(current)
            acquiring = 0
            geared = GEAR_END
            history.append((cycle, current.copy()))
            continue

        # block correlation
        first = payload
        lo = first * LANES
        e_block, s2_block = capture_block(e, s2_flat, lo, rule)
        last_input = first + BLOCK_CYCLES - 1
        captured = [weights for change, weights in history if change <= last_input][-1]

        # update decision
        # The flag counts up to the cycle before the update cycle only,
        # since the metal fix reaches the window registers and not the
        # decision itself.
        opened = first + CAPTURE_DELAY - SKIP_GUARD
        window = (disturb >= opened) & (disturb <= cycle)
        flagged = packet_error[max(opened, 0):cycle].any()
        frozen = timeline.ctrl[cycle] & FREEZE
        power = block_power(s2_block, taps)
        held = rule in ("subspace", "filtered") and not HOLD_LOW <= power < HOLD_HIGH
        if frozen or window.any() or flagged or held:
            skipped += 1
            decided = False
        else:
            mu = int(timeline.mu[cycle])
            widened = block_step(e_block, s2_block, captured, rule, dither_bits[lo:lo + BLOCK_SAMPLES])
            if rule == "subspace":
                if acquiring > 0:
                    mu = max(mu - ACQUIRE_SHIFT, 0)
                    acquiring -= 1
                widened = running_step(widened) << 1
            elif rule == "filtered":
                mu = max(mu - gear_shift(geared), 0)
                geared = min(geared + 1, GEAR_END)
                widened = running_step(widened) << 1
            elif rule == "dual":
                widened = widened << FRACTION_BITS
            if mu > 0:
                widened = (widened + (1 << (mu - 1))) >> mu
            if rule in ("subspace", "filtered"):
                running = saturate(running + widened, RUNNING_BITS)
                current = taps_of(running)
            elif rule == "fullband":
                current = saturate(current + widened, TAP_BITS)
                central = (current << FRACTION_BITS) + half
            else:
                central = saturate(central + widened, CENTRAL_BITS)
                current = central >> FRACTION_BITS
            history.append((cycle, current.copy()))
            applied += 1
            decided = True
        result.decisions.append((cycle, first, current.copy(), decided))
    filter_segment(start, cycles, current)

    # half-band cascade, every even output kept
    u = saturate(round_convergent(np.convolve(r, halfband(HB1_ODD))[:samples:2], HB1_SHIFT), HALFBAND_BITS)
    v = saturate(round_convergent(np.convolve(u, halfband(HB2_ODD))[:u.size:2], HB2_SHIFT), HALFBAND_BITS)
    o = saturate(round_convergent(np.convolve(v, halfband(HB3_ODD))[:v.size:2], HB3_SHIFT), OUT_BITS)

    # registers at the end of the run, the crossing's flags left clear
    registers = np.zeros(REGISTER_COUNT, dtype=np.int64)
    last = cycles
    registers[ADDR_ID] = ID_VALUE
    registers[ADDR_CTRL] = timeline.ctrl[last]
    registers[ADDR_MU] = timeline.mu[last]
    registers[ADDR_S1_DELAY] = timeline.delay[last]
    for i in range(4):
        registers[ADDR_S1_COEF + i] = timeline.coef[last, i] & 0xFF
    registers[ADDR_STATUS] = (timeline.status & ~STATUS_PACKET_ERROR) | \
        (STATUS_PACKET_ERROR if packet_error[last] else 0)
    registers[ADDR_UPDATES] = ((skipped & 0x7FFF) << 16) | (applied & 0xFFFF)
    registers[ADDR_PARAMS] = taps
    for k in range(taps):
        registers[ADDR_TAP_STAGE + k] = timeline.staged[k]
        registers[ADDR_TAP + k] = current[k] & 0x3FFF

    result.out = o
    result.residual = e
    result.registers = registers
    return result
