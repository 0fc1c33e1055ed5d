#!/usr/bin/env python3
"""Edge-hold verdict on the integration notes' two hold notes"""

import argparse
import csv
import json
import math
import sys

HANDSHAKE_INPUTS = ["s_axi_arvalid", "s_axi_awvalid", "s_axi_wvalid", "s_axi_bready", "s_axi_rready"]
TIMINGS = {"joint": "inputs switching together", "single": "inputs one by one"}


class BadInput(Exception):
    pass


def read_table(path, timing):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error}")
    table = {}
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            raise BadInput(f"{path} line {number} is not a row of five fields")
        if row["timing"] != timing:
            raise BadInput(f"{path} line {number} is of timing '{row['timing']}', not '{timing}'")
        try:
            slack = float(row["hold_slack_ps"])
        except ValueError:
            raise BadInput(f"{path} line {number}: '{row['hold_slack_ps']}' is not a slack")
        if not math.isfinite(slack):
            raise BadInput(f"{path} line {number}: slack {slack} is not finite")
        table[(row["group"], row["port"])] = (slack, row["endpoint"])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--joint", required=True, help="table of the session with inputs switching together")
    parser.add_argument("--single", required=True, help="table of the session with inputs one by one")
    parser.add_argument("--axi-margin", type=float, default=0.0, help="hold slack the handshake inputs keep (ps)")
    parser.add_argument("--obs-margin", type=float, default=9.5, help="hold slack every obs_* input keeps (ps)")
    parser.add_argument("--layout", default="", help="layout named in the summary")
    parser.add_argument("--json", required=True, help="summary to write")
    parser.add_argument("--notes-may-stay", action="store_true",
                        help="end with 0 where a note stays, for a run that only decides the integration notes")
    args = parser.parse_args()

    # Read both sessions and check that they timed the same inputs
    try:
        tables = {"joint": read_table(args.joint, "joint"), "single": read_table(args.single, "single")}
        if set(tables["joint"]) != set(tables["single"]):
            raise BadInput("the two sessions timed different inputs")
        handshake = sorted(port for group, port in tables["joint"] if group == "axi")
        if handshake != sorted(HANDSHAKE_INPUTS):
            raise BadInput(f"handshake inputs in the tables: {handshake}")
        observation = sorted(port for group, port in tables["joint"] if group == "obs")
        if not observation or any(not port.startswith("obs_") for port in observation):
            raise BadInput(f"observation inputs in the tables: {observation}")
    except BadInput as error:
        print(f"FAIL edge-hold: {error}")
        return 1

    # Print the handshake inputs under both timings
    summary = {"layout": args.layout, "corner": "FF", "timings": TIMINGS, "axi": {}, "obs": {}, "notes": {}}
    for port in HANDSHAKE_INPUTS:
        joint, endpoint = tables["joint"][("axi", port)]
        single, _ = tables["single"][("axi", port)]
        summary["axi"][port] = {"joint_ps": joint, "single_ps": single, "endpoint": endpoint}
        print(f"FIGURE edge_hold {port}: hold slack {joint:.2f} ps switching together, {single:.2f} ps one by one "
              f"({joint - single:+.2f} ps), at {endpoint}")

    # Print the worst observation input under each timing, with the constraints' driver
    for timing in TIMINGS:
        port = min(observation, key=lambda name: tables[timing][("obs", name)][0])
        slack, endpoint = tables[timing][("obs", port)]
        summary["obs"][f"{timing}_worst"] = {"port": port, "slack_ps": slack, "endpoint": endpoint}
        print(f"FIGURE edge_hold obs_* ({len(observation)} inputs, BUFx2 driver), {TIMINGS[timing]}: "
              f"worst hold slack {slack:.2f} ps at {port}")
    summary["obs"]["inputs"] = len(observation)

    # Judge each note on the worse of the two timings
    axi_worst = min(min(tables[timing][("axi", port)][0] for timing in TIMINGS) for port in HANDSHAKE_INPUTS)
    obs_worst = min(summary["obs"][f"{timing}_worst"]["slack_ps"] for timing in TIMINGS)
    notes = [
        ("axi_handshake_hold", "6.4 ps more hold at the five AXI handshake inputs", axi_worst, args.axi_margin),
        ("obs_hold", "10 ps of hold at the obs_* inputs", obs_worst, args.obs_margin),
    ]
    status = 0
    for key, text, worst, margin in notes:
        dropped = worst >= margin
        summary["notes"][key] = {"worst_slack_ps": worst, "margin_ps": margin,
                                 "verdict": "note can be dropped" if dropped else "note stays"}
        verdict = "PASS" if dropped else "FAIL"
        relation = ">=" if dropped else "<"
        print(f"{verdict} edge_hold {key}: worst hold slack {worst:.2f} ps at FF {relation} {margin:.2f} ps, "
              f"{summary['notes'][key]['verdict']} ({text})")
        if not dropped:
            status = 1

    with open(args.json, "w") as stream:
        json.dump(summary, stream, indent=2)
        stream.write("\n")
    print(f"edge-hold: wrote {args.json}")
    if status and args.notes_may_stay:
        print("edge-hold: the notes that stay are kept in the integration notes, and the run ends without a fault")
        return 0
    return status


if __name__ == "__main__":
    sys.exit(main())
