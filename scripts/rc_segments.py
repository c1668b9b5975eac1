# ==============================================================================
# rc_segments.py : extracted wire length, R and C per net and layer
# ==============================================================================

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tech"))
import make_tech  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="extracted wire length, R and C per net and layer")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(arguments.def_path)
    block = design.getBlock()

    # Same cut resistances and rules as the sign-off extraction. Segments are
    # not merged, so that each one lies on a single layer.
    _, vias, _ = make_tech.read_kit_rc(arguments.kit)
    db_tech = tech.getDB().getTech()
    for cut, kohm in vias.items():
        db_tech.findLayer(cut).setResistance(kohm * 1e3)
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -max_res 0 -ext_model_file {arguments.kit / 'rcx_patterns.rules'}")

    units = block.getDbUnitsPerMicron()
    shape = odb.dbShape()
    rows = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        use = "clock" if net.getSigType() == "CLOCK" else "signal"
        layers = {}
        for segment in net.getRSegs():
            capacitance = segment.getCapacitance(0, 1.0)
            ground = segment.getGroundCapacitance(0)
            resistance = segment.getResistance(0)
            wire.getShape(segment.getShapeId(), shape)
            if shape.isVia():
                name, length = "via", 0.0
            else:
                name = shape.getTechLayer().getName()
                width = min(shape.getDX(), shape.getDY())
                length = (max(shape.getDX(), shape.getDY()) - width) / units
            entry = layers.setdefault(name, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += length
            entry[2] += resistance
            entry[3] += capacitance
            entry[4] += ground
        for name, (count, length, resistance, capacitance, ground) in sorted(layers.items()):
            rows.append(f"{net.getName()}\t{use}\t{name}\t{count}\t{length:.4f}\t{resistance:.3f}"
                        f"\t{capacitance:.6f}\t{ground:.6f}\n")
    if not rows:
        sys.exit(f"rc_segments.py: no extracted segment in {arguments.def_path}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# extracted segments of {arguments.def_path}; ohm and fF\n")
        handle.write("net\tuse\tlayer\tsegments\tlength_um\tresistance_ohm\tcapacitance_ff\tground_ff\n")
        handle.writelines(rows)
        handle.write(f"# end {len(rows)}\n")
    print(f"rc_segments.py: {len(rows)} net and layer rows written to {arguments.out}")


if __name__ == "__main__":
    main()
