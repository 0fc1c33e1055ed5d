#!/usr/bin/env python3
"""SLVT share of the cells in a netlist or DEF"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = {"fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def def_masters(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if not modules:
        raise ValueError("no module")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)
    return [master for master, _ in instance.findall(text) if master not in KEYWORDS and master not in modules]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a netlist (.v) or a DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT,
                        help="largest share in percent, a release's own bound under the specification's 32")
    args = parser.parse_args()

    # Read the instances' masters
    try:
        with open(args.layout) as stream:
            text = stream.read()
        masters = def_masters(text) if args.layout.endswith(".def") else netlist_masters(text)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share_pct: cannot read {args.layout}: {error}")
        return 1
    print(f"slvt_share: {len(masters)} instances in {args.layout}")

    # Count the flavours of the logic cells
    # Fill, decap and tap cells carry no logic and stay out of the count, as do the macros.
    flavours = Counter()
    unknown = Counter()
    for master in masters:
        if master in MACROS or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[FLAVOUR_NAMES[match.group(1)]] += 1
        else:
            unknown[master] += 1
    if unknown:
        print(f"FAIL slvt_share_pct: {sum(unknown.values())} instances of unknown masters, first {sorted(unknown)[0]}")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print("FAIL slvt_share_pct: no logic cell found")
        return 1

    # Judge the share
    for name in ("LVT", "RVT", "SLVT"):
        print(f"slvt_share: {name} {flavours[name]} cells, {100.0 * flavours[name] / cells:.1f}%")
    share = 100.0 * flavours["SLVT"] / cells
    print(f"FIGURE slvt_share_pct {share:.1f}")
    if args.limit > LIMIT_PCT:
        print(f"FAIL slvt_share_pct: a bound of {args.limit}% is over the specification's {LIMIT_PCT:.0f}%")
        return 1
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share_pct: {share:.1f}% of {cells} cells (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
