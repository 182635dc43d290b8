#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cr2_faults.py  Stuck-at faults of the CR-2 rewire under scan
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import json
import re
import subprocess
import sys
import tomllib
from functools import cache
from pathlib import Path


def fail(message):
    print(f"CR2 FAULTS FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--cells", required=True)
arguments.add_argument("--sequential", nargs="+", required=True)
arguments.add_argument("--rewire", required=True)
arguments.add_argument("--sdc", required=True)
arguments.add_argument("--signoff", required=True)
arguments.add_argument("--out", required=True)
arguments.add_argument("--verilog", required=True)
arguments.add_argument("--models", nargs="+", required=True)
arguments.add_argument("--timeout", type=int, default=120)
options = arguments.parse_args()
out_dir = Path(options.out)

# ============================================================================
# Netlist
# ============================================================================

ports = {}
instances = {}
loads = {}
driver = {}
current = None
for number, line in enumerate(open(options.netlist), 1):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "port" and len(fields) == 4:
        name, direction, net = plain(fields[1]), fields[2], fields[3]
        ports[name] = (direction, net)
        if net == "-":
            continue
        if direction == "INPUT":
            driver[net] = ("port", name)
        else:
            loads.setdefault(net, []).append(("port", name))
    elif fields[0] == "inst" and len(fields) == 3:
        current = plain(fields[1])
        instances[current] = {"master": fields[2], "pins": {}}
    elif fields[0] == "pin" and len(fields) == 4 and current is not None:
        pin, direction, net = fields[1], fields[2], fields[3]
        instances[current]["pins"][pin] = (direction, net)
        if net == "-":
            continue
        if direction == "OUTPUT":
            if net in driver:
                fail(f"net {net} has two drivers")
            driver[net] = (current, pin)
        elif direction == "INPUT":
            loads.setdefault(net, []).append((current, pin))
        else:
            fail(f"pin {current}/{pin} is {direction}")
    else:
        fail(f"{options.netlist} line {number} not parsed")
if not instances:
    fail("empty netlist")

# ============================================================================
# Cell functions
# ============================================================================

modules = json.load(open(options.cells))["modules"]
function_of = {}
for master in sorted({inst["master"] for inst in instances.values()}):
    module = modules.get(master)
    if module is None:
        continue
    if module.get("attributes", {}).get("blackbox"):
        continue
    inputs = {}
    outputs = {}
    for port, body in module["ports"].items():
        if len(body["bits"]) != 1:
            fail(f"{master}/{port} is a bus")
        (inputs if body["direction"] == "input" else outputs)[port] = body["bits"][0]
    gates = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind not in ("$_AND_", "$_OR_", "$_NOT_"):
            fail(f"{master} holds a {kind} cell")
        connection = {pin: bits[0] for pin, bits in cell["connections"].items()}
        operands = [connection["A"]] if kind == "$_NOT_" else [connection["A"], connection["B"]]
        gates[connection["Y"]] = (kind[2:-1].lower(), operands)
    function_of[master] = (inputs, outputs, gates)


def cell_values(master, values, stuck=None):
    """Two-valued outputs of a cell, with one pin stuck or none"""
    inputs, outputs, gates = function_of[master]
    bit_value = {}
    for pin, bit in inputs.items():
        bit_value[bit] = values[pin]
        if stuck and stuck[0] == pin:
            bit_value[bit] = stuck[1]

    def evaluate(bit):
        if bit in ("0", "1"):
            return int(bit)
        if bit in bit_value:
            return bit_value[bit]
        if bit not in gates:
            raise KeyError(bit)
        kind, operands = gates[bit]
        terms = [evaluate(operand) for operand in operands]
        if kind == "not":
            result = 1 - terms[0]
        elif kind == "and":
            result = terms[0] & terms[1]
        else:
            result = terms[0] | terms[1]
        bit_value[bit] = result
        return result

    result = {}
    for pin, bit in outputs.items():
        result[pin] = stuck[1] if stuck and stuck[0] == pin else evaluate(bit)
    return result


def kind_of(name):
    master = instances[name]["master"]
    if master in function_of:
        return "logic"
    if master not in modules:
        if any(net != "-" for _, net in instances[name]["pins"].values()):
            fail(f"{name} is a {master}, which no Liberty file describes")
        return "empty"
    if master.startswith("SDFH"):
        return "scan_cell"
    return "box"


kinds = {name: kind_of(name) for name in instances}


@cache
def repeater_kind(master):
    inputs, outputs, _ = function_of[master]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    pin = next(iter(inputs))
    table = [cell_values(master, {pin: value})[next(iter(outputs))] for value in (0, 1)]
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def is_repeater(name):
    """A buffer or inverter, by its function"""
    if kinds[name] != "logic":
        return None
    return repeater_kind(instances[name]["master"])

# ============================================================================
# Scan flip-flops
# ============================================================================

# Capture function of the scan cells
checked = set()
for path in options.sequential:
    text = Path(path).read_text()
    for master, state in re.findall(r'cell\s*\(\s*(SDFH\w+)\s*\)(?:.(?!cell\s*\())*?next_state\s*:\s*"([^"]*)"',
                                    text, re.S):
        python_state = state.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        for d, se, si in itertools.product((0, 1), repeat=3):
            if int(eval(python_state, {"__builtins__": {}}, {"D": d, "SE": se, "SI": si})) != 1 - (si if se else d):
                fail(f"{master} next state '{state}' is not the inverse of SE ? SI : D")
        checked.add(master)
for name, kind in kinds.items():
    if kind == "scan_cell" and instances[name]["master"] not in checked:
        fail(f"no next state of {instances[name]['master']} in the sequential Liberty files")
# Chains traced from scan_in through repeaters into SI, and on from each QN
scan_flops = set()
chains = 0
for name, (direction, net) in sorted(ports.items()):
    if direction != "INPUT" or not name.startswith("scan_in") or net == "-":
        continue
    chains += 1
    frontier = [net]
    while frontier:
        net = frontier.pop()
        for inst, pin in loads.get(net, []):
            if inst == "port":
                continue
            if kinds[inst] == "scan_cell" and pin == "SI" and inst not in scan_flops:
                scan_flops.add(inst)
                output = instances[inst]["pins"].get("QN", (None, "-"))[1]
                if output != "-":
                    frontier.append(output)
            elif is_repeater(inst):
                output = instances[inst]["pins"]["Y"][1]
                if output != "-":
                    frontier.append(output)
unchained = sorted(name for name, kind in kinds.items() if kind == "scan_cell" and name not in scan_flops)
print(f"CR2 FAULTS netlist: {len(instances)} instances, {len(scan_flops)} scan flip-flops "
      f"on {chains} chains, {len(unchained)} SDFH cells off the chains")

# ============================================================================
# Test conditions
# ============================================================================

held = {}
clocks = set()
for line in Path(options.sdc).read_text().splitlines():
    case = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
    if case:
        for port in case.group(2).split():
            held[port] = int(case.group(1))
    clock = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([^\]}]+)\}?\]", line)
    if clock:
        clocks.update(clock.group(1).split())
inserted = tomllib.loads(Path(options.signoff).read_text()).get("inserted", [])
for entry in inserted:
    for port, value in entry.get("hold", {}).items():
        if port in held and held[port] != value:
            fail(f"{port} is held at {held[port]} by the constraints and at {value} by the sign-off file")
        held[port] = value
for port in held:
    if port not in ports:
        fail(f"held port {port} is not in the netlist")
print("CR2 FAULTS held: " + ", ".join(f"{port} = {value}" for port, value in sorted(held.items())) +
      "; clocks " + ", ".join(sorted(clocks)) + " unknown")

# ============================================================================
# Fault list
# ============================================================================

spares = []
moved = []
for number, line in enumerate(open(options.rewire), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#") or fields[0] == "time":
        continue
    if fields[0] != "connect" or len(fields) != 3:
        fail(f"{options.rewire} line {number} not parsed")
    for item in fields[1:]:
        inst = item.rsplit("/", 1)[0]
        if inst.startswith("spare_") and inst not in spares:
            spares.append(inst)
    inst, pin = fields[1].rsplit("/", 1)
    if not inst.startswith("spare_"):
        moved.append((inst, pin))
sites = []
for inst in spares:
    if inst not in instances or kinds[inst] != "logic":
        fail(f"spare {inst} is not a logic cell of the netlist")
    master = instances[inst]["master"]
    inputs, outputs, _ = function_of[master]
    sites += [(inst, pin) for pin in list(inputs) + list(outputs)]
for inst, pin in moved:
    if inst not in instances or pin not in instances[inst]["pins"]:
        fail(f"moved pin {inst}/{pin} is not in the netlist")
    sites.append((inst, pin))
faults = [(inst, pin, value) for inst, pin in sites for value in (0, 1)]


def fault_name(fault):
    return f"{fault[0]}/{fault[1]} stuck-at-{fault[2]}"

# ============================================================================
# Equivalence collapsing
# ============================================================================

parent = list(range(len(faults)))


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


def join(first, second):
    parent[root(first)] = root(second)


# Faults of one cell that leave it the same faulty function
index_of = {fault: index for index, fault in enumerate(faults)}
for inst in {fault[0] for fault in faults}:
    master = instances[inst]["master"]
    inputs = list(function_of[master][0])
    tables = {}
    for fault in faults:
        if fault[0] != inst:
            continue
        table = tuple(tuple(sorted(cell_values(master, dict(zip(inputs, values)), fault[1:]).items()))
                      for values in itertools.product((0, 1), repeat=len(inputs)))
        tables.setdefault(table, []).append(index_of[fault])
    for group in tables.values():
        for index in group[1:]:
            join(index, group[0])

# A driver pin and the only load of its net
for inst, pin, value in faults:
    direction, net = instances[inst]["pins"][pin]
    if direction != "OUTPUT" or net == "-":
        continue
    net_loads = loads.get(net, [])
    if len(net_loads) == 1 and net_loads[0][0] != "port":
        other = (net_loads[0][0], net_loads[0][1], value)
        if other in index_of:
            join(index_of[(inst, pin, value)], index_of[other])
# Classes numbered by their first fault
classes = {}
for index in range(len(faults)):
    classes.setdefault(root(index), []).append(index)
print(f"CR2 FAULTS list: {len(faults)} faults on {len(sites)} pins, of spares "
      f"{', '.join(spares) or 'none'} and {len(moved)} moved loads, {len(classes)} after collapsing")

# ============================================================================
# One capture cycle
# ============================================================================

# Nodes are hash-consed, so the good and faulty copies share what the fault
# does not reach.
nodes = []
node_index = {}


def node(*key):
    if key[0] in ("and", "or"):
        first, second = key[1], key[2]
        if nodes[first] == ("const", 0 if key[0] == "and" else 1):
            return first
        if nodes[second] == ("const", 0 if key[0] == "and" else 1):
            return second
        if nodes[first] == ("const", 1 if key[0] == "and" else 0):
            return second
        if nodes[second] == ("const", 1 if key[0] == "and" else 0):
            return first
        key = (key[0], min(first, second), max(first, second))
    if key[0] == "not" and nodes[key[1]][0] == "const":
        return node("const", 1 - nodes[key[1]][1])
    if key not in node_index:
        node_index[key] = len(nodes)
        nodes.append(key)
    return node_index[key]


variables = []
variable_of = {}
unknown_sources = set()
controlled = set()


def source(label):
    if label not in variable_of:
        variable_of[label] = len(variables)
        variables.append(label)
    return node("var", variable_of[label])


def control(label):
    controlled.add(label)
    return source(label)


def unknown(label, relaxed):
    unknown_sources.add(label)
    if relaxed:
        return source(label)
    return node("x")


class Circuit:
    """Next state of the observed flip-flops with one fault or none"""

    def __init__(self, fault, relaxed):
        self.fault = fault
        self.relaxed = relaxed
        self.net_node = {}
        self.instance_nodes = {}

    def pin_fault(self, inst, pin):
        if self.fault and self.fault[0] == inst and self.fault[1] == pin:
            return node("const", self.fault[2])
        return None

    def net(self, net):
        if net == "-":
            return unknown("unconnected input", self.relaxed)
        if net in self.net_node:
            return self.net_node[net]
        self.net_node[net] = node("x")
        origin = driver.get(net)
        if origin is None:
            result = unknown(f"undriven net {net}", self.relaxed)
        elif origin[0] == "port":
            name = origin[1]
            if name in held:
                result = node("const", held[name])
            elif name in clocks:
                result = unknown(f"clock {name}", self.relaxed)
            else:
                result = control(name)
        else:
            inst, pin = origin
            forced = self.pin_fault(inst, pin)
            if forced is not None:
                result = forced
            elif kinds[inst] == "logic":
                result = self.cell(inst)[pin]
            elif inst in scan_flops:
                result = control(f"{inst}/{pin}")
            else:
                result = unknown(f"{instances[inst]['master']} {inst}/{pin}", self.relaxed)
        self.net_node[net] = result
        return result

    def input_pin(self, inst, pin):
        forced = self.pin_fault(inst, pin)
        if forced is not None:
            return forced
        return self.net(instances[inst]["pins"].get(pin, (None, "-"))[1])

    def cell(self, inst):
        if inst in self.instance_nodes:
            return self.instance_nodes[inst]
        inputs, outputs, gates = function_of[instances[inst]["master"]]
        bit_node = {bit: self.input_pin(inst, pin) for pin, bit in inputs.items()}

        def build(bit):
            if bit in ("0", "1"):
                return node("const", int(bit))
            if bit in bit_node:
                return bit_node[bit]
            if bit not in gates:
                return unknown(f"{instances[inst]['master']} output without function", self.relaxed)
            kind, operands = gates[bit]
            terms = [build(operand) for operand in operands]
            result = node(kind, *terms)
            bit_node[bit] = result
            return result

        result = {}
        for pin, bit in outputs.items():
            forced = self.pin_fault(inst, pin)
            result[pin] = forced if forced is not None else build(bit)
        self.instance_nodes[inst] = result
        return result

    def observed(self, point):
        if point[0] == "port":
            return self.net(ports[point[1]][1])
        inst = point[0]
        select = self.input_pin(inst, "SE")
        data = self.input_pin(inst, "D")
        scan = self.input_pin(inst, "SI")
        return node("or", node("and", select, scan), node("and", node("not", select), data))


def observation_points(fault):
    """Scan flip-flops and outputs that the fault site reaches"""
    inst, pin, _ = fault
    direction, net = instances[inst]["pins"][pin]
    frontier = []
    points = set()
    if direction == "OUTPUT":
        frontier.append(net)
    elif kinds[inst] == "logic":
        frontier += [net for direction, net in instances[inst]["pins"].values() if direction == "OUTPUT"]
    elif inst in scan_flops and pin in ("D", "SE", "SI"):
        points.add((inst,))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net == "-" or net in seen:
            continue
        seen.add(net)
        for load, load_pin in loads.get(net, []):
            if load == "port":
                points.add(("port", load_pin))
            elif kinds[load] == "logic":
                frontier += [net for direction, net in instances[load]["pins"].values() if direction == "OUTPUT"]
            elif load in scan_flops and load_pin in ("D", "SE", "SI"):
                points.add((load,))
    return sorted(points)


def simulate(root_node, assignment, known):
    """Three-valued value of a node, None for unknown"""
    stack = [root_node]
    while stack:
        index = stack[-1]
        if index in known:
            stack.pop()
            continue
        key = nodes[index]
        if key[0] == "const":
            known[index] = key[1]
        elif key[0] == "x":
            known[index] = None
        elif key[0] == "var":
            known[index] = assignment.get(key[1])
        else:
            missing = [operand for operand in key[1:] if operand not in known]
            if missing:
                stack += missing
                continue
            terms = [known[operand] for operand in key[1:]]
            if key[0] == "not":
                known[index] = None if terms[0] is None else 1 - terms[0]
            elif key[0] == "and":
                if 0 in terms:
                    known[index] = 0
                else:
                    known[index] = None if None in terms else 1
            else:
                if 1 in terms:
                    known[index] = 1
                else:
                    known[index] = None if None in terms else 0
        stack.pop()
    return known[root_node]


def differences(pairs, assignment):
    known = {}
    found = []
    for point, good, faulty in pairs:
        good_value = simulate(good, assignment, known)
        faulty_value = simulate(faulty, assignment, known)
        if good_value is not None and faulty_value is not None and good_value != faulty_value:
            found.append((point, good_value, faulty_value))
    return found


def miter_verilog(pairs, path):
    """Dual-rail miter: each node as a pair (is one, is zero)"""
    roots = [index for _, good, faulty in pairs for index in (good, faulty)]
    order = []
    done = set()
    stack = list(roots)
    while stack:
        index = stack[-1]
        if index in done:
            stack.pop()
            continue
        key = nodes[index]
        missing = [operand for operand in key[1:] if key[0] in ("not", "and", "or") and operand not in done]
        if missing:
            stack += missing
            continue
        done.add(index)
        order.append(index)
        stack.pop()
    used = sorted({nodes[index][1] for index in order if nodes[index][0] == "var"})
    lines = ["module miter(" + ", ".join([f"input v{number}" for number in used] + ["output detect"]) + ");"]
    for index in order:
        key = nodes[index]
        if key[0] == "const":
            one, zero = ("1'b1", "1'b0") if key[1] else ("1'b0", "1'b1")
        elif key[0] == "x":
            one, zero = "1'b0", "1'b0"
        elif key[0] == "var":
            one, zero = f"v{key[1]}", f"~v{key[1]}"
        elif key[0] == "not":
            one, zero = f"f{key[1]}", f"t{key[1]}"
        elif key[0] == "and":
            one, zero = f"t{key[1]} & t{key[2]}", f"f{key[1]} | f{key[2]}"
        else:
            one, zero = f"t{key[1]} | t{key[2]}", f"f{key[1]} & f{key[2]}"
        lines.append(f"wire t{index} = {one};")
        lines.append(f"wire f{index} = {zero};")
    terms = [f"(t{good} & f{faulty}) | (f{good} & t{faulty})" for _, good, faulty in pairs]
    lines.append("assign detect = " + (" | ".join(terms) if terms else "1'b0") + ";")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return used


def solve(pairs, stem):
    """SAT on the miter: a pattern, 'none', or an undecided reason"""
    used = miter_verilog(pairs, out_dir / f"{stem}.v")
    script = f"read_verilog {out_dir / stem}.v; sat -set detect 1 -show-inputs -timeout {options.timeout} miter"
    try:
        run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                             timeout=options.timeout + 60)
    except subprocess.TimeoutExpired:
        return "undecided", "yosys timed out"
    (out_dir / f"{stem}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        return "undecided", f"yosys exited with {run.returncode}, see {out_dir / stem}.log"
    if "SAT solving finished - no model found." in run.stdout:
        return "none", None
    if "SAT solving finished - model found:" not in run.stdout:
        return "undecided", f"no SAT result in {out_dir / stem}.log"
    assignment = {}
    for number, value in re.findall(r"^\s+\\v(\d+)\s+(\d+)\s", run.stdout, re.M):
        assignment[int(number)] = int(value)
    if set(assignment) != set(used):
        return "undecided", f"model of {len(assignment)} of {len(used)} inputs in {out_dir / stem}.log"
    return "model", assignment


def point_name(point):
    return f"output {point[1]}" if point[0] == "port" else f"{point[0]}/D"


def pattern_text(assignment):
    return " ".join(f"{variables[number]}={value}" for number, value in sorted(
        assignment.items(), key=lambda item: variables[item[0]]))

# ============================================================================
# Faults
# ============================================================================

verdicts = {}
tests = {}
for number, fault in enumerate(faults):
    points = observation_points(fault)
    if not points:
        verdicts[number] = ("not detected", "no path from the pin to a scan flip-flop or an output")
        continue
    good = Circuit(None, False)
    faulty = Circuit(fault, False)
    pairs = [(point, good.observed(point), faulty.observed(point)) for point in points]
    pairs = [pair for pair in pairs if pair[1] != pair[2]]
    outcome, result = solve(pairs, f"fault_{number}")
    if outcome == "undecided":
        verdicts[number] = ("undecided", result)
        continue
    if outcome == "model":
        found = differences(pairs, result)
        if not found:
            verdicts[number] = ("undecided", "SAT pattern not confirmed by three-valued simulation")
            continue

        # Care bits only: a bit stays set where leaving it unknown loses the detection
        pattern = dict(result)
        for variable in sorted(pattern, key=lambda item: variables[item]):
            trial = {key: value for key, value in pattern.items() if key != variable}
            if differences(pairs, trial):
                pattern = trial
        found = differences(pairs, pattern)
        where = ", ".join(f"{point_name(point)} good {good_value} faulty {faulty_value}"
                          for point, good_value, faulty_value in found[:2])
        verdicts[number] = ("detected", f"at {where}; pattern {pattern_text(pattern)}")
        tests[number] = (found[0], pattern)
        continue

    # No three-valued test: try again with the unknown sources free
    good = Circuit(None, True)
    faulty = Circuit(fault, True)
    pairs = [(point, good.observed(point), faulty.observed(point)) for point in points]
    pairs = [pair for pair in pairs if pair[1] != pair[2]]
    outcome, result = solve(pairs, f"fault_{number}_relaxed")
    if outcome == "undecided":
        verdicts[number] = ("undecided", result)
    elif outcome == "none":
        verdicts[number] = ("not detected", "redundant, no test even with unknown sources free")
    else:
        # Uncontrolled values that the relaxed test still needs
        free = {key for key in result if variables[key] not in controlled}
        pattern = dict(result)
        for variable in sorted(free, key=lambda item: variables[item]):
            trial = {key: value for key, value in pattern.items() if key != variable}
            if differences(pairs, trial):
                pattern = trial
        needed = sorted(variables[key] for key in free if key in pattern)
        if needed:
            verdicts[number] = ("not detected", "a test needs a value from an uncontrolled source: " +
                                ", ".join(needed[:4]))
        else:
            verdicts[number] = ("undecided", "relaxed test needs no uncontrolled value, against the first SAT run")

# ============================================================================
# Confirmation by gate-level simulation
# ============================================================================

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def reference(inst, pin=None):
    if pin is None:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", inst)
        return "bench.block." + (inst if bit else verilog_name(inst))
    return f"bench.block.{verilog_name(inst)}.{pin}"


# Each tested input pin gets its own wire, so that a branch fault leaves the
# other loads of its net alone: Icarus forces a whole net through a port.
netlist = Path(options.verilog).read_text()
if netlist.count("endmodule") != 1:
    fail(f"{options.verilog} is not one flat module")
declarations = []
assignments = []
for number, (inst, pin) in enumerate(sites):
    if instances[inst]["pins"][pin][0] != "INPUT":
        continue
    instance = re.search(r"(?<=\s)" + re.escape(verilog_name(inst)) + r"\s*\(", netlist)
    if instance is None:
        fail(f"{inst} is not in {options.verilog}")
    end = netlist.index(");", instance.end())
    block = netlist[instance.end():end]
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if connection is None:
        continue
    original = connection.group(1).strip() or "1'bx"
    if original.startswith("\\"):
        original += " "
    block = block[:connection.start()] + f".{pin}(fault_pin_{number})" + block[connection.end():]
    netlist = netlist[:instance.end()] + block + netlist[end:]
    declarations += [f" reg fault_enable_{number} = 1'b0;", f" reg fault_value_{number} = 1'b0;",
                     f" wire fault_pin_{number};"]
    assignments.append(f" assign fault_pin_{number} = fault_enable_{number} ? fault_value_{number} : {original};")
header = netlist.index(");") + 2
netlist = netlist[:header] + "\n" + "\n".join(declarations) + netlist[header:]
netlist = netlist.replace("endmodule", "\n".join(assignments) + "\nendmodule")
(out_dir / "netlist_faults.v").write_text(netlist)

held_connections = ", ".join(f".{port}(1'b{value})" for port, value in sorted(held.items()))
bench = ["`timescale 1ns/10ps", "module bench;", f"ncf block({held_connections});", "initial begin"]
for number, ((point, good_value, faulty_value), pattern) in sorted(tests.items()):
    inst, pin, value = faults[number]
    site = sites.index((inst, pin))
    observed = reference(point[1]) if point[0] == "port" else reference(point[0], "D")
    care = [variables[key].rsplit("/", 1) if "/" in variables[key] else [variables[key]] for key in pattern]
    bench += [f"  force {reference(*bit)} = 1'b{pattern[key]};" for bit, key in zip(care, pattern)]
    bench += ["  #1;", f"  $display(\"CR2 CONFIRM {number + 1} good %b\", {observed});"]
    if instances[inst]["pins"][pin][0] == "INPUT":
        bench += [f"  bench.block.fault_value_{site} = 1'b{value};", f"  bench.block.fault_enable_{site} = 1'b1;"]
        undo = [f"  bench.block.fault_enable_{site} = 1'b0;"]
    else:
        bench += [f"  force {reference(inst, pin)} = 1'b{value};"]
        undo = [f"  release {reference(inst, pin)};"]
    bench += ["  #1;", f"  $display(\"CR2 CONFIRM {number + 1} faulty %b\", {observed});"] + undo
    bench += [f"  release {reference(*bit)};" for bit in care] + ["  #1;"]
bench += ["  $finish;", "end", "endmodule"]
(out_dir / "bench.v").write_text("\n".join(bench) + "\n")

if tests:
    build = subprocess.run(["iverilog", "-g2012", "-o", str(out_dir / "bench.vvp"), "-s", "bench",
                            *options.models, str(out_dir / "netlist_faults.v"), str(out_dir / "bench.v")],
                           capture_output=True, text=True, timeout=900)
    (out_dir / "bench_build.log").write_text(build.stdout + build.stderr)
    simulation = subprocess.run(["vvp", "-n", str(out_dir / "bench.vvp")], capture_output=True, text=True,
                                timeout=900) if build.returncode == 0 else None
    seen = {}
    if simulation is not None:
        (out_dir / "bench_run.log").write_text(simulation.stdout + simulation.stderr)
        for number, phase, value in re.findall(r"^CR2 CONFIRM (\d+) (good|faulty) (\S+)$", simulation.stdout, re.M):
            seen[(int(number) - 1, phase)] = value
    for number, ((point, good_value, faulty_value), _) in tests.items():
        got = (seen.get((number, "good")), seen.get((number, "faulty")))
        if got != (str(good_value), str(faulty_value)):
            verdicts[number] = ("undecided", f"Icarus gives good {got[0]} faulty {got[1]} at "
                                f"{point_name(point)}, see {out_dir}/bench_build.log and bench_run.log")
    print(f"CR2 FAULTS confirmed by Icarus with the kit's cell models: "
          f"{sum(1 for number in tests if verdicts[number][0] == 'detected')} of {len(tests)} patterns")

# ============================================================================
# Report
# ============================================================================

for number, fault in enumerate(faults):
    verdict, detail = verdicts[number]
    group = root(number)
    print(f"CR2 FAULT {number + 1:2d} class {list(classes).index(group) + 1:2d}  "
          f"{fault_name(fault):52s} {verdict}: {detail}")
for group, members in classes.items():
    if len({verdicts[index][0] for index in members}) > 1:
        fail("equivalent faults " + ", ".join(fault_name(faults[index]) for index in members) +
             " got different verdicts")
if unknown_sources:
    print(f"CR2 FAULTS unknown sources in the cones: {len(unknown_sources)}, for example "
          + "; ".join(sorted(unknown_sources)[:3]))
detected = sum(1 for verdict, _ in verdicts.values() if verdict == "detected")
undecided = sum(1 for verdict, _ in verdicts.values() if verdict == "undecided")
print(f"CR2 FAULTS: {len(faults)} stuck-at faults on the change's pins ({len(classes)} after collapsing), "
      f"{detected} detected in one capture cycle through scan, {len(faults) - detected} not detected")
if undecided:
    fail(f"{undecided} faults undecided")
sys.exit(0 if detected == len(faults) else 1)
