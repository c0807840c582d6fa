#!/usr/bin/env python3
"""Writes the design JSON of an ECO variant, with its RTL, bench and model taken from the patched copy."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design JSON of the released top")
    parser.add_argument("copy", help="folder of the patched copy, from the repository root")
    parser.add_argument("out", help="design JSON to write")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())

    def patched(names):
        return [f"{args.copy}/{name}" for name in names]

    design["files"] = patched(design["files"])
    design["bench"]["files"] = patched(design["bench"]["files"])
    design["bench"]["data"] = patched(design["bench"]["data"])
    design["model"] = f"{args.copy}/{design['model']}"

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
