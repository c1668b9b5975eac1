#!/usr/bin/env python3
# ==============================================================================
# ir_tiles.py : slice supply tiles for the top's spread drop analysis
# ==============================================================================

import argparse
import bisect
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path.read_text()


# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_supply_pins(lef_path, master):
    """Rectangles of each supply pin of the slice, in um from its origin."""
    text = read_text(lef_path)
    macro = re.search(rf"MACRO\s+{re.escape(master)}\b(.*?)END\s+{re.escape(master)}\b", text, re.S)
    if not macro:
        raise InputError(f"{lef_path}: no macro {master}")
    pins = {}
    for net in SUPPLY_NETS:
        pin = re.search(rf"PIN\s+{net}\b(.*?)END\s+{net}\b", macro.group(1), re.S)
        if not pin:
            raise InputError(f"{lef_path}: {master} has no pin {net}")
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin.group(1)))
        if len(layers) != 1:
            raise InputError(f"{lef_path}: pin {net} is on {sorted(layers)}, one layer expected")
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin.group(1))]
        if not rects:
            raise InputError(f"{lef_path}: pin {net} has no rectangle")
        pins[net] = (layers.pop(), sorted(rects, key=lambda rect: (rect[1], rect[0])))
    return pins


def read_components(def_path):
    text = read_text(def_path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{def_path}: no units or no component section")
    scale = float(units.group(1))
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = {}
    for line in section.group(1).splitlines():
        if not line.strip():
            continue
        match = place.match(line)
        if not match:
            if re.match(r"^\s*-\s", line):
                raise InputError(f"{def_path}: unplaced or unparsed component: {line.strip()[:80]}")
            continue
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return components, scale


def read_powers(tsv_path):
    if not tsv_path.is_file():
        raise InputError(f"missing input {tsv_path}")
    with tsv_path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
        raise InputError(f"{tsv_path}: no instance and total_w columns")
    return {row["instance"].replace("\\", ""): float(row["total_w"]) for row in rows}


# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
def cut_pins(rects, tile_um, scale):
    """Cut each supply rectangle along its length into tiles of about tile_um."""
    tiles = []
    for x0, y0, x1, y1 in rects:
        horizontal = (x1 - x0) >= (y1 - y0)
        low, high = (x0, x1) if horizontal else (y0, y1)
        count = max(1, round((high - low) / tile_um))
        edges = [round((low + (high - low) * index / count) * scale) / scale for index in range(count + 1)]
        for start, end in zip(edges, edges[1:]):
            tiles.append((start, y0, end, y1) if horizontal else (x0, start, x1, end))
    return tiles


def spread_power(tiles, cells):
    """Power of each tile: a cell's own goes to the nearest tile, a macro's
    over the tiles that cross its outline."""
    centres_y = sorted({(tile[1] + tile[3]) / 2 for tile in tiles})
    by_row = {y: [] for y in centres_y}
    for index, tile in enumerate(tiles):
        by_row[(tile[1] + tile[3]) / 2].append(index)
    for row in by_row.values():
        row.sort(key=lambda index: tiles[index][0])
    starts = {y: [tiles[index][0] for index in row] for y, row in by_row.items()}

    pitch = min((high - low for low, high in zip(centres_y, centres_y[1:])), default=float("inf"))

    power = [0.0] * len(tiles)
    for x0, y0, x1, y1, watts in cells:
        if y1 - y0 > pitch:
            covered = [(index, min(x1, tile[2]) - max(x0, tile[0])) for index, tile in enumerate(tiles)
                       if y0 <= (tile[1] + tile[3]) / 2 <= y1 and min(x1, tile[2]) > max(x0, tile[0])]
            if covered:
                total = sum(length for _, length in covered)
                for index, length in covered:
                    power[index] += watts * length / total
                continue
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        position = bisect.bisect_left(centres_y, centre_y)
        row_y = min(centres_y[max(0, position - 1):position + 1], key=lambda y: abs(y - centre_y))
        column = max(0, bisect.bisect_right(starts[row_y], centre_x) - 1)
        power[by_row[row_y][column]] += watts
    return power


def write_lef(path, masters, layer):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    for name, (net, width, height) in masters.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                  f"  SIZE {width:.4f} BY {height:.4f} ;",
                  f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT 0 0 {width:.4f} {height:.4f} ;",
                  "    END", f"  END {net}", f"END {name}", ""]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="tiles that spread the slice's power over its supply pins")
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--slice-lef", type=Path, required=True)
    parser.add_argument("--cell-lefs", type=Path, nargs="+", required=True)
    parser.add_argument("--slice-power", type=Path, required=True, help="instances.tsv of the slice's sign-off run")
    parser.add_argument("--slice-report", type=Path, required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--slice-limits", type=Path, required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--top-power", type=Path, required=True, help="instances.tsv of the top's sign-off run")
    parser.add_argument("--sources", type=Path, required=True, help="TOML file with [power] sources")
    parser.add_argument("--liberty", type=Path, required=True, help="Liberty of the power corner")
    parser.add_argument("--master", default="rae_slice")
    parser.add_argument("--tile-um", type=float, default=5.4)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        report_text = read_text(arguments.slice_report)
        slice_mw = json.loads(report_text)["checks"]["power"]["figures"]["power_mw"]["value"]
        macro_mw = tomllib.loads(read_text(arguments.slice_limits)).get("power", {}).get("macro_mw", {})
        sources = tomllib.loads(read_text(arguments.sources)).get("power", {}).get("sources", {})
        supply = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", read_text(arguments.liberty))
        if not supply:
            raise InputError(f"{arguments.liberty}: no voltage_map of VDD")
        for net in SUPPLY_NETS:
            if not sources.get(net):
                raise InputError(f"{arguments.sources}: no sources.{net}")

        sizes = read_lef_sizes(arguments.cell_lefs)
        pins = read_supply_pins(arguments.slice_lef, arguments.master)
        components, scale = read_components(arguments.slice_def)
        powers = read_powers(arguments.slice_power)

        # Each cell's own power, and each macro's allowance on top of it
        cells = []
        total = 0.0
        for name, watts in powers.items():
            master = components[name][0] if name in components else None
            watts += macro_mw.get(master, 0.0) / 1000
            if watts <= 0:
                continue
            if name not in components:
                raise InputError(f"{arguments.slice_def}: no placed instance {name}")
            master, x, y, orient = components[name]
            if master not in sizes:
                raise InputError(f"no LEF size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((x, y, x + width, y + height, watts))
            total += watts
        if abs(total * 1000 - slice_mw) > 0.001 * slice_mw:
            raise InputError(f"instance powers add up to {total * 1000:.3f} mW, the slice's run gives {slice_mw:.3f} mW")
        top_powers = read_powers(arguments.top_power)
    except (InputError, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"ir_tiles: {error}", file=sys.stderr)
        return 1

    # Tiles and their power, in the slice's own coordinates
    arguments.out.mkdir(parents=True, exist_ok=True)
    masters = {}
    rows = []
    for net in SUPPLY_NETS:
        layer, rects = pins[net]
        tiles = cut_pins(rects, arguments.tile_um, scale)
        power = spread_power(tiles, cells)
        for index, (tile, watts) in enumerate(zip(tiles, power)):
            width, height = tile[2] - tile[0], tile[3] - tile[1]
            master = f"ir_tile_{net}_{round(width * scale)}x{round(height * scale)}"
            masters[master] = (net, width, height)
            rows.append((f"ir_tile_{net}_{index}", master, net, round(tile[0] * scale), round(tile[1] * scale), watts))
        print(f"ir_tiles: {net} {len(tiles)} tiles on {layer}, {sum(power) * 1000:.3f} mW, "
              f"largest {max(power) * 1000:.4f} mW")
    write_lef(arguments.out / "tiles.lef", masters, layer)

    with (arguments.out / "tiles.tsv").open("w") as stream:
        for row in rows:
            stream.write("\t".join(str(value) for value in row[:5]) + f"\t{row[5]!r}\n")
    with (arguments.out / "powers.tsv").open("w") as stream:
        for name, watts in top_powers.items():
            if watts > 0:
                stream.write(f"{name}\t{watts!r}\n")
    with (arguments.out / "inputs.tcl").open("w") as stream:
        stream.write(f"set slice_master {arguments.master}\n")
        stream.write(f"set supply_volts {supply.group(1)}\n")
        for net in SUPPLY_NETS:
            points = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[net])
            stream.write(f"set sources({net}) {{{points}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
