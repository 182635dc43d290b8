#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Workload power by part, unit and clock
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_area import UNITS, origin_of  # noqa: E402

TOLERANCE_PCT = 0.5
QUIET_TOGGLE  = 0.05
SUPPLY_V      = 0.7
PART_KEYS     = ["sram", "added", "tree", "gates", "register_clock", "register_data", "combinational", "leakage"]
PART_NAMES    = {
    "sram":           "SRAM access, Liberty view",
    "added":          "SRAM added figure",
    "tree":           "Clock tree buffers and inverters",
    "gates":          "Clock gates",
    "register_clock": "Register clock pins",
    "register_data":  "Registers, data part",
    "combinational":  "Combinational cells",
    "leakage":        "Leakage, all cells",
}
PART_SHORT = {
    "sram": "SRAM", "added": "Added", "tree": "Tree", "gates": "Gates",
    "register_clock": "Reg clock", "register_data": "Reg data",
    "combinational": "Comb", "leakage": "Leakage",
}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ============================================================================
# Sign-off folder
# ============================================================================

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]
CHECK_LINES = ["source ports.sdc", "source $::so::annotate", "read_spef $::so::spef", "sta::instance_power"]
FIGURES     = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
               "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_check_script(signoff):
    path = need(signoff / "power" / "power.tcl")
    text = path.read_text()
    values = {}
    for name in ["here", "odb", "spef", "annotate"]:
        match = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
        if not match:
            fail(f"{path} sets no ::so::{name}")
        values[name] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path} sets no ::so::libs")
    values["libs"] = re.findall(r'"([^"]+)"', match.group(1))
    for line in CHECK_LINES:
        if line not in text:
            fail(f"{path} holds no '{line}'")

    # Files under the folder that the check ran in are read from this folder
    origin = str(Path(values["here"]).parent) + "/"
    local = lambda name: Path(name.replace(origin, str(signoff) + "/", 1))
    return {
        "libs":     [local(lib) for lib in values["libs"]],
        "odb":      local(values["odb"]),
        "spef":     local(values["spef"]),
        "annotate": local(values["annotate"]),
    }


def read_activity(path):
    """Every line must set one pin's activity, and the file must end with the
    loop that hands them to the timer."""
    count = 0
    tail = []
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if tail or line.startswith("foreach "):
                tail.append(line)
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                problems.append(f"{path} line {number} is not understood: {line[:80]}")
                continue
            try:
                toggle, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                problems.append(f"{path} line {number} has no numbers: {line[:80]}")
                continue
            if toggle < 0 or not 0 <= duty <= 1:
                problems.append(f"{path} line {number} is out of range: {line[:80]}")
            count += 1
    if tail != ACTIVITY_LOOP:
        problems.append(f"{path} does not end with the loop that sets the activity")
    if count == 0:
        problems.append(f"{path} sets no activity")
    if problems:
        fail("\n".join(problems[:5]))
    return count


def read_report(signoff):
    path = need(signoff / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path} holds no power check that ran")
    figures = {}
    for name in FIGURES:
        value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path} holds no figure {name} of the power check")
        figures[name] = float(value)
    run = None
    for item in check.get("items", []):
        match = re.match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = {"test": match.group(2), "mode": match.group(3), "corner": match.group(4)}
    if run is None:
        fail(f"{path} names no workload, mode and corner in the power check's total")
    return {"figures": figures, "run": run, "status": check["status"], "version": report.get("version", "?")}


def read_groups(signoff):
    path = need(signoff / "power" / "clocks.log")
    periods = {}
    groups = 0
    finished = False
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            groups += 1
        match = re.match(r"^CLOCK (\S+) ([0-9.eE+-]+) (\d+)$", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        finished |= line == "SCRIPT FINISHED"
    if not groups or not periods or not finished:
        fail(f"{path} lacks its GROUP or CLOCK lines or did not finish")
    return periods


def check_inputs(signoff):
    files = read_check_script(signoff)
    for path in [*files["libs"], files["odb"], files["spef"], files["annotate"]]:
        need(path)
    for name in ["ports.sdc", "mode.sdc", "instances.tsv"]:
        need(signoff / "power" / name)
    read_report(signoff)
    read_groups(signoff)
    pins = read_activity(files["annotate"])
    return files, pins


# ============================================================================
# Session tables
# ============================================================================

def read_table(path, columns, numbers=()):
    need(path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has the header {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number} is not understood: {line.rstrip()[:80]}")
            row = dict(zip(columns, fields))
            for name in numbers:
                try:
                    row[name] = float(row[name])
                except ValueError:
                    fail(f"{path} line {number} has no number for {name}: {line.rstrip()[:80]}")
            rows.append(row)
    return rows


def read_session(tables):
    session = {}
    path = need(tables / "session.txt")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} line is not understood: {line}")
        session[fields[0]] = fields[1]
    for name in ["instances", "pins", "annotated", "measured"]:
        if not session.get(name, "").isdigit():
            fail(f"{path} gives no count of {name}")
        session[name] = int(session[name])
    return session


# ============================================================================
# Units
# ============================================================================

CROSSINGS = ["u_config_crossing", "u_response_crossing", "u_output_crossing"]
UNIT_ORDER = [label for _, label in UNITS[:-1]] + ["Configuration port and resets"] + CROSSINGS \
    + ["Spare cells"]


def make_unit_of():
    prefixes = []
    for words, label in UNITS:
        for prefix in words.split():
            if prefix in CROSSINGS:
                prefixes.append((prefix, prefix))
            elif label == UNITS[-1][1]:
                prefixes.append((prefix, "Configuration port and resets"))
            else:
                prefixes.append((prefix, label))
    prefixes.sort(key=lambda item: -len(item[0]))

    def unit_of(name, cell):
        if name.split("/")[-1].startswith("spare_"):
            return "Spare cells"
        for prefix, label in prefixes:
            if name.startswith(prefix + "/") or name.startswith(prefix + ".") or name.startswith(prefix + "_"):
                return label
        return "Rest: " + origin_of(name, cell)
    return unit_of


def short(name):
    return name.replace("/u_icg", "").replace("/u_macro", "")


# ============================================================================
# Breakdown
# ============================================================================

def breakdown(signoff, tables, limits, run_name):
    report = read_report(signoff)
    figures = report["figures"]
    periods = read_groups(signoff)
    session = read_session(tables)
    frequency = {clock: 1.0 / period for clock, period in periods.items()}
    if "clk_mod" not in frequency:
        fail("the check's clock session names no clk_mod")
    f_mod = frequency["clk_mod"]

    macro_mw = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{limits} sets no power.macro_mw")

    instances = read_table(tables / "instances.tsv",
                           ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w"],
                           ["internal_w", "switching_w", "leakage_w"])
    clock_pins = read_table(tables / "clock_pins.tsv", ["instance", "inputs_zeroed_w", "clock_only_w"],
                            ["inputs_zeroed_w", "clock_only_w"])
    pins = read_table(tables / "pins.tsv", ["instance", "pin", "toggle_per_s", "duty"])
    nets = read_table(tables / "nets.tsv", ["net", "driver", "toggle_per_s", "duty", "capacitance_f", "loads"],
                      ["toggle_per_s", "duty", "capacitance_f"])
    tree = read_table(tables / "clock_tree.tsv", ["sink", "clock_pin", "source_kind", "source", "buffers"])
    domains = read_table(tables / "domains.tsv", ["instance", "clocks"])
    if len(instances) != session["instances"] or len(clock_pins) != session["measured"]:
        fail(f"the session's tables in {tables} are incomplete")
    for row in pins:
        if row["toggle_per_s"] == "-":
            fail(f"{tables / 'pins.tsv'}: {row['instance']}/{row['pin']} has no activity in the check's file")
        row["toggle_per_s"], row["duty"] = float(row["toggle_per_s"]), float(row["duty"])

    cell = {row["instance"]: row["cell"] for row in instances}
    group = {row["instance"]: row["group"] for row in instances}
    clock_part = {row["instance"]: row for row in clock_pins}
    pin = defaultdict(dict)
    for row in pins:
        pin[row["instance"]][row["pin"]] = (row["toggle_per_s"], row["duty"])
    domain_of = {row["instance"]: row["clocks"] for row in domains}
    unit_of = make_unit_of()
    is_gate = lambda name: cell[name].startswith("ICG")

    # ------------------------------------------------------------------------
    # Parts of each cell
    # ------------------------------------------------------------------------
    parts = {}
    internal = switching = leakage = 0.0
    check_groups = defaultdict(float)
    for row in instances:
        name = row["instance"]
        share = defaultdict(lambda: [0.0, 0.0])
        i, s, l = row["internal_w"], row["switching_w"], row["leakage_w"]
        internal += i
        switching += s
        leakage += l
        check_groups[row["group"]] += i + s + l
        if row["group"] == "macro":
            share["sram"] = [i, s]
        elif row["group"] == "clock":
            share["gates" if is_gate(name) else "tree"] = [i, s]
        elif row["group"] == "sequential":
            if name not in clock_part:
                fail(f"register {name} has no clock-pin figure")
            clock_only = clock_part[name]["clock_only_w"]
            share["register_clock"] = [clock_only, 0.0]
            share["register_data"] = [i - clock_only, s]
        else:
            share["combinational"] = [i, s]
        share["leakage"] = [0.0, l]
        parts[name] = share

    sram_count = defaultdict(int)
    for name, master in cell.items():
        if group[name] == "macro":
            sram_count[master] += 1
    added = 0.0
    for master, count in sram_count.items():
        if master not in macro_mw:
            fail(f"{limits} gives no added figure for {master}")
        added += count * macro_mw[master] * 1e-3
    srams = sorted(name for name in cell if group[name] == "macro")
    if srams:
        for name in srams:
            parts[name]["added"] = [0.0, added / len(srams)]

    total = internal + switching + leakage + added
    total_mw = total * 1e3
    difference = 100.0 * (total_mw - figures["power_mw"]) / figures["power_mw"]

    def part_total(share, key):
        return sum(share[key]) if key in share else 0.0

    lines = []
    out = lines.append

    # Text columns (align "l") to the left, figures to the right
    def table(title, header, rows, widths, align=None):
        align = align or "l" + "r" * (len(widths) - 1)
        line = lambda values: "  ".join(f"{text:<{width}s}" if side == "l" else f"{text:>{width}s}"
                                        for text, width, side in zip(values, widths, align)).rstrip()
        rule = "  ".join("=" * width for width in widths)
        out("")
        out(title)
        out(rule)
        out(line(header))
        out(rule)
        for values in rows:
            out(line(values))
        out(rule)

    pin_share = 100.0 * session["annotated"] / session["pins"] if session["pins"] else 0.0
    run = report["run"]
    out(f"POWER BREAKDOWN run {run_name}: {signoff}")
    out(f"POWER BREAKDOWN inputs: the sign-off power check's database {session['database']}, parasitics "
        f"{session['parasitics']} and activity {session['activity']}")
    out(f"POWER BREAKDOWN workload: {run['test']}, mode {run['mode']}, corner {run['corner']}, "
        f"{figures['workload_ns']:.2f} ns, power check {report['status']}")
    out(f"POWER BREAKDOWN pins: {session['annotated']} of {session['pins']} annotated ({pin_share:.2f}%)")
    out(f"POWER BREAKDOWN total: {total_mw:.3f} mW, the check's power_mw {figures['power_mw']:.3f} mW "
        f"({difference:+.3f}%, limit {TOLERANCE_PCT}%)")

    # ------------------------------------------------------------------------
    # By part
    # ------------------------------------------------------------------------
    rows = []
    sums = {key: [0.0, 0.0] for key in PART_KEYS}
    for share in parts.values():
        for key, (i, s) in share.items():
            sums[key][0] += i
            sums[key][1] += s
    for key in PART_KEYS:
        i, s = sums[key]
        if key in ("added", "leakage"):
            rows.append([PART_NAMES[key], "-", "-", f"{(i + s) * 1e3:.3f}", f"{100 * (i + s) / total:.1f}"])
        else:
            rows.append([PART_NAMES[key], f"{i * 1e3:.3f}", f"{s * 1e3:.3f}", f"{(i + s) * 1e3:.3f}",
                         f"{100 * (i + s) / total:.1f}"])
    rows.append(["Total", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{total_mw:.3f}", "100.0"])
    table("Power by part (mW)", ["Part", "Internal", "Switching", "Total", "Share %"], rows,
          [34, 9, 9, 9, 7])
    out("Register clock pins is the internal power of the registers that is left when every other pin of")
    out("each register has a toggle rate of zero and keeps its duty. The data part is the rest of their")
    out("internal power and the switching power of their outputs.")
    clock_network = sum(sum(sums[key]) for key in ("tree", "gates", "register_clock"))
    out(f"Clock network (tree, gates and register clock pins): {clock_network * 1e3:.3f} mW")
    out(f"SRAM added figure: {' '.join(f'{count} x {macro_mw[m]} mW ({m})' for m, count in sram_count.items())}")

    # Against the check's own figures
    clock_group = check_groups["clock"]
    rows = [
        ["internal_power_mw", internal * 1e3, figures["internal_power_mw"]],
        ["switching_power_mw", switching * 1e3, figures["switching_power_mw"]],
        ["leakage_power_mw", leakage * 1e3, figures["leakage_power_mw"]],
        ["clock_power_mw", clock_group * 1e3, figures["clock_power_mw"]],
        ["sequential_power_mw", check_groups["sequential"] * 1e3, figures["sequential_power_mw"]],
        ["combinational_power_mw", check_groups["combinational"] * 1e3, figures["combinational_power_mw"]],
        ["macro_power_mw", (check_groups["macro"] + added) * 1e3, figures["macro_power_mw"]],
        ["power_mw", total_mw, figures["power_mw"]],
    ]
    table("Against the check's figures (mW)", ["Figure", "Here", "Check", "Diff %"],
          [[name, f"{here:.3f}", f"{there:.3f}", f"{100 * (here - there) / there:+.3f}" if there else "-"]
           for name, here, there in rows], [24, 9, 9, 7])

    check_table = signoff / "power" / "instances.tsv"
    theirs = read_table(check_table, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                        ["total_w"])
    mine = {row["instance"]: row["internal_w"] + row["switching_w"] + row["leakage_w"] for row in instances}
    worst = max((abs(mine.get(row["instance"], 0.0) - row["total_w"]) for row in theirs), default=0.0)
    missing = sum(1 for row in theirs if row["instance"] not in mine)
    out(f"The check's instance table: {len(theirs)} cells, {missing} not found here, largest difference "
        f"{worst * 1e9:.3f} nW")

    # ------------------------------------------------------------------------
    # By unit and by clock
    # ------------------------------------------------------------------------
    # A row of the order that names a parent sums the keys that start with
    # it, which follow as indented rows
    def part_matrix(key_of, order, title, first, parents=()):
        matrix = defaultdict(lambda: defaultdict(float))
        for name, share in parts.items():
            key = key_of(name)
            for part in PART_KEYS:
                matrix[key][part] += part_total(share, part)
        keys = [key for key in order if key in matrix] + sorted(key for key in matrix if key not in order)
        row = lambda label, values: [label] + [f"{values[part] * 1e3:.3f}" for part in PART_KEYS] \
            + [f"{sum(values.values()) * 1e3:.3f}"]
        rows = []
        shown = set()
        for key in keys:
            parent = next((label for label, children in parents if key in children(keys)), None)
            if parent and parent not in shown:
                shown.add(parent)
                children = [child for child in keys if child in dict(parents)[parent](keys)]
                rows.append(row(parent, {part: sum(matrix[child][part] for child in children)
                                         for part in PART_KEYS}))
            rows.append(row(("  " + key.split(": ")[-1]) if parent else key, matrix[key]))
        column = lambda part: sum(matrix[key][part] for key in keys)
        rows.append(["Total"] + [f"{column(part) * 1e3:.3f}" for part in PART_KEYS] + [f"{total_mw:.3f}"])
        table(title, [first] + [PART_SHORT[part] for part in PART_KEYS] + ["Total"], rows,
              [40] + [9] * (len(PART_KEYS) + 1))

    unit_parents = [
        (UNITS[-1][1], lambda keys: ["Configuration port and resets"] + CROSSINGS),
        ("Rest", lambda keys: [key for key in keys if key.startswith("Rest: ")]),
    ]
    part_matrix(lambda name: unit_of(name, cell[name]), UNIT_ORDER, "Power by unit (mW)", "Unit", unit_parents)

    def clock_name(name):
        clocks = domain_of.get(name, "-")
        if clocks == "-":
            return "no clock"
        if "," in clocks:
            return "both clocks"
        return clocks
    part_matrix(clock_name, ["clk_mod", "clk_fe", "both clocks", "no clock"], "Power by clock (mW)", "Clock")
    out("A cell's clock is the set of clocks that launch the paths through its outputs in func mode, as the")
    out("timer finds them with the check's mode constraints. Cells with both are crossing logic. Cells with")
    out("none are constants, scan-only logic, ties, fill and decap.")

    # ------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------
    rows = []
    sram_idle = 0.0
    for name in srams:
        activity = pin[name]
        if not {"clk", "ce_in", "we_in"} <= activity.keys():
            fail(f"SRAM {name} lacks the activity of clk, ce_in or we_in")
        clocked = activity["clk"][0] / 2 / f_mod
        enable, write = activity["ce_in"][1], activity["we_in"][1]
        power = part_total(parts[name], "sram")
        clock_only = clock_part[name]["clock_only_w"]
        energy = clock_only / (activity["clk"][0] / 2) if activity["clk"][0] else 0.0
        idle = max(0.0, clocked - enable)
        sram_idle += idle * f_mod * energy
        rows.append([short(name), f"{100 * clocked:.1f}", f"{100 * enable:.1f}", f"{100 * write:.1f}",
                     f"{100 * (enable - write):.1f}", f"{100 * idle:.1f}", f"{power * 1e3:.3f}",
                     f"{clock_only * 1e3:.3f}", f"{energy * 1e12:.2f}"])
    table("SRAMs over the workload (pins clk, ce_in and we_in of fakeram7_256x32)",
          ["SRAM", "Clocked %", "CE %", "WE %", "Read %", "Idle %", "Power mW", "Clk pin", "pJ/cycle"],
          rows, [28, 9, 6, 6, 6, 6, 9, 8, 8])
    out("Clocked is the clock pin's toggle rate over two edges a clk_mod cycle. CE and WE are the duty of")
    out("ce_in and we_in. Idle is the share of cycles clocked with ce_in low.")

    # ------------------------------------------------------------------------
    # Clock gates and the registers they gate
    # ------------------------------------------------------------------------
    sinks_of_gate = defaultdict(list)
    buffers_below_gate = defaultdict(set)
    sink_source = {}
    branch = {}
    for row in tree:
        sink_source[row["sink"]] = (row["source_kind"], row["source"])
        buffers = [] if row["buffers"] == "-" else row["buffers"].split(",")
        branch[row["sink"]] = buffers
        if row["source_kind"] == "gate":
            sinks_of_gate[row["source"]].append(row["sink"])
            buffers_below_gate[row["source"]].update(buffers)
        elif row["source_kind"] != "port":
            fail(f"the clock of {row['sink']} comes from {row['source_kind']} {row['source']}")

    def toggle_per_cycle(name, port):
        kind, source = sink_source.get(name, ("port", "clk_mod"))
        clock = source if kind == "port" else domain_of.get(name, "clk_mod").split(",")[0]
        return pin[name].get(port, (0.0, 0.0))[0] / frequency.get(clock, f_mod)

    icg_closed = [clock_part[name]["clock_only_w"] for name in cell
                  if cell[name].startswith("ICGx1") and name in clock_part]
    icg_cost = sum(icg_closed) / len(icg_closed) if icg_closed else 0.0

    rows = []
    gate_rows = []
    for gate in sorted(name for name in cell if is_gate(name)):
        activity = pin[gate]
        clocked = activity["GCLK"][0] / activity["CLK"][0] if activity.get("CLK", (0, 0))[0] else 0.0
        registers = [sink for sink in sinks_of_gate[gate] if group[sink] == "sequential"]
        below = buffers_below_gate[gate]
        tree_power = sum(part_total(parts[buffer], "tree") for buffer in below)
        register_power = sum(clock_part[sink]["clock_only_w"] for sink in registers)
        quiet = max((toggle_per_cycle(sink, "QN") for sink in registers), default=0.0)
        sum_q = sum(toggle_per_cycle(sink, "QN") for sink in registers)
        kind = "SRAM" if any(group[sink] == "macro" for sink in sinks_of_gate[gate]) else str(len(registers))
        gate_rows.append((gate, clocked, registers, register_power, quiet, sum_q))
        rows.append([short(gate), clock_name(gate), f"{100 * activity['ENA'][1]:.1f}", f"{100 * clocked:.1f}",
                     kind, str(len(below)), f"{(part_total(parts[gate], 'gates')) * 1e6:.2f}",
                     f"{tree_power * 1e6:.1f}", f"{register_power * 1e6:.1f}", f"{quiet:.3f}"])
    table("Clock gates over the workload (ICG pins ENA, CLK and GCLK)",
          ["Gate", "Clock", "EN %", "Open %", "Regs", "Tree", "Gate uW", "Tree uW", "Reg uW", "Q max"],
          rows, [44, 7, 6, 6, 6, 5, 8, 8, 8, 6], "llrrrrrrrr")
    out("EN is the duty of ENA, Open the share of CLK edges that pass to GCLK. Regs is the count of")
    out("registers that the gate clocks (SRAM for an SRAM's gate), Tree the buffers and inverters between")
    out("the gate and them. Reg uW is their clock-pin power, Q max the highest toggle rate of their outputs")
    out("per cycle.")

    # ------------------------------------------------------------------------
    # Registers that no gate covers
    # ------------------------------------------------------------------------
    ungated = [name for name in cell if group[name] == "sequential"
               and sink_source.get(name, ("none", ""))[0] == "port"]
    by_unit = defaultdict(list)
    for name in ungated:
        by_unit[unit_of(name, cell[name])].append(name)
    rows = []
    for unit in [key for key in UNIT_ORDER if key in by_unit] + sorted(k for k in by_unit if k not in UNIT_ORDER):
        names = by_unit[unit]
        clock_power = sum(clock_part[name]["clock_only_w"] for name in names)
        d_mean = sum(toggle_per_cycle(name, "D") for name in names) / len(names)
        q_mean = sum(toggle_per_cycle(name, "QN") for name in names) / len(names)
        quiet = [name for name in names if toggle_per_cycle(name, "QN") < QUIET_TOGGLE]
        rows.append([unit, str(len(names)), f"{clock_power * 1e3:.3f}", f"{d_mean:.3f}", f"{q_mean:.3f}",
                     str(len(quiet)), f"{sum(clock_part[n]['clock_only_w'] for n in quiet) * 1e3:.3f}"])
    rows.append(["Total", str(len(ungated)),
                 f"{sum(clock_part[n]['clock_only_w'] for n in ungated) * 1e3:.3f}", "", "", "", ""])
    table("Registers that no clock gate covers, by unit",
          ["Unit", "Regs", "Clk mW", "D /cycle", "Q /cycle", f"Q < {QUIET_TOGGLE}", "Their mW"],
          rows, [40, 6, 8, 8, 8, 8, 8])
    clocked = [toggle_per_cycle(name, "CLK") / 2 for name in ungated]
    out("D and Q are the mean toggle rates of the data input and the output per cycle of the register's")
    out(f"clock. The clock pins of these registers see {min(clocked, default=0):.4f} to "
        f"{max(clocked, default=0):.4f} rising edges a cycle.")

    # ------------------------------------------------------------------------
    # Highest instances and nets
    # ------------------------------------------------------------------------
    def part_of(name):
        share = parts[name]
        return max((key for key in PART_KEYS if key not in ("leakage", "added")),
                   key=lambda key: part_total(share, key))

    ranked = sorted(instances, key=lambda row: -(row["internal_w"] + row["switching_w"] + row["leakage_w"]))
    rows = []
    for row in ranked[:20]:
        name = row["instance"]
        power = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        rows.append([name, row["cell"].split("_ASAP7")[0], PART_SHORT[part_of(name)],
                     unit_of(name, cell[name]), f"{power * 1e6:.2f}"])
    table("The 20 cells of highest power (Liberty power, without the added figure)",
          ["Cell", "Master", "Part", "Unit", "uW"], rows, [44, 16, 9, 22, 8], "llllr")

    net_power = lambda row: 0.5 * row["capacitance_f"] * SUPPLY_V ** 2 * row["toggle_per_s"]
    net_sum = sum(net_power(row) for row in nets)
    rows = []
    for row in sorted(nets, key=lambda row: -net_power(row))[:20]:
        rows.append([row["net"], f"{row['toggle_per_s'] * 1e-9:.3f}", f"{row['capacitance_f'] * 1e15:.2f}",
                     row["loads"], f"{net_power(row) * 1e6:.2f}"])
    table("The 20 nets of highest switching power", ["Net", "Tog/ns", "C fF", "Loads", "uW"], rows,
          [52, 7, 7, 6, 7])
    out("A net's switching power is its toggle rate times its capacitance (pins and extracted wire, as")
    out(f"the timer sums them) times V^2/2 at {SUPPLY_V} V. Over all {len(nets)} nets this gives "
        f"{net_sum * 1e3:.3f} mW against the timer's {switching * 1e3:.3f} mW.")

    # ------------------------------------------------------------------------
    # Estimates of what a bit-exact change could recover
    # ------------------------------------------------------------------------
    out("")
    out("Estimates of what a bit-exact change could recover (not tried)")
    out("=" * 64)
    estimates = []

    # SRAM clocked without an access
    estimates.append(["SRAM access", "clock only in cycles with ce_in high",
                      f"{sram_idle * 1e3:.3f}", f"{sram_idle * 1e3:.3f}"])

    # Ungated groups of registers whose outputs rarely toggle. A group is one
    # bus or one FIFO entry, the name less its last index. The gate's enable
    # is open at least as often as the busiest bit toggles, and at most as
    # often as all of them together.
    def group_key(name):
        stem = re.sub(r"\$_.*$", "", name)
        return re.sub(r"\[\d+\](?!.*\[\d+\])", "[*]", stem)

    register_groups = defaultdict(list)
    spares = []
    for name in ungated:
        if unit_of(name, cell[name]) == "Spare cells":
            spares.append(name)
        else:
            register_groups[group_key(name)].append(name)
    quiet_groups = []
    for key, names in register_groups.items():
        rates = [toggle_per_cycle(name, "QN") for name in names]
        if max(rates) >= QUIET_TOGGLE:
            continue
        power = sum(clock_part[name]["clock_only_w"] for name in names)
        low = power * (1 - min(1.0, sum(rates))) - icg_cost
        high = power * (1 - max(rates)) - icg_cost
        if high <= 0:
            continue
        quiet_groups.append((key, names, max(rates), sum(rates), power, max(low, 0.0), high))
    quiet_groups.sort(key=lambda item: -item[4])
    low_sum = sum(item[5] for item in quiet_groups)
    high_sum = sum(item[6] for item in quiet_groups)
    quiet_registers = sum(len(item[1]) for item in quiet_groups)
    spare_power = sum(clock_part[name]["clock_only_w"] for name in spares)
    estimates.append(["Register clock pins", f"gate {len(quiet_groups)} quiet groups, {quiet_registers} registers",
                      f"{low_sum * 1e3:.3f}", f"{high_sum * 1e3:.3f}"])
    estimates.append(["Register clock pins", f"clock pins of {len(spares)} spare flip-flops tied off",
                      f"{spare_power * 1e3:.3f}", f"{spare_power * 1e3:.3f}"])

    rows = []
    for key, names, q_max, q_sum, power, low, high in quiet_groups[:15]:
        rows.append([key, str(len(names)), f"{q_max:.4f}", f"{q_sum:.3f}", f"{power * 1e6:.1f}",
                     f"{low * 1e6:.1f}", f"{high * 1e6:.1f}"])
    table(f"Ungated groups whose outputs toggle in under {QUIET_TOGGLE:.0%} of cycles, largest 15 of "
          f"{len(quiet_groups)}", ["Group", "Regs", "Q max", "Q sum", "Clk uW", "Low uW", "High uW"],
          rows, [52, 5, 7, 7, 7, 7, 7])
    rows = []
    quiet_units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for key, names, q_max, q_sum, power, low, high in quiet_groups:
        entry = quiet_units[unit_of(names[0], cell[names[0]])]
        entry[0] += 1
        entry[1] += len(names)
        entry[2] += power
        entry[3] += low
        entry[4] += high
    for unit in [key for key in UNIT_ORDER if key in quiet_units]:
        count, registers, power, low, high = quiet_units[unit]
        rows.append([unit, str(count), str(registers), f"{power * 1e3:.3f}", f"{low * 1e3:.3f}", f"{high * 1e3:.3f}"])
    table("Quiet groups by unit (mW)", ["Unit", "Groups", "Regs", "Clk mW", "Low", "High"], rows,
          [40, 6, 6, 7, 7, 7])
    out("Low takes the enable open whenever any bit toggles (the sum), High only as often as the busiest")
    out(f"bit. Both take off one ICGx1 per group at {icg_cost * 1e6:.2f} uW, the mean clock-pin power of the")
    out("design's own ICGx1 cells.")

    # Gated registers whose gate opens far more often than their outputs toggle
    gate_low = gate_high = 0.0
    gate_count = 0
    for gate, clocked, registers, register_power, q_max, q_sum in gate_rows:
        if not registers or clocked <= 0 or q_max >= clocked / 2:
            continue
        gate_count += 1
        gate_low += register_power * max(0.0, 1 - min(clocked, q_sum) / clocked)
        gate_high += register_power * (1 - q_max / clocked)
    estimates.append(["Register clock pins", f"narrower enables on {gate_count} gates open twice as often as"
                      " their outputs toggle", f"{gate_low * 1e3:.3f}", f"{gate_high * 1e3:.3f}"])

    # Tree buffers whose every sink could be gated: a clock gate's clock pin
    # or a register of a quiet group. One gate at the top of such a branch
    # would stop the branch as often as all its sinks are closed.
    quiet_bounds = {}
    for key, names, q_max, q_sum, *rest in quiet_groups:
        for name in names:
            quiet_bounds[name] = (key, q_max, min(1.0, q_sum))
    gate_open = {gate: clocked for gate, clocked, *rest in gate_rows}
    sinks_of_buffer = defaultdict(set)
    parent = {}
    for sink, buffers in branch.items():
        kind, source = sink_source[sink]
        if kind != "port":
            continue
        for index, buffer in enumerate(buffers):
            sinks_of_buffer[buffer].add(sink)
            if index + 1 < len(buffers):
                parent[buffer] = buffers[index + 1]

    def bounds(buffer):
        low, high, seen = 0.0, 0.0, set()
        for sink in sinks_of_buffer[buffer]:
            if sink in gate_open:
                low, high = max(low, gate_open[sink]), high + gate_open[sink]
            elif sink in quiet_bounds:
                key, q_max, q_sum = quiet_bounds[sink]
                low = max(low, q_max)
                if key not in seen:
                    seen.add(key)
                    high += q_sum
            else:
                return None
        return low, min(1.0, high)

    qualifying = {buffer: bounds(buffer) for buffer in sinks_of_buffer}
    qualifying = {buffer: value for buffer, value in qualifying.items() if value is not None}
    tree_low = tree_high = 0.0
    tops = set()
    for buffer in qualifying:
        top = buffer
        while parent.get(top) in qualifying:
            top = parent[top]
        tops.add(top)
        low, high = qualifying[top]
        power = part_total(parts[buffer], "tree")
        tree_low += power * (1 - high)
        tree_high += power * (1 - low)
    branch_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for buffer in qualifying:
        top = buffer
        while parent.get(top) in qualifying:
            top = parent[top]
        power = part_total(parts[buffer], "tree")
        low, high = qualifying[top]
        entry = branch_rows[top]
        entry[0] += 1
        entry[1] += power
        entry[2] += power * (1 - high)
        entry[3] += power * (1 - low)
    rows = [[top, str(count), str(len(sinks_of_buffer[top])), f"{power * 1e6:.1f}", f"{low * 1e6:.1f}",
             f"{high * 1e6:.1f}"]
            for top, (count, power, low, high) in sorted(branch_rows.items(), key=lambda item: -item[1][1])[:10]]
    table(f"Branches that feed only clock gates or quiet groups, largest 10 of {len(tops)}",
          ["Top buffer", "Bufs", "Sinks", "uW", "Low uW", "High uW"], rows, [52, 5, 6, 7, 7, 7])
    out("Low and High take the branch's gate open as often as all its sinks together, or as its busiest")
    out("sink, before the cost of the gate.")
    tree_low = max(0.0, tree_low - len(tops) * icg_cost)
    tree_high = max(0.0, tree_high - len(tops) * icg_cost)
    # Dummy loads that the tree builder added for balance drive no net
    drivers = {row["driver"].rsplit("/", 1)[0] for row in nets}
    dummies = [name for name in cell if group[name] == "clock" and name not in drivers]
    dummy_power = sum(part_total(parts[name], "tree") for name in dummies)
    estimates.append(["Clock tree", f"a tree balanced without its {len(dummies)} dummy loads, which drive no net",
                      "0.000", f"{dummy_power * 1e3:.3f}"])

    below = set().union(*buffers_below_gate.values()) if buffers_below_gate else set()
    tree_below = sum(part_total(parts[name], "tree") for name in below)
    tree_all = sums["tree"][0] + sums["tree"][1]
    estimates.append(["Clock tree", f"a gate at the top of {len(tops)} branches of {len(qualifying)} buffers"
                      " that feed only gates or quiet groups", f"{tree_low * 1e3:.3f}", f"{tree_high * 1e3:.3f}"])
    out(f"Of the tree's {tree_all * 1e3:.3f} mW, {tree_below * 1e3:.3f} mW is in the {len(below)} buffers and "
        f"inverters below a clock gate, and the rest runs on every cycle.")

    # D-pin power of registers whose data input toggles while the register
    # does not take it, which isolation of the input would save
    wasted = 0.0
    for name in cell:
        if group[name] != "sequential":
            continue
        d_pin = parts[name]["register_data"][0] - (clock_part[name]["inputs_zeroed_w"]
                                                   - clock_part[name]["clock_only_w"])
        d, q = toggle_per_cycle(name, "D"), toggle_per_cycle(name, "QN")
        if d > 0 and d > q:
            wasted += max(0.0, d_pin) * (1 - q / d)
    estimates.append(["Registers, data part", "hold the data input of registers while they do not load it",
                      f"0.000", f"{wasted * 1e3:.3f}"])

    # Hold buffers, which a layout with other clock arrivals could do without
    hold = sum(part_total(parts[name], "combinational") for name in cell
               if unit_of(name, cell[name]) in ("Rest: hold repair", "Rest: ECO hold buffers"))
    estimates.append(["Combinational cells", "hold buffers made needless by the clock arrivals", "0.000",
                      f"{hold * 1e3:.3f}"])

    # Toggle rates of the cancellation FIR's combinational nets
    fir = [row for row in nets if row["driver"].startswith("u_cancel/")
           and group.get(row["driver"].rsplit("/", 1)[0]) == "combinational"]
    fir_power = sum(net_power(row) for row in fir)
    fir_busy = [row for row in fir if row["toggle_per_s"] / f_mod > 0.6]
    fir_mean = sum(row["toggle_per_s"] for row in fir) / len(fir) / f_mod if fir else 0.0
    out(f"The cancellation FIR's {len(fir)} combinational nets carry {fir_power * 1e3:.3f} mW of switching at")
    out(f"{fir_mean:.3f} toggles a cycle on average, and {len(fir_busy)} of them toggle more than 0.6 times a")
    out(f"cycle ({sum(net_power(row) for row in fir_busy) * 1e3:.3f} mW). The activity has no glitches, so")
    out("these rates are those of the data itself.")
    estimates.append(["Combinational cells", f"none estimated for the FIR's partial products, whose nets toggle at"
                      f" the data's rate", "-", "-"])
    estimates.append(["Leakage", "none: 8 SRAMs hold "
                      f"{sum(parts[name]['leakage'][1] for name in srams) * 1e3:.3f} mW of the model's fixed leakage",
                      "0.000", "0.000"])
    table("Estimates (mW)", ["Part", "Change", "Low", "High"], estimates, [22, 84, 7, 7], "llrr")

    text = "\n".join(lines) + "\n"
    passed = abs(difference) <= TOLERANCE_PCT
    return text, passed, difference, total_mw, figures["power_mw"], pin_share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["inputs", "report"])
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--tables", type=Path)
    parser.add_argument("--limits", type=Path, default=Path("signoff/ncf.limits.toml"))
    parser.add_argument("--run", default="power")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    signoff = args.signoff.absolute()

    try:
        if args.step == "inputs":
            files, count = check_inputs(signoff)
            print(f"POWER BREAKDOWN inputs: {count} pin activities in {files['annotate']}, "
                  f"{len(files['libs'])} libraries, {files['odb']}, {files['spef']}")
            return 0
        if not args.tables or not args.out:
            parser.error("report needs --tables and --out")
        text, passed, difference, total_mw, check_mw, pin_share = breakdown(
            signoff, args.tables.absolute(), args.limits, args.run)
        args.out.write_text(text)
        print("\n".join(text.splitlines()[:5]))
        if not passed:
            print(f"POWER BREAKDOWN FAIL: total {total_mw:.3f} mW is {difference:+.3f}% from the check's "
                  f"{check_mw:.3f} mW, more than {TOLERANCE_PCT}%")
            return 1
        print(f"POWER BREAKDOWN PASS: {total_mw:.3f} mW within {TOLERANCE_PCT}% of the check, "
              f"{pin_share:.2f}% of pins annotated, report {args.out}")
        return 0
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"POWER BREAKDOWN FAIL: {line}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
