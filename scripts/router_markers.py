#!/usr/bin/env python3
"""Markers of the router's own checker on a routed database, sorted by type, layer and LEF rule and judged from the layout."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

CHECKS = ("plain", "wide")
COLUMNS = ("check index type layer sources kinds x1 y1 x2 y2 found_again polygons beside distance gap_x gap_y run "
           "width_a width_b shape_a shape_b corner_x corner_y corner_a corner_b").split()
BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")

# The statement of the technology LEF that each of the checker's marker types applies
RULES = {
    "Metal Spacing": "SPACINGTABLE", "Short": "SHORT", "Corner Spacing": "LEF58_CORNERSPACING",
    "Lef58EolKeepOut": "LEF58_EOLKEEPOUT", "Lef58SpacingEndOfLine": "LEF58_SPACING",
    "EOL Spacing": "SPACING ENDOFLINE", "Min Width": "WIDTH", "Min Area": "AREA", "Min Step": "MINSTEP",
    "Cut Spacing": "SPACING", "Cut Short": "SHORT", "Off Grid": "MANUFACTURINGGRID",
    "Rect Only": "LEF58_RECTONLY", "RightWayOnGridOnly": "LEF58_RIGHTWAYONGRIDONLY",
}


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def read_report(path):
    """Markers of a checker report as (type, sources, box, layer); any other line fails."""
    if not os.path.isfile(path):
        fail("no checker report %s" % path)
    markers = []
    kind = sources = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                sources = None
            elif text.startswith("srcs:"):
                sources = text.split(":", 1)[1].strip()
            elif BBOX.match(text) and kind is not None and sources is not None:
                match = BBOX.match(text)
                markers.append((kind, sources, tuple(match.group(i) for i in range(1, 5)), match.group(5)))
            else:
                fail("unparsed line %d in %s: %s" % (number, path, text))
    return markers


def read_table(path, check, count):
    if not os.path.isfile(path):
        fail("no marker table %s" % path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != list(COLUMNS):
            fail("unexpected columns in %s" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[0] != check:
                fail("unparsed line %d in %s" % (number, path))
            row = dict(zip(COLUMNS, fields))
            for key in ("x1", "y1", "x2", "y2", "distance", "gap_x", "gap_y", "run", "width_a", "width_b",
                        "corner_x", "corner_y"):
                if row[key] != "-":
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        fail("unparsed %s in line %d of %s: %s" % (key, number, path, row[key]))
            rows.append(row)
    if len(rows) != count:
        fail("%s measures %d markers, the report lists %d" % (path, len(rows), count))
    return rows


def read_shapes(path):
    """Shapes within 0.1 um of each marker, as {index: {source: [(x1, y1, x2, y2)]}} in database units."""
    if not os.path.isfile(path):
        fail("no shape table %s" % path)
    shapes = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["index", "source", "kind", "x1", "y1", "x2", "y2"]:
            fail("unexpected columns in %s" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                index, source = fields[0], fields[1]
                box = tuple(int(value) for value in fields[3:7])
            except (IndexError, ValueError):
                fail("unparsed line %d in %s" % (number, path))
            if len(fields) != 7:
                fail("unparsed line %d in %s" % (number, path))
            shapes.setdefault(index, {}).setdefault(source, []).append(box)
    return shapes


def covered(shapes, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in shapes)


def corners(box, own):
    """Corners of a box that are convex corners of its own metal."""
    x1, y1, x2, y2 = box
    found = []
    for x, dx in ((x1, -1), (x2, 1)):
        for y, dy in ((y1, -1), (y2, 1)):
            if not (covered(own, x + dx, y + dy) or covered(own, x - dx, y + dy) or covered(own, x + dx, y - dy)):
                found.append((x, y))
    return found


def polygons(boxes):
    """Boxes grouped into polygons: boxes that overlap or share an edge are one polygon."""
    groups = [[box] for box in boxes]
    merged = True
    while merged:
        merged = False
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                if any(max(a[0], b[0]) <= min(a[2], b[2]) and max(a[1], b[1]) <= min(a[3], b[3])
                       and max(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1])) > 0
                       for a in groups[i] for b in groups[j]):
                    groups[i] += groups.pop(j)
                    merged = True
                    break
            if merged:
                break
    return groups


def keepout_intrusion(shapes, horizontal, eol_width, backward, side, forward):
    """A corner of one source inside the keep-out of another's line end, as (corner, owner, end box)."""
    for owner, own in shapes.items():
        for x1, y1, x2, y2 in own:
            if (y2 - y1 if horizontal else x2 - x1) >= eol_width:
                continue
            for end in (1, -1):
                if horizontal:
                    edge = x2 if end > 0 else x1
                    if covered(own, edge + end, (y1 + y2) / 2):
                        continue
                    low, high = sorted((edge - end * backward, edge + end * forward))
                    box = (low, y1 - side, high, y2 + side)
                else:
                    edge = y2 if end > 0 else y1
                    if covered(own, (x1 + x2) / 2, edge + end):
                        continue
                    low, high = sorted((edge - end * backward, edge + end * forward))
                    box = (x1 - side, low, x2 + side, high)
                for other, theirs in shapes.items():
                    if other == owner:
                        continue
                    for shape in theirs:
                        for x, y in corners(shape, theirs):
                            if box[0] < x < box[2] and box[1] < y < box[3]:
                                return (x, y), owner, box
    return None


def read_lef_rules(path):
    """Per routing layer: direction, SPACING, SPACINGTABLE widths and spacings, and the LEF58 strings."""
    if not os.path.isfile(path):
        fail("no technology LEF %s" % path)
    with open(path) as handle:
        text = re.sub(r"#[^\n\"]*", "", handle.read())
    match = re.search(r"DATABASE MICRONS (\d+)", text)
    if not match:
        fail("no DATABASE MICRONS in %s" % path)
    layers = {"dbu": int(match.group(1))}
    for name, body in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1\b", text, re.DOTALL):
        layer = {"properties": {}}
        match = re.search(r"\bDIRECTION (\w+)", body)
        layer["direction"] = match.group(1) if match else None
        match = re.search(r"\n\s*WIDTH ([\d.]+) ;", body)
        layer["width"] = float(match.group(1)) if match else None
        match = re.search(r"\n\s*SPACING ([\d.]+) ;", body)
        layer["spacing"] = float(match.group(1)) if match else None
        match = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)((?:\s*WIDTH\s+[\d.\s]+)+);", body)
        if match:
            rows = re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", match.group(2))
            layer["table"] = [(float(width), float(spacing)) for width, spacing in rows]
        for key, value in re.findall(r"PROPERTY (LEF58_\w+)\s*\"(.*?)\"\s*;", body, re.DOTALL):
            layer["properties"][key] = " ".join(value.split())
        layers[name] = layer
    return layers


def rule_text(layers, layer, kind):
    rule = RULES.get(kind)
    if rule is None:
        return None
    info = layers.get(layer, {})
    if rule == "SPACINGTABLE":
        if "table" in info:
            return "SPACINGTABLE " + ", ".join("%g from width %g" % (spacing, width) for width, spacing in info["table"])
        return "SPACING %g" % info["spacing"] if info.get("spacing") is not None else None
    if rule == "WIDTH":
        return "WIDTH %g" % info["width"] if info.get("width") is not None else None
    if rule.startswith("LEF58_"):
        return "%s %s" % (rule, info["properties"][rule]) if rule in info.get("properties", {}) else None
    return rule


def required_spacing(layers, layer, width):
    info = layers[layer]
    if "table" in info:
        value = info["table"][0][1]
        for low, spacing in info["table"]:
            if width >= low:
                value = spacing
        return value
    return info["spacing"]


def numbers(text):
    return [float(value) for value in re.findall(r"(?<![\w.])\d+(?:\.\d+)?", text)]


def judge(row, layers, shapes):
    """(verdict, measurement) of one marker from its layout measurement, its LEF rule and the check of
    its own box. The layout decides; a marker that the layout breaks but its own box does not show
    again is kept real and said so."""
    verdict, measurement = measure(row, layers, shapes)
    if row["found_again"] == "no":
        measurement += "; not found again on its own box"
    return verdict, measurement


def measure(row, layers, shapes):
    if row["beside"] == "1":
        return "artefact", "one polygon in the database (%s)" % row["shape_a"].replace("+", " + ")
    if row["distance"] == "-":
        return "unmeasured", "no shapes of the sources beside the marker"
    layer = row["layer"]
    info = layers.get(layer, {})
    along, across = (row["gap_x"], row["gap_y"]) if info.get("direction") == "HORIZONTAL" else (row["gap_y"], row["gap_x"])
    distance = row["distance"]
    kind = row["type"]
    if kind in ("Short", "Cut Short"):
        verdict = "real" if distance == 0 and row["run"] > 0 else "artefact"
        return verdict, "shapes %.4f um apart" % distance
    if kind == "Metal Spacing":
        width = max(row["width_a"], row["width_b"])
        required = required_spacing(layers, layer, width)
        verdict = "real" if distance < required - 1e-6 else "artefact"
        return verdict, "%.4f um between shapes %.3f and %.3f um wide, %.3f um required" % (
            distance, row["width_a"], row["width_b"], required)
    if kind == "Corner Spacing":
        spacing = float(re.search(r"\bSPACING ([\d.]+)", info["properties"]["LEF58_CORNERSPACING"]).group(1))
        if row["corner_x"] == "-":
            return "artefact", "no corner-to-corner pair; nearest shapes %.4f um apart with %.4f um parallel run" % (
                distance, row["run"])
        larger = max(row["corner_x"], row["corner_y"])
        verdict = "real" if larger < spacing - 1e-6 else "artefact"
        return verdict, "corners %.4f by %.4f um apart, %.3f um required" % (row["corner_x"], row["corner_y"], spacing)
    if kind == "Lef58EolKeepOut" and len(shapes) == 1:
        source, boxes = next(iter(shapes.items()))
        shapes = {"%s polygon %d" % (source, number): group for number, group in enumerate(polygons(boxes), 1)}
    if kind == "Lef58EolKeepOut" and len(shapes) > 1:
        # CORNERONLY: a convex corner of the other metal must lie inside the keep-out of a line end.
        # The extensions are rounded to database units, as the database holds them.
        dbu = layers["dbu"]
        eol_width, backward, side, forward = (int(value * dbu + 0.5) for value in
                                               numbers(info["properties"]["LEF58_EOLKEEPOUT"])[:4])
        found = keepout_intrusion(shapes, info.get("direction") == "HORIZONTAL", eol_width, backward, side, forward)
        if found is None:
            return "artefact", ("no corner of the other net inside a line-end keep-out (%d ahead, %d aside, "
                                "database units); nearest shapes %.4f um ahead, %.4f um aside" % (
                                    forward, side, along, across))
        (x, y), owner, box = found
        return "real", "corner (%.3f, %.3f) inside the keep-out (%.3f, %.3f) - (%.3f, %.3f) of a line end of %s" % (
            x / dbu, y / dbu, box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu, owner)
    if kind == "Lef58SpacingEndOfLine":
        spacing = numbers(info["properties"]["LEF58_SPACING"])[0]
        verdict = "real" if along < spacing - 1e-6 and across == 0 else "artefact"
        return verdict, "%.4f um ahead and %.4f um aside, %.3f um required" % (along, across, spacing)
    return "unjudged", "nearest shapes %.4f um apart" % distance


def relation(kinds):
    names = {"signal": "signal net", "rule": "rule net", "supply": "supply net", "obstruction": "obstruction"}
    parts = [names.get(kind, kind.replace("cell:", "cell ")) for kind in kinds.split(",")]
    if len(parts) == 1:
        return "one " + parts[0]
    if len(set(parts)) == 1:
        return "two %ss" % parts[0]
    return " and ".join(sorted(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--checks", nargs="+", default=list(CHECKS), choices=CHECKS)
    parser.add_argument("--tech-lef", help="technology LEF, by default the platform's")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="measure the checker reports already in --out")
    args = parser.parse_args()

    tech_lef = args.tech_lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    layers = read_lef_rules(tech_lef)
    if not os.path.isfile(args.odb):
        fail("no database %s" % args.odb)
    os.makedirs(args.out, exist_ok=True)

    env = dict(os.environ)
    env.update({"MARKERS_ODB": args.odb, "MARKERS_OUT": args.out, "MARKERS_CHECKS": " ".join(args.checks),
                "MARKERS_THREADS": str(args.threads), "MARKERS_REUSE": "1" if args.reuse else "0"})
    log_path = os.path.join(args.out, "router_markers.log")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/router_markers.tcl"],
                                env=env, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode or "router markers: done" not in text:
        errors = [line for line in text.splitlines() if re.match(r"Error|\[ERROR", line)]
        fail("the marker session stopped (exit %d): %s, see %s"
             % (result.returncode, "; ".join(errors[-2:]) or "no result", log_path))

    rows = []
    shapes = {}
    for check in args.checks:
        markers = read_report(os.path.join(args.out, check + "_check.rpt"))
        rows += read_table(os.path.join(args.out, check + "_markers.tsv"), check, len(markers))
        for index, found in read_shapes(os.path.join(args.out, check + "_shapes.tsv")).items():
            shapes[check, index] = found

    classes = collections.OrderedDict()
    problems = []
    for row in rows:
        rule = rule_text(layers, row["layer"], row["type"])
        if rule is None:
            problems.append("%s marker %s: no LEF rule for %s on %s" % (row["check"], row["index"], row["type"],
                                                                          row["layer"]))
            rule = "-"
            verdict, measurement = "unjudged", "-"
        else:
            verdict, measurement = judge(row, layers, shapes.get((row["check"], row["index"]), {}))
        if verdict in ("unjudged", "unmeasured"):
            problems.append("%s marker %s (%s on %s) %s" % (row["check"], row["index"], row["type"], row["layer"],
                                                             verdict))
        key = (row["check"], row["type"], row["layer"], relation(row["kinds"]), rule, verdict)
        classes.setdefault(key, []).append((row, measurement))

    lines = ["Router checker markers on %s (%s)" % (args.odb, ", ".join(args.checks)), ""]
    for check in args.checks:
        lines.append("%s check: %d markers" % (check, sum(row["check"] == check for row in rows)))
    lines.append("")
    lines.append("\t".join(("class", "check", "count", "type", "layer", "between", "rule", "example box (um)",
                            "verdict", "example measurement")))
    for number, (key, members) in enumerate(sorted(classes.items()), 1):
        check, kind, layer, between, rule, verdict = key
        row, measurement = members[0]
        box = "(%.3f, %.3f) - (%.3f, %.3f)" % (row["x1"], row["y1"], row["x2"], row["y2"])
        lines.append("\t".join((str(number), check, str(len(members)), kind, layer, between, rule, box, verdict,
                                measurement)))
    with open(os.path.join(args.out, "router_markers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("session: %.1f minutes" % ((time.time() - started) / 60))
    if problems:
        fail("%d markers could not be judged: %s" % (len(problems), "; ".join(problems[:3])))
    real = sum(len(members) for key, members in classes.items() if key[5] == "real")
    if real:
        fail("%d markers are real violations" % real)
    print("PASS: every marker sorted and judged as an artefact of the checker")


if __name__ == "__main__":
    main()
