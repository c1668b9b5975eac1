#!/usr/bin/env python3
# =============================================================================
# make_tech.py : ASAP7 technology set-up from the installed kit
# =============================================================================

import argparse
import csv
import gzip
import io
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy

REPO = Path(__file__).resolve().parent.parent
# Each level gets its own fitted table: the top's wires are denser and longer.
LEVELS = ("rae_slice", "rae")


def fitted_table(level):
    return REPO / "tech" / f"layer_rc_fitted_{level}.csv"

FLAVOURS = (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL"))
CORNERS = ("SS", "TT", "FF")
FAMILIES = (
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}_{corner}_nldm_220123.lib",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
)
MACROS = ("fakeram_256x128", "fakeram7_64x256")
ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Header attributes that every merged file must share
UNIT_ATTRIBUTES = (
    "delay_model", "time_unit", "voltage_unit", "current_unit",
    "capacitive_load_unit", "pulling_resistance_unit", "leakage_power_unit",
    "nom_process", "nom_temperature", "nom_voltage",
)

NAMED_GROUPS = ("lu_table_template", "power_lut_template", "operating_conditions",
                "input_voltage", "output_voltage", "type")
TEMPLATE_GROUPS = ("lu_table_template", "power_lut_template")

# Cells of 0.33 drive and less are slow at SS and crowd their pins.
WEAK_DRIVE = re.compile(r"x(p33|p25|p2)_ASAP7")

# Hold repair takes only these cells, in RVT, the slowest flavour. The delay
# cells are barred in synthesis in every flavour, and in layout outside hold
# repair, so that no other step adds or swaps them.
HOLD_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx3", "BUFx4")
DELAY_CELLS = HOLD_CELLS[:4]
HOLD_FLAVOUR = "R"

# Clock tree buffers, root first
CLOCK_CELLS = ("BUFx12f", "BUFx16f", "BUFx8", "BUFx6f", "BUFx4")
CLOCK_FLAVOUR = "L"


# -----------------------------------------------------------------------------
# Small helpers
# -----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
        return handle.read()


def write_if_changed(path, text):
    path = Path(path)
    data = text.encode("utf-8")
    if path.exists() and path.read_bytes() == data:
        return False
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_bytes(data)
    os.replace(temporary, path)
    return True


def fail(message):
    sys.exit(f"make_tech.py: {message}")


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
GROUP_HEAD = re.compile(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{", re.S)
SIMPLE_HEAD = re.compile(r"\s*(\w+)\s*(?::|\()", re.S)


def split_library(text, source):
    """Return prologue, library name and the top-level statements of the body."""
    head = re.search(r"library\s*\(\s*([^)]+?)\s*\)\s*\{", text)
    if not head:
        fail(f"{source}: no library group")
    prologue = text[:head.start()]
    statements = []
    depth = 1
    start = head.end()
    for match in TOKEN.finditer(text, head.end()):
        token = match.group()
        if token[0] in '/"':
            continue
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 1:
                statements.append(text[start:match.end()])
                start = match.end()
            elif depth == 0:
                tail = text[start:match.start()].strip()
                if tail:
                    fail(f"{source}: text before the closing brace: {tail[:40]}")
                return prologue, head.group(1), statements
        elif token == ";" and depth == 1:
            statements.append(text[start:match.end()])
            start = match.end()
    fail(f"{source}: library group is not closed")


LEADING_COMMENTS = re.compile(r"(\s*/\*.*?\*/)+", re.S)


def classify(statement):
    statement = LEADING_COMMENTS.sub("", statement, count=1) if statement.lstrip().startswith("/*") else statement
    group = GROUP_HEAD.match(statement)
    if group:
        return "group", group.group(1), group.group(2)
    simple = SIMPLE_HEAD.match(statement)
    if simple:
        return "simple", simple.group(1), statement.strip()
    fail(f"unparsed Liberty statement: {statement.strip()[:60]}")


def normalized(text):
    return " ".join(text.split())


def read_library(path):
    text = read_text(path)
    prologue, name, statements = split_library(text, path)
    header = []
    cells = []
    for statement in statements:
        kind, key, value = classify(statement)
        if kind == "group" and key == "cell":
            cells.append((value, statement.strip("\n")))
        else:
            header.append((kind, key, value, statement.strip("\n")))
    return {"path": str(path), "prologue": prologue.strip(), "name": name,
            "header": header, "cells": cells}


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

def output_pins(cell_text):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", cell_text):
        window = cell_text[match.end():match.end() + 400]
        if re.search(r"direction\s*:\s*output", window):
            pins.append(match.group(1))
    return tuple(sorted(pins))


def clock_edge(cell_text):
    match = re.search(r'clocked_on\s*:\s*"([^"]+)"', cell_text)
    return match.group(1) if match else None


def flops_without_scan_twin(cells):
    """Flip-flops that scan insertion cannot swap one for one."""
    flops = {}
    scans = {}
    for name, text in cells:
        if not re.search(r"\bff\s*\(", text):
            continue
        inputs = set(re.findall(r"\bpin\s*\(\s*(\w+)\s*\)", text))
        entry = (clock_edge(text), output_pins(text), inputs)
        if {"SE", "SI"} <= inputs:
            scans[name] = entry
        else:
            flops[name] = entry
    barred = []
    for name, (edge, outputs, inputs) in flops.items():
        twin = any(scan_edge == edge and scan_outputs == outputs
                   and inputs - {"D"} <= scan_inputs
                   for scan_edge, scan_outputs, scan_inputs in scans.values())
        if not twin:
            barred.append(name)
    return sorted(barred)


def scan_cells(cells):
    return sorted(name for name, text in cells
                  if re.search(r"\bpin\s*\(\s*SI\s*\)", text))


def dont_use_cells(cells):
    names = {name for name, _ in cells}
    barred = set(flops_without_scan_twin(cells))
    barred |= {name for name in names if WEAK_DRIVE.search(name)}
    return sorted(barred)


# -----------------------------------------------------------------------------
# Liberty merge
# -----------------------------------------------------------------------------

def merge_corner(kit, corner, out):
    libraries = []
    for vt, _ in FLAVOURS:
        for family in FAMILIES:
            path = kit / "lib" / "NLDM" / ("asap7sc7p5t_" + family.format(vt=vt, corner=corner))
            if not path.exists():
                fail(f"missing kit file {path}")
            libraries.append(read_library(path))

    first = libraries[0]
    units = {key: normalized(value) for kind, key, value, _ in first["header"]
             if kind == "simple" and key in UNIT_ATTRIBUTES}
    groups = {}
    header_text = []
    cells = []
    seen = set()
    for library in libraries:
        renames = {}
        for kind, key, value, text in library["header"]:
            if kind == "simple":
                if key in UNIT_ATTRIBUTES and normalized(value) != units.get(key):
                    fail(f"{library['path']}: {key} differs from {first['path']}")
                if library is first:
                    header_text.append(text)
                continue
            # Named definitions merge by name, unnamed ones (driver waveforms) by content.
            identity = (key, value) if key in NAMED_GROUPS else (key, normalized(text))
            if identity in groups and groups[identity] != normalized(text):
                if key not in TEMPLATE_GROUPS:
                    fail(f"{library['path']}: group {key} ({value}) differs between files")
                # Families reuse template names with other indexes, so this file's copy is renamed.
                family = "_".join(library["name"].split("_")[1:3])
                renamed = f"{value}_{family}"
                renames[value] = renamed
                text = re.sub(r"\(\s*" + re.escape(value) + r"\s*\)", f"({renamed})", text, count=1)
                identity = (key, renamed)
            if identity in groups:
                continue
            groups[identity] = normalized(text)
            header_text.append(text)
        for name, text in library["cells"]:
            if name in seen:
                fail(f"{library['path']}: cell {name} defined twice")
            seen.add(name)
            for old, new in renames.items():
                text = re.sub(r"\(\s*" + re.escape(old) + r"\s*\)", f"({new})", text)
            cells.append((name, text))

    barred = set(dont_use_cells(cells))
    sources = " ".join(Path(library["path"]).name for library in libraries)
    name = f"asap7_{corner}"
    parts = [first["prologue"], "",
             f"/* {name}.lib: generated by tech/make_tech.py from the installed kit.",
             "   RVT, LVT and SLVT merged; cells on the don't-use list carry dont_use.",
             f"   Sources: {sources} */", "",
             f"library ({name}) {{"]
    parts.extend(header_text)
    for cell_name, text in cells:
        if cell_name in barred:
            text = re.sub(r"(cell\s*\([^)]*\)\s*\{)", r"\1\n    dont_use : true;", text, count=1)
        parts.append(text)
    parts.append("}")
    changed = write_if_changed(out / f"{name}.lib", "\n".join(parts) + "\n")
    return corner, [cell for cell, _ in cells], sorted(barred), scan_cells(cells), changed


# -----------------------------------------------------------------------------
# Macro views
# -----------------------------------------------------------------------------

def copy_macro_views(kit, out):
    written = []
    for macro in MACROS:
        source = kit / "lib" / "NLDM" / f"{macro}.lib"
        if not source.exists():
            fail(f"missing kit file {source}")
        text = read_text(source)
        head = re.search(r"library\s*\(\s*" + re.escape(macro) + r"\s*\)", text)
        if not head:
            fail(f"{source}: library is not named {macro}")
        for corner in CORNERS:
            # The macros have a typical view only; the 10% derate is set in the SDC.
            body = text[:head.start()] + f"library ({macro}_{corner})" + text[head.end():]
            banner = (f"/* {macro}_{corner}.lib: generated by tech/make_tech.py, "
                      f"a renamed copy of the kit's typical view {source.name}. */\n")
            write_if_changed(out / f"{macro}_{corner}.lib", banner + body)
            written.append(f"{macro}_{corner}.lib")
    return written


# -----------------------------------------------------------------------------
# Layer resistance and capacitance
# -----------------------------------------------------------------------------

def read_kit_rc(kit):
    layers = {}
    vias = {}
    wires = {}
    for line in (kit / "setRC.tcl").read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            values = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(values["-resistance"]), float(values["-capacitance"]))
        else:
            fail(f"setRC.tcl: unparsed line: {line}")
    return layers, vias, wires


def read_rule_resistance(kit):
    """Sheet resistance per um of each metal from the OpenRCX rules (RESOVER)."""
    resistance = {}
    lines = (kit / "rcx_patterns.rules").read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if match:
            values = lines[index + 2].split()
            resistance[f"M{match.group(1)}"] = float(values[-1])
    return resistance


def read_fitted_table(table):
    if not table.exists():
        return {}
    fitted = {}
    with open(table, newline="") as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            fitted[row["layer"]] = (float(row["resistance_kohm_per_um"]),
                                    float(row["capacitance_ff_per_um"]))
    return fitted


def write_layer_rc(kit, out, table, name="layer_rc.tcl"):
    layers, vias, wires = read_kit_rc(kit)
    rule_resistance = read_rule_resistance(kit)
    fitted = read_fitted_table(table) if table else {}
    origin = f"{kit.name}/setRC.tcl"
    if fitted:
        origin = str(table.resolve().relative_to(REPO)) if table.resolve().is_relative_to(REPO) else str(table)

    lines = [
        "# " + "=" * 77,
        f"# {name} : per-layer wire R and C for estimates",
        "# " + "=" * 77,
        f"# Generated by tech/make_tech.py from {origin}. Units: kohm/um and fF/um.",
        "",
        "# Routing layers",
    ]
    for layer in ROUTING_LAYERS:
        if layer in fitted:
            resistance, capacitance = fitted[layer]
        elif layer in layers:
            resistance, capacitance = layers[layer]
        else:
            resistance, capacitance = rule_resistance[layer], None
        text = f"set_layer_rc -layer {layer:<3} -resistance {resistance:.5e}"
        if capacitance is not None:
            text += f" -capacitance {capacitance:.5e}"
        lines.append(text)
    lines.append("")
    lines.append("# Vias")
    for via in sorted(vias):
        lines.append(f"set_layer_rc -via {via:<3} -resistance {vias[via]:.5e}")
    lines.append("")
    lines.append("# Wire estimates")
    for use in ("signal", "clock"):
        if f"{use}_h" in fitted and f"{use}_v" in fitted:
            across, down = fitted[f"{use}_h"], fitted[f"{use}_v"]
            lines.append(f"set_wire_rc -{use:<6} -h_resistance {across[0]:.5e} -h_capacitance {across[1]:.5e} "
                         f"-v_resistance {down[0]:.5e} -v_capacitance {down[1]:.5e}")
    if "signal_h" not in fitted:
        signal = wires["signal"]
        lines.append(f"set_wire_rc -signal -resistance {signal[0]:.5e} -capacitance {signal[1]:.5e}")
    if "clock_h" not in fitted:
        lines.append("# The kit's clock figure (51 ohm/um) is for M2 and M3. The tree is routed from M4 up.")
        lines.append("set_wire_rc -clock  -layer M5")
    write_if_changed(out / name, "\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Fit to OpenRCX extraction
# -----------------------------------------------------------------------------

def def_tokens(path):
    with (gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            yield from line.replace("(", " ( ").replace(")", " ) ").split()


def unescape(name):
    return name.replace("\\", "")


def via_layers_from_lef(kit):
    cuts = {}
    current = None
    for line in (kit / "lef" / "asap7_tech_1x_201209.lef").read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            current = words[1]
        elif current and len(words) >= 2 and words[0] == "LAYER" and re.match(r"V\d$", words[1]):
            cuts[current] = words[1]
        elif current and words[:1] == ["END"]:
            current = None
    return cuts


def read_routed_def(path, cuts):
    """Per net: wire length in um on each layer, via count on each cut layer, clock flag."""
    tokens = def_tokens(path)
    units = 1000.0
    nets = {}
    section = None
    for token in tokens:
        if token == "UNITS":
            next(tokens), next(tokens)
            units = float(next(tokens))
        elif token == "VIAS" and section is None:
            section = "VIAS"
        elif token == "NETS" and section is None:
            section = "NETS"
            break
        elif section == "VIAS" and token == "-":
            name = next(tokens)
            for word in tokens:
                if re.match(r"V\d$", word):
                    cuts.setdefault(name, word)
                if word == ";":
                    break
        elif section == "VIAS" and token == "END":
            section = None
    if section != "NETS":
        fail(f"{path}: no NETS section")
    next(tokens)
    next(tokens)
    while True:
        token = next(tokens)
        if token == "END":
            break
        if token != "-":
            continue
        name = unescape(next(tokens))
        lengths = {}
        vias = {}
        clock = False
        layer = None
        last = None
        state = None
        for word in tokens:
            if word == ";":
                break
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = next(tokens)
                last = None
                state = "wire"
            elif word == "USE":
                clock = next(tokens) == "CLOCK"
            elif word == "+":
                state = None
            elif state == "wire" and word == "(":
                x = next(tokens)
                y = next(tokens)
                word = next(tokens)
                if word != ")":
                    word = next(tokens)
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            elif state == "wire" and word in ("MASK", "TAPER", "STYLE", "TAPERRULE"):
                if word != "TAPER":
                    next(tokens)
            elif state == "wire" and word == "RECT":
                for _ in range(6):
                    next(tokens)
            elif state == "wire" and word == "VIRTUAL":
                for _ in range(4):
                    next(tokens)
            elif state == "wire":
                cut = cuts.get(word)
                if cut is None:
                    fail(f"{path}: net {name}: unknown via {word}")
                vias[cut] = vias.get(cut, 0) + 1
        nets[name] = (lengths, vias, clock)
    return nets


def read_spef(path):
    """Per net: total capacitance in fF and summed resistance in kohm."""
    with (gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)) as handle:
        text = handle.read()
    scale = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    resistance_scale = {"OHM": 1e-3, "KOHM": 1.0}
    c_unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    r_unit = re.search(r"^\*R_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not c_unit or not r_unit:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    c_factor = float(c_unit.group(1)) * scale[c_unit.group(2).upper()]
    r_factor = float(r_unit.group(1)) * resistance_scale[r_unit.group(2).upper()]
    names = {}
    block = re.search(r"^\*NAME_MAP\s*\n(.*?)\n\s*\n", text, re.S | re.M)
    if block:
        for line in block.group(1).splitlines():
            words = line.split()
            if len(words) == 2:
                names[words[0]] = unescape(words[1])
    nets = {}
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+(\S+)(.*?)^\*END", text, re.S | re.M):
        name = names.get(match.group(1), unescape(match.group(1)))
        body = match.group(3)
        resistance = 0.0
        section = re.search(r"^\*RES\s*\n(.*?)(?=^\*|\Z)", body, re.S | re.M)
        if section:
            for line in section.group(1).splitlines():
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
        nets[name] = (float(match.group(2)) * c_factor, resistance * r_factor)
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


def least_squares(rows, targets, weights):
    matrix = numpy.array(rows) * weights[:, None]
    vector = numpy.array(targets) * weights
    solution, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    return solution


def layer_directions(kit):
    directions = {}
    current = None
    for line in (kit / "lef" / "asap7_tech_1x_201209.lef").read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            current = words[1]
        elif current and words[:1] == ["DIRECTION"]:
            directions[current] = words[1].rstrip(";").lower()
        elif words[:1] == ["END"]:
            current = None
    return directions


def read_segments(path):
    """Extracted wire per net, use and layer: segments, um, ohm, fF."""
    rows = []
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("# end"):
                ended = True
            if line.startswith("#") or line.startswith("net\t"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 8:
                fail(f"{path}: unparsed line: {line.strip()[:60]}")
            net, use, layer, count, length, resistance, capacitance, ground = words
            rows.append((net, use, layer, int(count), float(length), float(resistance),
                         float(capacitance), float(ground)))
    if not ended or not rows:
        fail(f"{path}: no segments, or the file is cut short")
    return rows


def segment_capacitance(kit, segment_paths):
    """Extracted wire of each use and layer: length in um, C in fF, nets."""
    directions = layer_directions(kit)
    totals = {}
    for path in segment_paths:
        for net, use, layer, _, length, _, capacitance, _ in read_segments(path):
            if layer not in directions:
                continue
            entry = totals.setdefault((use, layer), [0.0, 0.0, set()])
            entry[0] += length
            entry[1] += capacitance
            entry[2].add(net)
    return totals


def fit(kit, pairs, minimum_length, segment_paths):
    cuts = via_layers_from_lef(kit)
    samples = []
    for def_path, spef_path in pairs:
        routed = read_routed_def(def_path, dict(cuts))
        extracted = read_spef(spef_path)
        missing = [name for name in routed if routed[name][0] and name not in extracted]
        if len(missing) > 0.01 * len(routed):
            fail(f"{spef_path}: {len(missing)} routed nets of {def_path} are not extracted")
        for name, (lengths, vias, clock) in routed.items():
            total = sum(lengths.values())
            if total < minimum_length or name not in extracted:
                continue
            samples.append((lengths, vias, clock, *extracted[name]))
    if not samples:
        fail("no routed nets to fit")

    # Resistance is linear in each net's layer lengths and via counts, so a
    # fit over nets is exact.
    layers = sorted({layer for lengths, *_ in samples for layer in lengths},
                    key=lambda layer: int(layer[1:]))
    via_layers = sorted({cut for _, vias, *_ in samples for cut in vias})
    length_rows = [[lengths.get(layer, 0.0) for layer in layers] for lengths, *_ in samples]
    via_rows = [[vias.get(cut, 0) for cut in via_layers] for _, vias, *_ in samples]
    resistance = [sample[4] for sample in samples]
    r_weights = 1.0 / numpy.maximum(numpy.array(resistance), 1e-6)
    r_fit = dict(zip(layers, least_squares([a + b for a, b in zip(length_rows, via_rows)], resistance,
                                           r_weights)))

    # Capacitance is not fitted over nets: layers that share nets make such a
    # fit trade one layer against another (M2 against M3 by 8 % between two
    # layouts). Each layer's unit C is the extracted C of its own segments
    # over their length.
    segments = segment_capacitance(kit, segment_paths)
    directions = layer_directions(kit)

    def unit(keys):
        length = sum(segments[key][0] for key in keys)
        capacitance = sum(segments[key][1] for key in keys)
        nets = set().union(*(segments[key][2] for key in keys))
        return length, capacitance, len(nets)

    table = []
    for layer in layers:
        keys = [key for key in segments if key[1] == layer]
        length, capacitance, nets = unit(keys)
        if length <= 0:
            fail(f"no extracted segment on {layer}")
        table.append((layer, r_fit[layer], capacitance / length, nets, length))

    # Placement has no layers, so its wire takes the mean of the layers that
    # the router used for that kind of net, in that direction.
    for use in ("signal", "clock"):
        for direction in ("h", "v"):
            keys = [key for key in segments if key[0] == use and key[1] in r_fit
                    and directions[key[1]][0] == direction]
            length, capacitance, nets = unit(keys)
            if length <= 0:
                continue
            resistance = sum(r_fit[key[1]] * segments[key][0] for key in keys) / length
            table.append((f"{use}_{direction}", resistance, capacitance / length, nets, length))
    return table


def report_refit(previous, table):
    """Change of each row against the table that the fit replaces, in percent."""
    worst = 0.0
    for layer, resistance, capacitance, _, _ in table:
        if layer not in previous:
            print(f"fit {layer:<9} new row")
            continue
        changes = [100.0 * (new - old) / old for new, old in zip((resistance, capacitance), previous[layer])]
        if re.fullmatch(r"M\d+", layer):
            worst = max(worst, *map(abs, changes))
        print(f"fit {layer:<9} R {changes[0]:+6.2f} %  C {changes[1]:+6.2f} %")
    print(f"fit: largest layer change {worst:.2f} %")


def write_fitted_table(path, table, pairs, segment_paths):
    negative = [row[0] for row in table if row[1] <= 0 or row[2] <= 0]
    if negative:
        fail(f"fit gave a non-positive value on {', '.join(negative)}; add routed nets on those layers")
    sources = " ".join(f"{Path(d).name}+{Path(s).name}" for d, s in pairs)
    segments = " ".join(Path(path).name for path in segment_paths)
    buffer = io.StringIO()
    buffer.write("# Generated by tech/make_tech.py --fit from OpenRCX extraction of routed "
                 f"databases: R from {sources}, C from {segments}\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["layer", "resistance_kohm_per_um", "capacitance_ff_per_um", "nets", "wire_um"])
    for layer, resistance, capacitance, nets, length in table:
        writer.writerow([layer, f"{resistance:.5e}", f"{capacitance:.5e}", nets, f"{length:.0f}"])
    write_if_changed(path, buffer.getvalue())


# -----------------------------------------------------------------------------
# Lists and make fragment
# -----------------------------------------------------------------------------

def write_list(path, names):
    write_if_changed(path, "".join(f"{name}\n" for name in names))


def write_make_fragment(kit, out, macro_views):
    lef = kit / "lef"
    lines = [
        "# tech.mk: generated by tech/make_tech.py",
        f"TECH_KIT          := {kit}",
        f"TECH_DIR          := {out}",
        f"TECH_TECH_LEF     := {lef / 'asap7_tech_1x_201209.lef'}",
        "TECH_CELL_LEFS    := " + " ".join(str(lef / f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for _, tag in FLAVOURS),
        "TECH_MACRO_LEFS   := " + " ".join(str(lef / f"{macro}.lef") for macro in MACROS),
        "TECH_CELL_GDS     := " + " ".join(str(kit / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds") for _, tag in FLAVOURS),
    ]
    for corner in CORNERS:
        lines.append(f"TECH_LIB_{corner}       := {out / f'asap7_{corner}.lib'}")
        views = [str(out / name) for name in macro_views if name.endswith(f"_{corner}.lib")]
        lines.append(f"TECH_MACRO_LIBS_{corner} := " + " ".join(views))
    for variable, name in (("TECH_DONT_USE", "dont_use.txt"), ("TECH_SYNTH_DONT_USE", "dont_use_synth.txt"),
                           ("TECH_CLOCK_CELLS", "clock_cells.txt"), ("TECH_HOLD_CELLS", "hold_cells.txt"),
                           ("TECH_DELAY_CELLS", "delay_cells.txt")):
        lines.append(f"{variable:<17} := {out / name}")
    lines.append(f"TECH_LAYER_RC     := {out / 'layer_rc.tcl'}")
    for level in LEVELS:
        lines.append(f"TECH_LAYER_RC_{level} := {out / f'layer_rc_{level}.tcl'}")
    lines.append(f"TECH_RCX_RULES    := {kit / 'rcx_patterns.rules'}")
    write_if_changed(out / "tech.mk", "\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="ASAP7 technology set-up from the installed kit")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--fit", nargs=2, action="append", metavar=("DEF", "SPEF"),
                        help="routed DEF and its OpenRCX SPEF of the level in --level; "
                             "rewrites tech/layer_rc_fitted_LEVEL.csv")
    parser.add_argument("--segments", action="append", metavar="TSV",
                        help="extracted segments of the same layouts (scripts/rc_segments.py)")
    parser.add_argument("--level", choices=LEVELS, help="level whose table --fit writes")
    parser.add_argument("--fit-min-length", type=float, default=20.0)
    parser.add_argument("--table", type=Path, help="table that --fit writes, in place of the level's")
    arguments = parser.parse_args()

    kit = arguments.kit.resolve()
    out = arguments.out
    if not (kit / "setRC.tcl").exists():
        fail(f"no ASAP7 kit at {kit}")
    out.mkdir(parents=True, exist_ok=True)

    if arguments.fit:
        if not arguments.level and not arguments.table:
            fail("--fit needs --level or --table")
        if not arguments.segments:
            fail("--fit needs --segments")
        table = fit(kit, arguments.fit, arguments.fit_min_length, arguments.segments)
        path = arguments.table or fitted_table(arguments.level)
        report_refit(read_fitted_table(path), table)
        write_fitted_table(path, table, arguments.fit, arguments.segments)

    with ProcessPoolExecutor(max_workers=max(1, min(arguments.jobs, len(CORNERS)))) as pool:
        results = list(pool.map(merge_corner, [kit] * len(CORNERS), CORNERS, [out] * len(CORNERS)))

    names = {corner: cells for corner, cells, _, _, _ in results}
    barred = {corner: cells for corner, _, cells, _, _ in results}
    if any(names[corner] != names["SS"] or barred[corner] != barred["SS"] for corner in CORNERS):
        fail("the corners do not hold the same cells")
    cells = set(names["SS"])
    dont_use = barred["SS"]
    scans = results[0][3]
    hold = [f"{cell}_ASAP7_75t_{HOLD_FLAVOUR}" for cell in HOLD_CELLS]
    clock = [f"{cell}_ASAP7_75t_{CLOCK_FLAVOUR}" for cell in CLOCK_CELLS]
    for name in hold + clock:
        if name not in cells or name in dont_use:
            fail(f"{name} is missing or barred")

    # Scan cells come with scan insertion and delay cells with hold repair, so synthesis uses neither.
    delay = sorted(name for name in cells if name.split("_")[0] in DELAY_CELLS)
    synth_dont_use = sorted(set(dont_use) | set(scans) | set(delay))

    write_list(out / "dont_use.txt", dont_use)
    write_list(out / "dont_use_synth.txt", synth_dont_use)
    write_list(out / "hold_cells.txt", hold)
    write_list(out / "delay_cells.txt", delay)
    write_list(out / "clock_cells.txt", clock)
    macro_views = copy_macro_views(kit, out)
    write_layer_rc(kit, out, None)
    for level in LEVELS:
        write_layer_rc(kit, out, fitted_table(level), f"layer_rc_{level}.tcl")
    write_make_fragment(kit, out, macro_views)
    print(f"make_tech.py: {len(cells)} cells a corner, {len(dont_use)} barred, "
          f"{len(synth_dont_use)} barred in synthesis, written to {out}")


if __name__ == "__main__":
    main()
