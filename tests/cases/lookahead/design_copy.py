#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_copy.py   Design file of a source copy, chosen runs only
# ------------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="design.json in the source copy")
parser.add_argument("--prefix", required=True, help="the source copy, from the project's root")
parser.add_argument("--run", action="append", required=True, help="plusargs of a bench run to keep")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.source))

missing = [run for run in args.run if run not in design["bench"]["plusargs"]]
if missing:
    sys.exit(f"Error: {args.source} has no bench run {', '.join(missing)}")


# RTL and bench files come from the copy, test data and documents from the project
def moved(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return f"{args.prefix}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["plusargs"] = args.run
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
