#!/usr/bin/env python3
# =============================================================================
# port_budget.py : repeated 400 um spine-to-slice wire at SS
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

LENGTH_UM = 400.0
LAYERS = ("M4", "M5")
SECTIONS = 4
FLOP = "DFFHQNx2_ASAP7_75t_L"
FASTEST_FLOP = "DFFHQNx1_ASAP7_75t_SL"
PORT_BUFFER = "BUFx4_ASAP7_75t_L"
REPEATERS = ("BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L")
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
SHORT_UM = 10.0


def layer_rc(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    resistance = sum(values[layer][0] for layer in LAYERS) / len(LAYERS)
    capacitance = sum(values[layer][1] for layer in LAYERS) / len(LAYERS)
    return resistance, capacitance


# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------

def chain(prefix, driver_pin, sink_pin, repeater, count):
    """Instances and nets of a wire cut into count + 1 equal segments."""
    instances = [(f"{prefix}_rep{index}", repeater) for index in range(count)]
    pins = [driver_pin] + [f"{name}:A" for name, _ in instances]
    outputs = [f"{name}:Y" for name, _ in instances]
    segments = []
    for index in range(count + 1):
        start = driver_pin if index == 0 else outputs[index - 1]
        end = sink_pin if index == count else pins[index + 1]
        segments.append((f"{prefix}_w{index}", start, end))
    return instances, segments


def write_design(folder, repeater, count, resistance, capacitance, length=LENGTH_UM, launch=FLOP):
    cells = [("launch", launch), ("capture", FLOP), ("slice_in", PORT_BUFFER), ("slice_out", PORT_BUFFER)]
    in_instances, in_segments = chain("in", "launch:QN", "slice_in:A", repeater, count)
    out_instances, out_segments = chain("out", "slice_out:Y", "capture:D", repeater, count)
    cells += in_instances + out_instances
    segments = in_segments + out_segments

    connections = {name: {} for name, _ in cells}
    connections["launch"].update(CLK="clk", D="d")
    connections["capture"].update(CLK="clk", QN="q")
    connections["slice_in"]["Y"] = "slice_in_y"
    connections["slice_out"]["A"] = "slice_out_a"
    for net, start, end in segments:
        for pin in (start, end):
            instance, port = pin.split(":")
            connections[instance][port] = net
    lines = ["module wire_budget (clk, d, q, slice_out_a, slice_in_y);",
             "  input clk, d, slice_out_a;", "  output q, slice_in_y;"]
    lines += [f"  wire {net};" for net, _, _ in segments]
    for name, cell in cells:
        pins = ", ".join(f".{port}({net})" for port, net in sorted(connections[name].items()))
        lines.append(f"  {cell} {name} ({pins});")
    lines.append("endmodule")
    (folder / "wire_budget.v").write_text("\n".join(lines) + "\n")

    segment_um = length / (count + 1)
    r_section = resistance * segment_um / SECTIONS
    c_section = capacitance * segment_um / SECTIONS
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "wire_budget"', '*DATE ""', '*VENDOR ""',
            '*PROGRAM ""', '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :",
            "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for net, start, end in segments:
        nodes = [start] + [f"{net}:{index}" for index in range(1, SECTIONS)] + [end]
        spef += [f"*D_NET {net} {capacitance * segment_um:.4f}", "*CONN",
                 f"*I {start} O", f"*I {end} I", "*CAP"]
        for index, node in enumerate(nodes):
            share = 0.5 if index in (0, SECTIONS) else 1.0
            spef.append(f"{index + 1} {node} {c_section * share:.5f}")
        spef.append("*RES")
        for index in range(SECTIONS):
            spef.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {r_section:.5f}")
        spef += ["*END", ""]
    (folder / "wire_budget.spef").write_text("\n".join(spef) + "\n")


def measure(folder, liberty, repeater, count):
    script = folder / "wire_budget.tcl"
    script.write_text(f"""read_liberty {liberty}
read_verilog {folder / 'wire_budget.v'}
link_design wire_budget
read_spef {folder / 'wire_budget.spef'}
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {{d slice_out_a}}]
set_timing_derate -late -cell_delay {LATE_DERATE}
set_timing_derate -late -net_delay {LATE_DERATE}
set_timing_derate -late -cell_check {LATE_DERATE}
set_timing_derate -early -cell_delay {EARLY_DERATE}
set_timing_derate -early -net_delay {EARLY_DERATE}
report_arrival -digits 3 slice_in/A
report_arrival -digits 3 slice_out/Y
report_arrival -digits 3 capture/D
report_checks -to capture/D -digits 3
exit
""")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("(clk ^)")]
    arrivals = [max(float(late) for late in re.findall(r"[rf] [-\d.]+:([-\d.]+)", line)) for line in lines]
    earliest = min(float(early) for early in re.findall(r"[rf] ([-\d.]+):", lines[0])) if lines else 0.0
    setup = re.search(r"(-?[\d.]+)\s+[-\d.]+\s+library setup time", result.stdout)
    if result.returncode or len(arrivals) != 3 or not setup:
        sys.exit(f"port_budget.py: sta failed for {repeater} x {count}:\n{result.stdout}{result.stderr}")
    return arrivals[0], arrivals[2] - arrivals[1], -float(setup.group(1)), earliest


def main():
    parser = argparse.ArgumentParser(description="delay of a repeated 400 um wire at SS")
    parser.add_argument("--tech", default="build/tech", type=Path)
    parser.add_argument("--out", default="build/tech/port_budget", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    resistance, capacitance = layer_rc(arguments.tech / "layer_rc.tcl")
    liberty = (arguments.tech / "asap7_SS.lib").resolve()

    results = []
    for repeater in REPEATERS:
        for count in range(0, 7):
            write_design(arguments.out, repeater, count, resistance, capacitance)
            launch_to_port, port_to_capture, setup, _ = measure(arguments.out.resolve(), liberty, repeater, count)
            results.append((launch_to_port, port_to_capture, setup, repeater, count))

    # Shortest case at the fast corner: the spine register right at the slice edge.
    write_design(arguments.out, REPEATERS[0], 0, resistance, capacitance, SHORT_UM, FASTEST_FLOP)
    fast = (arguments.tech / "asap7_FF.lib").resolve()
    earliest = measure(arguments.out.resolve(), fast, REPEATERS[0], 0)[3]
    best_in = min(results, key=lambda row: row[0])
    best_out = min(results, key=lambda row: row[1] + row[2])
    lines = [f"wire {LENGTH_UM:.0f} um on {'/'.join(LAYERS)}: {resistance * 1000:.1f} ohm/um, "
             f"{capacitance:.4f} fF/um, late derate {LATE_DERATE}",
             f"input  best {best_in[3]} x {best_in[4]}: clock to slice port {best_in[0]:.1f} ps",
             f"output best {best_out[3]} x {best_out[4]}: slice port to capture D {best_out[1]:.1f} ps, "
             f"setup {best_out[2]:.1f} ps, together {best_out[1] + best_out[2]:.1f} ps",
             f"input  earliest {FASTEST_FLOP} at FF, {SHORT_UM:.0f} um, early derate {EARLY_DERATE}: "
             f"clock to slice port {earliest:.1f} ps"]
    for row in results:
        lines.append(f"  {row[3]:<20} x {row[4]}  in {row[0]:7.1f}  out {row[1]:7.1f}  setup {row[2]:5.1f}")
    report = "\n".join(lines) + "\n"
    (arguments.out / "port_budget.txt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
