#!/usr/bin/env python3
"""Settling time of scan_en and test_mode before a capture edge, flat over both levels at SS."""

import argparse
import os
import re
import subprocess
import sys
import time

PORTS = ("scan_en", "test_mode")
KINDS = ("scan_flop", "clock_gate", "other")
PIN_LINE = re.compile(r"(-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d) (-?\d+\.\d) (\S+) (\S+) (scan_flop|clock_gate|other) (\S+)$")


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def read_summary(path):
    values = {}
    if not os.path.isfile(path):
        fail("no summary %s" % path)
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if not value:
                fail("unparsed summary line in %s: %s" % (path, line.rstrip()))
            values.setdefault(key, []).append(value)
    return values


def one(summary, key, path):
    if key not in summary or len(summary[key]) != 1:
        fail("%s has %s lines of %s" % (path, len(summary.get(key, [])), key))
    return summary[key][0]


def read_pins(path):
    """Pins of one port as (settling, slack, arrival, setup, clock arrival, clock, cell, kind, pin)."""
    if not os.path.isfile(path):
        fail("no pin list %s" % path)
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            match = PIN_LINE.match(line.rstrip("\n"))
            if not match:
                fail("unparsed line %d in %s: %s" % (number, path, line.rstrip()))
            values = match.groups()
            pins.append(tuple(float(value) for value in values[:5]) + values[5:])
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="the top's SPEF at SS")
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--channel-spef", required=True)
    parser.add_argument("--shift-sdc", default="constraints/zander_hist_shift.sdc")
    parser.add_argument("--out", default="build/analysis/scan_enable")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-settling", type=float, default=10000.0,
                        help="ps that a port may take to settle, one shift period by default")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        os.remove(os.path.join(args.out, name))

    env = dict(os.environ)
    env.update({"SCAN_OUT": args.out, "SCAN_SHIFT_SDC": args.shift_sdc,
                "SCAN_TOP_NETLIST": args.top_netlist, "SCAN_TOP_SPEF": args.top_spef,
                "SCAN_CHANNEL_NETLIST": args.channel_netlist, "SCAN_CHANNEL_SPEF": args.channel_spef})
    log_path = os.path.join(args.out, "scan_enable.log")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 "scripts/scan_enable_timing.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - started) / 60
    with open(log_path) as handle:
        text = handle.read()
    failures = [line[6:] for line in text.splitlines() if line.startswith("FAIL:")]
    if failures:
        fail("%s, see %s" % (failures[0], log_path))
    summary_path = os.path.join(args.out, "scan_enable.summary")
    summary = read_summary(summary_path)
    if result.returncode or "done" not in summary:
        errors = [line for line in text.splitlines() if re.match(r"Error|\[ERROR", line)]
        fail("the session stopped (exit %d): %s, see %s"
             % (result.returncode, "; ".join(errors[-2:]) or "no result", log_path))

    # The pin lists must agree with the session's own counts and worst pins
    report_path = os.path.join(args.out, "scan_enable.rpt")
    if not os.path.isfile(report_path):
        fail("no path report %s" % report_path)
    with open(report_path) as handle:
        report = handle.read()
    enable_pins = int(one(summary, "scan_flops", summary_path)) + int(one(summary, "clock_gates", summary_path))
    results = {}
    for port in PORTS:
        pins = read_pins(os.path.join(args.out, port + "_pins.txt"))
        if not pins:
            fail("%s reaches no pin" % port)
        if len(pins) != int(one(summary, port + "_pins", summary_path)):
            fail("%s: %d pins listed, the session counted %s" % (port, len(pins), summary[port + "_pins"][0]))
        worst = max(pins, key=lambda pin: pin[0])
        match = re.match(r"(-?\d+\.\d) (-?\d+\.\d) (\S+) (\S+)$", one(summary, port + "_worst", summary_path))
        if not match:
            fail("unparsed %s_worst in %s" % (port, summary_path))
        if float(match.group(1)) != worst[0]:
            fail("%s: worst settling %s ps in the summary, %.1f ps in the pin list" % (port, match.group(1), worst[0]))
        section = re.search(r"==== %s: settling .*?\n(.*?)(?=\n==== |\Z)" % port, report, re.DOTALL)
        if not section or "Startpoint: %s" % port not in section.group(1) or "slack" not in section.group(1):
            fail("no report_checks path for %s in %s" % (port, report_path))
        counts = {kind: sum(pin[7] == kind for pin in pins) for kind in KINDS}
        results[port] = (pins, worst, counts, section.group(1).strip())

    scan_pins = results["scan_en"][2]["scan_flop"] + results["scan_en"][2]["clock_gate"]
    if scan_pins != enable_pins:
        fail("scan_en reaches %d of %d SE pins" % (scan_pins, enable_pins))

    lines = ["Scan enable and test mode settling at SS: %s with %s channel copies of %s"
             % (args.top_netlist, one(summary, "channels", summary_path), args.channel_netlist), "",
             "Time the port must be stable before a capture edge at the clock port (ps)",
             "  %-10s %6s %9s %9s  %-9s %s" % ("port", "pins", "settling", "slack", "clock", "worst pin")]
    for port in PORTS:
        pins, worst, counts, _ = results[port]
        lines.append("  %-10s %6d %9.1f %9.1f  %-9s %s (%s)"
                     % (port, len(pins), worst[0], worst[1], worst[5], worst[8], worst[6]))
    lines.append("")
    for port in PORTS:
        pins, worst, counts, _ = results[port]
        lines.append("%s reaches %d scan flop SE pins, %d clock gate SE pins and %d other pins"
                     % (port, counts["scan_flop"], counts["clock_gate"], counts["other"]))
        lines.append("  worst: arrival %.1f + setup %.1f - clock arrival %.1f = %.1f ps"
                     % (worst[2], worst[3], worst[4], worst[0]))
        for kind in KINDS:
            kind_pins = [pin for pin in pins if pin[7] == kind]
            if kind_pins:
                kind_worst = max(kind_pins, key=lambda pin: pin[0])
                lines.append("  %-10s worst %.1f ps at %s" % (kind, kind_worst[0], kind_worst[8]))
        if len(pins) <= 40:
            lines.append("  pins (settling ps, cell):")
            for pin in sorted(pins, key=lambda pin: -pin[0]):
                lines.append("    %7.1f %s (%s)" % (pin[0], pin[8], pin[6]))
    lines.append("All %d SE pins of the scan flops and clock gates are reached by scan_en." % enable_pins)
    late = ["%s settles in %.1f ps (slack %.1f)" % (port, results[port][1][0], results[port][1][1]) for port in PORTS
            if results[port][1][1] < 0 or results[port][1][0] > args.max_settling]
    lines.append("Slack is 10,000 ps less the setup uncertainty and the settling time.")
    for port in PORTS:
        for offset in summary.get(port + "_offset", []):
            lines.append("  %s slack + settling on %s pins: %s to %s" % ((port,) + tuple(offset.split())))
    lines.append("")
    printed = len(lines)
    for port in PORTS:
        lines.append("Worst %s path" % port)
        lines.append(results[port][3])
        lines.append("")

    with open(os.path.join(args.out, "scan_enable_timing.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[:printed]))
    print("session: %.1f minutes" % minutes)
    if late:
        fail("%s, against %.0f ps" % ("; ".join(late), args.max_settling))
    print("PASS: scan_en and test_mode settling measured on every pin they reach")


if __name__ == "__main__":
    main()
