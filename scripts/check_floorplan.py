#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The outline is rounded up to the die grid (0.432 um by 2.16 um), which can
# only lower the starting utilization, by at most 1.7% of its value on a core
# of about 210 by 134 um. Hence the band of one point below the target.
START_UTILIZATION = (61.0, 62.1)
ASPECT_RATIO = (1.8, 2.2)
MAX_CHANNEL_UM = 10.0
MIN_SPINE_UM = 54.0
TOP_SIGNAL_LAYER = {"rae_slice": "M6", "rae": "M7"}
SCAN_CHAINS = 8
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Missing(Exception):
    pass


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing input {path}")
    return path.read_text()


def read_settings(path):
    """Plain `set name value` lines of a flow settings file, braces kept whole."""
    text = read_text(path)
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_make_list(path, name):
    text = read_text(path)
    match = re.search(rf"^{name}\s*:=\s*(.*)$", text, re.M)
    if not match:
        raise Missing(f"{path} names no {name}")
    return match.group(1).split()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        # Escapes only guard brackets and dots in names, so they are dropped
        text = read_text(path).replace("\\", "")
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + count_x * step_x) / self.units, y / self.units))
        self.components = {}
        for item in self.section(text, "COMPONENTS"):
            words = item.split()
            name, master = words[0], words[1]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        for item in self.section(text, "PINS"):
            name = item.split()[0]
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
            use = re.search(r"\+ USE (\w+)", item)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": [layer[0] for layer in layers],
                "shapes": [tuple(int(value) / self.units for value in layer[1:]) for layer in layers],
                "at": (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
            }
        self.blockages = []
        for item in self.section(text, "BLOCKAGES"):
            if item.startswith("PLACEMENT"):
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                    self.blockages.append(tuple(int(value) / self.units for value in rect))
        self.nets = {}
        self.wiring = {}
        for item in self.section(text, "NETS"):
            name = item.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            self.wiring[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        body = match.group(1)
        return [item.strip() for item in re.split(r"^\s*- ", body, flags=re.M)[1:]]

    def core(self):
        if not self.rows:
            raise Missing(f"{self.path} has no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self, pending=None):
        self.failed = 0
        self.open = 0
        self.pending = pending or {}

    # A failing item listed in the pending file is open, and a listed item
    # that passes is stale, which fails.
    def item(self, level, name, passed, figure):
        key = f"{level}.{name.replace(' ', '_')}"
        if key in self.pending:
            verdict = "OPEN" if not passed else "STALE"
            figure += f" (pending: {key})"
        else:
            verdict = "PASS" if passed else "FAIL"
        self.failed += verdict in ("FAIL", "STALE")
        self.open += verdict == "OPEN"
        print(f"{level:<10} {name:<22} {verdict}  {figure}")


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def box_area(sizes, master, orientation):
    width, height = sizes[master]
    return width * height


def utilization(layout, sizes):
    cells = 0.0
    unknown = set()
    for master, location in layout.components.values():
        if master.startswith(PHYSICAL_CELLS):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += box_area(sizes, master, None)
    if unknown:
        raise Missing(f"no LEF size for {sorted(unknown)[:3]}")
    x1, y1, x2, y2 = layout.core()
    row_height = 0.27
    return 100 * cells / ((x2 - x1) * (y2 - y1 + row_height))


def macro_boxes(layout, sizes, masters):
    boxes = {}
    for name, (master, location) in layout.components.items():
        if master in masters:
            if location is None:
                boxes[name] = None
                continue
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (location[0], location[1], location[0] + width, location[1] + height, location[2])
    return boxes


def trace_chains(layout, first_stage):
    """Follow each chain from scan_in[k] to scan_out[k] through the placed nets.

    Repair may put buffers or inverter pairs between a stage and the next,
    the kit's clock inverters among them, so the walk passes through them.
    """
    pin_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def steps(net, k):
        for inst, pin in layout.nets[net]:
            master = layout.components.get(inst, ("", None))[0]
            if pin == "SI" and master.startswith("SDFH"):
                yield inst, "QN", "flop"
            elif pin == "D" and master.startswith("DLL"):
                yield inst, "Q", "lockup"
            elif pin == f"scan_in[{k}]" and master == "rae_slice":
                yield inst, f"scan_out[{k}]", "slice"
            elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                yield inst, "Y", "buffer"

    chains = []
    ends_on_first_stage = []
    for k in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{k}]"))
        found = None
        stack = [(start, [])] if start else []
        visited = set()
        while stack and found is None:
            net, path = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if ("PIN", f"scan_out[{k}]") in layout.nets[net]:
                found = path
                break
            for inst, out, kind in steps(net, k):
                following = pin_net.get((inst, out))
                if following:
                    stack.append((following, path + [(inst, kind)]))
        if found is None:
            chains.append((k, 0, 0, False))
            continue
        flops = [inst for inst, kind in found if kind == "flop"]
        lockups = sum(1 for _, kind in found if kind == "lockup")
        chains.append((k, len(flops), lockups, True))
        if flops and fnmatch.fnmatchcase(flops[-1], first_stage):
            ends_on_first_stage.append(k)
    return chains, ends_on_first_stage


def check_level(report, level, build, flow, tech_mk, slice_lef=None):
    settings = read_settings(flow / f"settings_{level}.tcl")
    placed = Def(build / level / "4_place.def")

    lefs = read_make_list(tech_mk, "TECH_CELL_LEFS") + read_make_list(tech_mk, "TECH_MACRO_LEFS")
    if level == "rae":
        lefs.append(slice_lef or build / "rae_slice" / "abstract" / "rae_slice.lef")
    sizes = read_lef_sizes(lefs)
    die_w = placed.die[2] - placed.die[0]
    die_h = placed.die[3] - placed.die[1]

    # Utilization at the start of placement, after the scan swap
    if level == "rae_slice":
        start = utilization(Def(build / level / "3_scan_swap.def"), sizes)
        target = 100 * float(settings["start_utilization"])
        low, high = START_UTILIZATION
        report.item(level, "start utilization", low <= start <= high and abs(target - 62.0) < 1e-6,
                    f"{start:.2f} % (target {target:.1f}, band {low}..{high}); "
                    f"placed {utilization(placed, sizes):.2f} %; die {die_w:.2f} x {die_h:.2f} um")
    else:
        ratio = die_w / die_h
        report.item(level, "aspect ratio", ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1],
                    f"{ratio:.2f} to 1 ({die_w:.2f} x {die_h:.2f} um)")

    # Macros: orientation and halos
    if level == "rae_slice":
        layout = settings["macro_layout"]
        wanted = dict(zip(layout[0::2], layout[1::2]))
        masters = {master for master, _ in placed.components.values() if master.startswith("fakeram")}
    else:
        wanted = {name: "R0" for name in settings["slice_layout"][0::3]}
        masters = {settings["slice_master"]}
    boxes = macro_boxes(placed, sizes, masters)
    wrong = [name for name, box in boxes.items()
             if box is None or name not in wanted or box[4] != ORIENTATIONS[wanted[name]]]
    report.item(level, "macro orientation", not wrong and len(boxes) == len(wanted),
                f"{len(boxes)} macros, {len(wanted)} in the settings"
                + (f"; wrong: {', '.join(wrong[:3])}" if wrong else ""))

    halo = float(settings["macro_halo"])
    unguarded = []
    for name, box in boxes.items():
        if box is None:
            continue
        guard = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        clipped = (max(guard[0], placed.die[0]), max(guard[1], placed.die[1]),
                   min(guard[2], placed.die[2]), min(guard[3], placed.die[3]))
        if not any(b[0] <= clipped[0] + 1e-3 and b[1] <= clipped[1] + 1e-3 and
                   b[2] >= clipped[2] - 1e-3 and b[3] >= clipped[3] - 1e-3 for b in placed.blockages):
            unguarded.append(name)
    intruders = 0
    for master, location in placed.components.values():
        if location is None or master in masters or master.startswith(PHYSICAL_CELLS) or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if box and location[0] < box[2] + halo - 1e-3 and location[0] + width > box[0] - halo + 1e-3 \
                    and location[1] < box[3] + halo - 1e-3 and location[1] + height > box[1] - halo + 1e-3:
                intruders += 1
                break
    report.item(level, "halos", not unguarded and intruders == 0 and boxes,
                f"{halo:.2f} um around {len(boxes)} macros; {len(unguarded)} without blockage, "
                f"{intruders} cells inside")

    # Channels between slices and the spine below them
    if level == "rae":
        placed_boxes = sorted((box for box in boxes.values() if box), key=lambda box: (box[1], box[0]))
        gaps = []
        for first in placed_boxes:
            east = [second[0] - first[2] for second in placed_boxes
                    if abs(first[1] - second[1]) < 1e-3 and second[0] > first[2] - 1e-3]
            north = [second[1] - first[3] for second in placed_boxes
                     if abs(first[0] - second[0]) < 1e-3 and second[1] > first[3] - 1e-3]
            gaps += [min(east)] if east else []
            gaps += [min(north)] if north else []
        widest = max(gaps) if gaps else float("inf")
        report.item(level, "channels", gaps and widest <= MAX_CHANNEL_UM,
                    f"widest {widest:.2f} um (limit {MAX_CHANNEL_UM}), narrowest {min(gaps):.2f} um")
        core = placed.core()
        spine = min(box[1] for box in placed_boxes) - core[1]
        report.item(level, "spine height", spine >= MIN_SPINE_UM,
                    f"{spine:.2f} um (at least {MIN_SPINE_UM})")

    # Ports on the south edge, signals on allowed layers
    signals = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    off_side = []
    for name, pin in signals.items():
        if pin["at"] is None or not pin["shapes"]:
            off_side.append(name)
            continue
        bottom = pin["at"][1] + min(shape[1] for shape in pin["shapes"])
        if abs(bottom - placed.die[1]) > 1e-3:
            off_side.append(name)
    report.item(level, "pin side", signals and not off_side and settings["pin_side"] == "south",
                f"{len(signals) - len(off_side)} of {len(signals)} signal pins on the south edge"
                + (f"; off: {', '.join(off_side[:3])}" if off_side else ""))

    ceiling = layer_index(TOP_SIGNAL_LAYER[level])
    used = {layer for pin in signals.values() for layer in pin["layers"]}
    # The final layout is read where it exists, because the ECO can add wires
    routed = [path for path in (build / level / "final" / f"{level}.def", build / level / "7_droute.def")
              if path.is_file()]
    if routed:
        wired = Def(routed[0])
        used |= {layer for name, layers in wired.wiring.items() for layer in layers}
    setting = settings["signal_layers"]
    too_high = sorted(layer for layer in used if layer_index(layer) > ceiling)
    report.item(level, "routing layers",
                layer_index(setting[1]) <= ceiling and not too_high,
                f"signals {setting[0]}..{setting[1]}, pins and wires on {', '.join(sorted(used))}"
                f" (limit {TOP_SIGNAL_LAYER[level]})")

    # Scan chains
    chains, bad_ends = trace_chains(placed, settings["sync_first_stage"])
    flops = sum(1 for master, _ in placed.components.values() if master.startswith("SDFH"))
    complete = [chain for chain in chains if chain[3]]
    stitched = sum(chain[1] for chain in complete)
    slices = sum(1 for master, _ in placed.components.values() if master == "rae_slice")
    # one latch ahead of each slice, and one ahead of the level's own segment
    lockups_ok = all(chain[2] == slices + (1 if slices else 0) for chain in complete)
    report.item(level, "scan chains",
                len(complete) == SCAN_CHAINS == int(settings["scan_chains"]) and stitched == flops
                and not bad_ends and lockups_ok,
                f"{len(complete)} of {SCAN_CHAINS} complete, {stitched} of {flops} flops, "
                f"lengths {min(c[1] for c in chains)}..{max(c[1] for c in chains)}, "
                f"{sum(c[2] for c in chains)} lockup latches"
                + (f"; chain {bad_ends[0]} ends on a first stage" if bad_ends else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--flow", type=Path, default=Path("flow"))
    parser.add_argument("--tech-mk", type=Path, default=None)
    parser.add_argument("--slice-lef", type=Path, default=None,
                        help="the slice LEF that the top was built on (default: its abstract)")
    parser.add_argument("--pending", type=Path, default=None,
                        help="open items, keyed LEVEL.ITEM (default: none)")
    parser.add_argument("levels", nargs="+", choices=["rae_slice", "rae"])
    args = parser.parse_args()
    tech_mk = args.tech_mk or args.build / "tech" / "tech.mk"

    report = Report(read_pending(args.pending) if args.pending else None)
    for level in args.levels:
        try:
            check_level(report, level, args.build, args.flow, tech_mk, args.slice_lef)
        except (Missing, KeyError, ValueError) as error:
            report.item(level, "inputs", False, str(error))
    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} item(s) failed, {report.open} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
