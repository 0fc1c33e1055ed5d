#!/usr/bin/env python3
# Kit cell models for netlist simulation

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import tempfile

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic", "parameter"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's clock gates are latch_posedge_precontrol cells, which read_liberty leaves out. The latch is open
# while CLK is low, so the enable must settle before the rising edge.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""

# Stop a functional run on a scan enable that is not 0. The scan shift simulation drives the same pins high, so
# its models are written without this.
SCAN_HELD = """
  always @(posedge CLK)
    if (SE !== 1'b0)
      $fatal(1, "%m: scan enable is %b at a rising clock edge, not held at 0", SE);
endmodule"""


def used_masters(netlists):
    masters = set()
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
    return masters


def kit_libraries(kit):
    libraries = []
    for family in ("SIMPLE", "INVBUF", "AO", "OA", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                sys.exit(f"cell_models: no {family} {flavour} Liberty in {kit}")
            libraries.append(found[0])
    return libraries


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def hold_scan_enable(model):
    if not (re.search(r"^\s*input\s+SE\s*;", model, re.M) and re.search(r"^\s*input\s+CLK\s*;", model, re.M)):
        return model, False
    return re.sub(r"\nendmodule\s*$", lambda match: SCAN_HELD + "\n", model, count=1), True


def clock_gate_names(libraries):
    names = []
    for path in libraries:
        if path.endswith(".gz"):
            continue
        with open(path) as library:
            text = library.read()
        names += re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?clock_gating_integrated_cell", text)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--translate", default=os.environ.get("CELL_MODELS_COMMAND"),
                        help="command that writes the cell models, given the output file and the Liberty files "
                             "(default: CELL_MODELS_COMMAND, which the make include of tools/ exports)")
    parser.add_argument("--provided", action="append", default=[],
                        help="modules that other model files give, such as the memories")
    parser.add_argument("--scan-held", action="store_true",
                        help="end the run if a scan enable pin is not 0 at a rising clock edge")
    arguments = parser.parse_args()
    if not arguments.translate:
        sys.exit("cell_models: no command for the translation, give --translate or set CELL_MODELS_COMMAND")

    masters = used_masters(arguments.netlists)
    libraries = kit_libraries(arguments.kit)

    # Translate the cell functions
    print(f"cell_models: reading {len(libraries)} Liberty files for {len(masters)} masters", flush=True)
    with tempfile.TemporaryDirectory() as scratch:
        translated = os.path.join(scratch, "cells.v")
        command = shlex.split(arguments.translate) + [translated] + libraries
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            sys.exit(f"cell_models: the translation did not start: {error}")
        if result.returncode != 0:
            sys.exit(f"cell_models: the translation failed with status {result.returncode}\n"
                     f"{result.stdout[-2000:]}{result.stderr[-2000:]}")
        if not os.path.isfile(translated):
            sys.exit(f"cell_models: the translation wrote no {translated}")
        with open(translated) as models:
            modules = split_modules(models.read())
    if not modules:
        sys.exit("cell_models: the translation wrote no modules")

    clock_gates = set(clock_gate_names(libraries))
    written = []
    missing = []
    for master in sorted(masters):
        if master in arguments.provided:
            continue
        if master in clock_gates:
            written.append(CLOCK_GATE.format(name=master))
        elif master in modules:
            written.append(modules[master])
        elif PHYSICAL.match(master):
            written.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        sys.exit(f"cell_models: no model for {' '.join(missing)}")

    # Check the scan enable of every scan flip-flop and clock gate
    if arguments.scan_held:
        held = 0
        for index, model in enumerate(written):
            written[index], changed = hold_scan_enable(model)
            held += changed
        print(f"cell_models: {held} models end the run on a scan enable that is not 0")

    with open(arguments.output, "w") as output:
        output.write("// Generated by scripts/cell_models.py from the kit's Liberty files\n")
        output.write("\n".join(written))
    print(f"cell_models: {len(written)} models in {arguments.output}")


if __name__ == "__main__":
    main()
