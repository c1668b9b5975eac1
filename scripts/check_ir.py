#!/usr/bin/env python3
# ==============================================================================
# check_ir.py : static IR drop of both levels added per rail
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MAX_TOTAL_PCT = 3.0
DROP_TEXT = re.compile(r"^(-?[0-9.]+(?:e-?\d+)?) %")


class Missing(Exception):
    pass


def read_drops(report_path):
    """Drop in percent of the supply for each rail, from a sign-off report."""
    if not report_path.is_file():
        raise Missing(f"missing input {report_path}")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{report_path}: the check ir was not run")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: unparsed item {item['name']}: {item.get('text', '')[:80]}")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise Missing(f"{report_path}: the check ir gives no drop/NET item ({check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the slice and the top, added per rail")
    parser.add_argument("--slice", type=Path, required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", type=Path, required=True, help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    try:
        levels = {"rae_slice": read_drops(arguments.slice), "rae": read_drops(arguments.top)}
    except (Missing, ValueError, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"inputs               FAIL  {error}")
        print("FAIL: 1 item(s) failed")
        return 1

    # The slice's rails are fed from the top's grid, so their drops add.
    for level, drops in levels.items():
        for rail, drop in sorted(drops.items()):
            print(f"{level:<10} {rail:<9} {drop:6.3f} %")

    failed = 0
    rails = sorted(set(levels["rae_slice"]) | set(levels["rae"]))
    for rail in rails:
        if rail not in levels["rae_slice"] or rail not in levels["rae"]:
            failed += 1
            print(f"{'both':<10} {rail:<9} FAIL  the rail is analysed at one level only")
            continue
        total = levels["rae_slice"][rail] + levels["rae"][rail]
        passed = total <= MAX_TOTAL_PCT
        failed += not passed
        print(f"{'both':<10} {rail:<9} {'PASS' if passed else 'FAIL'}  {total:.3f} % "
              f"(limit {MAX_TOTAL_PCT:.0f} %)")

    print(f"{'FAIL' if failed else 'PASS'}: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
