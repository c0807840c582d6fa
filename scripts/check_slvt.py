#!/usr/bin/env python3
"""Share of SLVT cells (_SL) among the standard cells of a database or netlist."""

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

LIMIT = 25.0
TIMEOUT = 600

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def netlist_of(design, out):
    if design.suffix != ".odb":
        return design
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{design.parent.parent.name}_{design.stem}.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0 or not netlist.is_file():
        raise RuntimeError(f"openroad could not write the netlist of {design}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb) or netlist")
    parser.add_argument("--out", default="build/checks/slvt", help="build folder")
    parser.add_argument("--channel", help="channel database or netlist, counted --copies times into the whole design")
    parser.add_argument("--copies", type=int, default=8, help="channel instances in the top")
    args = parser.parse_args()

    levels = [("design", Path(args.design), 1)]
    if args.channel:
        levels.append(("channel", Path(args.channel), args.copies))
    counts = []
    for name, design, copies in levels:
        try:
            if not design.is_file():
                raise RuntimeError(f"missing {design}")
            netlist = netlist_of(design, Path(args.out))
        except (RuntimeError, FileNotFoundError, subprocess.TimeoutExpired) as error:
            print(f"FAIL: {error}")
            return 1
        flavours = count_flavours(netlist)
        if not flavours:
            print(f"FAIL: no standard cells in {netlist}")
            return 1
        counts.append((name, flavours, copies))

    failed = False
    for name, flavours, _ in counts:
        print(f"{name}: " + ", ".join(f"_{flavour} {count}" for flavour, count in sorted(flavours.items())))
        failed |= not report(name, flavours)
    if len(counts) > 1:
        whole = Counter()
        for _, flavours, copies in counts:
            for flavour, count in flavours.items():
                whole[flavour] += copies * count
        failed |= not report(f"whole design (channel x {args.copies})", whole)
    return 1 if failed else 0


# Taps, fillers and decaps have no signal pins, so they are written without connections and left out.
def count_flavours(netlist):
    flavours = Counter()
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(3) != ")":
            cell = STANDARD_CELL.search(match.group(1))
            if cell:
                flavours[cell.group(1)] += 1
    return flavours


def report(name, flavours):
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict}: {name} SLVT share {share:.1f}% ({flavours['SL']} of {total} standard cells), limit {LIMIT:.0f}%")
    return verdict == "PASS"


if __name__ == "__main__":
    sys.exit(main())
