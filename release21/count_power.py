#!/usr/bin/env python3
"""Power that the counted changes of the 2.1 ECO carry, from a sign-off power table of the start"""

import argparse
import csv
import sys


def flavour(master):
    return master.rsplit("_", 1)[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("count", help="the count's list: instance, from, to")
    parser.add_argument("instances", help="sign-off's per-instance power table of the start (W)")
    parser.add_argument("--cells", type=int, required=True, help="cells that the SLVT share counts")
    parser.add_argument("--slvt", type=int, required=True, help="SLVT cells among them")
    args = parser.parse_args()

    # Read the start's power by instance
    power = {}
    with open(args.instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = row
    with open(args.count) as stream:
        changes = list(csv.DictReader(stream, delimiter="\t"))
    if not changes:
        print("FAIL count_power: the count lists no change")
        return 1

    # Sum what the counted cells carry, by kind of change
    kinds = {}
    missing = 0
    for change in changes:
        row = power.get(change["instance"].replace("\\", ""))
        if row is None:
            missing += 1
            continue
        before, after = flavour(change["from"]), flavour(change["to"])
        kind = f"{before}->{after}" if before != after else "smaller size"
        entry = kinds.setdefault(kind, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += float(row["leakage_w"]) * 1e3
        entry[2] += float(row["internal_w"]) * 1e3
        entry[3] += float(row["switching_w"]) * 1e3
    if missing:
        print(f"FAIL count_power: {missing} counted instances are not in {args.instances}")
        return 1
    for kind, (cells, leakage, internal, switching) in sorted(kinds.items()):
        print(f"count: {kind:13s} {cells:6d} cells, leakage {leakage:.4f} mW, internal {internal:.4f} mW, "
              f"switching {switching:.4f} mW")
    total_leakage = sum(entry[1] for entry in kinds.values())
    total_internal = sum(entry[2] for entry in kinds.values())
    slvt_out = sum(entry[0] for kind, entry in kinds.items() if kind.startswith("SL->"))
    print(f"count: {len(changes)} changes, leakage {total_leakage:.4f} mW, internal {total_internal:.4f} mW at SS")
    print(f"count: {slvt_out} SLVT cells leave SLVT, {100.0 * slvt_out / args.cells:.2f} points of the share "
          f"({100.0 * args.slvt / args.cells:.2f}% at the start)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
