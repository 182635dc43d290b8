#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spoil_signoff.py  Sign-off folder of links with one input spoiled
# ----------------------------------------------------------------------------

import argparse
import json
import shutil
from pathlib import Path

LINKED = ["report.json", "power", "layout", "parasitics", "activity/activity.tcl"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path)
    parser.add_argument("bad", type=Path)
    parser.add_argument("spoil", choices=["truncated-activity", "wrong-total"])
    args = parser.parse_args()
    signoff = args.signoff.resolve()

    if args.bad.exists():
        shutil.rmtree(args.bad)
    for name in LINKED:
        source = signoff / name
        if not source.exists():
            raise SystemExit(f"spoil_signoff: {source} is missing")
        target = args.bad / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to(source)

    # Cut inside a line's braced figures, as a copy stopped part way would
    # leave it, at the first brace after 12 MB so that the cut falls in the
    # same kind of place in any run's file
    if args.spoil == "truncated-activity":
        target = args.bad / "activity" / "activity.tcl"
        target.unlink()
        data = (signoff / "activity" / "activity.tcl").read_bytes()
        brace = data.find(b"{", 12_000_000)
        if brace < 0:
            raise SystemExit("spoil_signoff: the activity file has no brace after 12 MB")
        target.write_bytes(data[:brace + 3])

    # The check's total one percent higher than it measured
    if args.spoil == "wrong-total":
        target = args.bad / "report.json"
        target.unlink()
        report = json.loads((signoff / "report.json").read_text())
        report["checks"]["power"]["figures"]["power_mw"]["value"] *= 1.01
        report["figures"]["power_mw"] *= 1.01
        target.write_text(json.dumps(report, indent=4))


if __name__ == "__main__":
    main()
