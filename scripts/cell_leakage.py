#!/usr/bin/env python3
"""Leakage of each cell in Liberty files, in the files' unit, one line per cell"""

import gzip
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_leakage.py OUT LIBERTY...")
    leakage = {}
    for path in sys.argv[2:]:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            group = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                if cell is None:
                    continue

                # Sum each cell's leakage groups without a state condition over its supplies
                if re.match(r"\s*leakage_power\s*\(\s*\)\s*\{", line):
                    group = {"value": None, "when": False}
                elif group is not None:
                    found = re.match(r"\s*value\s*:\s*\"?([-0-9.eE+]+)", line)
                    if found:
                        group["value"] = float(found.group(1))
                    elif re.match(r"\s*when\s*:", line):
                        group["when"] = True
                    elif "}" in line:
                        if group["value"] is not None and not group["when"]:
                            leakage[cell] = leakage.get(cell, 0.0) + group["value"]
                        group = None
    if not leakage:
        sys.exit("cell_leakage: no leakage without a state condition in the given files")

    # Write the table
    with open(sys.argv[1], "w") as out:
        for cell in sorted(leakage):
            out.write(f"{cell} {leakage[cell]:.6g}\n")
    print(f"cell_leakage: {len(leakage)} cells from {len(sys.argv) - 2} files into {sys.argv[1]}")


if __name__ == "__main__":
    main()
