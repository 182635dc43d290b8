#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derive_platform.py  ASAP7 platform cut to the M7 stack
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

# ----------------------------------------------------------------------------
# Layers above M7
# ----------------------------------------------------------------------------

# V7 is the cut up to M8, so it leaves with M8. Pad is reached only through
# V9 from M9 and has no GDS number in the stock layer map, so it leaves too.
# Kept, it would lie on M7 with no cut between them, and the detailed router,
# which numbers the stack as metal and cut in turn, takes it for M7's upper
# cut and crashes in track assignment on its missing via (run m7-ta).
REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")

NAME = re.compile(r"(?<![A-Za-z0-9])(%s)(?![A-Za-z0-9])" % "|".join(REMOVED))

# Stock files that name those layers and stay unchanged on purpose.
# The extraction rules number the routing levels instead of naming them, and
# M1 to M7 keep levels 1 to 7, so the entries for levels 8 to 10 are never
# looked up. The DRC deck only checks layers that are now empty. The LibreLane
# set-up is not read by this flow.
KEPT = {
    "rcx_patterns.rules": "numbered levels, M1 to M7 unchanged",
    "drc/asap7.lydrc":    "DRC deck, rules for empty layers",
    "openlane/config.tcl": "LibreLane set-up, not read by ORFS",
}

SKIPPED_DIRS = ("lib", "gds")


def removed(name):
    return name in REMOVED


# ----------------------------------------------------------------------------
# Editors, one for each rewritten file
# ----------------------------------------------------------------------------

def edit_tech_lef(lines):
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    layer_use = re.compile(r"^\s+LAYER\s+(\S+)\s*;")
    kept = []
    block = []
    block_name = None
    for line in lines:
        if block_name is None:
            match = block_start.match(line)
            if match:
                block_name = match.group(2)
                block = [line]
            else:
                kept.append(line)
            continue

        block.append(line)
        if re.match(r"^END\s+%s\s*$" % re.escape(block_name), line):
            names = [block_name]
            names += [m.group(1) for m in map(layer_use.match, block) if m]
            if not any(removed(name) for name in names):
                kept.extend(block)
            block_name = None

    if block_name is not None:
        sys.exit("derive_platform: unterminated block %s in the technology LEF" % block_name)
    return kept


def edit_set_rc(lines):
    rc = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)")
    return [line for line in lines
            if not (rc.match(line) and removed(rc.match(line).group(2)))]


def edit_make_tracks(lines):
    tracks = re.compile(r"^\s*make_tracks\s+(\S+)")
    return [line for line in lines
            if not (tracks.match(line) and removed(tracks.match(line).group(1)))]


def edit_lyt(lines):
    map_item = re.compile(r"'([A-Za-z0-9]+)(\.[A-Z]+)? : [0-9]+/[0-9]+';?")
    connection = re.compile(r"<connection>(.*)</connection>")
    symbol = re.compile(r"<symbols>([A-Za-z0-9]+)=")
    kept = []
    for line in lines:
        match = connection.search(line)
        if match and any(removed(name) for name in match.group(1).split(",")):
            continue

        match = symbol.search(line)
        if match and removed(match.group(1)):
            continue

        if "<layer-map>" in line:
            line = map_item.sub(lambda m: "" if removed(m.group(1)) else m.group(0), line)
            line = line.replace(";')", "')")
        kept.append(line)
    return kept


def edit_lyp(lines):
    layer_name = re.compile(r"<name>\s*[0-9]+\s*/\s*[0-9]+\s+(\S+)\s")
    kept = []
    block = None
    for line in lines:
        if block is None and line.strip() == "<properties>":
            block = [line]
            continue

        if block is None:
            kept.append(line)
            continue

        block.append(line)
        if line.strip() == "</properties>":
            names = [m.group(1) for m in map(layer_name.search, block) if m]
            if not any(removed(name) for name in names):
                kept.extend(block)
            block = None

    if block is not None:
        sys.exit("derive_platform: unterminated properties block in the layer properties")
    return kept


EDITORS = {
    "lef/asap7_tech_1x_201209.lef": edit_tech_lef,
    "setRC.tcl":                    edit_set_rc,
    "openRoad/make_tracks.tcl":     edit_make_tracks,
    "KLayout/asap7.lyt":            edit_lyt,
    "KLayout/asap7.lyp":            edit_lyp,
}


# ----------------------------------------------------------------------------
# Removal check on the written diff
# ----------------------------------------------------------------------------

def tokens(text):
    return re.findall(r"[^\s;,()'\"<>=]+|[;,()'\"<>=]", text)


def is_subsequence(short, long):
    remaining = iter(long)
    return all(item in remaining for item in short)


def shortened(new, old):
    new_tokens = tokens(new)
    old_tokens = tokens(old)
    return (new_tokens != [] and new_tokens[0] == old_tokens[0]
            and is_subsequence(new_tokens, old_tokens) and is_subsequence(new, old))


def added_lines(diff_lines):
    """Return '+' lines that are not an old line with items deleted."""
    bad = []
    minus = []
    header = True
    for index, line in enumerate(diff_lines):
        following = diff_lines[index + 1] if index + 1 < len(diff_lines) else ""
        previous = diff_lines[index - 1] if index > 0 else ""
        if header and line.startswith("#"):
            continue

        header = False
        if line.startswith("--- ") and following.startswith("+++ "):
            minus = []
        elif line.startswith("+++ ") and previous.startswith("--- "):
            minus = []
        elif line.startswith("@@"):
            minus = []
        elif line.startswith("-"):
            minus.append(line[1:])
        elif line.startswith("+"):
            old = next((text for text in minus if shortened(line[1:], text)), None)
            if old is None:
                bad.append(line)
            else:
                minus.remove(old)
        else:
            minus = []
    return bad


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().splitlines(keepends=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stock", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7_m7")
    parser.add_argument("--diff", default="flow/platform.diff")
    parser.add_argument("--inputs", action="store_true", help="print the stock files read and exit")
    parser.add_argument("--tamper", metavar="FILE=CASE", action="append", default=[],
                        help="append CASE to derived FILE before the diff (negative test)")
    args = parser.parse_args()

    stock = os.path.abspath(args.stock)
    if not os.path.isfile(os.path.join(stock, "config.mk")):
        sys.exit("derive_platform: no ASAP7 platform at %s" % stock)

    if args.inputs:
        for relative in sorted(EDITORS):
            print(os.path.join(stock, relative))
        return 0

    # Fresh output tree
    out = os.path.abspath(args.out)
    if os.path.lexists(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Unchanged folders and files as links to the stock ones
    edited_dirs = {os.path.dirname(relative) for relative in EDITORS}
    for entry in sorted(os.listdir(stock)):
        if entry in edited_dirs:
            os.makedirs(os.path.join(out, entry))
            for name in sorted(os.listdir(os.path.join(stock, entry))):
                relative = os.path.join(entry, name)
                if relative not in EDITORS:
                    os.symlink(os.path.join(stock, relative), os.path.join(out, relative))
        elif entry not in EDITORS:
            os.symlink(os.path.join(stock, entry), os.path.join(out, entry))

    # Rewritten files
    diff = ["# Generated by flow/derive_platform.py from the stock ASAP7 platform of ORFS; do not edit\n",
            "# Removed layers: %s. A '+' line is an old line with items deleted.\n" % ", ".join(REMOVED)]
    for relative in sorted(EDITORS):
        old = read_lines(os.path.join(stock, relative))
        new = EDITORS[relative](old)
        with open(os.path.join(out, relative), "w", encoding="utf-8") as handle:
            handle.writelines(new)

    # Negative test input
    for item in args.tamper:
        relative, case = item.split("=", 1)
        target = os.path.join(out, relative)
        if os.path.islink(target):
            os.remove(target)
            shutil.copyfile(os.path.join(stock, relative), target)
        with open(target, "a", encoding="utf-8") as handle:
            handle.writelines(read_lines(case))

    # Unified diff of every file that differs from the stock one
    changed = sorted(set(EDITORS) | {item.split("=", 1)[0] for item in args.tamper})
    for relative in changed:
        result = subprocess.run(["diff", "-u", "--minimal", "--label", "asap7/" + relative, "--label", "asap7_m7/" + relative,
                                 os.path.join(stock, relative), os.path.join(out, relative)],
                                capture_output=True, text=True)
        if result.returncode > 1:
            sys.exit("derive_platform: diff failed on %s: %s" % (relative, result.stderr))
        diff.extend(result.stdout.splitlines(keepends=True))
    os.makedirs(os.path.dirname(os.path.abspath(args.diff)), exist_ok=True)
    with open(args.diff, "w", encoding="utf-8") as handle:
        handle.writelines(diff)

    failures = []

    # Removals only
    for line in added_lines(read_lines(args.diff)):
        failures.append("addition in the diff: %s" % line.rstrip("\n"))

    # No removed layer named in a rewritten file
    for relative in changed:
        for number, line in enumerate(read_lines(os.path.join(out, relative)), 1):
            if NAME.search(line):
                failures.append("%s:%d still names %s" % (relative, number, NAME.search(line).group(1)))

    # No removed layer named in a linked text file, apart from the kept ones
    for root, dirs, files in os.walk(stock):
        dirs[:] = [d for d in dirs if os.path.relpath(os.path.join(root, d), stock) not in SKIPPED_DIRS]
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), stock)
            if relative in EDITORS or relative in KEPT or name.endswith((".gz", ".gds")):
                continue
            with open(os.path.join(root, name), encoding="utf-8", errors="replace") as handle:
                if NAME.search(handle.read()):
                    failures.append("%s names a removed layer and has no editor" % relative)

    for failure in failures:
        print("derive_platform: FAIL %s" % failure, file=sys.stderr)
    if failures:
        return 1

    lines = sum(1 for line in diff if line.startswith("-") and not line.startswith("---"))
    print("derive_platform: %s written, %d files rewritten, %d lines removed, diff %s"
          % (out, len(changed), lines, args.diff))
    return 0


if __name__ == "__main__":
    sys.exit(main())
