#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py  Testbench vectors from scenario files
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

import modulator
import ncf_model

REPOSITORY = Path(os.path.abspath(__file__)).parents[1]
CASES      = REPOSITORY / "tests" / "cases"
SUFFIXES   = ("_in.hex", "_out.hex", "_dither.hex", "_taps.hex", "_regs.hex")


# ----------------------------------------------------------------------------
# Scenario files
# ----------------------------------------------------------------------------

class Scenario:

    def __init__(self, path):
        self.path = Path(path)
        self.name = self.path.stem
        self.cycles = None
        self.taps = 12
        self.stimulus = None
        self.holds = []
        self.writes = []
        self.flags = []
        self.overlay = None


def hex_field(token, where):
    if not token.lower().startswith("0x"):
        raise ValueError("%s: %s must be hexadecimal with a 0x prefix" % (where, token))
    return int(token, 16)


def keyword_values(tokens, names, where):
    if len(tokens) != 2 * len(names) or tokens[0::2] != list(names):
        raise ValueError("%s: expected %s" % (where, " ".join("%s VALUE" % name for name in names)))
    return tokens[1::2]


def parse(path):
    scenario = Scenario(path)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = "%s:%d" % (path, number)
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        directive, fields = tokens[0], tokens[1:]
        if directive == "cycles" and len(fields) == 1:
            scenario.cycles = int(fields[0])
        elif directive == "taps" and len(fields) == 1:
            scenario.taps = int(fields[0])
        elif directive == "stimulus" and fields[:1] == ["modulator"]:
            amplitude, frequency, seed = keyword_values(fields[1:], ("amplitude", "frequency", "seed"), where)
            scenario.stimulus = ("modulator", float(amplitude), float(frequency), int(seed))
        elif directive == "stimulus" and fields[:1] == ["random"]:
            names = ("seed",) if len(fields) == 3 else ("seed", "levels")
            values = [int(value) for value in keyword_values(fields[1:], names, where)]
            levels = values[1] if len(values) > 1 else 16
            if levels not in range(2, 17, 2):
                raise ValueError("%s: levels %d must be even, from 2 to 16" % (where, levels))
            scenario.stimulus = ("random", values[0], levels)
        elif directive == "hold" and fields[:1] in (["s1"], ["s2"]) and len(fields) in (5, 3 + ncf_model.LANES):
            values = [int(field) for field in fields[3:]]
            scenario.holds.append((int(fields[1]), int(fields[2]), values * (ncf_model.LANES // len(values)),
                                   (fields[0],)))
        elif directive == "hold" and len(fields) in (4, 2 + ncf_model.LANES):
            values = [int(field) for field in fields[2:]]
            scenario.holds.append((int(fields[0]), int(fields[1]), values * (ncf_model.LANES // len(values)),
                                   ("s1", "s2")))
        elif directive == "write" and len(fields) == 3:
            scenario.writes.append((int(fields[0]), hex_field(fields[1], where), hex_field(fields[2], where)))
        elif directive == "flag" and len(fields) == 2:
            scenario.flags.append((int(fields[0]), int(fields[1])))
        else:
            raise ValueError("%s: cannot parse '%s'" % (where, line.strip()))
    if scenario.cycles is None or scenario.cycles < 1:
        raise ValueError("%s: no cycles directive" % path)
    if scenario.stimulus is None:
        raise ValueError("%s: no stimulus directive" % path)
    for first, last, values, _ in scenario.holds:
        if not 0 <= first <= last < scenario.cycles:
            raise ValueError("%s: hold %d %d lies outside the run of %d cycles" % (path, first, last, scenario.cycles))
        if not -8 <= min(values) <= max(values) <= 7:
            raise ValueError("%s: hold values %s exceed 4 bits" % (path, " ".join(str(value) for value in values)))
    for first, last in scenario.flags:
        if not 0 <= first <= last < scenario.cycles:
            raise ValueError("%s: flag %d %d lies outside the run of %d cycles" % (path, first, last, scenario.cycles))
    return scenario


# Packet errors and clears of bench traffic that the scenario's writes do
# not hold. The testbench never reads an overlay, so only flag lines go here.
def add_overlay(scenario, path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        if tokens[0] != "flag" or len(tokens) != 3:
            raise ValueError("%s:%d: an overlay holds only flag lines, not '%s'" % (path, number, line.strip()))
        first, last = int(tokens[1]), int(tokens[2])
        if not 0 <= first <= last < scenario.cycles:
            raise ValueError("%s:%d: flag %d %d lies outside the run of %d cycles" % (path, number, first, last,
                                                                                     scenario.cycles))
        scenario.flags.append((first, last))
    scenario.overlay = Path(path)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# Stage 2 may take fewer levels than stage 1, so that the stage-2 power of
# a random block lies in the range that is updated
def random_streams(cycles, seed, levels=16):
    draws = modulator.uniform(seed, 16 * cycles).reshape(cycles, 16)
    samples = np.floor(draws * 16).astype(np.int64) - 8
    stage2 = np.floor(draws[:, 8:] * levels).astype(np.int64) - levels // 2
    return samples[:, :8], stage2


def stimulus(scenario):
    if scenario.stimulus[0] == "random":
        s1, s2 = random_streams(scenario.cycles, scenario.stimulus[1], scenario.stimulus[2])
    else:
        _, amplitude, frequency, seed = scenario.stimulus
        dither = ncf_model.dither_stream(scenario.cycles, scenario.writes, scenario.taps)
        s1, s2 = modulator.modulate(scenario.cycles, amplitude, frequency, seed, dither)

    # Held input cycles, one value on the even lanes and one on the odd, or
    # one value for each lane, on both stages or on the one named. Later
    # holds overwrite earlier ones.
    for first, last, values, stages in scenario.holds:
        for name, stream in (("s1", s1), ("s2", s2)):
            if name in stages:
                stream[first:last + 1, :] = values
    return s1, s2


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def pack(samples):
    words = np.zeros(samples.shape[0], dtype=np.int64)
    for lane in range(ncf_model.LANES):
        words |= (samples[:, lane] & 0xF) << (4 * lane)
    return words


def first_difference(committed, fresh):
    if not committed.exists():
        return "%s missing" % committed.name
    old = committed.read_text().splitlines()
    new = fresh.read_text().splitlines()
    for number, (line_old, line_new) in enumerate(zip(old, new), 1):
        if line_old != line_new:
            return "%s line %d" % (committed.name, number)
    if len(old) != len(new):
        return "%s length %d, expected %d lines" % (committed.name, len(old), len(new))
    return None


def write_file(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def generate(scenario, folder):
    s1, s2 = stimulus(scenario)
    result = ncf_model.run(s1, s2, scenario.writes, scenario.taps, flags=scenario.flags)
    source = Path(os.path.relpath(os.path.abspath(scenario.path), REPOSITORY))
    header = "// generated by model/gen_vectors.py from %s" % source
    if scenario.overlay:
        header += " with %s" % Path(os.path.relpath(os.path.abspath(scenario.overlay), REPOSITORY))
    base = Path(folder) / scenario.name

    words_s1 = pack(s1)
    words_s2 = pack(s2)
    write_file(str(base) + "_in.hex", header,
               ["%08x%08x" % (high, low) for high, low in zip(words_s2, words_s1)])
    write_file(str(base) + "_out.hex", header, ["%04x" % (sample & 0xFFFF) for sample in result.out])
    write_file(str(base) + "_dither.hex", header, ["%02x" % group for group in result.dither])
    write_file(str(base) + "_taps.hex", header,
               [" ".join(["%04x" % (tap & 0xFFFF) for tap in taps] + ["1" if applied else "0"])
                for _, _, taps, applied in result.decisions])
    write_file(str(base) + "_regs.hex", header, ["%08x" % value for value in result.registers])
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Generate or check the testbench vectors")
parser.add_argument("scenarios", nargs="*", help="scenario files, all of the cases folder by default")
parser.add_argument("--cases", default=str(CASES), help="folder of the scenario files")
parser.add_argument("--vectors", default=None, help="output folder, the cases folder's vectors/ by default")
parser.add_argument("--check", action="store_true", help="regenerate in a temporary folder and compare")
parser.add_argument("--overlay", default=None,
                    help="folder of flag lines added to the scenarios of the same name, the cases folder's flags/ by default")
arguments = parser.parse_args()

cases = Path(arguments.cases)
vectors = Path(arguments.vectors) if arguments.vectors else cases / "vectors"
paths = [Path(name) for name in arguments.scenarios] or sorted(cases.glob("*.scn"))

# The default overlay belongs to the cases folder, so a scenario elsewhere
# of the same name gets none.
overlay = Path(arguments.overlay) if arguments.overlay else cases / "flags"
if not paths:
    print("FAIL: no scenario files in %s" % cases)
    sys.exit(1)

failures = 0
with tempfile.TemporaryDirectory() as scratch:
    folder = Path(scratch) if arguments.check else vectors
    folder.mkdir(parents=True, exist_ok=True)
    for path in paths:
        started = time.time()
        try:
            scenario = parse(path)
            own = arguments.overlay or path.parent.resolve() == cases.resolve()
            if own and (overlay / path.name).exists():
                add_overlay(scenario, overlay / path.name)
            result = generate(scenario, folder)
        except (OSError, ValueError) as error:
            print("FAIL: %s" % error)
            failures += 1
            continue
        applied = sum(1 for decision in result.decisions if decision[3])
        dropped = sum(1 for outcome in result.outcomes if outcome[3] != "applied")
        summary = "%-16s %6d cycles %3d taps %3d decisions (%d applied) %2d writes dropped %5.1f s" % (
            scenario.name, scenario.cycles, scenario.taps, len(result.decisions), applied, dropped,
            time.time() - started)
        if scenario.overlay:
            summary += ", %d flag spans of %s" % (len(scenario.flags), scenario.overlay)
        if not arguments.check:
            print("wrote    %s" % summary)
            continue

        # comparison with the committed files
        differing = []
        for suffix in SUFFIXES:
            difference = first_difference(vectors / (scenario.name + suffix), folder / (scenario.name + suffix))
            if difference:
                differing.append(difference)
        if differing:
            print("FAIL     %s, differs at %s" % (summary, ", ".join(differing)))
            failures += 1
        else:
            print("PASS     %s" % summary)

    # vector files left without a scenario
    if arguments.check and not arguments.scenarios:
        names = {path.stem for path in paths}
        for stale in sorted(vectors.glob("*.hex")):
            owner = next((stale.name[:-len(suffix)] for suffix in SUFFIXES if stale.name.endswith(suffix)), None)
            if owner not in names:
                print("FAIL     %s has no scenario file" % stale.name)
                failures += 1

if failures:
    print("FAIL: %d scenario(s) or file(s) failed" % failures)
    sys.exit(1)
print("PASS: %d scenario(s)" % len(paths))
