#!/usr/bin/env python3
# ==============================================================================
# check_rc.py : layer RC and pre-route capacitance against extraction
# ==============================================================================

import argparse
import json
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

# The segment dump must reproduce the sign-off extraction net by net.
MAX_SEGMENT_ERROR_PCT = 1.0
MIN_SEGMENT_NETS_PCT = 99.0

ERROR_BINS_PCT = (-30.0, -15.0, -5.0, 5.0, 15.0, 30.0)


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
        self.figures = {"level": level, "layers": [], "stages": {}}

    def item(self, name, passed, figure):
        self.failed += not passed
        print(f"{self.level:<10} {name:<20} {'PASS' if passed else 'FAIL'}  {figure}")

    def note(self, name, figure):
        print(f"{self.level:<10} {name:<20} ----  {figure}")


# ------------------------------------------------------------------------------
# Per-layer unit R and C
# ------------------------------------------------------------------------------
def check_layers(report, kit, def_path, extracted, segments, table):
    try:
        fitted = make_tech.fit(kit, [(str(def_path), str(extracted))], MIN_NET_LENGTH_UM, [str(segments)])
    except SystemExit as stop:
        raise ValueError(str(stop.code))
    layers = [row for row in fitted if re.fullmatch(r"M\d+", row[0])]
    total = sum(row[4] for row in layers)
    for layer, resistance, capacitance, nets, length in layers:
        share = 100.0 * length / total
        figures = {"layer": layer, "extracted_r": resistance, "extracted_c": capacitance, "nets": nets,
                   "wire_um": length, "share_pct": share, "judged": share >= MIN_LAYER_SHARE_PCT}
        report.figures["layers"].append(figures)
        if share < MIN_LAYER_SHARE_PCT:
            report.note(f"{layer} R, C", f"not judged: {share:.2f} % of the wire, {nets} nets")
            continue
        if layer not in table or table[layer][1] is None:
            report.item(f"{layer} R, C", False, f"the layer table gives no R or C for {layer}")
            continue
        figures["table_r"], figures["table_c"] = table[layer]
        for name, value, reference, unit in (("R", table[layer][0], resistance, "kohm/um"),
                                             ("C", table[layer][1], capacitance, "fF/um")):
            error = error_pct(value, reference)
            report.item(f"{layer} {name}", abs(error) <= MAX_LAYER_ERROR_PCT,
                        f"table {value:.4e}, extracted {reference:.4e} {unit} ({error:+.1f} %, limit "
                        f"{MAX_LAYER_ERROR_PCT:.0f} %); {nets} nets, {length:.0f} um, {share:.1f} % of the wire")


def check_segments(report, segments, extracted):
    """The segment dump stands for the sign-off extraction only if its nets add up to it."""
    totals = {}
    for net, _, _, _, _, _, capacitance, _ in make_tech.read_segments(segments):
        totals[net] = totals.get(net, 0.0) + capacitance
    nets = [net for net, (capacitance, _) in extracted.items() if capacitance > 0]
    within = sum(1 for net in nets if net in totals
                 and abs(error_pct(totals[net], extracted[net][0])) <= MAX_SEGMENT_ERROR_PCT)
    share = 100.0 * within / len(nets)
    report.item("segments", share >= MIN_SEGMENT_NETS_PCT,
                f"{share:.2f} % of {len(nets)} extracted nets within {MAX_SEGMENT_ERROR_PCT:.0f} % of their "
                f"segments' sum (at least {MIN_SEGMENT_NETS_PCT:.0f} %)")


# ------------------------------------------------------------------------------
# Net capacitance before routing
# ------------------------------------------------------------------------------
def distribution(errors):
    if not len(errors):
        return {}
    edges = (-numpy.inf,) + ERROR_BINS_PCT + (numpy.inf,)
    counts, _ = numpy.histogram(errors, bins=edges)
    return {"nets": int(len(errors)),
            "within_pct": float(100.0 * numpy.mean(numpy.abs(errors) <= MAX_NET_ERROR_PCT)),
            "percentiles": {str(rank): float(numpy.percentile(errors, rank)) for rank in (5, 25, 50, 75, 95)},
            "bins_pct": list(ERROR_BINS_PCT), "counts": [int(count) for count in counts]}


def check_nets(report, name, routed, extracted, estimated):
    long_nets = sorted(net for net, (lengths, _, _) in routed.items()
                       if sum(lengths.values()) > MIN_NET_LENGTH_UM)
    if not long_nets:
        raise ValueError(f"no routed net is longer than {MIN_NET_LENGTH_UM:.0f} um")
    errors = []
    clock = []
    unmatched = 0
    for net in long_nets:
        if net not in extracted or net not in estimated or extracted[net][0] <= 0:
            unmatched += 1
            continue
        errors.append(error_pct(estimated[net][0], extracted[net][0]))
        clock.append(routed[net][2])
    errors = numpy.array(errors)
    clock = numpy.array(clock, dtype=bool)

    # A net that either side lacks counts as missed.
    within = int(numpy.sum(numpy.abs(errors) <= MAX_NET_ERROR_PCT))
    share = 100.0 * within / len(long_nets)
    spread = (f"median {numpy.median(errors):+.1f} %, 95th percentile of |error| "
              f"{numpy.percentile(numpy.abs(errors), 95):.1f} %") if len(errors) else "no net matched"
    report.item(f"{name} C", share >= MIN_NETS_WITHIN_PCT,
                f"{share:.1f} % of {len(long_nets)} nets over {MIN_NET_LENGTH_UM:.0f} um within "
                f"{MAX_NET_ERROR_PCT:.0f} % (at least {MIN_NETS_WITHIN_PCT:.0f} %); {spread}; "
                f"{unmatched} unmatched")
    figures = {"long_nets": len(long_nets), "within_pct": share, "unmatched": unmatched,
               "all": distribution(errors)}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        figures[kind] = distribution(errors[chosen])
        if chosen.any():
            report.note(f"{name} {kind}", f"{figures[kind]['within_pct']:.1f} % of {int(chosen.sum())} nets "
                        f"within {MAX_NET_ERROR_PCT:.0f} %, median {numpy.median(errors[chosen]):+.1f} %")
    report.figures["stages"][name] = figures


def main():
    parser = argparse.ArgumentParser(description="layer RC and pre-route net capacitance against extraction")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final routed DEF")
    parser.add_argument("--extracted", type=Path, required=True, help="its extracted SPEF")
    parser.add_argument("--segments", type=Path, required=True,
                        help="extracted segments of the same layout (scripts/rc_segments.py)")
    parser.add_argument("--estimate", nargs=2, action="append", default=[], metavar=("NAME", "SPEF"),
                        help="pre-route estimate of the same layout")
    parser.add_argument("--layer-rc", type=Path, required=True, help="layer table used by the estimates")
    parser.add_argument("--kit", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--json", type=Path, help="figures for the correlation tables")
    arguments = parser.parse_args()

    report = Report(arguments.level)
    try:
        if not arguments.estimate:
            raise Missing("no pre-route estimate given")
        table = read_layer_table(arguments.layer_rc)
        def_path = need(arguments.def_path)
        extracted_path = need(arguments.extracted)
        segments_path = need(arguments.segments)
        estimate_paths = [(name, need(path)) for name, path in arguments.estimate]

        check_layers(report, arguments.kit, def_path, extracted_path, segments_path, table)

        routed = make_tech.read_routed_def(def_path, make_tech.via_layers_from_lef(arguments.kit))
        extracted = make_tech.read_spef(extracted_path)
        check_segments(report, segments_path, extracted)
        for name, path in estimate_paths:
            check_nets(report, name, routed, extracted, make_tech.read_spef(path))
    except SystemExit as stop:
        report.item("inputs", False, str(stop.code))
    except (Missing, ValueError, KeyError, OSError, StopIteration) as error:
        report.item("inputs", False, str(error) or type(error).__name__)

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} item(s) failed")
    if arguments.json:
        report.figures["failed"] = report.failed
        arguments.json.write_text(json.dumps(report.figures, indent=1) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
