#!/usr/bin/env python3
"""Failing setup paths by class"""

import re
import sys

# Each class is matched in this order, on the startpoint and the endpoint of an endpoint's worst path
CLASSES = [
    ("resets", r"reset_sync|core_reset\$|axi_reset\$", None),
    ("memory outputs", r"^u_(ref|obs|res)\.u_macro/|^u_bin\.u_(xre|xim|en)\.u_macro/|^u_table_apply\.u_table\.u_macro/", None),
    ("bin loop", None, r"^u_bin\.loop_sum_"),
    ("bin accumulation, other", None, r"^u_bin\."),
    ("lane accumulators", None, r"^g_lane\[\d\]\.u_lane\.(accumulator|result)_"),
    ("multipliers", None, r"u_multiplier\."),
    ("adder tree", None, r"^u_adder_tree\."),
    ("register file read mux", None, r"^u_register_file\.response_"),
    ("sample bus", r"^tx_in|^u_sample_pipe\.", r"^tx_out|^u_sample_pipe\."),
    ("AXI side", r"^s_axi|^u_axi_slave\.", r"^s_axi|^irq|^u_axi_slave\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and re.search(start_pattern, start):
            return name
        if end_pattern and re.search(end_pattern, end):
            return name
    return "other: " + re.split(r"[.\[/]", end)[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: survey_classes.py FAILING.tsv")
    counts = {}
    worst = {}
    example = {}
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"survey_classes: {sys.argv[1]} has no survey header")
        for line in handle:
            slack, start, end = line.rstrip("\n").split("\t")
            name = classify(start, end)
            counts[name] = counts.get(name, 0) + 1
            if name not in worst or float(slack) < worst[name]:
                worst[name] = float(slack)
                example[name] = f"{start} -> {end}"
    print(f"{'class':28} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name in sorted(counts, key=lambda item: worst[item]):
        print(f"{name:28} {counts[name]:9d} {worst[name]:9.1f}  {example[name]}")
    print(f"{'all':28} {sum(counts.values()):9d}")


if __name__ == "__main__":
    main()
