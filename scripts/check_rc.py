#!/usr/bin/env python3
# ==============================================================================
# check_rc.py : layer RC and pre-route capacitance against extraction
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tech"))
import make_tech  # noqa: E402

MAX_LAYER_ERROR_PCT = 5.0
MAX_NET_ERROR_PCT = 15.0
MIN_NETS_WITHIN_PCT = 95.0
MIN_NET_LENGTH_UM = 20.0

# A layer with less than this share of the routed wire gives no stable fit
MIN_LAYER_SHARE_PCT = 1.0


class Missing(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing input {path}")
    return path


def read_layer_table(path):
    """Unit R (kohm/um) and C (fF/um) of each layer, as the estimates use them."""
    table = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if words[:2] != ["set_layer_rc", "-layer"]:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        try:
            table[options["-layer"]] = (float(options["-resistance"]),
                                        float(options["-capacitance"]) if "-capacitance" in options else None)
        except (KeyError, ValueError):
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if not table:
        raise ValueError(f"{path}: no set_layer_rc -layer line")
    return table


def error_pct(value, reference):
    return 100.0 * (value - reference) / reference


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def item(self, name, passed, figure):
        self.failed += not passed
        print(f"{self.level:<10} {name:<20} {'PASS' if passed else 'FAIL'}  {figure}")


# ------------------------------------------------------------------------------
# Per-layer unit R and C
# ------------------------------------------------------------------------------
def check_layers(report, kit, def_path, extracted, table):
    try:
        fitted = make_tech.fit(kit, [(str(def_path), str(extracted))], MIN_NET_LENGTH_UM)
    except SystemExit as stop:
        raise ValueError(str(stop.code))
    layers = [row for row in fitted if re.fullmatch(r"M\d+", row[0])]
    total = sum(row[4] for row in layers)
    for layer, resistance, capacitance, nets, length in layers:
        share = 100.0 * length / total
        if share < MIN_LAYER_SHARE_PCT:
            print(f"{report.level:<10} {layer + ' R, C':<20} ----  not judged: {share:.2f} % of the wire, "
                  f"{nets} nets")
            continue
        if layer not in table or table[layer][1] is None:
            report.item(f"{layer} R, C", False, f"the layer table gives no R or C for {layer}")
            continue
        for name, value, reference, unit in (("R", table[layer][0], resistance, "kohm/um"),
                                             ("C", table[layer][1], capacitance, "fF/um")):
            error = error_pct(value, reference)
            report.item(f"{layer} {name}", abs(error) <= MAX_LAYER_ERROR_PCT,
                        f"table {value:.4e}, extracted {reference:.4e} {unit} ({error:+.1f} %, limit "
                        f"{MAX_LAYER_ERROR_PCT:.0f} %); {nets} nets, {length:.0f} um, {share:.1f} % of the wire")


# ------------------------------------------------------------------------------
# Net capacitance before routing
# ------------------------------------------------------------------------------
def check_nets(report, name, routed, extracted, estimated):
    long_nets = sorted(net for net, (lengths, _, _) in routed.items()
                       if sum(lengths.values()) > MIN_NET_LENGTH_UM)
    if not long_nets:
        raise ValueError(f"no routed net is longer than {MIN_NET_LENGTH_UM:.0f} um")
    errors = []
    unmatched = 0
    for net in long_nets:
        if net not in extracted or net not in estimated or extracted[net][0] <= 0:
            unmatched += 1
            continue
        errors.append(error_pct(estimated[net][0], extracted[net][0]))
    errors = numpy.array(errors)

    # A net that either side lacks counts as missed.
    within = int(numpy.sum(numpy.abs(errors) <= MAX_NET_ERROR_PCT))
    share = 100.0 * within / len(long_nets)
    spread = (f"median {numpy.median(errors):+.1f} %, 95th percentile of |error| "
              f"{numpy.percentile(numpy.abs(errors), 95):.1f} %") if len(errors) else "no net matched"
    report.item(f"{name} C", share >= MIN_NETS_WITHIN_PCT,
                f"{share:.1f} % of {len(long_nets)} nets over {MIN_NET_LENGTH_UM:.0f} um within "
                f"{MAX_NET_ERROR_PCT:.0f} % (at least {MIN_NETS_WITHIN_PCT:.0f} %); {spread}; "
                f"{unmatched} unmatched")


def main():
    parser = argparse.ArgumentParser(description="layer RC and pre-route net capacitance against extraction")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final routed DEF")
    parser.add_argument("--extracted", type=Path, required=True, help="its extracted SPEF")
    parser.add_argument("--estimate", nargs=2, action="append", default=[], metavar=("NAME", "SPEF"),
                        help="pre-route estimate of the same layout")
    parser.add_argument("--layer-rc", type=Path, required=True, help="layer table used by the estimates")
    parser.add_argument("--kit", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    report = Report(arguments.level)
    try:
        if not arguments.estimate:
            raise Missing("no pre-route estimate given")
        table = read_layer_table(arguments.layer_rc)
        def_path = need(arguments.def_path)
        extracted_path = need(arguments.extracted)
        estimate_paths = [(name, need(path)) for name, path in arguments.estimate]

        check_layers(report, arguments.kit, def_path, extracted_path, table)

        routed = make_tech.read_routed_def(def_path, make_tech.via_layers_from_lef(arguments.kit))
        extracted = make_tech.read_spef(extracted_path)
        for name, path in estimate_paths:
            check_nets(report, name, routed, extracted, make_tech.read_spef(path))
    except SystemExit as stop:
        report.item("inputs", False, str(stop.code))
    except (Missing, ValueError, KeyError, OSError, StopIteration) as error:
        report.item("inputs", False, str(error) or type(error).__name__)

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} item(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
