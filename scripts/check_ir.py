#!/usr/bin/env python3
# ==============================================================================
# check_ir.py : static IR drop of both levels added per rail
# ==============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MAX_TOP_PCT = 2.0
MAX_TOTAL_PCT = 3.0
DROP_TEXT = re.compile(r"^(-?[0-9.]+(?:e-?\d+)?) %")
SUMMARY_KEYS = ("net", "type", "supply_volts", "slices", "tiles", "powered", "sources")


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


def read_spread(spread_dir, rail):
    """Worst drop in percent of the supply for one rail of the spread analysis."""
    summary_path = spread_dir / f"{rail}.summary.tsv"
    voltage_path = spread_dir / f"{rail}.voltage.csv"
    for path in (summary_path, voltage_path):
        if not path.is_file():
            raise Missing(f"missing input {path}")
    summary = {}
    for line in summary_path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in SUMMARY_KEYS:
            raise ValueError(f"{summary_path}: unparsed line: {line[:80]}")
        summary[fields[0]] = fields[1]
    if set(summary) != set(SUMMARY_KEYS) or summary["net"] != rail:
        raise ValueError(f"{summary_path}: incomplete summary of {rail}")
    if int(summary["slices"]) == 0 or int(summary["tiles"]) == 0:
        raise ValueError(f"{summary_path}: no slice was replaced by tiles")
    supply = float(summary["supply_volts"])
    ground = summary["type"] == "GROUND"

    worst = None
    rows = tiles = 0
    with voltage_path.open() as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or "Voltage" not in reader.fieldnames or "Instance" not in reader.fieldnames:
            raise ValueError(f"{voltage_path}: no Instance and Voltage columns")
        for row in reader:
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            rows += 1
            tiles += "_ir_tile_" in row["Instance"]
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{voltage_path}: no voltage rows")
    if tiles != int(summary["tiles"]):
        raise ValueError(f"{voltage_path}: {tiles} tile rows, the analysis placed {summary['tiles']}")
    return 100 * worst[0] / supply, worst


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the slice and the top, added per rail")
    parser.add_argument("--slice", type=Path, required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", type=Path, required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--spread", type=Path, required=True,
                        help="folder of the top's analysis with each slice's power spread over its supply pins")
    arguments = parser.parse_args()

    try:
        signoff = read_drops(arguments.top)
        levels = {"rae_slice": read_drops(arguments.slice), "rae": {}}
        places = {}
        for rail in sorted(signoff):
            levels["rae"][rail], places[rail] = read_spread(arguments.spread, rail)
    except (Missing, ValueError, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"inputs               FAIL  {error}")
        print("FAIL: 1 item(s) failed")
        return 1

    # The sign-off loads each slice at one point, so its top figure is shown
    # but not judged.
    for rail, drop in sorted(signoff.items()):
        print(f"{'rae':<10} {rail:<9} {drop:6.3f} %  sign-off, each slice one load (not judged)")
    for rail, drop in sorted(levels["rae_slice"].items()):
        print(f"{'rae_slice':<10} {rail:<9} {drop:6.3f} %  the slice's own sign-off run")

    failed = 0
    for rail, drop in sorted(levels["rae"].items()):
        passed = drop <= MAX_TOP_PCT
        failed += not passed
        _, instance, x, y = places[rail]
        print(f"{'rae':<10} {rail:<9} {'PASS' if passed else 'FAIL'}  {drop:.3f} % (limit {MAX_TOP_PCT:.0f} %), "
              f"slices spread over their supply pins, worst at {instance} ({x}, {y})")

    # The slice's rails are fed from the top's grid, so their drops add.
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
