#!/usr/bin/env python3
# ==============================================================================
# check_margins.py : stage slack less its margin against sign-off
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

WORST_ENDPOINTS = 2000
MAX_OPTIMISM_PS = 15.0
MIN_WITHIN_PCT = 95.0


class Missing(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing input {path}")
    return path


def pin_name(name):
    return name.replace("\\", "")


def read_margins(path):
    margins = {}
    for match in re.finditer(r"^set\s+(\w+)_margin_ps\s+(\S+)", need(path).read_text(), re.M):
        margins[match.group(1)] = float(match.group(2))
    return margins


def read_signoff_slacks(path):
    """Worst setup slack of each endpoint in ps, from the sign-off timer's facts."""
    slacks = {}
    ended = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 6:
            raise ValueError(f"{path}:{number}: unparsed slack line")
        pin = pin_name(fields[5])
        slack = 1000.0 * float(fields[4])
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not ended:
        raise ValueError(f"{path} is cut short (no end line)")
    if not slacks:
        raise ValueError(f"{path} holds no setup slack")
    return slacks


def read_stage_slacks(path):
    slacks = {}
    count = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("# end "):
            count = int(line.split()[2])
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line")
        pin = pin_name(fields[0])
        slack = float(fields[1])
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if count is None:
        raise ValueError(f"{path} is cut short (no end line)")
    if not slacks:
        raise ValueError(f"{path} holds no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="stage slack less its margin against the sign-off slack")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off timer facts, func mode, slow corner")
    parser.add_argument("--settings", type=Path, required=True, help="flow settings that hold the margins")
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("NAME", "SLACKS"),
                        help="stage name (place, cts, groute) and its endpoint slacks")
    arguments = parser.parse_args()

    failed = 0

    def item(name, passed, figure):
        nonlocal failed
        failed += not passed
        print(f"{arguments.level:<10} {name:<18} {'PASS' if passed else 'FAIL'}  {figure}")

    try:
        if not arguments.stage:
            raise Missing("no stage given")
        margins = read_margins(arguments.settings)
        final = read_signoff_slacks(arguments.signoff)
    except (Missing, ValueError, OSError) as error:
        item("inputs", False, str(error))
        print("FAIL: 1 item(s) failed")
        return 1

    worst = sorted(final, key=final.get)[:WORST_ENDPOINTS]
    print(f"{arguments.level:<10} {'sign-off':<18} ----  {len(worst)} worst of {len(final)} endpoints, "
          f"slack {final[worst[0]]:.1f} to {final[worst[-1]]:.1f} ps")

    for stage, path in arguments.stage:
        name = f"{stage} margin"
        if stage not in margins:
            item(name, False, f"{arguments.settings} sets no {stage}_margin_ps")
            continue
        try:
            slacks = read_stage_slacks(path)
        except (Missing, ValueError, OSError) as error:
            item(name, False, str(error))
            continue

        # An endpoint that the stage does not time counts as missed.
        optimism = sorted(slacks[pin] - margins[stage] - final[pin] for pin in worst if pin in slacks)
        absent = len(worst) - len(optimism)
        within = sum(1 for value in optimism if value <= MAX_OPTIMISM_PS)
        share = 100.0 * within / len(worst)
        spread = ""
        if optimism:
            rank = min(len(optimism) - 1, int(0.95 * len(optimism)))
            spread = (f"; optimism median {optimism[len(optimism) // 2]:+.1f} ps, 95th percentile "
                      f"{optimism[rank]:+.1f} ps, worst {optimism[-1]:+.1f} ps")
        item(name, share >= MIN_WITHIN_PCT,
             f"{share:.1f} % of {len(worst)} endpoints within {MAX_OPTIMISM_PS:.0f} ps "
             f"(at least {MIN_WITHIN_PCT:.0f} %), margin {margins[stage]:g} ps{spread}; {absent} not timed")

    print(f"{'FAIL' if failed else 'PASS'}: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
