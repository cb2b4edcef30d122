#!/usr/bin/env python3
"""Zero-delay runs of the power loads on an sga netlist, with each window's activity as a VCD."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

LOADS = ("workload", "quarter", "idle")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ("AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
                  "SIMPLE_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib")
MACRO_MODELS = ("tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v")
HERE = os.path.dirname(os.path.abspath(__file__))

# The kit's clock gate has a statetable that Yosys does not model, so it is
# written here, a latch open while CLK is low.
CLOCK_GATE = """
module ICGx1_ASAP7_75t_{flavour} (CLK, ENA, SE, GCLK);
  /* verilator tracing_off */
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def run_logged(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s ({log_path})")
    except FileNotFoundError:
        fail(f"no {command[0]} on this machine")


def write_cell_models(out_dir):
    """Functional models of the TT cells from Liberty, left out of the dump."""
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            path = os.path.join(LIBERTY_DIR, "asap7sc7p5t_" + group.format(flavour))
            if not os.path.isfile(path):
                fail(f"no Liberty {path}")
            libraries.append(path)
    raw = os.path.join(out_dir, "cells_yosys.v")
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as commands:
        for path in libraries:
            commands.write(f"read_liberty -ignore_miss_func {path}\n")
        commands.write(f"write_verilog -noattr {raw}\n")
    if run_logged(["yosys", "-q", "-s", script], os.path.join(out_dir, "cells.log"), 600) != 0:
        fail(f"Yosys did not read the Liberty files ({out_dir}/cells.log)")

    # Only the block's nets are dumped, and each cell pin takes its net's
    # figures later, which keeps the dump and the build small.
    with open(raw) as source:
        text = source.read()
    text, marked = re.subn(r"^(module .*\);)$", r"\1\n  /* verilator tracing_off */", text, flags=re.M)
    if marked == 0 or marked != len(re.findall(r"^module ", text, re.M)):
        fail(f"cannot read the module headers of {raw}")
    models = os.path.join(out_dir, "cells.v")
    with open(models, "w") as target:
        target.write(text)
        for flavour in ("R", "L", "SL"):
            target.write(CLOCK_GATE.format(flavour=flavour))
    return models


def bench_settings():
    with open("design.json") as design_file:
        design = json.load(design_file)
    bench = design.get("bench") or {}
    if not bench.get("files") or not bench.get("top"):
        fail("design.json has no bench")
    runs = {}
    for load in LOADS:
        matches = [entry for entry in bench.get("plusargs", []) if f"+test={load}" in entry.split()]
        if len(matches) != 1:
            fail(f"design.json lists {len(matches)} bench runs for +test={load}")
        runs[load] = matches[0].split()
    period = design["clocks"][0]["period_ns"]
    return bench, runs, f"+period_ns={period}"


def build(netlist, out_dir, bench):
    """One Verilator image for all loads, rebuilt only when an input changes."""
    models = write_cell_models(out_dir)
    sources = list(bench["files"]) + [netlist] + list(MACRO_MODELS) + [models, os.path.join(HERE, "power_dump.sv")]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no source {path}")
    obj_dir = os.path.join(out_dir, "obj")
    image = os.path.join(obj_dir, "V" + bench["top"])
    # The bench's main task becomes one function of some 350,000 lines, which
    # takes the compiler ten minutes when optimised, so the C++ is built at -O0.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-ZERODLY", "--top-module", bench["top"],
               "--timescale", bench.get("timescale") or "1ns/1ps", "--verilate-jobs", "4", "--build-jobs", "4",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Mdir", obj_dir]
    command += [f"-I{folder}" for folder in bench.get("inc") or []]
    command += sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as source:
            digest.update(source.read())
    stamp = os.path.join(out_dir, "build.sha256")
    if os.path.isfile(image) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"POWER image {image} is up to date")
        return image
    if os.path.isfile(stamp):
        os.remove(stamp)
    build_log = os.path.join(out_dir, "build.log")
    if run_logged(command, build_log, 3600) != 0 or not os.path.isfile(image):
        fail(f"Verilator did not build the netlist bench ({build_log})")
    with open(stamp, "w") as record:
        record.write(digest.hexdigest())
    return image


def simulate(image, plusargs, log_path):
    """Runs the bench and returns its window figures; the run must pass."""
    if run_logged([image] + plusargs, log_path, 1800) != 0:
        fail(f"the run {' '.join(plusargs)} ended with an error ({log_path})")
    figures = {}
    bench_lines = []
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("- ") or not line.strip():
                continue
            bench_lines.append(line)
            found = re.match(r"FIGURE (window_start_ns|window_end_ns) (\S+)$", line)
            if found:
                if found.group(1) in figures:
                    fail(f"{found.group(1)} printed twice ({log_path})")
                figures[found.group(1)] = found.group(2)
    bad = [line for line in bench_lines if "BENCH FAIL" in line or line.startswith(("ERROR", "%Error"))]
    if bad or not bench_lines or bench_lines[-1] != "BENCH PASS":
        reason = (bad or bench_lines[-1:] or ["no output"])[0]
        fail(f"the run {' '.join(plusargs)} did not pass on the netlist ({log_path}): {reason}")
    if set(figures) != {"window_start_ns", "window_end_ns"}:
        fail(f"the run {' '.join(plusargs)} printed no window ({log_path})")
    return figures


def read_pins(netlist):
    """Each cell pin of the netlist, as (instance, pin, net), bus pins bit by bit."""
    with open(netlist) as source:
        text = source.read()
    body = text[text.find(";", text.find("module ")) + 1:]
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    pins = []
    for master, name, connections in statement.findall(body):
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins.append((name, f"{pin}[{len(bits) - 1 - index}]", bit))
            elif net:
                pins.append((name, pin, net.lstrip("\\")))
    if not pins:
        fail(f"no cells found in {netlist}")
    return pins


def write_pin_dump(raw, netlist, vcd, start_ns, end_ns):
    """Rewrites the dump of the block's nets as one of its cell pins, cut to the window.

    The cells' own nets are not dumped, so each pin takes the id of the net on
    it, and a pin on a bit of a bus port gets an id of its own."""
    with open(raw, "rb") as dump:
        header = []
        for line in dump:
            header.append(line.decode())
            if header[-1].lstrip().startswith("$enddefinitions"):
                break
        else:
            fail(f"{raw} has no end of definitions")
        body_offset = dump.tell()

    # Block nets from the header
    scale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", "".join(header))
    if not scale:
        fail(f"no timescale in {raw}")
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    scopes = []
    nets = {}
    buses = {}
    block_vars = []
    used_ids = set()
    for line in header:
        fields = line.split()
        if fields[:1] == ["$scope"]:
            scopes.append(fields[2])
        elif fields[:1] == ["$upscope"]:
            scopes.pop()
        elif fields[:1] == ["$var"]:
            used_ids.add(fields[3])
            if scopes != ["sga_tb", "dut"]:
                continue
            block_vars.append(line)
            if len(fields) == 6:
                nets[fields[4]] = fields[3]
            else:
                high, low = (int(value) for value in fields[5].strip("[]").split(":"))
                buses[fields[4]] = (fields[3], high, low)
    if not nets:
        fail(f"{raw} holds no net of sga_tb.dut")

    # Pins
    bit_ids = {}
    serial = 0
    lines = []
    missing = 0
    current = None
    for instance, pin, net in read_pins(netlist):
        code = nets.get(net)
        bus = re.match(r"(.*)\[(\d+)\]$", net)
        if code is None and bus and bus.group(1) in buses:
            if net not in bit_ids:
                while f"~{serial}" in used_ids:
                    serial += 1
                bit_ids[net] = f"~{serial}"
                serial += 1
            code = bit_ids[net]
        if code is None:
            missing += 1
            continue
        if instance != current:
            if current is not None:
                lines.append("$upscope $end\n")
            lines.append(f"$scope module {instance} $end\n")
            current = instance
        lines.append(f"$var wire 1 {code} {pin} $end\n")
    if current is not None:
        lines.append("$upscope $end\n")

    # Each change of a bus port is repeated for the bits that pins use.
    expand = {}
    for net, code in bit_ids.items():
        bus, index = re.match(r"(.*)\[(\d+)\]$", net).groups()
        bus_code, high, low = buses[bus]
        expand.setdefault(bus_code.encode(), []).append((high - int(index) if high >= low else int(index) - high,
                                                          abs(high - low) + 1, code.encode()))

    start = round(float(start_ns) / unit_ns)
    end = round(float(end_ns) / unit_ns)
    times = re.compile(rb"^#(\d+)$", re.M)
    changes = None
    if expand:
        changes = re.compile(rb"^b([01xzXZ]+) (" + b"|".join(re.escape(code) for code in expand) + rb")$", re.M)
    first = None
    last = None
    cut = False
    finished = False
    with open(raw, "rb") as dump, open(vcd, "wb") as out:
        out.write("".join([scale.group(0), "\n$scope module sga_tb $end\n$scope module dut $end\n"] + block_vars +
                          lines + ["$upscope $end\n$upscope $end\n$enddefinitions $end\n"]).encode())
        dump.seek(body_offset)
        remainder = b""
        while not finished:
            block = dump.read(1 << 26)
            if not block:
                chunk, remainder = remainder, b""
                finished = True
            else:
                block = remainder + block
                split = block.rfind(b"\n") + 1
                chunk, remainder = block[:split], block[split:]
            for stamp in times.finditer(chunk):
                time = int(stamp.group(1))
                if first is None:
                    first = time
                if time > end:
                    chunk = chunk[:stamp.start()]
                    cut = finished = True
                    break
                last = time
            if changes:
                pieces = []
                position = 0
                for change in changes.finditer(chunk):
                    value = change.group(1).decode().lower()
                    pieces.append(chunk[position:change.end()])
                    for offset, width, code in expand[change.group(2)]:
                        value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                        pieces.append(b"\n" + value[offset].encode() + code)
                    position = change.end()
                pieces.append(chunk[position:])
                chunk = b"".join(pieces)
            out.write(chunk)
        if last is not None and last < end:
            out.write(f"#{end}\n".encode())
    if first != start:
        fail(f"{raw} starts at {first} and not at the window's start {start}")
    if not cut or last is None:
        fail(f"{raw} ends before the window's end {end}")
    os.remove(raw)
    pins = sum(1 for line in lines if line.startswith("$var"))
    return (end - start) * unit_ns, pins, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    listing_path = os.path.join(args.out_dir, "activity.txt")
    if os.path.isfile(listing_path):
        os.remove(listing_path)
    bench, runs, period = bench_settings()
    image = build(args.netlist, args.out_dir, bench)

    # A first run finds the window, and the second dumps it and must agree.
    listing = ["# load window_start_ns window_end_ns vcd"]
    for load in LOADS:
        plusargs = runs[load] + [period]
        window = simulate(image, plusargs, os.path.join(args.out_dir, f"{load}_find.log"))
        raw = os.path.join(args.out_dir, f"{load}_nets.vcd")
        vcd = os.path.join(args.out_dir, f"{load}.vcd")
        dumped = simulate(image, plusargs + [f"+power_vcd={raw}", f"+power_start_ns={window['window_start_ns']}"],
                          os.path.join(args.out_dir, f"{load}.log"))
        if dumped != window:
            fail(f"the {load} window moved between runs: {window} and {dumped}")
        length, pins, missing = write_pin_dump(raw, args.netlist, vcd, window["window_start_ns"],
                                               window["window_end_ns"])
        size = os.path.getsize(vcd) / 1e6
        print(f"POWER {load}: BENCH PASS, window {window['window_start_ns']} to {window['window_end_ns']} ns "
              f"({length:.3f} ns), {pins} pins dumped, {missing} on no dumped net, {size:.0f} MB")
        listing.append(f"{load} {window['window_start_ns']} {window['window_end_ns']} {vcd}")
    with open(listing_path, "w") as record:
        record.write("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
