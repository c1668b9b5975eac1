#!/usr/bin/env python3
# ==============================================================================
# flat_summary.py : figures and verdict of the flat timing runs
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SECTIONS = ["inputs", "annotation", "clocks", "setup", "hold", "interface",
            "crossing setup", "crossing hold", "end"]
PARTS = ["flat", "block"]
PORT_GROUPS = ("inputs", "outputs")
NUMBER = r"(-?\d+(?:\.\d+)?)"


class Unread(Exception):
    pass


def split_sections(path):
    if not path.is_file():
        raise Unread(f"missing report {path}")
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        if line.startswith("==== "):
            name = line[5:].strip()
            sections[name] = []
        elif name is not None and line.strip():
            sections[name].append(line)
    for name in SECTIONS:
        if name not in sections:
            raise Unread(f"{path}: no section '{name}'")
    return sections


def find(pattern, lines, where):
    for line in lines:
        match = re.fullmatch(pattern, line.strip())
        if match:
            return match.groups()
    raise Unread(f"{where}: no line matching '{pattern}'")


def read_slice_rows(lines, where):
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Unread(f"{where}: unparsed interface line '{line}'")
        values = [None if value == "none" else float(value) for value in fields[2:]]
        rows[(fields[0], fields[1])] = values
    if not rows:
        raise Unread(f"{where}: empty interface table")
    return rows


def read_endpoints(lines, where):
    """Endpoint and slack of the short path list that opens the section."""
    ends = []
    for line in lines:
        match = re.fullmatch(r"(\S+) \(\S+\)\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER
                             + r" \((MET|VIOLATED)\)", line.strip())
        if match:
            ends.append((match.group(1), float(match.group(4))))
    if not ends and not any("No paths found" in line for line in lines):
        raise Unread(f"{where}: no path list")
    return ends


def read_groups(lines, delay, where):
    """Worst and total negative slack of each path group that has paths."""
    groups = {}
    for line in lines:
        if not line.startswith("group "):
            continue
        fields = line.split()
        if len(fields) == 4 and fields[2] == delay and fields[3] == "none":
            continue
        match = re.fullmatch(r"group (\S+)\s+" + delay + r" wns " + NUMBER + r" tns " + NUMBER, line.strip())
        if not match:
            raise Unread(f"{where}: unparsed group line '{line}'")
        groups[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not groups:
        raise Unread(f"{where}: no {delay} group figures")
    return groups


def read_report(path):
    sections = split_sections(path)
    where = str(path)
    figures = {"early": [], "origins": []}

    for line in sections["inputs"]:
        origin, _, name = line.rpartition(" ")
        if not name:
            raise Unread(f"{where}: unparsed input line '{line}'")
        origin = origin.strip()
        figures["origins"].append(f"{Path(name).name} ({origin})")
        if not re.search(r"\b8_finish\.odb$|^flow$", origin):
            figures["early"].append(f"{Path(name).name} {origin}")

    figures["unannotated"] = int(find(r"Found (\d+) unannotated drivers with loads\.",
                                      sections["annotation"], where)[0])
    figures["partial"] = int(find(r"Found (\d+) partially unannotated drivers\.",
                                  sections["annotation"], where)[0])
    figures["mean_arrival"] = float(find(r"\S+\s+mean arrival " + NUMBER,
                                         sections["clocks"], where)[0])
    figures["setup_all"] = float(find(r"worst slack max " + NUMBER, sections["setup"], where)[0])
    figures["hold_all"] = float(find(r"worst slack min " + NUMBER, sections["hold"], where)[0])
    for check, delay in (("setup", "max"), ("hold", "min")):
        groups = read_groups(sections[check], delay, where)
        internal = [value for name, value in groups.items() if name not in PORT_GROUPS]
        ports = [value for name, value in groups.items() if name in PORT_GROUPS]
        if not internal:
            raise Unread(f"{where}: no {check} figures of a clock group")
        figures[f"{check}_wns"] = min(wns for wns, tns in internal)
        figures[f"{check}_tns"] = sum(tns for wns, tns in internal)
        figures[f"{check}_ports"] = min((wns for wns, tns in ports), default=None)
    figures["interface"] = read_slice_rows(sections["interface"], where)
    figures["crossing_setup"] = read_endpoints(sections["crossing setup"], where)
    figures["crossing_hold"] = read_endpoints(sections["crossing hold"], where)
    return figures


def text(value):
    return "none" if value is None else f"{value:.1f}"


def difference(flat, block):
    if flat is None or block is None:
        return "n/a"
    return f"{flat - block:+.1f}"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def summarize(folder, modes, corners):
    lines = []
    failures = []
    early = set()

    lines.append("Whole design, ps: paths between registers (flat), port paths (ports) and the top")
    lines.append("with the slice's timing view (block)")
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} "
                 f"{'hold TNS':>9} {'ports':>7} {'ports':>7} {'block':>7} {'block':>7} "
                 f"{'mean clk':>9} {'block clk':>10} {'unannotated':>12}")
    lines.append(f"{'':6} {'':6} {'':>10} {'':>10} {'':>9} {'':>9} {'setup':>7} {'hold':>7} "
                 f"{'setup':>7} {'hold':>7}")
    results = {}
    for mode in modes:
        for corner in corners:
            for part in PARTS:
                path = folder / f"{part}_{mode}_{corner}.rpt"
                try:
                    results[(part, mode, corner)] = read_report(path)
                except (Unread, ValueError) as error:
                    failures.append(str(error))
            flat = results.get(("flat", mode, corner))
            block = results.get(("block", mode, corner))
            if flat is None or block is None:
                continue
            early.update(flat["early"])
            lines.append(f"{mode:6} {corner:6} {flat['setup_wns']:10.1f} {flat['setup_tns']:10.1f} "
                         f"{flat['hold_wns']:9.1f} {flat['hold_tns']:9.1f} "
                         f"{text(flat['setup_ports']):>7} {text(flat['hold_ports']):>7} "
                         f"{block['setup_wns']:7.1f} {block['hold_wns']:7.1f} "
                         f"{flat['mean_arrival']:9.1f} {block['mean_arrival']:10.1f} "
                         f"{flat['unannotated'] + flat['partial']:12d}")
            for check in ("setup", "hold"):
                if flat[f"{check}_wns"] < 0:
                    failures.append(f"{mode} {corner}: flat {check} slack between registers "
                                    f"{flat[check + '_wns']:.1f} ps")
            if flat["unannotated"] or flat["partial"]:
                failures.append(f"{mode} {corner}: {flat['unannotated']} drivers without parasitics "
                                f"and {flat['partial']} with them in part")

    lines.append("")
    lines.append("Slice boundaries, worst slack through the slice's pins, ps (flat, block, flat less block)")
    lines.append(f"{'mode':6} {'corner':6} {'slice':10} {'pins':7} {'setup':>8} {'block':>8} {'diff':>7} "
                 f"{'hold':>8} {'block':>8} {'diff':>7}")
    for mode in modes:
        for corner in corners:
            flat = results.get(("flat", mode, corner))
            block = results.get(("block", mode, corner))
            if flat is None or block is None:
                continue
            for key, (setup, hold) in sorted(flat["interface"].items()):
                if key not in block["interface"]:
                    failures.append(f"{mode} {corner}: {key[0]} {key[1]} missing from the block run")
                    continue
                block_setup, block_hold = block["interface"][key]
                lines.append(f"{mode:6} {corner:6} {key[0]:10} {key[1][:3]:7} {text(setup):>8} "
                             f"{text(block_setup):>8} {difference(setup, block_setup):>7} "
                             f"{text(hold):>8} {text(block_hold):>8} {difference(hold, block_hold):>7}")

    lines.append("")
    lines.append("Worst flat paths across a slice boundary, ps")
    for mode in modes:
        for corner in corners:
            flat = results.get(("flat", mode, corner))
            if flat is None:
                continue
            for check in ("setup", "hold"):
                for endpoint, slack in flat[f"crossing_{check}"][:3]:
                    lines.append(f"{mode:6} {corner:6} {check:6} {slack:8.1f}  {endpoint}")

    lines.append("")
    origins = sorted({origin for figures in results.values() for origin in figures["origins"]})
    lines.append("Inputs: " + "; ".join(origins))
    if early:
        lines.append("Inputs before the finished layout: " + "; ".join(sorted(early)))
    for failure in failures:
        lines.append("FAIL  " + failure)
    verdict = "FAIL" if failures else "PASS"
    label = " (before the finished layout)" if early else ""
    lines.append(f"{verdict} flat timing{label}, modes {' '.join(modes)}, corners {' '.join(corners)}")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    lines, passed = summarize(arguments.dir, arguments.modes.split(), arguments.corners.split())
    text_out = "\n".join(lines) + "\n"
    sys.stdout.write(text_out)
    if arguments.out:
        arguments.out.write_text(text_out)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
