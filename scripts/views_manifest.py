#!/usr/bin/env python3
"""Check the hand-off views against the sign-off runs that judged them, and write MANIFEST.tsv."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
COLUMNS = ("file", "level", "kind", "corner_or_mode", "source", "signoff_run", "commit", "judged", "checked_by",
           "sha256")


def fail(message):
    sys.exit("views: " + message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Run:
    """One sign-off run folder, its verdict, checks and the hashes of the files it read."""

    def __init__(self, folder, level):
        self.folder = folder
        path = os.path.join(folder, "report.json")
        if not os.path.isfile(path):
            fail("%s has no report.json" % folder)
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            fail("cannot read %s: %s" % (path, error))
        for key in ("top", "verdict", "checks", "inputs"):
            if key not in report:
                fail("%s has no '%s'" % (path, key))
        if report["top"] != level:
            fail("%s judged %s, not %s" % (path, report["top"], level))
        if report["verdict"] == "PARTIAL":
            fail("%s is a partial run (--only or --early), which judged only some checks" % path)
        self.verdict = report["verdict"]
        self.checks = report["checks"]
        self.inputs = report["inputs"]

    def status(self, check):
        if check not in self.checks:
            fail("%s/report.json has no check '%s'" % (self.folder, check))
        return "%s %s" % (check, self.checks[check]["status"])

    def input_hash(self, name):
        # The configuration names files under its own build folder, so they are found by name.
        found = [digest for path, digest in self.inputs.items() if path.endswith("/" + name)]
        if len(found) != 1:
            fail("%s/report.json lists %d inputs named %s, not one" % (self.folder, len(found), name))
        return found[0]

    def label(self):
        return "%s (SIGNOFF %s)" % (self.folder, self.verdict)


def describe(root):
    result = subprocess.run(["git", "-C", root, "describe", "--always", "--dirty", "--abbrev=7"],
                            capture_output=True, text=True)
    if result.returncode or not result.stdout.strip():
        fail("git describe failed in %s: %s" % (root, result.stderr.strip()))
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="views folder")
    parser.add_argument("--channel-stages", required=True)
    parser.add_argument("--top-stages", required=True)
    parser.add_argument("--signoff-channel", required=True)
    parser.add_argument("--signoff-top", required=True)
    parser.add_argument("--grade", default="build/grade", help="the grade that the sign-off runs read")
    parser.add_argument("--check", action="store_true", help="check the inputs only, before any view is written")
    parser.add_argument("--provisional", action="store_true",
                        help="record a database that its run did not judge instead of failing")
    args = parser.parse_args()

    channel = Run(args.signoff_channel, "hist_channel")
    top = Run(args.signoff_top, "zander_hist")
    for run in (channel, top):
        if run.verdict != "PASS":
            if not args.provisional:
                fail("%s ended SIGNOFF %s, and only a passing run's databases are handed over" % (run.folder, run.verdict))
            print("views: provisional, %s ended SIGNOFF %s" % (run.folder, run.verdict))
    inputs = {
        "channel_odb": os.path.join(args.channel_stages, "10_final.odb"),
        "channel_gds": os.path.join(args.channel_stages, "10_final.gds"),
        "top_odb": os.path.join(args.top_stages, "11_final.odb"),
        "top_gds": os.path.join(args.top_stages, "11_final.gds"),
    }
    for path in inputs.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("%s is missing or empty" % path)
    digests = {key: sha256(path) for key, path in inputs.items()}

    # Databases against the runs that judged them
    problems = []
    judged = {"hist_channel": True, "zander_hist": True, "channel_in_top": True}
    for key, run, name, level in (("channel_odb", channel, "10_final.odb", "hist_channel"),
                                  ("channel_gds", channel, "10_final.gds", "hist_channel"),
                                  ("top_odb", top, "11_final.odb", "zander_hist"),
                                  ("top_gds", top, "11_final.gds", "zander_hist")):
        if digests[key] != run.input_hash(name):
            problems.append("%s is not the file that %s judged" % (inputs[key], run.folder))
            judged[level] = False
    if digests["channel_gds"] != top.input_hash("10_final.gds"):
        problems.append("the top's GDS in %s holds another channel GDS than %s"
                        % (args.signoff_top, inputs["channel_gds"]))
        judged["channel_in_top"] = False
    for problem in problems:
        print(("views: provisional, " if args.provisional else "views: ") + problem)
    if problems and not args.provisional:
        fail("%d input(s) do not match their sign-off runs; see above" % len(problems))
    if args.check:
        print("views: inputs found, %d mismatch(es) against the sign-off runs" % len(problems))
        return

    commit = describe(".")
    rows = []

    def view_hash(file):
        path = os.path.join(args.out, file)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("%s is missing or empty" % path)
        return sha256(path)

    def add(file, level, kind, corner_or_mode, source, run, is_judged, checked_by, same_as=None):
        digest = view_hash(file)
        if same_as is not None and digest != sha256(same_as):
            fail("%s differs from its source %s" % (os.path.join(args.out, file), same_as))
        judged_text = "-" if is_judged is None else "yes" if is_judged else "no"
        rows.append((file, level, kind, corner_or_mode, source, run.label() if run else "-", commit, judged_text,
                     checked_by, digest))

    # Layout
    in_top = ("%s in %s on this GDS" % (top.status("levels"), args.signoff_top) if judged["channel_in_top"]
              else "the top's run merged another channel GDS")
    add("hist_channel/hist_channel.gds", "hist_channel", "GDS", "-", inputs["channel_gds"], channel,
        judged["hist_channel"], "%s, %s; %s" % (channel.status("drc"), channel.status("lvs"), in_top),
        same_as=inputs["channel_gds"])
    add("zander_hist/zander_hist.gds", "zander_hist", "GDS with the channels merged in", "-", inputs["top_gds"], top,
        judged["zander_hist"], "%s, %s" % (top.status("drc"), top.status("lvs")), same_as=inputs["top_gds"])

    # Abstracts and timing views
    # The channel's views count as judged by the top only where the top's run read these same files.
    for level, run, odb in (("hist_channel", channel, inputs["channel_odb"]),
                            ("zander_hist", top, inputs["top_odb"])):
        views = [("%s/%s.lef" % (level, level), "LEF abstract", "-", "hist_channel.lef")]
        kind = "Liberty timing model, grade inside"
        views += [("%s/%s_%s.lib" % (level, level, corner.lower()), kind, corner,
                   "hist_channel_%s.lib" % corner.lower()) for corner in CORNERS]
        for file, kind, corner, name in views:
            if level == "zander_hist":
                if name.endswith(".lef"):
                    checked = "nothing: no run reads the top's own LEF"
                else:
                    checked = ("no run reads the top's own Liberty; make views timed it in a one-cell wrapper and "
                               "held its port slacks to the top's own, less the rewrite's guard "
                               "(scripts/view_roundtrip.py)")
                if not judged["channel_in_top"] and not name.endswith(".lef"):
                    checked += "; written on the channel views above, not on the channel in the top's GDS"
            elif view_hash(file) != top.input_hash(name):
                checked = "nothing: the top's run read another %s" % name
            elif name.endswith(".lef"):
                checked = "%s in %s (pins against the layout)" % (top.status("macros"), args.signoff_top)
            else:
                checked = ("the top's timing in %s read this file as given; make flat-timing compares it with "
                           "the channel's netlist and SPEF per pin group" % args.signoff_top)
            add(file, level, kind, corner, "flow/common/views.tcl on %s" % odb, run, judged[level], checked)

    # Netlists
    for level, run, stages, stem in (("hist_channel", channel, args.channel_stages, "10_final"),
                                      ("zander_hist", top, args.top_stages, "11_final")):
        add("%s/%s.v" % (level, level), level, "Verilog, final netlist with scan (flow)", "-",
            os.path.join(stages, stem + ".v"), run, judged[level],
            "nothing in sign-off, which writes its own netlist from the same database",
            same_as=os.path.join(stages, stem + ".v"))
        pg = os.path.join(run.folder, "layout", "final.pg.v")
        add("%s/%s.pg.v" % (level, level), level, "Verilog with supply pins, of the LVS database (sign-off)", "-",
            pg, run, judged[level],
            "written by the sign-off from the database that its lvs check held the GDS to (%s); the netlist "
            "itself is not compared" % run.status("lvs"), same_as=pg)

    # Parasitics
    spefs = (("hist_channel", channel, os.path.join(args.channel_stages, "10_final.spef"), "hist_channel.spef",
              "SS and FF"),
             ("zander_hist", top, os.path.join(args.top_stages, "11_final_ss.spef"), "zander_hist_ss.spef", "SS"),
             ("zander_hist", top, os.path.join(args.top_stages, "11_final_ff.spef"), "zander_hist_ff.spef", "FF"))
    for level, run, source, name, corner in spefs:
        theirs = os.path.join(run.folder, "parasitics", corner.split()[0] + ".spef")
        same = os.path.isfile(theirs) and sha256(theirs) == sha256(source)
        add("%s/%s" % (level, name), level, "SPEF, OpenRCX with the kit's one rule set", corner, source, run,
            judged[level],
            "identical to the sign-off's own %s extraction (%s)" % (corner.split()[0], run.status("parasitics"))
            if same else "nothing: the sign-off extracts its own parasitics", same_as=source)

    # Constraints
    for level, run in (("hist_channel", channel), ("zander_hist", top)):
        for mode in MODES:
            for corner in CORNERS:
                source = os.path.join(run.folder, "timing", mode, corner, "effective.sdc")
                add("%s/sdc/%s_%s_%s.sdc" % (level, level, mode, corner.lower()), level,
                    "SDC as the sign-off read it (ns)", "%s %s" % (mode, corner), source, run, judged[level],
                    "%s, %s, %s, %s" % (run.status("sdc"), run.status("constrained"), run.status("exceptions"),
                                        run.status("slack")), same_as=source)

    # Grade
    add("grade/grade_setup.py", "both", "grade set-up script", "-", "scripts/grade_setup.py", None, None,
        "nothing (generator of the two files below)", same_as="scripts/grade_setup.py")
    add("grade/grade.sdc", "both", "grade derates and transitions", "-",
        "scripts/grade_setup.py --out %s" % os.path.join(args.out, "grade"), None, None,
        "equal to constraints/grade.sdc, which both levels' constraints source (%s, %s)"
        % (channel.status("sdc"), top.status("sdc")), same_as="constraints/grade.sdc")
    lib = os.path.join(args.out, "grade", "fakeregfile_128x64.lib")
    digest = sha256(lib) if os.path.isfile(lib) else None
    read_by = [run.folder for run in (channel, top) if digest == run.input_hash("fakeregfile_128x64.lib")]
    add("grade/fakeregfile_128x64.lib", "both", "register file Liberty, typical only", "TT",
        "scripts/grade_setup.py --out %s" % os.path.join(args.out, "grade"), None, len(read_by) == 2,
        "the same file that %s read" % " and ".join(read_by) if read_by
        else "nothing: no sign-off run read this file")

    # Every file in the folder is listed, apart from the work folder.
    listed = {row[0] for row in rows}
    for folder, subfolders, files in os.walk(args.out):
        relative = os.path.relpath(folder, args.out)
        if relative == "work" or relative.startswith("work" + os.sep):
            continue
        for name in files:
            file = os.path.normpath(os.path.join(relative, name))
            if file not in listed and file != "MANIFEST.tsv":
                fail("%s is in the views folder but not in the manifest" % os.path.join(args.out, file))

    unjudged = [row[0] for row in rows if row[7] == "no"]
    if unjudged and not args.provisional:
        fail("%d files come from inputs that no sign-off run judged, for example %s" % (len(unjudged), unjudged[0]))

    with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("views: %d files in %s, commit %s; channel %s, top %s"
          % (len(rows), os.path.join(args.out, "MANIFEST.tsv"), commit, channel.label(), top.label()))
    if unjudged:
        print("views: provisional, %d files come from databases that their runs did not judge" % len(unjudged))


if __name__ == "__main__":
    main()
