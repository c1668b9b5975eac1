#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py : share of SLVT cells at each level
# ==============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

MAX_SLVT_PCT = 32.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Missing(Exception):
    pass


def final_def(level, root):
    config = root / "signoff" / f"{level}.toml"
    if not config.is_file():
        raise Missing(f"missing input {config}")
    with open(config, "rb") as handle:
        files = tomllib.load(handle).get("files", {})
    if "def" not in files:
        raise Missing(f"{config} names no [files] def")
    return root / files["def"]


def count_masters(path):
    """Instances of each master in the COMPONENTS section of a DEF."""
    if not path.is_file():
        raise Missing(f"missing input {path}")
    masters = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise Missing(f"{path} has no COMPONENTS section")
        for line in handle:
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                masters[words[2]] = masters.get(words[2], 0) + 1
        else:
            raise Missing(f"{path}: COMPONENTS section is not closed")
    found = sum(masters.values())
    if found != declared:
        raise ValueError(f"{path}: {found} components read, {declared} declared")
    return masters


def slvt_share(masters):
    cells = 0
    slvt = 0
    for master, count in masters.items():
        if not CELL_SUFFIX.search(master) or master.startswith(PHYSICAL_CELLS):
            continue
        cells += count
        if master.endswith(SLVT_SUFFIX):
            slvt += count
    if cells == 0:
        raise ValueError("no standard cells found")
    return slvt, cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells at each level")
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--def", dest="def_files", nargs=2, action="append", default=[],
                        metavar=("LEVEL", "DEF"), help="layout of a level; default: the sign-off configuration's")
    parser.add_argument("levels", nargs="*")
    arguments = parser.parse_args()

    given = dict(arguments.def_files)
    levels = arguments.levels or list(given)
    if not levels:
        parser.error("no level given")

    failed = 0
    for level in levels:
        try:
            path = Path(given[level]) if level in given else final_def(level, arguments.root)
            slvt, cells = slvt_share(count_masters(path))
        except (Missing, ValueError, OSError, tomllib.TOMLDecodeError) as error:
            failed += 1
            print(f"{level:<10} slvt share        FAIL  {error}")
            continue
        share = 100.0 * slvt / cells
        passed = share <= MAX_SLVT_PCT
        failed += not passed
        print(f"{level:<10} slvt share        {'PASS' if passed else 'FAIL'}  "
              f"{share:.2f} % ({slvt} of {cells} logic cells, limit {MAX_SLVT_PCT:.0f} %) in {path}")

    print(f"{'FAIL' if failed else 'PASS'}: {failed} item(s) failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
