#!/usr/bin/env python3
"""Design description of the patched copy

Writes the design description for sign-off with the RTL, model and bench files taken from the patched copy.
Paths stay relative to the project's root, from which sign-off runs the bench.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design.py PATCHED_DESIGN_JSON COPY_FOLDER OUT_JSON")
    source, copy, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    # Point the sources at the copy
    def moved(path):
        if path.split("/")[0] in ("rtl", "model", "tb"):
            return f"{copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco1: {out} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files")


if __name__ == "__main__":
    main()
