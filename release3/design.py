#!/usr/bin/env python3
"""Design description of release 3.0

Writes the design description of the 3.0 copy from that of the 1.5 copy: the sources of the 3.0 copy, with the
row register and the wrappers of the two new macros in place of the 2048x39 wrapper, the eight macros of 3.0, and
the 3.0 constraints and flow settings. The clocks and bench runs stay those of 1.5.
"""

import json
import sys

NEW_FILES = ["row_buffer.sv", "sram_256x256.sv", "sram_256x64.sv"]
MACROS = ["fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64"]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: design.py DESIGN_1_5_JSON COPY_1_5 COPY_3_0 OUT_JSON")
    source, old_copy, new_copy, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    # Point the sources at the 3.0 copy
    def moved(path):
        return new_copy + path[len(old_copy):] if path.startswith(old_copy + "/") else path

    files = []
    for path in design["files"]:
        if path.endswith("/sram_2048x39.sv"):
            files += [f"{new_copy}/rtl/{name}" for name in NEW_FILES]
        else:
            files.append(moved(path))
    if len(files) != len(design["files"]) + len(NEW_FILES) - 1:
        sys.exit(f"design.py: {source} names no 2048x39 wrapper to replace")
    design["files"] = files
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Name the macros, constraints and flow settings of 3.0
    design["macros"] = MACROS
    design["flow"] = {"config": "flow/dpd_adapt_wide/config.mk", "sdc": ["constraints/dpd_adapt_wide_func.sdc"]}
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"release3: {out} names {len(design['files'])} RTL files and {len(MACROS)} macro kinds")


if __name__ == "__main__":
    main()
