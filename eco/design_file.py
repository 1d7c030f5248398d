#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_file.py  ECO design file from the frozen one
# ----------------------------------------------------------------------------

import argparse
import json
import sys

# Folders that the ECO takes from its patched copy
COPIED = ("rtl/", "model/", "tests/", "tb/")


def moved(path, source):
    if path.startswith(COPIED):
        return source + "/" + path
    return path


def main():
    parser = argparse.ArgumentParser(description="Points a design file at the patched copy of the ECO.")
    parser.add_argument("frozen", help="design file of the frozen level")
    parser.add_argument("source", help="patched copy, relative to the repository root")
    parser.add_argument("output", help="design file to write")
    arguments = parser.parse_args()

    try:
        with open(arguments.frozen) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as problem:
        sys.exit("design_file: %s" % problem)

    source = arguments.source.rstrip("/")
    design["files"] = [moved(path, source) for path in design["files"]]
    design["model"] = moved(design["model"], source)
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["data"] = [moved(path, source) for path in bench["data"]]

    # The bench runs from the repository root, so it is told where the
    # regenerated cases are.
    bench["plusargs"] = ["%s +cases=%s/tests/cases" % (plusargs, source) for plusargs in bench["plusargs"]]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
