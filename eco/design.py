#!/usr/bin/env python3
# ==========================================================================
# design.py : design description of the patched copy
# ==========================================================================
"""Every bench run reads the copy's cases, and a case that only the copy
has gets a run of its own."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description inside the copy")
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    copy = Path(arguments.copy)
    design = json.load(open(arguments.design))

    def moved(path):
        return str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # Runs of the base, then one for each case that only the copy has
    cases = copy / "tests" / "cases"
    tests = [argument.split("=", 1)[1] for run in bench["plusargs"] for argument in run.split()
             if argument.startswith("+test=")]
    added = sorted(stimulus.stem for stimulus in cases.glob("*.stim") if stimulus.stem not in tests)
    runs = bench["plusargs"] + ["+test=%s" % name for name in added]
    bench["plusargs"] = ["%s +cases=%s" % (run, cases) for run in runs]

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("design.py: %d bench runs, added %s" % (len(runs), " ".join(added) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
