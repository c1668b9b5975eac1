#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : shift a pattern through every scan chain
# =============================================================================

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
CELL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = ("R", "L", "SL")


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def read_chain_report(path):
    lengths = {}
    slices = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for line in text.splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+)\s+flops\s+(\d+)\s+slices (\d+)", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line!r}")
        chain, flops, count = (int(group) for group in match.groups())
        lengths[chain] = flops
        slices[chain] = count
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths, slices


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit ships behavioural models for the RVT cells only. The LVT and SLVT
# cells have the same function, so their models are renamed copies.
def write_cell_models(kit, work):
    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for group in CELL_FILES:
        matches = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not matches:
            fail(f"no {group} cell models in {kit}")
        sources.append(matches[-1])
    empty = kit / "empty.v"
    if not empty.is_file():
        fail(f"no {empty}")
    sources.append(empty)

    files = []
    modules = set()
    for source in sources:
        text = source.read_text()
        for suffix in VT_SUFFIXES:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            target = folder / f"{source.stem}_{suffix}.v"
            target.write_text(copy)
            files.append(target)
            modules.update(re.findall(r"^\s*module\s+(\w+)", copy, re.M))
    return files, modules


def netlist_masters(path):
    text = path.read_text()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?[\w.\[\]$]+\s*\(", text, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign"}
    return defined, used


# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------
# The scan input of the flop halfway down the netlist is tied low, which
# breaks the one chain that holds it.
def break_chain(netlist, work):
    text = netlist.read_text()
    flops = [match for match in re.finditer(r"^\s*SDFH\w+\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)]
    if not flops:
        fail(f"no scan flops in {netlist}")
    flop = flops[len(flops) // 2]
    body = flop.group(2)
    tied = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
    if tied == body:
        fail(f"{flop.group(1)} has no scan input")
    copy = work / f"{netlist.stem}_broken.v"
    copy.write_text(text[:flop.start(2)] + tied + text[flop.end(2):])
    print(f"scan shift: broken copy {copy}, scan input of {flop.group(1)} tied low")
    return copy


# -----------------------------------------------------------------------------
# Pattern
# -----------------------------------------------------------------------------
# Each chain gets its own stream: a random marker that shows the measured
# length, alternating bits, walking ones in 32-bit words, runs of zeros and
# ones, then random bits up to the pattern length, and zeros while the
# pattern is shifted out.
def chain_pattern(chain, length, cycles):
    draw = random.Random(1000 + chain)
    bits = [draw.getrandbits(1) for _ in range(64)]
    bits += [index % 2 for index in range(256)]
    for word in range(32):
        bits += [int(index == word) for index in range(32)]
    bits += [0] * 64 + [1] * 64
    while len(bits) < length:
        bits.append(draw.getrandbits(1))
    bits = bits[:length]
    return bits + [0] * (cycles - length)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("rae_slice", "rae"))
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--slice-netlist", type=pathlib.Path)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.rpt")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.rpt, for the top")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the kit's stdcell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--sim", required=True, help="simulator command up to its file list")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--break-chain", action="store_true")
    args = parser.parse_args()

    started = time.monotonic()
    args.work.mkdir(parents=True, exist_ok=True)

    # Chain lengths
    lengths, slices = read_chain_report(args.chains)
    if args.level == "rae":
        if not args.slice_chains or not args.slice_netlist:
            fail("the top needs --slice-chains and --slice-netlist")
        slice_lengths, _ = read_chain_report(args.slice_chains)
        lengths = {chain: lengths[chain] + slices[chain] * slice_lengths[chain] for chain in lengths}
    elif any(slices.values()):
        fail(f"{args.chains} lists slices in a slice's chains")

    longest = max(lengths.values())
    pattern_length = longest + args.margin
    cycles = pattern_length + longest
    streams = [chain_pattern(chain, pattern_length, cycles) for chain in range(CHAINS)]
    pattern_path = args.work / "pattern.txt"
    pattern_path.write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
        for cycle in range(cycles)))

    # Netlists and models
    netlists = [args.netlist] + ([args.slice_netlist] if args.level == "rae" else [])
    for path in netlists:
        if not path.is_file():
            fail(f"no netlist {path}")
    if args.break_chain:
        netlists[0] = break_chain(netlists[0], args.work)

    cell_files, cell_modules = write_cell_models(args.kit, args.work)
    model_modules = set()
    for model in args.models:
        model_modules.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), re.M))
    defined = cell_modules | model_modules
    used = set()
    for path in netlists:
        netlist_defined, netlist_used = netlist_masters(path)
        defined |= netlist_defined
        used |= netlist_used
    missing = sorted(used - defined)
    if missing:
        fail(f"no model for {len(missing)} masters, such as {', '.join(missing[:5])}")

    bench = pathlib.Path(__file__).resolve().parent.parent / "tb" / "scan" / "scan_tb.sv"
    file_list = args.work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*cell_files, *args.models, *netlists, bench]) + "\n")

    # Simulation
    record_path = args.work / "record.txt"
    record_path.unlink(missing_ok=True)
    command = shlex.split(args.sim) + ["-f", str(file_list), "--top", "scan_tb",
                                       f"+pattern={pattern_path}", f"+record={record_path}",
                                       f"+cycles={cycles}"]
    if args.level == "rae":
        command.append("+define+SCAN_TOP")
    log_path = args.work / "sim.log"
    print(f"scan shift: {args.level}, {cycles} cycles, longest chain {longest}")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = log_path.read_text()
    if status != 0 or f"SCAN SHIFT DONE {cycles} cycles" not in log_text:
        print("\n".join(log_text.splitlines()[-15:]))
        fail(f"simulator exit {status}, log {log_path}")

    lines = record_path.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"{record_path} has {len(lines)} lines, not {cycles} of {CHAINS} bits")

    # Check every chain bit by bit
    report = [f"netlists: {', '.join(str(path) for path in netlists)}",
              f"{'chain':>5}  {'report':>7}  {'measured':>8}  {'inverts':>7}  {'checked':>8}  {'wrong':>6}  result"]
    passed = 0
    checked_total = 0
    for chain in range(CHAINS):
        observed = "".join(line[CHAINS - 1 - chain] for line in lines)
        driven = "".join(str(bit) for bit in streams[chain])
        length = lengths[chain]
        inverts = length % 2
        expected = driven if not inverts else driven.translate(str.maketrans("01", "10"))

        marker = expected[:64]
        measured = observed.find(marker)
        checked = cycles - length
        wrong = sum(1 for cycle in range(length, cycles) if observed[cycle] != expected[cycle - length])
        result = "PASS" if wrong == 0 and measured == length else "FAIL"
        passed += result == "PASS"
        checked_total += checked
        report.append(f"{chain:>5}  {length:>7}  {measured if measured >= 0 else 'none':>8}  "
                      f"{'yes' if inverts else 'no':>7}  {checked:>8}  {wrong:>6}  {result}")

    elapsed = time.monotonic() - started
    verdict = "PASS" if passed == CHAINS else "FAIL"
    report.append(f"scan shift: {verdict}, {args.level}, chains passed {passed} of {CHAINS}, "
                  f"bits checked {checked_total}, {cycles} cycles, {elapsed:.0f} s")
    (args.work / "scan_shift.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
