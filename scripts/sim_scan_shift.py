#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: trace every chain, then flush a pattern through it."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
MODELS = ["tb/models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_L.v"]
TEST_INPUTS = ["scan_en", "test_mode"]
EXTRA_CYCLES = 96
ALTERNATING_BITS = 32
TIMEOUT = 1800
BUILD_JOBS = 3

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class CheckError(Exception):
    pass


def run(command, log, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, **options)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {TIMEOUT} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed, see {log}")
    return result.stdout


def write_netlists(designs, out):
    netlists = []
    for design in designs:
        path = Path(design)
        if not path.is_file():
            raise CheckError(f"missing {design}")
        if path.suffix != ".odb":
            netlists.append(path)
            continue
        netlist = out / f"{path.parent.parent.name}_{path.stem}.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)], out / "write_netlist.log")
        netlists.append(netlist)
    return netlists


def scan_netlists(netlists):
    """Modules defined in the netlists, and for each cell type used, whether any instance has pins."""
    defined = set()
    used = {}
    for netlist in netlists:
        for line in netlist.read_text().splitlines():
            if line.startswith("module "):
                defined.add(line.split()[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                used[match.group(1)] = used.get(match.group(1), False) or match.group(3) != ")"
    return defined, used


def write_cell_models(used, defined, out):
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in used if "_ASAP7_75t_" in cell})
    libraries = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            raise CheckError(f"unknown cell flavour _{flavour}")
        for group in LIBERTY_GROUPS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {FLAVOURS[flavour]} Liberty in {LIBERTY_DIR}")
            libraries.append(found[0])

    # Clock gates have only a state table, which read_liberty cannot model. They come from our own model.
    models = out / "cells.v"
    commands = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], out / "cells.log", env=dict(os.environ, TMPDIR="/tmp"))

    known = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    known |= {Path(model).stem for model in MODELS}
    stubs = []
    for cell, has_pins in sorted(used.items()):
        if cell in known or cell in defined:
            continue
        if has_pins:
            raise CheckError(f"no model for {cell}")
        stubs.append(f"module {cell}();\nendmodule\n")
    physical = out / "physical_cells.v"
    physical.write_text("".join(stubs))
    return [models, physical] + [Path(model) for model in MODELS]


def flatten(top, netlists, models, out):
    design = out / "flat.json"
    commands = [f"read_verilog -lib {model}" for model in models]
    commands += [f"read_verilog {netlist}" for netlist in netlists]
    commands += [f"hierarchy -top {top}", "flatten", f"write_json {design}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], out / "flatten.log", env=dict(os.environ, TMPDIR="/tmp"))
    return json.loads(design.read_text())["modules"][top]


def trace_chains(module):
    """Follow each scan_in through buffers, inverters and scan flops (SI in, Q or QN out) to a scan_out."""
    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, port))
    outputs = {}
    for index, bit in enumerate(module["ports"]["scan_out"]["bits"]):
        outputs.setdefault(bit, []).append(f"scan_out[{index}]")

    def next_stops(bit, inverted, depth=0):
        stops = [(port, inverted) for port in outputs.get(bit, [])]
        for name, port in loads.get(bit, []):
            cell = module["cells"][name]
            if port == "SI":
                stops.append((name, inverted))
            elif port == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell["type"]) and depth < 64:
                stops += next_stops(cell["connections"]["Y"][0], inverted ^ cell["type"].startswith(("INV", "CKINV")), depth + 1)
        return stops

    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                drivers[bit] = (None, port)

    def source(bit, follow_gates):
        """The port or cell behind a net, through buffers, inverters and, on clocks, clock gates."""
        for _ in range(64):
            name, port = drivers.get(bit, (None, None))
            if name is None:
                return port
            cell = module["cells"][name]
            if re.match(r"(BUF|HB|INV|CKINV)", cell["type"]):
                bit = cell["connections"]["A"][0]
            elif follow_gates and cell["type"].startswith("ICG"):
                bit = cell["connections"]["CLK"][0]
            else:
                return name
        return None

    # A scan flop whose SI was never stitched has no SI in the netlist at all, so scan flops are
    # found by cell type, and any other flop or latch is an error.
    scan_flops = {name for name, cell in module["cells"].items() if cell["type"].startswith("SDF")}
    domains = {name: source(module["cells"][name]["connections"]["CLK"][0], True) for name in scan_flops}

    # The first stage of a synchroniser is the wrapper's sync_stage1, or any flop loaded straight
    # from a flop of the other clock. A chain must not end there, since its output then reaches a port.
    def first_stage(name):
        if "sync_stage1" in name:
            return True
        origin = source(module["cells"][name]["connections"]["D"][0], False)
        return origin in domains and domains[origin] != domains[name]

    chains = []
    errors = []
    seen = set()
    for index, bit in enumerate(module["ports"]["scan_in"]["bits"]):
        flops = []
        inverted = False
        stops = next_stops(bit, False)
        while len(stops) == 1 and stops[0][0] in scan_flops and stops[0][0] not in seen:
            name, inverted = stops[0]
            seen.add(name)
            flops.append(name)
            cell = module["cells"][name]
            output = "QN" if "QN" in cell["connections"] else "Q"
            inverted ^= output == "QN"
            stops = next_stops(cell["connections"][output][0], inverted)
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            errors.append(f"chain {index} has {len(stops)} scan loads after {where}")
        elif stops[0][0] != f"scan_out[{index}]":
            errors.append(f"chain {index} runs into {stops[0][0]} after {len(flops)} flops")
        else:
            inverted = stops[0][1]
        if not flops:
            errors.append(f"chain {index} is empty")
        else:
            clocks = sorted({str(domains[name]) for name in flops})
            if len(clocks) > 1:
                errors.append(f"chain {index} mixes clocks {' and '.join(clocks)}")
            if first_stage(flops[-1]):
                errors.append(f"chain {index} ends on {flops[-1]}, the first stage of a clock domain crossing")
        chains.append((flops, inverted))

    unstitched = sorted(name for name in scan_flops if "SI" not in module["cells"][name]["connections"])
    if unstitched:
        errors.append(f"{len(unstitched)} scan flops have no scan input connected, for example {unstitched[0]}")
    missing = scan_flops - seen
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    plain = sorted(name for name, cell in module["cells"].items()
                   if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", cell["type"]))
    if plain:
        errors.append(f"{len(plain)} flops or latches have no scan input, for example {plain[0]}")
    return chains, domains, len(scan_flops), errors


def write_bench(top, module, clocks, chains, out):
    width = len(chains)
    cycles = max(len(flops) for flops, _ in chains) + EXTRA_CYCLES
    generator = random.Random(1)
    patterns = []
    for chain in range(width):
        bits = [(cycle + chain) % 2 for cycle in range(ALTERNATING_BITS)]
        bits += [generator.randint(0, 1) for _ in range(cycles - ALTERNATING_BITS)]
        patterns.append(bits)
    words = ["".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) for cycle in range(cycles)]
    (out / "pattern.mem").write_text("\n".join(words) + "\n")

    connections = []
    for port, info in module["ports"].items():
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif info["direction"] != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in TEST_INPUTS:
            value = "1'b1"
        else:
            value = f"{len(info['bits'])}'d0"
        connections.append(f"        .{port}({value})")
    ports = ",\n".join(connections)

    # Inputs change on the falling edge, and scan_out is read there after each rising edge.
    bench = out / "scan_tb.v"
    bench.write_text(f"""// Scan shift of {top}
module scan_tb;

    reg                clock;
    reg  [{width - 1}:0] scan_in;
    wire [{width - 1}:0] scan_out;
    reg  [{width - 1}:0] pattern [0:{cycles - 1}];
    integer            cycle;

    {top} dut (
{ports}
    );

    initial begin
        $readmemb("{out / 'pattern.mem'}", pattern);
        clock = 1'b0;
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #5 clock = 1'b1;
            #5 clock = 1'b0;
            $display("%b", scan_out);
        end
        $finish;
    end

endmodule
""")
    return bench, patterns, cycles


def simulate(simulator, bench, netlists, models, blocks, out):
    """Build and run the bench, and return what it printed."""
    sources = [str(bench)] + [str(netlist) for netlist in netlists] + [str(model) for model in models]
    if simulator == "icarus":
        image = out / "scan_tb.vvp"
        run(["iverilog", "-g2005", "-s", "scan_tb", "-o", str(image)] + sources, out / "iverilog.log")
        return run(["vvp", "-n", str(image)], out / "vvp.log")

    # Each hardened block is verilated once, as a model of its own. With the eight channels
    # flattened into the top, verilating and building took 28 minutes. The C++ is compiled without
    # optimisation, which builds in less than half the time and runs the few thousand clocks in
    # seconds. Flops start from random values rather than zero, so that a flop that never
    # shifts shows up as wrong bits.
    objects = out / "verilator"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--top-module", "scan_tb", "--Mdir", str(objects),
               "-j", str(BUILD_JOBS), "--threads", "1", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    if blocks:
        config = out / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in sorted(blocks)))
        command += ["--hierarchical", str(config)]
    run(command + sources, out / "verilator.log")
    return run([str(objects / "Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"], out / "simulation.log")


def compare(chains, patterns, samples):
    errors = []
    width = len(chains)
    for index, (flops, inverted) in enumerate(chains):
        length = len(flops)
        mismatches = []
        for cycle in range(length - 1, len(samples)):
            expected = patterns[index][cycle - length + 1] ^ inverted
            if samples[cycle][width - 1 - index] != str(expected):
                mismatches.append(cycle)
        checked = len(samples) - length + 1
        if mismatches:
            errors.append(f"chain {index}: {len(mismatches)} of {checked} bits wrong, first after {mismatches[0] + 1} clocks")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="top module of the netlist")
    parser.add_argument("designs", nargs="+", help="databases (.odb) or netlists, the top first, then its blocks")
    parser.add_argument("--clock", action="append", help="clock port, repeated (default core_clk and HCLK)")
    parser.add_argument("--out", help="build folder (default build/checks/scan_TOP)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    clocks = args.clock or ["core_clk", "HCLK"]
    out = Path(args.out or f"build/checks/scan_{args.top}")
    out.mkdir(parents=True, exist_ok=True)

    try:
        tools = ["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"]
        if any(design.endswith(".odb") for design in args.designs):
            tools.append("openroad")
        for tool in ["yosys"] + tools:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        for model in MODELS:
            if not Path(model).is_file():
                raise CheckError(f"missing {model}")

        netlists = write_netlists(args.designs, out)
        defined, used = scan_netlists(netlists)
        if args.top not in defined:
            raise CheckError(f"no module {args.top} in {' '.join(map(str, netlists))}")
        models = write_cell_models(used, defined, out)
        module = flatten(args.top, netlists, models, out)
        if "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
            raise CheckError(f"{args.top} has no scan_in or scan_out port")

        # Chains
        chains, domains, flop_count, errors = trace_chains(module)
        for index, (flops, inverted) in enumerate(chains):
            domain = " and ".join(sorted({str(domains[name]) for name in flops}))
            print(f"chain {index}: {len(flops)} flops on {domain or 'no clock'}, {'inverting' if inverted else 'not inverting'}")
        print(f"{sum(len(flops) for flops, _ in chains)} flops on {len(chains)} chains, {flop_count} scan flops in the netlist")
        (out / "chains.txt").write_text("".join(f"{index} {name}\n" for index, (flops, _) in enumerate(chains) for name in flops))
        if errors:
            raise CheckError("; ".join(errors))

        # Shift
        bench, patterns, cycles = write_bench(args.top, module, clocks, chains, out)
        started = time.monotonic()
        output = simulate(args.simulator, bench, netlists, models, defined - {args.top}, out)
        print(f"{args.simulator}: {time.monotonic() - started:.0f} s to build and run {cycles} clocks")
        samples = [line for line in output.splitlines() if re.fullmatch(r"[01xz]+", line)]
        if len(samples) != cycles:
            raise CheckError(f"simulation gave {len(samples)} of {cycles} samples")
        errors = compare(chains, patterns, samples)
        if errors:
            raise CheckError("; ".join(errors))
    except CheckError as error:
        print(f"FAIL: scan shift of {args.top}: {error}")
        return 1

    print(f"PASS: scan shift of {args.top}, {len(chains)} chains, {cycles} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
