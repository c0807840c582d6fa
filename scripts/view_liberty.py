#!/usr/bin/env python3
"""Rewrite a level's timing view so that the top, applying the grade to it, times its ports as flat timing does."""

import argparse
import re
import sys


def fail(message):
    print("view liberty: FAIL: " + message)
    sys.exit(1)


def grade_factors(path):
    factors = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
            if match:
                factors[match.group(1)] = float(match.group(2))
    if set(factors) != {"early", "late"}:
        fail("no global early and late cell derates in %s" % path)
    return factors


def read_slacks(path):
    bare = {}
    grade = {}
    clock_slews = set()
    data_slews = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 10 or words[0] not in ("input", "output") or words[1] not in ("bare", "grade"):
                fail("%s line %d unreadable: %s" % (path, number, line.strip()))
            kind, which, clock, clock_slew, data_slew, port = words[:6]
            values = {}
            for key, text in zip(("max_rise", "max_fall", "min_rise", "min_fall"), words[6:]):
                values[key] = None if text == "-" else float(text)
            if which == "bare":
                bare[clock, port] = values
            else:
                clock_slews.add(float(clock_slew))
                data_slews.add(float(data_slew))
                grade[clock, port, float(clock_slew), float(data_slew)] = values
    if not bare or not grade:
        fail("%s holds no bare or no graded slacks" % path)
    return bare, grade, sorted(clock_slews), sorted(data_slews)


def number_list(values):
    return ", ".join("%.4f" % value for value in values)


def parse_values(text):
    return [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="the view as write_timing_model wrote it")
    parser.add_argument("--slacks", required=True, help="port slacks from flow/common/view_arcs.tcl")
    parser.add_argument("--grade", required=True, help="the grade constraints, for the cell derates")
    parser.add_argument("--side", required=True, choices=("late", "early"),
                        help="which arrival the clock-to-output arcs hold once the top derates them")
    parser.add_argument("--guard", type=float, default=3.0,
                        help="ps added on the pessimistic side of every rewritten arc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    factors = grade_factors(args.grade)
    bare, grade, clock_slews, data_slews = read_slacks(args.slacks)
    with open(args.raw) as handle:
        lines = handle.read().split("\n")

    # Pass 1: every timing group with its pin, related pin, type and tables
    stack = []
    groups = []
    current = None
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{\s*$", stripped)
        if opening:
            name, argument = opening.group(1), opening.group(2).strip().strip('"')
            stack.append((name, argument))
            if name == "timing":
                pin = next((arg for group, arg in reversed(stack) if group == "pin"), None)
                if pin is None:
                    fail("timing group outside a pin at line %d" % (index + 1))
                current = {"pin": pin, "start": index, "tables": []}
            if current is not None and name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                                                "rise_transition", "fall_transition"):
                current["tables"].append({"kind": name, "template": argument, "start": index})
            index += 1
            continue
        if stripped == "}":
            if not stack:
                fail("unbalanced brace at line %d" % (index + 1))
            name, _ = stack.pop()
            if current is not None:
                if name == "timing":
                    current["end"] = index
                    groups.append(current)
                    current = None
                elif name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                              "rise_transition", "fall_transition"):
                    current["tables"][-1]["end"] = index
            index += 1
            continue
        if current is not None:
            attribute = re.match(r"(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
            if attribute:
                current[attribute.group(1)] = attribute.group(2).strip()
        index += 1
    if stack:
        fail("%d groups left open at the end of %s" % (len(stack), args.raw))

    # Constants that tie the writer's margins to the slacks: the period less the uncertainty for
    # setup, the hold uncertainty for hold. Every pin of one clock must give the same one.
    def table_text(table):
        return "\n".join(lines[table["start"]:table["end"] + 1])

    def scalar(table):
        text = table_text(table)
        match = re.search(r"values\s*\(\s*\"([^\"]*)\"\s*\)", text)
        if not match or "index_1" in text:
            fail("%s of %s is not scalar" % (table["kind"], table["start"] + 1))
        return parse_values(match.group(1))[0]

    setup_constants = {}
    hold_constants = {}
    checks = []
    outputs = []
    for group in groups:
        kind = group.get("timing_type", "combinational")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if "related_pin" not in group:
            fail("timing group of %s at line %d has no related pin" % (group["pin"], group["start"] + 1))
        clock = group["related_pin"]
        if kind in ("setup_rising", "hold_rising"):
            checks.append(group)
            side = "max" if kind == "setup_rising" else "min"
            for table in group["tables"]:
                rf = "rise" if table["kind"] == "rise_constraint" else "fall"
                slack = bare.get((clock, group["pin"]), {}).get("%s_%s" % (side, rf))
                if slack is None:
                    fail("no bare %s slack for %s %s against %s" % (side, group["pin"], rf, clock))
                margin = scalar(table)
                constant = margin + slack
                constants = setup_constants if side == "max" else hold_constants
                constants.setdefault(clock, []).append((constant, group["pin"], rf))
        elif kind == "rising_edge":
            outputs.append(group)
        else:
            fail("timing type %s on %s is not handled" % (kind, group["pin"]))

    def one_constant(constants, name):
        values = [value for value, _, _ in constants]
        if not values:
            fail("no %s arcs" % name)
        spread = max(values) - min(values)
        if spread > 0.05:
            middle = sorted(values)[len(values) // 2]
            worst = max(constants, key=lambda item: abs(item[0] - middle))
            fail("%s margins and slacks disagree by %.3f ps (%s %s)" % (name, spread, worst[1], worst[2]))
        return sum(values) / len(values)

    clocks = sorted(set(group["related_pin"] for group in checks + outputs))
    setup_constant = {}
    hold_constant = {}
    for clock in clocks:
        setup_constant[clock] = one_constant(setup_constants.get(clock, []), "%s setup" % clock)
        hold_constant[clock] = one_constant(hold_constants.get(clock, []), "%s hold" % clock)

    # Rewritten tables
    replacements = {}
    report = ["view liberty: %s from %s" % (args.out, args.raw)]
    for clock in clocks:
        report.append("%s: setup constant %.2f ps (period less setup uncertainty), hold constant %.2f ps "
                      "(less hold uncertainty)" % (clock, setup_constant[clock], hold_constant[clock]))
    report += ["grade cell derates early %.2f late %.2f; clock-to-output arcs hold the %s arrival; guard %.1f ps"
              % (factors["early"], factors["late"], args.side, args.guard),
              "clock slews %s ps, data slews %s ps" % (number_list(clock_slews), number_list(data_slews)),
              "", "# pin arc rf bare_ps rewritten_ps_at_grid_corners"]
    for group in checks:
        clock = group["related_pin"]
        setup = group["timing_type"] == "setup_rising"
        side = "max" if setup else "min"
        for table in group["tables"]:
            rf = "rise" if table["kind"] == "rise_constraint" else "fall"
            rows = []
            for clock_slew in clock_slews:
                row = []
                for data_slew in data_slews:
                    values = grade.get((clock, group["pin"], clock_slew, data_slew))
                    if values is None or values["%s_%s" % (side, rf)] is None:
                        fail("no graded %s slack for %s %s against %s at %g/%g"
                             % (side, group["pin"], rf, clock, clock_slew, data_slew))
                    constant = setup_constant[clock] if setup else hold_constant[clock]
                    row.append(constant - values["%s_%s" % (side, rf)] + args.guard)
                rows.append(row)
            indent = re.match(r"\s*", lines[table["start"]]).group(0)
            text = [indent + "%s(view_check) {" % table["kind"],
                    indent + "  index_1(\"%s\");" % number_list(clock_slews),
                    indent + "  index_2(\"%s\");" % number_list(data_slews),
                    indent + "  values(" + ", \\\n".join(
                        (indent + "    " if position else "") + "\"%s\"" % number_list(row)
                        for position, row in enumerate(rows)) + ");",
                    indent + "}"]
            replacements[table["start"], table["end"]] = text
            report.append("%s %s %s %.2f %.2f..%.2f" % (group["pin"], "setup" if setup else "hold", rf,
                                                        scalar(table), rows[0][0], rows[-1][-1]))

    templates = {}
    for group in outputs:
        pin = group["pin"]
        clock = group["related_pin"]
        for table in group["tables"]:
            rf = "rise" if table["kind"] in ("cell_rise", "rise_transition") else "fall"
            text = table_text(table)
            index_match = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", text)
            values_match = re.search(r"values\s*\(\s*\"([^\"]*)\"\s*\)", text)
            if not values_match:
                fail("no values in %s of %s" % (table["kind"], pin))
            loads = parse_values(index_match.group(1)) if index_match else None
            bare_values = parse_values(values_match.group(1))
            if loads is not None and len(loads) != len(bare_values):
                fail("%s of %s has %d loads and %d values" % (table["kind"], pin, len(loads), len(bare_values)))
            rows = []
            for clock_slew in clock_slews:
                if table["kind"].startswith("cell_"):
                    bare_slack = bare.get((clock, pin), {}).get("max_" + rf)
                    values = grade.get((clock, pin, clock_slew, data_slews[0]))
                    if bare_slack is None or values is None:
                        fail("no slacks for output %s %s against %s" % (pin, rf, clock))
                    arrival_bare = setup_constant[clock] - bare_slack
                    if args.side == "late":
                        if values["max_" + rf] is None:
                            fail("no graded setup slack for output %s %s" % (pin, rf))
                        target = (setup_constant[clock] - values["max_" + rf] + args.guard) / factors["late"]
                    else:
                        if values["min_" + rf] is None:
                            fail("no graded hold slack for output %s %s" % (pin, rf))
                        target = (values["min_" + rf] - hold_constant[clock] - args.guard) / factors["early"]
                    shift = target - arrival_bare
                    rows.append([value + shift for value in bare_values])
                else:
                    rows.append(list(bare_values))
            if table["kind"].startswith("cell_"):
                report.append("%s clock-to-output %s %.2f %.2f..%.2f" % (pin, rf, bare_values[0],
                                                                       rows[0][0], rows[-1][0]))
            indent = re.match(r"\s*", lines[table["start"]]).group(0)
            if loads is None:
                template = "view_clock_scalar"
                templates[template] = None
                text = [indent + "%s(%s) {" % (table["kind"], template),
                        indent + "  index_1(\"%s\");" % number_list(clock_slews),
                        indent + "  values(\"%s\");" % number_list([row[0] for row in rows]),
                        indent + "}"]
            else:
                template = "view_clock_%s" % table["template"]
                templates[template] = loads
                text = [indent + "%s(%s) {" % (table["kind"], template),
                        indent + "  index_1(\"%s\");" % number_list(clock_slews),
                        indent + "  index_2(\"%s\");" % number_list(loads),
                        indent + "  values(" + ", \\\n".join(
                            (indent + "    " if position else "") + "\"%s\"" % number_list(row)
                            for position, row in enumerate(rows)) + ");",
                        indent + "}"]
            replacements[table["start"], table["end"]] = text

    # Templates go in ahead of the first cell
    template_text = ["  lu_table_template(view_check) {",
                     "    variable_1 : related_pin_transition;",
                     "    variable_2 : constrained_pin_transition;",
                     "    index_1(\"%s\");" % number_list(clock_slews),
                     "    index_2(\"%s\");" % number_list(data_slews),
                     "  }"]
    for name, loads in sorted(templates.items()):
        template_text += ["  lu_table_template(%s) {" % name,
                          "    variable_1 : input_net_transition;"]
        if loads is not None:
            template_text += ["    variable_2 : total_output_net_capacitance;",
                              "    index_1(\"%s\");" % number_list(clock_slews),
                              "    index_2(\"%s\");" % number_list(loads)]
        else:
            template_text += ["    index_1(\"%s\");" % number_list(clock_slews)]
        template_text.append("  }")

    output = []
    skip_until = -1
    starts = {start: (end, text) for (start, end), text in replacements.items()}
    cell_seen = False
    for number, line in enumerate(lines):
        if number <= skip_until:
            continue
        if not cell_seen and re.match(r"\s*cell\s*\(", line):
            output += template_text
            cell_seen = True
        if number in starts:
            end, text = starts[number]
            output += text
            skip_until = end
            continue
        output.append(line)
    if not cell_seen:
        fail("no cell group in %s" % args.raw)

    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    report.insert(1, "%d check tables and %d output tables rewritten" %
                  (sum(len(group["tables"]) for group in checks), sum(len(group["tables"]) for group in outputs)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:report.index("")]))


if __name__ == "__main__":
    main()
