#!/usr/bin/env python3
"""Flat timing of zander_hist across the channel boundary, compared with the top's own timing on the channel views."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

CORNERS = {"SS": "setup", "FF": "hold"}


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def read_summary(path):
    values = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition(" ")
                values.setdefault(key, []).append(value)
    return values


def run_session(model, corner, args, top_spef):
    name = "%s_%s" % (model, corner.lower())
    log_path = os.path.join(args.out, name + ".log")
    env = dict(os.environ)
    env.update({
        "FLAT_MODEL": model, "FLAT_CORNER": corner, "FLAT_OUT": args.out, "FLAT_SDC": args.sdc,
        "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_TOP_SPEF": top_spef,
        "FLAT_CHANNEL_NETLIST": args.channel_netlist, "FLAT_CHANNEL_SPEF": args.channel_spef,
        "FLAT_CHANNEL_VIEW": os.path.join(args.views, "hist_channel_%s.lib" % corner.lower())})
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 "scripts/flat_timing.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - started) / 60
    with open(log_path) as handle:
        text = handle.read()
    summary = read_summary(os.path.join(args.out, name + ".summary"))
    failures = [line[6:] for line in text.splitlines() if line.startswith("FAIL:")]
    if failures and "done" in summary:
        # A finished run with negative slack still gets its table, and fails at the end.
        print("%s %s: %.1f minutes" % (model, corner, minutes))
        return summary, failures
    if failures:
        fail("%s, see %s" % (failures[0], log_path))
    if result.returncode or "done" not in summary:
        errors = [line for line in text.splitlines() if re.match(r"Error|\[ERROR", line)]
        fail("the %s %s session stopped (exit %d): %s, see %s"
             % (model, corner, result.returncode, "; ".join(errors[-2:]) or "no result", log_path))
    print("%s %s: %.1f minutes" % (model, corner, minutes))
    return summary, []


def final_report_slack(path):
    """Worst slack in a report of the top's own final timing, or None if there is none yet."""
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        match = re.search(r"worst slack(?: (?:max|min))?\s+(-?[\d.]+)", handle.read())
    return float(match.group(1)) if match else None


def channel_alone(path):
    """The channel's own worst setup at slow and hold at fast, from its routed timing summary."""
    figures = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"(\w+): setup WNS (-?[\d.]+) ps, TNS \S+ ps, hold WNS (-?[\d.]+) ps", line)
                if match:
                    figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return figures


LATENCY = r"Clock core_clk\nrise -> rise\n.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew"
ONE_ANALYSIS = "one-analysis clock latency:"


def clock_latency(report_path, one_analysis=False):
    """Rise latency range and skew of core_clk over every register, from report_clock_latency.

    The first report takes the earliest register with the early derates and the latest with the
    late ones; the one-analysis report, after its own heading line, has the late derates on both.
    """
    with open(report_path) as handle:
        text = handle.read()
    if one_analysis:
        if ONE_ANALYSIS not in text:
            return None
        text = text.split(ONE_ANALYSIS, 1)[1]
    else:
        text = text.split(ONE_ANALYSIS, 1)[0]
    match = re.search(LATENCY, text, re.DOTALL)
    return tuple(float(value) for value in match.groups()) if match else None


def worst(paths):
    values = [float(path.split()[0]) for path in paths if path != "none"]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef-ss", required=True)
    parser.add_argument("--top-spef-ff", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--channel-spef", required=True)
    parser.add_argument("--views", default="build/hist_channel/views", help="the channel's Liberty views")
    parser.add_argument("--top-reports", default="build/zander_hist/reports",
                        help="where the top's own final timing reports are")
    parser.add_argument("--channel-reports", help="where the channel's own routed timing summary is")
    parser.add_argument("--sdc", default="constraints/zander_hist.sdc")
    parser.add_argument("--out", default="build/analysis/flat")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--no-views", action="store_true", help="skip the comparison runs on the channel views")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--max-insertion", type=float, default=600.0,
                        help="core_clk insertion limit over every register at SS (ps)")
    parser.add_argument("--max-skew", type=float, default=100.0,
                        help="core_clk skew limit over every register at SS, in one analysis (ps)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        os.remove(os.path.join(args.out, name))
    spefs = {"SS": args.top_spef_ss, "FF": args.top_spef_ff}

    # Sessions side by side, each with its own thread count
    sessions = [(model, corner) for corner in args.corners for model in ("views", "flat")
                if not (model == "views" and args.no_views)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(sessions)) as pool:
        futures = {session: pool.submit(run_session, session[0], session[1], args, spefs[session[1]])
                   for session in sessions}
    results = {}
    failures = []
    for session in sessions:
        results[session], missed = futures[session].result()
        failures += missed

    lines = ["Flat timing of zander_hist: %s with %s channel copies of %s"
             % (args.top_netlist, results["flat", args.corners[0]]["channels"][0], args.channel_netlist), ""]
    alone = channel_alone(os.path.join(args.channel_reports, "10_final_slack.txt")) if args.channel_reports else {}
    for corner in args.corners:
        check = CORNERS[corner]
        flat = results["flat", corner]
        flat_worst = float(flat["worst"][0])
        lines.append("%s %s (ps)" % (corner, check))
        lines.append("  %-28s %8s %8s" % ("", "flat", "views"))
        views = results.get(("views", corner))
        for label, key in (("worst slack", None), ("into a channel", "path_into_channel"),
                           ("out of a channel", "path_out_of_channel")):
            flat_value = flat_worst if key is None else worst(flat[key])
            if flat_value is None:
                failures.append("no path %s at %s" % (label, corner))
            views_value = None
            if views:
                views_value = float(views["worst"][0]) if key is None else worst(views[key])
            lines.append("  %-28s %8s %8s" % (label, "%.1f" % flat_value if flat_value is not None else "none",
                                               "%.1f" % views_value if views_value is not None else "-"))
        inside = [worst(values) for key, values in flat.items() if key.startswith("path_inside_")]
        inside = [value for value in inside if value is not None]
        if not inside:
            failures.append("no path inside a channel at %s" % corner)
        else:
            own = alone.get("slow" if corner == "SS" else "fast")
            own_text = ""
            if own:
                own_value = own[0] if corner == "SS" else own[1]
                own_text = ", %.1f in the channel's own run (%+.1f)" % (own_value, min(inside) - own_value)
            lines.append("  inside a channel: %.1f to %.1f over the copies%s" % (min(inside), max(inside), own_text))
        # The limits hold at SS. FF is reported, and a missing report fails at both.
        # Insertion is the latest arrival, and skew the spread of the arrivals in one analysis
        # (late derates on both ends); the early-to-late spread is printed beside it.
        report_path = os.path.join(args.out, "flat_%s.rpt" % corner.lower())
        latency = clock_latency(report_path)
        one = clock_latency(report_path, one_analysis=True)
        if latency is None or one is None:
            failures.append("no core_clk latency %sin the %s report"
                            % ("" if latency is None else "in one analysis ", corner))
        else:
            lines.append("  core_clk latency over every register, early to late derates: %.1f to %.1f, spread %.1f"
                         % latency)
            lines.append("  core_clk latency over every register in one analysis: %.1f to %.1f, skew %.1f" % one)
            if corner == "SS" and max(latency[1], one[1]) > args.max_insertion:
                failures.append("core_clk insertion %.1f ps at SS over %.0f"
                                % (max(latency[1], one[1]), args.max_insertion))
            if corner == "SS" and one[2] > args.max_skew:
                failures.append("core_clk skew %.1f ps at SS over %.0f" % (one[2], args.max_skew))
        if views:
            lines.append("  flat minus views: %+.1f" % (flat_worst - float(views["worst"][0])))
        final = final_report_slack(os.path.join(args.top_reports, "final_timing_%s.rpt" % corner.lower()))
        if final is None:
            lines.append("  top's own final timing: no report yet")
        else:
            lines.append("  top's own final timing: %.1f, flat minus that %+.1f" % (final, flat_worst - final))
        lines.append("  five worst paths (slack, start, end):")
        for path in flat["path_all"]:
            lines.append("    " + path)
        lines.append("  worst paths into a channel:")
        for path in flat["path_into_channel"][:3]:
            lines.append("    " + path)
        lines.append("  worst paths out of a channel:")
        for path in flat["path_out_of_channel"][:3]:
            lines.append("    " + path)
        lines.append("")

    # Channel pin groups, views against flat timing of the same paths in every copy
    # A positive difference means the views are optimistic. The checks that bind at each corner
    # (setup at SS, hold at FF) must never be; the other two are reported.
    if not args.no_views:
        lines.append("Channel pin groups, views minus flat over the eight copies (ps; positive = views optimistic)")
        lines.append("  %-6s %-6s %-15s %8s %8s %16s" % ("corner", "check", "group", "flat", "views", "views - flat"))
        for corner in args.corners:
            for check, kind in (("max", "setup"), ("min", "hold")):
                binding = kind == CORNERS[corner]
                table = {}
                for model in ("flat", "views"):
                    for entry in results[model, corner].get("group_" + check, []):
                        copy, group, slack = entry.split()
                        table.setdefault(group, {}).setdefault(model, {})[copy] = \
                            None if slack == "none" else float(slack)
                if not table:
                    failures.append("no pin group slacks at %s %s" % (corner, kind))
                for group, models in table.items():
                    flat_slacks = models.get("flat", {})
                    view_slacks = models.get("views", {})
                    if set(flat_slacks) != set(view_slacks) or len(flat_slacks) != 8:
                        failures.append("pin group %s at %s %s: %d flat and %d view copies"
                                        % (group, corner, kind, len(flat_slacks), len(view_slacks)))
                        continue
                    pairs = [(view_slacks[copy], flat_slacks[copy]) for copy in flat_slacks]
                    timed = [(view, flat) for view, flat in pairs if view is not None and flat is not None]
                    notes = [] if binding else ["not binding"]
                    if len(timed) != len(pairs):
                        untimed = "%d views and %d flat copies without a register path" % (
                            sum(view is None for view, _ in pairs), sum(flat is None for _, flat in pairs))
                        notes.append(untimed)
                        if any((view is None) != (flat is None) for view, flat in pairs):
                            failures.append("pin group %s at %s %s: %s" % (group, corner, kind, untimed))
                    if not timed:
                        lines.append("  %-6s %-6s %-15s %s" % (corner, kind, group, "; ".join(notes)))
                        if binding:
                            failures.append("pin group %s has no register path at %s %s in any copy"
                                            % (group, corner, kind))
                        continue
                    differences = [view - flat for view, flat in timed]
                    lines.append("  %-6s %-6s %-15s %8.1f %8.1f %7.1f to %6.1f%s" % (
                        corner, kind, group, min(flat for _, flat in timed), min(view for view, _ in timed),
                        min(differences), max(differences), "  (%s)" % "; ".join(notes) if notes else ""))
                    if binding and max(differences) > 0.05:
                        failures.append("channel views optimistic by %.1f ps on %s at %s %s"
                                        % (max(differences), group, corner, kind))
        lines.append("")

    with open(os.path.join(args.out, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    if failures:
        fail("; ".join(failures))
    print("PASS: flat timing met at %s, every copy linked and annotated" % " and ".join(args.corners))


if __name__ == "__main__":
    main()
