#!/usr/bin/env python3
# ==============================================================================
# check_flow.py : placed slack against the open items
# ==============================================================================
"""Fail on negative placed slack that signoff/pending does not list."""

import argparse
import pathlib
import re
import sys


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def read_slack(report):
    figures = {}
    for line in report.read_text().splitlines():
        match = re.match(r"(worst slack|tns) max\s+(-?[0-9.]+)$", line.strip())
        if match:
            name = "wns" if match.group(1) == "worst slack" else "tns"
            figures[name] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="4_place_func")
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()

    pending = read_pending(pathlib.Path(options.pending))
    failed = False

    for level in options.levels:
        report = pathlib.Path(options.build) / level / "reports" / f"{options.stage}.rpt"
        key = f"{level}.{options.stage.split('_')[1]}_setup"
        if not report.is_file():
            print(f"FAIL  {key:28s} no report {report}")
            failed = True
            continue
        figures = read_slack(report)
        if "wns" not in figures or "tns" not in figures:
            print(f"FAIL  {key:28s} wns or tns missing in {report}")
            failed = True
            continue
        wns = figures["wns"]
        tns = figures["tns"]
        text = f"wns {wns:.1f} ps, tns {tns:.1f} ps"
        if wns >= 0.0:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
            text += f" (pending: {pending[key]})"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{verdict:5s} {key:28s} {text}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
