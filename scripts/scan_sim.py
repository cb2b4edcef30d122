#!/usr/bin/env python3
"""Scan shift run of a stitched sga netlist in Icarus, with the ASAP7 cell models."""

import argparse
import os
import re
import subprocess
import sys

BUFFER = re.compile(r"^(BUF|HB|CLKBUF)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
CLOCK_PORTS = {"clk", "ring_clk"}


def fail(message):
    print(f"FAIL scan-sim: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"cannot read '{line.strip()}' in {path}")
            chain, position, name = int(fields[0]), int(fields[1]), plain(fields[2])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                fail(f"chain {chain} skips to position {position} in {path}")
            flops.append(name)
    return chains


def read_netlist(path):
    """Instances by name, as (master, {pin: net}), and the driver of each net."""
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.find(";", text.find("module ")) + 1:]
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "assign", "endmodule", "module"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        name = plain(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    if not instances:
        fail(f"no cells found in {path}")
    return instances, drivers


def trace_chain(index, instances, drivers):
    """Walk from scan_out back to scan_in: flops in shift order and extra inverters."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen or net not in drivers:
            return flops[::-1], inverters, f"broken at net {net}"
        seen.add(net)
        name, pin = drivers[net]
        master, pins = instances[name]
        if BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A", "")
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        else:
            return flops[::-1], inverters, f"broken at {master} {name} pin {pin}"
    return flops[::-1], inverters, ""


def clock_root(name, instances, drivers):
    net = instances[name][1].get("CLK", "")
    for _ in range(40):
        if net in CLOCK_PORTS:
            return net
        if net not in drivers:
            return f"undriven {net}"
        driver, pin = drivers[net]
        master, pins = instances[driver]
        if master.startswith("ICG") and pin == "GCLK":
            net = pins.get("CLK", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        else:
            return f"{master} {driver}"
    return "too deep"


def write_cell_models(kit_dir, out_dir):
    """The kit ships RVT models only, so L and SL copies are made by renaming.
    Flop and latch outputs get 20 ps, so that a flop whose clock comes through
    a gate a few delta cycles late still takes its neighbour's old value."""
    names = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
    files = []
    for name in names:
        path = os.path.join(kit_dir, name)
        if not os.path.isfile(path):
            fail(f"no cell model {path}")
        with open(path) as source:
            text = source.read()
        text = re.sub(r"\bbuf \((QN?), ", r"buf #0.02 (\1, ", text)
        for flavour in ("R", "L", "SL"):
            target = os.path.join(out_dir, name.replace("RVT", flavour + "VT") if "RVT" in name else f"empty_{flavour}.v")
            with open(target, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    listed = read_chains(args.chains)
    instances, drivers = read_netlist(args.netlist)
    if sorted(listed) != list(range(9)):
        fail(f"{args.chains} lists chains {sorted(listed)}, not 0 to 8")

    # Structure from the netlist
    problems = []
    inverts = {}
    on_ring = {}
    for index in range(9):
        flops, inverters, broken = trace_chain(index, instances, drivers)
        expected = listed[index]
        length = len(expected)
        inverts[index] = (length + inverters) % 2
        roots = {clock_root(name, instances, drivers) for name in expected if name in instances}
        on_ring[index] = roots == {"ring_clk"}
        order = "as listed"
        if broken:
            order = broken
        elif flops != expected:
            differ = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b), min(len(flops), length))
            order = f"differs from the list at position {differ}"
        print(f"SCAN chain {index}: {length} flops listed, {len(flops)} traced ({order}), "
              f"{length} QN hops and {inverters} inverters, so scan_out = scan_in "
              f"{'inverted' if inverts[index] else 'as shifted in'}, clock {' '.join(sorted(roots))}")
        if broken or flops != expected:
            problems.append(f"chain {index} {order}")
        if len(roots) != 1 or not roots <= CLOCK_PORTS:
            problems.append(f"chain {index} clocked from {sorted(roots)}")

    # Testbench constants
    lengths = [len(listed[index]) for index in range(9)]
    with open(os.path.join(args.out_dir, "scan_chains.svh"), "w") as header:
        header.write(f"localparam int MAX_LENGTH = {max(lengths)};\n\n")
        for function, values in (("chain_length", lengths),
                                 ("chain_invert", [inverts[i] for i in range(9)]),
                                 ("chain_on_ring", [int(on_ring[i]) for i in range(9)])):
            header.write(f"function automatic int {function}(int chain);\n  case (chain)\n")
            for index, value in enumerate(values):
                header.write(f"    {index}: return {value};\n")
            header.write("    default: return 0;\n  endcase\nendfunction\n\n")

    # Shift run
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = write_cell_models(kit_dir, args.out_dir)
    here = os.path.dirname(os.path.abspath(__file__))
    macros = [os.path.join("tb/models", name) for name in ("fakeram_256x64.v", "fakeregfile_128x64.v")]
    image = os.path.join(args.out_dir, "scan_tb.vvp")
    compile_log = os.path.join(args.out_dir, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_tb", "-I", args.out_dir,
               os.path.join(here, "scan_tb.sv"), args.netlist] + macros + models
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Icarus did not compile the netlist ({compile_log})")
    run_log = os.path.join(args.out_dir, "run.log")
    try:
        with open(run_log, "w") as log:
            status = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    except subprocess.TimeoutExpired:
        fail(f"the shift run took over an hour ({run_log})")
    os.remove(image)
    if status != 0:
        fail(f"the shift run ended with status {status} ({run_log})")

    results = {}
    with open(run_log) as log:
        for line in log:
            found = re.match(r"SCAN chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
            if found:
                results[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
    for index in range(9):
        if index not in results:
            problems.append(f"chain {index} never filled")
            continue
        compared, mismatches, first = results[index]
        print(f"SCAN chain {index}: shifted {lengths[index]} + {compared} bits, {mismatches} mismatches"
              + (f", first at pattern bit {first}" if mismatches else ""))
        if mismatches:
            problems.append(f"chain {index} shifted {mismatches} of {compared} bits wrong")

    if problems:
        fail("; ".join(problems))
    print(f"PASS scan-sim: 9 chains ({sum(lengths)} flops) shift {compared} bits each to scan_out after their length")


if __name__ == "__main__":
    main()
