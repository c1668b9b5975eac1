#!/usr/bin/env python3
# ==============================================================================
# power_report.py : power, flavour and slack summary of a level
# ==============================================================================

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_slvt  # noqa: E402

FLAVOURS = ("SL", "L", "R")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = check_slvt.PHYSICAL_CELLS
SLACK_LIMITS_PS = (0, 10, 25, 50, 100)
RECOVERY_LIMITS_PS = (25, 50, 100)
MATCH_TOLERANCE = 0.01
MATCH_FLOOR_W = 1e-12

SIGNOFF_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_HEADER = SIGNOFF_HEADER + ["clock_pin_w", "lvt_leakage_w", "rvt_leakage_w"]
TIMING_HEADER = ["instance", "cell", "register", "clock_network", "buffer", "inverter", "slack_ps"]
MASTER_HEADER = ["cell", "width_um", "height_um", "block"]
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

GROUPS = [
    "clock tree buffers and inverters",
    "clock tree other logic",
    "clock gates",
    "register clock pins",
    "registers",
    "combinational",
    "hold repair",
    "scan lockup latches",
    "scan chain-end buffers",
    "scan enable tree",
    "port buffers",
    "SRAMs",
    "slices",
    "fill, decap and taps",
]


class Unread(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def need(path):
    if not path.is_file():
        raise Unread(f"missing input {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unread(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unread(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path, header, numeric=()):
    """Rows of a tab-separated table by instance, every field checked."""
    rows = {}
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Unread(f"{path}: header {first} is not {header}")
        for count, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if len(fields) != len(header) or not line.endswith("\n"):
                raise Unread(f"{where}: unparsed line '{line.strip()}'")
            row = dict(zip(header, fields))
            for key in numeric:
                if row[key] not in ("none",):
                    row[key] = number(row[key], where)
            if row[header[0]] in rows:
                raise Unread(f"{where}: {row[header[0]]} is listed twice")
            rows[row[header[0]]] = row
    if not rows:
        raise Unread(f"{path}: no rows")
    return rows


def read_figures(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise Unread(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unread(f"{path}: no figures section")
    for key in POWER_FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise Unread(f"{path}: no figure {key}")
    return figures


def read_config(path):
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(path.parent.parent / name).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def read_list(path):
    return set(need(path).read_text().split())


# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
def flavour(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(2) if match else None


def base_name(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else cell


def group_of(name, cell, timing, blocks, delay_bases):
    if cell in blocks:
        return "SRAMs" if cell.startswith("fakeram") else "slices"
    if cell.startswith(PHYSICAL):
        return "fill, decap and taps"
    if timing["clock_network"] == "1":
        if cell.startswith("ICG"):
            return "clock gates"
        if timing["buffer"] == "1" or timing["inverter"] == "1":
            return "clock tree buffers and inverters"
        return "clock tree other logic"
    if name.startswith("scan_lockup_"):
        return "scan lockup latches"
    if name.startswith("scan_out_buffer_"):
        return "scan chain-end buffers"
    if re.match(r"scan_en_(buffer|inverter)", name):
        return "scan enable tree"
    if re.match(r"(input|output)(\d+|_)", name):
        return "port buffers"
    if re.fullmatch(r"hold\d+", name) or base_name(cell) in delay_bases:
        return "hold repair"
    if timing["register"] == "1":
        return "registers"
    return "combinational"


def slack_value(row):
    return None if row["slack_ps"] == "none" else row["slack_ps"]


# ------------------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------------------
def rule(title):
    return ["", "=" * 78, title, "=" * 78]


def mw(value):
    return "-" if value is None else f"{value:.4f}"


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def columns(rows, widths):
    return ["  ".join(f"{str(value):<{width}}" if index == 0 else f"{str(value):>{width}}"
                      for index, (value, width) in enumerate(zip(row, widths))) for row in rows]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def build(arguments):
    level = arguments.level
    level_dir = arguments.run / level
    work = arguments.work
    instances_path = arguments.instances or level_dir / "power" / "instances.tsv"
    report_path = arguments.report or level_dir / "report.json"

    figures = read_figures(report_path)
    signoff = read_table(instances_path, SIGNOFF_HEADER, SIGNOFF_HEADER[2:])
    power = {corner: read_table(work / f"power_{corner}.tsv", POWER_HEADER, POWER_HEADER[2:])
             for corner in ("SS", "TT", "FF")}
    timing = {corner: read_table(work / f"timing_{corner}.tsv", TIMING_HEADER, ["slack_ps"])
              for corner in ("SS", "FF")}
    masters = read_table(work / "masters.tsv", MASTER_HEADER, ["width_um", "height_um"])
    delay_bases = {base_name(cell) for cell in read_list(arguments.delay_cells)}
    config = read_config(arguments.config)

    # The functional mode's constraints must be sign-off's own
    modes = {mode.get("name"): mode.get("sdc", []) for mode in config.get("mode", [])}
    if "func" not in modes:
        raise Unread(f"{arguments.config} has no func mode")
    if str(arguments.sdc) not in modes["func"]:
        raise Unread(f"{arguments.sdc} is not among the func mode's files {modes['func']}")

    # Every instance of the layout in every table
    names = set(power["SS"])
    for label, table in [("sign-off's power table", signoff), ("TT power", power["TT"]),
                         ("FF power", power["FF"]), ("SS timing", timing["SS"]),
                         ("FF timing", timing["FF"])]:
        missing = names - set(table)
        extra = set(table) - names
        if missing or extra:
            example = sorted(missing or extra)[0]
            raise Unread(f"{label}: {len(missing)} instances of the layout missing and {len(extra)} "
                         f"unknown (for example {example})")
    blocks = {cell for cell, row in masters.items() if row["block"] == "1"}
    for name, row in signoff.items():
        if row["cell"] not in masters:
            raise Unread(f"{name}: cell {row['cell']} has no size in masters.tsv")

    # Own SS session against sign-off's instance power
    outside = []
    largest = 0.0
    for name, row in signoff.items():
        mine = power["SS"][name]["total_w"]
        difference = abs(mine - row["total_w"])
        if row["total_w"] > 0:
            largest = max(largest, difference / row["total_w"])
        if difference > max(MATCH_TOLERANCE * abs(row["total_w"]), MATCH_FLOOR_W):
            outside.append((difference, name, row["total_w"], mine))
    if outside:
        outside.sort(reverse=True)
        examples = ", ".join(f"{name} {theirs:.3e} W against {mine:.3e} W"
                             for _, name, theirs, mine in outside[:3])
        raise Unread(f"own SS power differs from sign-off's by more than 1 % at {len(outside)} "
                     f"instances ({examples}), so the clock pin split is not trusted")

    # ------------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------------
    cells = {}
    for name, row in signoff.items():
        cell = row["cell"]
        group = group_of(name, cell, timing["SS"][name], blocks, delay_bases)
        cells[name] = {"cell": cell, "group": group, "flavour": flavour(cell),
                       "area": masters[cell]["width_um"] * masters[cell]["height_um"]}

    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, row in signoff.items():
        entry = totals[cells[name]["group"]]
        entry[0] += 1
        for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), start=1):
            entry[index] += row[key] * 1e3
        if cells[name]["group"] == "registers":
            clock_pin = power["SS"][name]["clock_pin_w"] * 1e3
            pins = totals["register clock pins"]
            pins[0] += 1
            pins[1] += clock_pin
            pins[4] += clock_pin
            entry[1] -= clock_pin
            entry[4] -= clock_pin

    # Macros at the power that sign-off counts for them
    own_total = sum(row["total_w"] for row in signoff.values()) * 1e3
    counted = figures["power_mw"] - own_total
    macro_note = []
    sram_count = sum(1 for name in cells if cells[name]["group"] == "SRAMs")
    slice_count = sum(1 for name in cells if cells[name]["group"] == "slices")
    extra = {"SRAMs": 0.0, "slices": 0.0}
    if sram_count:
        extra["SRAMs"] = counted
        configured = config.get("power", {}).get("macro_mw", {})
        configured_total = sum(configured.get(cells[name]["cell"], 0.0)
                               for name in cells if cells[name]["group"] == "SRAMs")
        macro_note.append(f"power_mw exceeds the instance table by {counted:.4f} mW, "
                          f"{counted / sram_count:.4f} mW for each of the {sram_count} SRAMs "
                          f"(the configuration's macro_mw gives {configured_total:.4f} mW in all)")
    if slice_count:
        extra["slices"] = counted
        each = counted / slice_count
        note = (f"power_mw exceeds the instance table by {counted:.4f} mW, {each:.4f} mW for each "
                f"of the {slice_count} slices, whose rows there are 0 W")
        slice_report = arguments.run / "rae_slice" / "report.json"
        if slice_report.is_file():
            slice_power = read_figures(slice_report)["power_mw"]
            note += f"; the slice's own power_mw in the same run is {slice_power:.4f} mW"
        else:
            note += f"; {slice_report} is missing, so the slice's own figure was not compared"
        macro_note.append(note)
    if not sram_count and not slice_count and abs(counted) > 1e-6:
        raise Unread(f"power_mw is {counted:.6f} mW more than the instance table, with no macro")

    # ------------------------------------------------------------------------------
    # Flavours
    # ------------------------------------------------------------------------------
    flavour_rows = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in FLAVOURS + ("physical", "macros")}
    for name, entry in cells.items():
        if entry["group"] == "fill, decap and taps":
            key = "physical"
        elif entry["cell"] in blocks:
            key = "macros"
        elif entry["flavour"]:
            key = entry["flavour"]
        else:
            raise Unread(f"{name}: cell {entry['cell']} has no flavour suffix")
        row = flavour_rows[key]
        row[0] += 1
        row[1] += entry["area"]
        for index, corner in enumerate(("SS", "TT", "FF"), start=2):
            row[index] += power[corner][name]["leakage_w"] * 1e3
    slvt, counted_cells = check_slvt.slvt_share(check_slvt.count_masters(need(level_dir / "layout" / "final.def")))

    # ------------------------------------------------------------------------------
    # Slack by flavour
    # ------------------------------------------------------------------------------
    logic = [name for name, entry in cells.items()
             if entry["flavour"] and entry["group"] not in ("fill, decap and taps",)]
    slack_rows = []
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        for key in FLAVOURS:
            values = [slack_value(timing[corner][name]) for name in logic if cells[name]["flavour"] == key]
            timed = [value for value in values if value is not None]
            row = [check, FLAVOUR_NAMES[key], len(values), len(values) - len(timed)]
            row += [sum(1 for value in timed if value < limit) for limit in SLACK_LIMITS_PS]
            row += [sum(1 for value in timed if value >= SLACK_LIMITS_PS[-1])]
            row += [f"{min(timed):.1f}" if timed else "none"]
            slack_rows.append(row)

    # A cell without a twin keeps its own leakage
    no_twin = set()

    def twin_sum(chosen, column):
        total = 0.0
        for name in chosen:
            value = power["SS"][name][column]
            if value == "none":
                no_twin.add(name)
                value = signoff[name]["leakage_w"]
            total += value
        return total * 1e3

    recovery_rows = []
    for key in FLAVOURS:
        members = [name for name in logic if cells[name]["flavour"] == key]
        for limit in RECOVERY_LIMITS_PS + (None,):
            if limit is None:
                chosen = [name for name in members if slack_value(timing["SS"][name]) is None]
                label = "no path"
            else:
                chosen = [name for name in members
                          if slack_value(timing["SS"][name]) is not None
                          and slack_value(timing["SS"][name]) > limit]
                label = f"> {limit}"
            now = sum(signoff[name]["leakage_w"] for name in chosen) * 1e3
            as_lvt = None
            if key == "SL":
                as_lvt = twin_sum(chosen, "lvt_leakage_w")
            elif key == "L":
                as_lvt = now
            as_rvt = twin_sum(chosen, "rvt_leakage_w") if key in ("SL", "L") else now
            recovery_rows.append([FLAVOUR_NAMES[key], label, len(chosen), mw(now), mw(as_lvt), mw(as_rvt)])

    # ------------------------------------------------------------------------------
    # Worst slack against sign-off's
    # ------------------------------------------------------------------------------
    worst = {}
    for check, corner, figure in (("setup", "SS", "setup_slack_func_SS_ns"),
                                  ("hold", "FF", "hold_slack_func_FF_ns")):
        timed = [slack_value(row) for row in timing[corner].values() if slack_value(row) is not None]
        own = min(timed) if timed else None
        theirs = figures.get(figure)
        worst[check] = (own, None if theirs is None else theirs * 1e3)

    # ------------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------------
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    type_totals = [sum(totals[group][index] for group in GROUPS) for index in (1, 2, 3)]
    group_rows = []
    for group in GROUPS:
        count, internal, switching, leakage, total = totals[group]
        if group in extra and count:
            total += extra[group]
        if count == 0:
            continue
        group_rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(total),
                           f"{100.0 * total / figures['power_mw']:.1f}"])
    grand = sum(row[4] for row in totals.values()) + extra["SRAMs"] + extra["slices"]
    write_tsv(out / "power_groups.tsv",
              ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
              group_rows)

    flavour_table = []
    for key in FLAVOURS + ("physical", "macros"):
        count, area, leak_ss, leak_tt, leak_ff = flavour_rows[key]
        label = FLAVOUR_NAMES.get(key, key)
        flavour_table.append([label, count, f"{area:.1f}", mw(leak_ss), mw(leak_tt), mw(leak_ff)])
    write_tsv(out / "flavours.tsv",
              ["flavour", "cells", "area_um2", "leakage_ss_mw", "leakage_tt_mw", "leakage_ff_mw"],
              flavour_table)
    slack_header = ["check", "flavour", "cells", "no_path"] + [f"under_{limit}" for limit in SLACK_LIMITS_PS] \
        + [f"from_{SLACK_LIMITS_PS[-1]}", "min_ps"]
    write_tsv(out / "slack.tsv", slack_header, slack_rows)
    write_tsv(out / "recovery.tsv",
              ["flavour", "setup_slack_ps", "cells", "leakage_ss_mw", "as_lvt_mw", "as_rvt_mw"],
              recovery_rows)

    cell_rows = []
    for name in sorted(cells):
        entry = cells[name]
        twins = [power["SS"][name]["lvt_leakage_w"], power["SS"][name]["rvt_leakage_w"]]
        cell_rows.append([name, entry["cell"], FLAVOUR_NAMES.get(entry["flavour"], "-"), entry["group"],
                          f"{entry['area']:.4f}", signoff[name]["total_w"], signoff[name]["leakage_w"],
                          power["TT"][name]["leakage_w"], power["FF"][name]["leakage_w"],
                          *twins, timing["SS"][name]["slack_ps"], timing["FF"][name]["slack_ps"]])
    write_tsv(out / "cells.tsv",
              ["instance", "cell", "flavour", "group", "area_um2", "total_w", "leakage_ss_w", "leakage_tt_w",
               "leakage_ff_w", "lvt_leakage_ss_w", "rvt_leakage_ss_w", "setup_ss_ps", "hold_ff_ps"],
              cell_rows)

    # ------------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------------
    lines = [f"power report: {level} from {level_dir}",
             f"workload power at SS in the functional mode, as sign-off's power check computes it"]

    lines += rule("1  Power by group (mW)")
    lines += columns([["group", "cells", "internal", "switching", "leakage", "total", "share %"]] + group_rows,
                     [34, 7, 9, 9, 9, 9, 7])
    lines += columns([["all groups", "", mw(type_totals[0]), mw(type_totals[1]), mw(type_totals[2]),
                       mw(grand), ""]], [34, 7, 9, 9, 9, 9, 7])
    lines += columns([["sign-off", "", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                       mw(figures["leakage_power_mw"]), mw(figures["power_mw"]), ""]], [34, 7, 9, 9, 9, 9, 7])
    lines.append("")
    lines.append(f"Total against sign-off's power_mw: {grand - figures['power_mw']:+.6f} mW.")
    lines += [f"Counted macro power: {note}." for note in macro_note]
    lines.append("Counted macro power has no type, so the type columns leave it out, as sign-off's do.")
    lines.append(f"Sign-off's own groups: clock {figures['clock_power_mw']:.4f}, sequential "
                 f"{figures['sequential_power_mw']:.4f}, combinational {figures['combinational_power_mw']:.4f}, "
                 f"macro {figures['macro_power_mw']:.4f} mW.")
    lines.append(f"Own SS session against sign-off's instance table: {len(signoff)} instances, all within 1 % "
                 f"(largest difference {100.0 * largest:.3f} %).")
    hold_by_name = sum(1 for name, entry in cells.items()
                       if entry["group"] == "hold repair" and re.fullmatch(r"hold\d+", name))
    hold_by_cell = totals["hold repair"][0] - hold_by_name
    port_delay = sum(1 for name, entry in cells.items()
                     if entry["group"] == "port buffers" and base_name(entry["cell"]) in delay_bases)
    lines.append(f"Hold repair: {hold_by_name} cells named hold*, and {hold_by_cell} delay cells of the hold "
                 f"list under other names. Buffers of the hold list count only under hold* names, because "
                 f"design repair uses them too. {port_delay} port buffers that hold repair resized to delay "
                 f"cells stay with the port buffers.")
    lines.append("Register clock pins: internal power of each register's clock pin, taken from the own SS "
                 "session with the clock pins' density cut to a millionth (registers keep the rest).")

    lines += rule("2  Cells, area and leakage by flavour")
    lines += columns([["flavour", "cells", "area um2", "leak SS mW", "leak TT mW", "leak FF mW"]] + flavour_table,
                     [10, 7, 10, 11, 11, 11])
    lines.append("")
    lines.append(f"SLVT share as check_slvt.py counts it in {level_dir / 'layout' / 'final.def'}: "
                 f"{100.0 * slvt / counted_cells:.2f} % ({slvt} of {counted_cells} cells).")
    logic_count = sum(flavour_rows[key][0] for key in FLAVOURS)
    lines.append(f"SLVT share of the rows above: {100.0 * flavour_rows['SL'][0] / logic_count:.2f} % "
                 f"({flavour_rows['SL'][0]} of {logic_count}).")
    lines.append("Macros stand at their rows in sign-off's instance table, without the counted power of "
                 "section 1 (a slice's row there is 0 W).")

    lines += rule("3  Slack by flavour (worst slack at each cell's outputs, ps)")
    lines += columns([["check", "flavour", "cells", "no path", "< 0", "< 10", "< 25", "< 50", "< 100",
                       ">= 100", "min"]] + slack_rows, [6, 7, 7, 7, 6, 6, 6, 6, 6, 6, 8])
    lines.append("")
    for check, (own, theirs) in worst.items():
        own_text = "none" if own is None else f"{own:.1f} ps"
        theirs_text = "not given" if theirs is None else f"{theirs:.1f} ps"
        corner = "SS" if check == "setup" else "FF"
        lines.append(f"Worst {check} slack at a cell output {own_text}; sign-off's func {corner} "
                     f"{check} slack {theirs_text}.")

    lines += rule("4  Leakage at SS within reach of a slower flavour (mW)")
    lines += columns([["flavour", "setup", "cells", "now", "as LVT", "as RVT"]] + recovery_rows,
                     [8, 8, 7, 9, 9, 9])
    lines.append("")
    lines.append("Twin leakage is read in the own SS session after swapping each cell to the twin of the "
                 "same footprint, at the same pin states. Cells with no path in the functional mode are "
                 "listed apart and are timed in the shift mode only.")
    lines.append(f"Cells without a slower twin, counted at their own leakage: {len(no_twin)}.")

    text = "\n".join(lines) + "\n"
    (out / "power_report.txt").write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="power, flavour and slack summary of a signed-off level")
    parser.add_argument("--level", required=True, choices=("rae_slice", "rae"))
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--work", type=Path, required=True, help="tables of the own sessions")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True, help="the level's sign-off configuration")
    parser.add_argument("--sdc", type=Path, required=True, help="functional mode constraints used")
    parser.add_argument("--delay-cells", type=Path, required=True)
    parser.add_argument("--instances", type=Path, help="sign-off's instance table, if not the run's")
    parser.add_argument("--report", type=Path, help="sign-off's report.json, if not the run's")
    arguments = parser.parse_args()
    try:
        text = build(arguments)
    except (Unread, OSError, tomllib.TOMLDecodeError, ValueError, check_slvt.Missing) as error:
        print(f"power report: FAIL {error}")
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
