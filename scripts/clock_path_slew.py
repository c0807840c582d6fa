#!/usr/bin/env python3
"""Clock path slew check: every pin of a level against its SDC's transition limits, 50 ps on
clock paths, in both modes at SS, TT and FF, on the sign-off run's netlist and parasitics.

The sign-off command's electrical check does not hold clock paths to the SDC's clock path
limit (set_max_transition -clock_path), so this check stands in for that part of it. Each mode
and corner is timed in an sta session of its own. A missing file, a crash, a time-out, an
unparsed report line or a run without clock pins fails.
"""

import argparse
import os
import re
import subprocess
import sys

LEVELS = ("hist_channel", "zander_hist")
MODES = {"func": "constraints/{level}.sdc", "shift": "constraints/{level}_shift.sdc"}
CORNERS = ("SS", "TT", "FF")
PREFIX = "clock path slew: "


def run_one(level, mode, corner, signoff_dir, out_dir, timeout, tighter):
    """Times one mode at one corner and returns (passed, lines for the report)."""
    name = f"{level}:slew/{mode}/{corner}"
    work = os.path.join(out_dir, f"{mode}_{corner.lower()}")
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "CPS_LEVEL": level,
        "CPS_CORNER": corner,
        "CPS_NETLIST": os.path.join(signoff_dir, "layout", "final.v"),
        "CPS_SPEF": os.path.join(signoff_dir, "parasitics", f"{corner}.spef"),
        "CPS_SDC": MODES[mode].format(level=level),
        "CPS_OUT": work,
        "CPS_TIGHTER": "" if tighter is None else str(tighter),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_path_slew.tcl")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, [f"{name}: FAIL sta did not finish: {error}"]
    with open(os.path.join(work, "sta.log"), "w") as handle:
        handle.write(output)

    lines = [line[len(PREFIX):] for line in output.splitlines() if line.startswith(PREFIX)]
    failures = [line for line in lines if line.startswith("FAIL")]
    summary = [line for line in lines if re.fullmatch(r"\d+ clock path pins, worst \S+ [\d.]+ ps", line)]
    count = [line for line in lines if re.fullmatch(r"\d+ pins over", line)]
    over = [line for line in lines if line.startswith("over ")]
    if code != 0 or failures or len(summary) != 1 or len(count) != 1:
        reason = failures[0] if failures else f"FAIL sta exited with {code} without a full summary"
        return False, [f"{name}: {reason} (log {work}/sta.log)"]
    pins_over = int(count[0].split()[0])
    if pins_over != len(over):
        return False, [f"{name}: FAIL {pins_over} pins over but {len(over)} listed"]
    report = [f"{name}: {summary[0]}"]
    if pins_over:
        report.append(f"{name}: FAIL {pins_over} pins over")
        report += [f"{name}:   {line}" for line in over]
        return False, report
    report.append(f"{name}: PASS no pin over its limit")
    return True, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--signoff-dir", help="sign-off run folder (default build/signoff/LEVEL)")
    parser.add_argument("--out", help="work folder (default build/analysis/clock_path_slew/LEVEL)")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")
    parser.add_argument("--tighter", type=float,
                        help="clock path limit in ps under the SDC's (self-test only; a looser one is refused)")
    args = parser.parse_args()

    signoff_dir = args.signoff_dir or os.path.join("build", "signoff", args.level)
    out_dir = args.out or os.path.join("build", "analysis", "clock_path_slew", args.level)
    corners = args.corners.split(",")
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown:
        parser.error(f"unknown corners {unknown}")

    passed = True
    report = []
    for mode in MODES:
        for corner in corners:
            ok, lines = run_one(args.level, mode, corner, signoff_dir, out_dir, args.timeout,
                               args.tighter)
            passed = passed and ok
            report += lines
            print("\n".join(lines), flush=True)
    verdict = f"clock path slew {args.level}: {'PASS' if passed else 'FAIL'}"
    report.append(verdict)
    print(verdict)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
