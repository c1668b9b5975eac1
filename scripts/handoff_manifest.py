#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py : list of the hand-off files and their origin
# ==============================================================================

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

class Unread(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Unread(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# ------------------------------------------------------------------------------
# Origin of each file
# ------------------------------------------------------------------------------
SPEF_ORIGIN = "flow/views.tcl extraction with the kit's one rule set; equal for every corner"


def origin(level, name):
    """How a hand-off file of a level is made."""
    stem = name[len(level):]
    if stem == ".gds":
        return f"final/{level}.gds, merged from 8_finish by make gds"
    if stem == ".lef":
        return "flow/views.tcl, layout part, from 8_finish.odb"
    if stem == ".v":
        return "flow/views.tcl, layout part, from 8_finish.odb"
    match = re.fullmatch(r"_(SS|TT|FF)\.spef", stem)
    if match:
        return SPEF_ORIGIN
    match = re.fullmatch(r"_(?:(shift)_)?(SS|TT|FF)\.lib", stem)
    if match:
        mode = match.group(1) or "func"
        return f"flow/views.tcl, Liberty part, {mode} mode, {match.group(2)} corner alone"
    match = re.fullmatch(r"_(func|shift)_(SS|TT|FF)\.sdc", stem)
    if match:
        return (f"scripts/handoff_sdc.tcl from constraints/{level}_{match.group(1)}.sdc, "
                f"reference pin of the sign-off run at {match.group(2)} alone")
    raise Unread(f"{level}/{name}: not a hand-off file of {level}")


# ------------------------------------------------------------------------------
# Sign-off run of each level
# ------------------------------------------------------------------------------
def signoff_run(run_dir, level):
    """Verdict and judged files of the level's last sign-off run, if any."""
    folder = run_dir / level
    report = folder / "report.json"
    if not report.is_file():
        return {"folder": folder, "line": "no sign-off run", "inputs": {}}
    data = json.loads(report.read_text())
    if "verdict" not in data or "checks" not in data or "inputs" not in data:
        raise Unread(f"{report}: no verdict, checks or inputs")
    others = [f"{name} {check['status']}" for name, check in data["checks"].items()
              if check["status"] not in ("pass", "n/a")]
    line = f"verdict {data['verdict']} in report.json"
    if others:
        line += ", not passed: " + ", ".join(others)
    log = run_dir / "logs" / f"signoff-{level}.log"
    if log.is_file():
        printed = [text for text in log.read_text().splitlines() if text.startswith("SIGNOFF ")]
        if printed:
            line = printed[-1]
    return {"folder": folder, "line": line, "inputs": data["inputs"]}


def judged(runs, build_level, level, digest):
    """The sign-off runs that judged this file, or else the layout it comes from."""
    names = [name for name, run in runs.items() if digest in run["inputs"].values()]
    if names:
        return "judged in " + ", ".join(names)
    layout = build_level / "final" / f"{level}.def"
    own = runs[level]["inputs"]
    for path, value in own.items():
        if path.endswith(f"final/{level}.def") and layout.is_file() and sha256(layout) == value:
            return f"layout judged in {level}"
    return "not judged"


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
def manifest(folder, run_dir, levels):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = f"work tree dirty, {len(changed)} paths changed" if changed else "work tree clean"

    lines = ["Putney-RAE hand-off manifest, written by scripts/handoff_manifest.py (make handoff)", ""]
    lines.append(f"{'commit':10} {commit} ({state})")
    for path in changed:
        lines.append(f"{'':10} {path}")
    lines.append("")

    runs = {level: signoff_run(run_dir, level) for level, _ in levels}
    rows = []
    for level, build_level in levels:
        directory = folder / level
        if not directory.is_dir():
            raise Unread(f"missing folder {directory}")
        run = runs[level]
        lines.append(f"{'level':10} {level}")
        lines.append(f"{'layout':10} {build_level / '8_finish.odb'}")
        lines.append(f"{'sign-off':10} {run['folder']}: {run['line']}")
        lines.append("")
        files = sorted(path for path in directory.iterdir() if not path.name.startswith("."))
        if not files:
            raise Unread(f"{directory} holds no file")
        for path in files:
            digest = sha256(path)
            rows.append((f"{level}/{path.name}", path.stat().st_size, digest,
                         judged(runs, build_level, level, digest), origin(level, path.name)))

    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}} {'bytes':>11}  {'sha256':64}  {'sign-off':26}  made by")
    for name, size, digest, verdict, made in rows:
        lines.append(f"{name:{width}} {size:11d}  {digest}  {verdict:26}  {made}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--signoff-run", required=True, type=Path)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "BUILD"))
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--spef-origin", help="how the SPEF files were made, where not by the views")
    arguments = parser.parse_args()

    global SPEF_ORIGIN
    if arguments.spef_origin:
        SPEF_ORIGIN = arguments.spef_origin

    levels = [(name, Path(build)) for name, build in arguments.level]
    try:
        lines = manifest(arguments.dir, arguments.signoff_run, levels)
    except (Unread, OSError, ValueError, KeyError) as error:
        print(f"handoff manifest: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(lines)} lines in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
