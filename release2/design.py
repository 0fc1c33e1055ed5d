#!/usr/bin/env python3
"""Design description of release 2.0

Writes the design description of the 2.0 copy from that of the 1.4 copy: the sources of the 2.0 copy, the
clocks at 1474.56 MHz and 737.28 MHz, the 2.0 constraints and flow settings, and the core_clk period on every
bench run.
"""

import json
import sys

CORE_NS = 0.6781
AXI_NS = 1.3562


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: design.py DESIGN_1_4_JSON COPY_1_4 COPY_2_0 OUT_JSON")
    source, old_copy, new_copy, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    # Point the sources at the 2.0 copy
    def moved(path):
        return new_copy + path[len(old_copy):] if path.startswith(old_copy + "/") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Set the 2.0 clocks
    periods = {"core_clk": CORE_NS, "axi_clk": AXI_NS}
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    # Give every bench run the 2.0 period
    design["bench"]["plusargs"] = [f"{args} +period_ns={CORE_NS}" for args in design["bench"]["plusargs"]]

    # Name the 2.0 constraints and flow settings
    design["flow"] = {"config": "flow/dpd_adapt_1474/config.mk", "sdc": ["constraints/dpd_adapt_1474_func.sdc"]}
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"release2: {out} names {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} bench runs "
          f"at {CORE_NS} ns")


if __name__ == "__main__":
    main()
