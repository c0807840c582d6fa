#!/usr/bin/env python3
"""Time a written Liberty view in a one-cell wrapper and hold its port slacks to the level's own."""

import argparse
import os
import re
import subprocess
import sys

COLUMNS = ("max_rise", "max_fall", "min_rise", "min_fall")


def fail(message):
    print("view roundtrip: FAIL: " + message)
    sys.exit(1)


def view_ports(lib_path):
    with open(lib_path) as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail("no cell in %s" % lib_path)
    ports = {}
    for match in re.finditer(r"pin\(\"([^\"]+)\"\)\s*\{[^{}]*?direction\s*:\s*(\w+)", text):
        name, direction = match.group(1), match.group(2)
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        if bit:
            entry = ports.setdefault(bit.group(1), [direction, -1])
            entry[1] = max(entry[1], int(bit.group(2)))
        else:
            ports[name] = [direction, None]
    if not ports:
        fail("no pins in %s" % lib_path)
    return cell.group(1), ports


def wrapper(cell, ports):
    lines = ["module view_wrapper(%s);" % ", ".join(ports)]
    for name, (direction, high) in ports.items():
        kind = {"input": "input", "output": "output"}.get(direction, "inout")
        lines.append("  %s %s%s;" % (kind, "" if high is None else "[%d:0] " % high, name))
    lines.append("  %s u_view (%s);" % (cell, ", ".join(".%s(%s)" % (name, name) for name in ports)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def clock_commands(sdc_path):
    commands = []
    with open(sdc_path) as handle:
        for line in handle:
            if re.match(r"\s*(create_clock|set_clock_uncertainty)\b", line):
                commands.append(line.strip())
    if not any(command.startswith("create_clock") for command in commands):
        fail("no create_clock in %s" % sdc_path)
    return commands


def read_slacks(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 10:
                fail("%s line %d unreadable: %s" % (path, number, line.strip()))
            if words[1] != "grade":
                continue
            key = (words[0], words[2], float(words[3]), float(words[4]), words[5])
            rows[key] = [None if text == "-" else float(text) for text in words[6:]]
    if not rows:
        fail("no graded slacks in %s" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the rewritten view")
    parser.add_argument("--flat-slacks", required=True, help="the level's own graded port slacks behind the view")
    parser.add_argument("--sdc", required=True, help="the level's constraints, for its clocks")
    parser.add_argument("--side", required=True, choices=("late", "early"),
                        help="the side that the view's clock-to-output arcs hold")
    parser.add_argument("--guard", type=float, default=3.0, help="ps that the rewrite adds on the pessimistic side")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in (args.lib, args.flat_slacks, args.sdc, "flow/common/view_arcs.tcl", "constraints/grade.sdc"):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    os.makedirs(args.work, exist_ok=True)
    lib = os.path.abspath(args.lib)
    cell, ports = view_ports(lib)

    # Wrapper timed with the grade, clocks propagated through the view's clock tree arcs
    wrapper_v = os.path.join(args.work, "view_wrapper.v")
    with open(wrapper_v, "w") as handle:
        handle.write(wrapper(cell, ports))
    view_slacks = os.path.join(args.work, "view_slacks.txt")
    script = os.path.join(args.work, "view_roundtrip.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join([
            "read_liberty %s" % lib,
            "read_verilog %s" % os.path.abspath(wrapper_v),
            "link_design view_wrapper",
            *clock_commands(args.sdc),
            "set_propagated_clock [all_clocks]",
            "source flow/common/view_arcs.tcl",
            "view_arc_slacks %s constraints/grade.sdc {5 25 50} {5 30 80} %s" % (lib, os.path.abspath(view_slacks)),
            ""]))
    log = os.path.join(args.work, "view_roundtrip.log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("sta stopped with %d, see %s" % (result.returncode, log))
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    if errors:
        fail("sta: %s" % errors[0])

    # Each check arc, and each clock-to-output arc on its own side, should read the level's slack
    # less the guard. The other side of a clock-to-output arc is printed only.
    flat = read_slacks(args.flat_slacks)
    view = read_slacks(view_slacks)
    if set(flat) != set(view):
        extra = sorted(set(flat) ^ set(view))
        fail("%d port rows are in only one of the two slack files, for example %s %s against %s"
             % (len(extra), extra[0][0], extra[0][4], extra[0][1]))
    held_outputs = ("max_rise", "max_fall") if args.side == "late" else ("min_rise", "min_fall")
    compared = 0
    misses = []
    other = []
    for key, flat_values in sorted(flat.items()):
        view_values = view.get(key)
        if view_values is None:
            fail("no view slack for %s %s %s at %g/%g" % (key[0], key[4], key[1], key[2], key[3]))
        for column, flat_value, view_value in zip(COLUMNS, flat_values, view_values):
            if flat_value is None and view_value is None:
                continue
            held = key[0] == "input" or column in held_outputs
            if flat_value is None or view_value is None:
                if held:
                    misses.append("%s %s %s against %s: slack in only one of the two" % (key[0], key[4], column, key[1]))
                continue
            difference = view_value - flat_value
            if held:
                compared += 1
                if abs(difference + args.guard) > args.tolerance:
                    misses.append("%s %s %s against %s at %g/%g: view %.2f, level %.2f" % (
                        key[0], key[4], column, key[1], key[2], key[3], view_value, flat_value))
            else:
                other.append(difference)
    if not compared:
        fail("no slack compared")

    print("view roundtrip: %s, %d slacks held to the level's less %.1f ps" % (args.lib, compared, args.guard))
    if other:
        print("view roundtrip: clock-to-output arcs on the other side read %.2f to %.2f ps against the level's"
              % (min(other), max(other)))
    if misses:
        for miss in misses[:20]:
            print("  " + miss)
        fail("%d slacks off by more than %.2f ps" % (len(misses), args.tolerance))
    print("view roundtrip: PASS")


if __name__ == "__main__":
    main()
