#!/usr/bin/env python3
# ==============================================================================
# correlation_tables.py : RC and margin tables for the correlation document
# ==============================================================================

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

LEVELS = (("rae_slice", "Slice"), ("rae", "Top"))
STAGE_NAMES = (("placement", "placement"), ("global_route", "global routing"))
MARGIN_STAGES = (("place", "placement"), ("cts", "clock tree"), ("groute", "global routing"))
MARGIN_LINE = re.compile(
    r"^(?P<level>\S+)\s+(?P<stage>\w+) margin\s+(?P<verdict>PASS|FAIL)\s+(?P<share>[\d.]+) % of "
    r"(?P<count>\d+) endpoints within (?P<bound>[\d.]+) ps .*?margin (?P<margin>[-\d.]+) ps"
    r"(?:; optimism median (?P<median>[-+\d.]+) ps, 95th percentile (?P<p95>[-+\d.]+) ps)?")


def fail(message):
    sys.exit(f"correlation_tables.py: {message}")


def read_rc(path):
    if not path.is_file():
        fail(f"missing {path}")
    figures = json.loads(path.read_text())
    if not figures.get("layers") or any(name not in figures.get("stages", {}) for name, _ in STAGE_NAMES):
        fail(f"{path} lacks the layer or stage figures")
    return figures


def read_margins(path, level):
    if not path.is_file():
        fail(f"missing {path}")
    stages = {}
    for line in path.read_text().splitlines():
        match = MARGIN_LINE.match(line)
        if match and match.group("level") == level:
            stages[match.group("stage")] = match.groupdict()
    missing = [stage for stage, _ in MARGIN_STAGES if stage not in stages]
    if missing:
        fail(f"{path}: no line for the {', '.join(missing)} margin of {level}")
    return stages


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signed(value, digits=1):
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def sentence(text):
    return textwrap.wrap(text, 78) + [""]


def level_section(number, title, level, rc, margins, source):
    lines = [f"{number} {title}", "-" * (len(number) + 1 + len(title)), ""]

    lines += sentence(f"Unit resistance and capacitance of each routing layer in the level's table are "
                      f"compared below with extraction of the final routed layout ({source}).")
    rows = []
    for layer in rc["layers"]:
        if not layer["judged"]:
            rows.append((layer["layer"], "not judged", "", "", "", "", "", f"{layer['share_pct']:.2f}%"))
            continue
        rows.append((layer["layer"],
                     f"{1e3 * layer['table_r']:.2f}", f"{1e3 * layer['extracted_r']:.2f}",
                     signed(100.0 * (layer["table_r"] / layer["extracted_r"] - 1.0)) + "%",
                     f"{layer['table_c']:.4f}", f"{layer['extracted_c']:.4f}",
                     signed(100.0 * (layer["table_c"] / layer["extracted_c"] - 1.0)) + "%",
                     f"{layer['share_pct']:.1f}%"))
    lines += table(("Layer", "R table (ohm/um)", "R extracted", "R error", "C table (fF/um)",
                    "C extracted", "C error", "Share of wire"), rows)
    lines.append("")

    text = (f"The capacitance that placement and global routing estimate for the same layout "
            f"is compared below with extraction, for the {rc['stages']['placement']['long_nets']:,} "
            f"nets longer than 20 um ({source}). The error is the estimate less the extracted "
            f"value, in percent of the extracted value.")
    for name, label in STAGE_NAMES:
        unmatched = rc["stages"][name]["unmatched"]
        if unmatched:
            text += (f" The {label} estimate lacks {unmatched} of the nets, which count as outside "
                     f"15% and are left out of the percentiles.")
    lines += sentence(text)
    rows = []
    for name, label in STAGE_NAMES:
        stage = rc["stages"][name]
        for kind in ("all", "signal", "clock"):
            figures = stage[kind]
            if not figures:
                continue
            percentiles = figures["percentiles"]
            share = stage["within_pct"] if kind == "all" else figures["within_pct"]
            rows.append((label if kind == "all" else "", kind, f"{figures['nets']:,}", f"{share:.1f}%",
                         *(f"{signed(percentiles[rank])}%" for rank in ("5", "25", "50", "75", "95"))))
    lines += table(("Stage", "Kind", "Nets", "Within 15%", "5th percentile", "25th",
                    "Median", "75th", "95th"), rows)
    lines.append("")

    bins = rc["stages"]["placement"]["all"]["bins_pct"]
    edges = [f"{low:+.0f} to {high:+.0f}" for low, high in zip(bins, bins[1:])]
    header = ("Stage", f"< {bins[0]:+.0f}%", *(f"{edge}%" for edge in edges), f"> {bins[-1]:+.0f}%")
    lines += sentence("The distribution of the error over the estimated nets longer than 20 um is "
                      "given below, as the share of nets in each band of error.")
    rows = []
    for name, label in STAGE_NAMES:
        figures = rc["stages"][name]["all"]
        rows.append((label, *(f"{100.0 * count / figures['nets']:.1f}%" for count in figures["counts"])))
    lines += table(header, rows)
    lines.append("")

    lines += sentence(f"The stage margins are judged below on the 2,000 worst sign-off endpoints at SS, "
                      f"by the share whose stage slack less the margin exceeds the sign-off slack by at "
                      f"most 15 ps ({source}).")
    rows = []
    for stage, label in MARGIN_STAGES:
        figures = margins[stage]
        rows.append((label, f"{float(figures['margin']):g}", f"{float(figures['share']):.1f}%",
                     figures["median"] or "", figures["p95"] or "", figures["verdict"]))
    lines += table(("Stage", "Margin (ps)", "Within 15 ps", "Median optimism (ps)",
                    "95th percentile (ps)", "Verdict"), rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="RC and margin tables for the correlation document")
    parser.add_argument("--build", type=Path, required=True, help="build folder with LEVEL/checks")
    parser.add_argument("--run", required=True, help="run record that the figures belong to")
    parser.add_argument("--commit", required=True, help="commit of the flow that built the layouts")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    source = f"run {arguments.run}, commit {arguments.commit}"
    lines = [".. " + "=" * 76,
             f".. {arguments.out.name} : correlation tables, generated",
             ".. " + "=" * 76,
             f".. Written by scripts/correlation_tables.py (make correlation) from the check",
             f".. outputs in {arguments.build}/LEVEL/checks. Edits are lost on the next run.",
             ""]
    for index, (level, title) in enumerate(LEVELS, 1):
        checks = arguments.build / level / "checks"
        rc = read_rc(checks / "rc.json")
        margins = read_margins(checks / "margins.txt", level)
        lines += level_section(f"2.{index}", title, level, rc, margins, source)
    arguments.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"correlation_tables.py: written {arguments.out} ({source})")


if __name__ == "__main__":
    main()
