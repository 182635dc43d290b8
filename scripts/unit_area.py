#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_area.py  Cells and area of each unit, by kind
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from pathlib import Path

KINDS = ["flip-flops", "clock gates", "adders and compressors", "multiplexers",
         "buffers and inverters", "ties and taps", "other"]

UNITS = [
    ("u_aligner", "Input aligner"),
    ("u_stage1", "Stage-1 path"),
    ("u_cancel", "Cancellation FIR"),
    ("u_decimator", "Decimator"),
    ("u_correlator", "LMS correlator"),
    ("u_config u_config_crossing u_response_crossing u_output_crossing "
     "u_mod_reset_control u_fe_link_control", "Configuration and crossing"),
]


def kind_of(cell):
    name = cell.split("_ASAP7")[0]
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", name):
        return "flip-flops"
    if name.startswith("ICG"):
        return "clock gates"
    if re.match(r"(FA|HA|MAJ|XOR|XNOR)", name):
        return "adders and compressors"
    if name.startswith("MUX") or name.startswith("AO22") or name.startswith("OA22"):
        return "multiplexers"
    if re.match(r"(BUF|INV|HB\d)", name):
        return "buffers and inverters"
    if re.match(r"(TIE|TAP|FILL|DECAP)", name):
        return "ties and taps"
    return "other"


# ============================================================================
# Liberty areas
# ============================================================================

def read_areas(lib_dir):
    areas = {}
    files = sorted(Path(lib_dir).glob("*_SS_*.lib*"))
    if not files:
        sys.exit(f"unit_area: no SS Liberty in {lib_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    modules = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("module "):
                current = text.split()[1].split("(")[0].lstrip("\\")
                modules[current] = []
                statement = ""
                continue
            if text.startswith("endmodule"):
                current = None
                continue
            if current is None or not text or text.startswith("//") or text.startswith("(*"):
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = re.match(r"\s*(\\?\S+)\s+(#\(.*?\)\s*)?(\\?\S+)\s*\(", statement)
            statement_words = statement.split()
            statement = ""
            if not match or statement_words[0] in ("wire", "input", "output", "inout", "assign", "reg"):
                continue
            modules[current].append((match.group(1).lstrip("\\"), match.group(3).lstrip("\\")))
    return modules


def flatten(modules, module, prefix, out, separator="."):
    for cell, name in modules.get(module, []):
        if cell in modules:
            flatten(modules, cell, prefix + name + separator, out, separator)
        else:
            out.append((prefix + name, cell))


# ============================================================================
# Report
# ============================================================================

ORIGINS = [
    (r"^spare_", "spare cells"),
    (r"^TAPCELL", "taps", "master"),
    (r"^(FILLER|DECAP)", "fill and decap", "master"),
    (r"^TIE", "ties", "master"),
    (r"^(clkbuf|clkload|clkinv|cts|delaybuf)|(clk|clock)(_mod|_fe)?$", "clock tree"),
    (r"^port_delay_", "port register delay"),
    (r"^eco_hold_", "ECO hold buffers"),
    (r"^hold", "hold repair"),
    (r"^(input|output)\d", "port buffers"),
    (r"^scan_enable_buffer", "scan enable buffers"),
    (r"^(rebuffer|split|wire|max_cap|max_length|load_slew|place|gate|buffer|sizeup|clone)", "timing and slew repair"),
]


def origin_of(name, master):
    leaf = name.split("/")[-1]
    for pattern, label, *field in ORIGINS:
        text = master if field else leaf
        if re.search(pattern, text):
            return label
    return "other added"


def report_added(cells, areas, listing):
    synthesized = dict(cells)
    table = {}
    kept = resized = 0
    area_synthesized = area_kept = 0.0
    found = set()
    with open(listing) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"unit_area: unparsed line in {listing}: {line.rstrip()}")
            name, master, area = fields[0], fields[1], float(fields[2])
            if master.startswith("fakeram"):
                continue
            key = name.replace("\\", "")
            if key in synthesized:
                found.add(key)
                kept += 1
                area_kept += area
                area_synthesized += areas[synthesized[key]]
                if master != synthesized[key]:
                    resized += 1
                continue
            label = origin_of(name, master)
            row = table.setdefault(label, [0, 0.0])
            row[0] += 1
            row[1] += area
    print(f"{'Synthesized cells kept':32s} {kept:7d} {area_kept:9.1f}  "
          f"(at synthesis {area_synthesized:.1f}, {resized} changed master: scan, sizing, threshold)")
    removed = [cell for name, cell in synthesized.items() if name not in found]
    print(f"{'Synthesized cells removed':32s} {len(removed):7d} {sum(areas[c] for c in removed):9.1f}")
    for label, (count, area) in sorted(table.items(), key=lambda item: -item[1][1]):
        print(f"{label:32s} {count:7d} {area:9.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--lib", help="folder of the platform's Liberty files")
    parser.add_argument("--top", default="ncf")
    parser.add_argument("--added", help="instance list of a later database (scripts/instance_list.tcl)")
    parser.add_argument("--units", action="store_true", help="print each unit's label and instance prefixes")
    args = parser.parse_args()

    if args.units:
        for prefixes, label in UNITS:
            print(f"{label}\t{prefixes}")
        return
    if not args.netlist or not args.lib:
        parser.error("a netlist and --lib are needed")

    areas = read_areas(args.lib)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_area: no module {args.top} in {args.netlist}")
    cells = []
    flatten(modules, args.top, "", cells)

    if args.added:
        hierarchical = []
        flatten(modules, args.top, "", hierarchical, "/")
        report_added([(n, c) for n, c in hierarchical if not c.startswith("fakeram")], areas, args.added)
        return

    table = {}
    missing = set()
    for name, cell in cells:
        if cell.startswith("fakeram"):
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        unit = "Top level and wrappers"
        for prefixes, label in UNITS:
            if any(name.startswith(p + ".") or name.startswith(p + "/") or name.startswith(p + "_")
                   for p in prefixes.split()):
                unit = label
                break
        row = table.setdefault(unit, {kind: [0, 0.0] for kind in KINDS})
        row[kind_of(cell)][0] += 1
        row[kind_of(cell)][1] += areas[cell]
    if missing:
        sys.exit("unit_area: no Liberty area for " + " ".join(sorted(missing)))

    order = [label for _, label in UNITS] + ["Top level and wrappers"]
    header = f"{'Unit':28s} {'Cells':>7s} {'Area':>9s}  " + "  ".join(f"{k[:12]:>12s}" for k in KINDS)
    print(header)
    total = {kind: [0, 0.0] for kind in KINDS}
    for unit in order:
        if unit not in table:
            continue
        row = table[unit]
        count = sum(v[0] for v in row.values())
        area = sum(v[1] for v in row.values())
        print(f"{unit:28s} {count:7d} {area:9.1f}  " +
              "  ".join(f"{row[k][0]:5d} {row[k][1]:6.1f}" for k in KINDS))
        for k in KINDS:
            total[k][0] += row[k][0]
            total[k][1] += row[k][1]
    count = sum(v[0] for v in total.values())
    area = sum(v[1] for v in total.values())
    print(f"{'Total':28s} {count:7d} {area:9.1f}  " +
          "  ".join(f"{total[k][0]:5d} {total[k][1]:6.1f}" for k in KINDS))


if __name__ == "__main__":
    main()
