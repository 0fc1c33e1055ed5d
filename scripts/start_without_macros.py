#!/usr/bin/env python3
"""A routed DEF without the instances of some macros

Writes a copy of a routed DEF with every component of the named masters left out, and their pins taken off the
nets, so that a layout check that reads it with another release's LEF list, which lacks those masters, can still
compare the ports and the pin order.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the routed DEF")
    parser.add_argument("out", help="the DEF to write")
    parser.add_argument("--masters", nargs="+", required=True, help="masters whose components are left out")
    args = parser.parse_args()
    with open(args.source) as stream:
        lines = stream.read().split("\n")

    # Leave out the components of the named masters
    start = next((i for i, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        sys.exit(f"start_without_macros: {args.source} has no COMPONENTS section")
    kept = []
    removed = set()
    for line in lines[start + 1:end]:
        match = COMPONENT.match(line)
        if match and match.group(2) in args.masters:
            if not line.rstrip().endswith(";"):
                sys.exit(f"start_without_macros: component {match.group(1)} spans more than one line")
            removed.add(match.group(1))
            continue
        kept.append(line)
    if not removed:
        sys.exit(f"start_without_macros: {args.source} has no component of {', '.join(args.masters)}")
    count = sum(1 for line in kept if COMPONENT.match(line))
    body = lines[:start] + [f"COMPONENTS {count} ;"] + kept + lines[end:]

    # Take their pins off the nets
    names = "|".join(re.escape(name) for name in sorted(removed))
    terminal = re.compile(r"\(\s*(?:" + names + r")\s+\S+\s*\)\s?")
    taken = 0
    for index, line in enumerate(body):
        if index > start + len(kept) and "(" in line:
            body[index], found = terminal.subn("", line)
            taken += found
    with open(args.out, "w") as stream:
        stream.write("\n".join(body))
    print(f"start_without_macros: {len(removed)} components ({', '.join(sorted(removed))}) and {taken} of their "
          f"pins left out of {args.source}, {count} components written to {args.out}")


if __name__ == "__main__":
    main()
