#!/usr/bin/env python3
"""Power of a routed layout by cell class and by unit"""

import argparse
import collections
import csv
import re
import sys

CLOCK_PORTS = ("core_clk", "axi_clk")
REPAIR_PREFIXES = ("hold", "rebuffer", "split", "load_slew", "wire", "max_cap", "input", "output", "port_buffer")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
UNIT = re.compile(r"^(g_lane\[\d+\]|u_[a-z_]+)\.")


def read_netlist(path):
    """Cells and their pin connections, from a flat Verilog netlist"""
    cells = {}
    with open(path, encoding="ascii") as stream:
        text = stream.read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit(f"power_breakdown: unparsed netlist statement: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)}
        cells[name.lstrip("\\")] = (master, connections)
    print(f"power_breakdown: {len(cells)} cells in {path}", flush=True)
    return cells


def clock_tree(cells):
    """Class of each clock tree buffer: leaf, memory or trunk"""
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads[net].append((name, master, pin))
    kinds = {}
    todo = list(CLOCK_PORTS)
    while todo:
        net = todo.pop()
        for name, master, pin in loads[net]:
            outputs = cells[name][1]
            if master.startswith("BUF"):
                kinds[name] = None
                todo.append(outputs["Y"])
            elif master.startswith("ICG") and pin == "CLK":
                todo.append(outputs["GCLK"])
    for name in kinds:
        drives = loads[cells[name][1]["Y"]]
        if any(master.startswith("fake") for _, master, _ in drives):
            kinds[name] = "clock buffers at memories"
        elif any(re.match(r"(SDF|DFF)", master) for _, master, _ in drives):
            kinds[name] = "clock leaves"
        else:
            kinds[name] = "clock trunk"
    return kinds


def cell_class(name, master, kinds):
    if name in kinds:
        return kinds[name]
    if master.startswith("fake"):
        return "memories (tables only)"
    if re.match(r"(SDF|DFF)", master):
        return "flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(BUF|HB)", master):
        for prefix in REPAIR_PREFIXES:
            if name.startswith(prefix):
                return f"buffers: {prefix}"
        return "buffers: synthesis"
    if re.match(r"(INV|CKINV)", master):
        return "inverters"
    if re.match(r"(FILLER|DECAP|TAP)", master):
        return "fill and taps"
    return "other logic"


def units(cells, kinds):
    """Unit of each cell: from its own name, else the one that most of its neighbours on shared nets have

    Synthesis flattens the design, so only registers and memories keep their unit in their names. Each round
    gives a cell without a unit the unit that most of the cells on its nets have, until no cell changes.
    """
    found = {}
    for name, (master, _) in cells.items():
        if name in kinds:
            found[name] = "clock trees"
        elif re.match(r"(FILLER|DECAP|TAP)", master):
            found[name] = "fill and taps"
        else:
            match = UNIT.match(name)
            if match:
                found[name] = re.sub(r"\[\d+\]", "[*]", match.group(1))
    members = collections.defaultdict(list)
    for name, (_, connections) in cells.items():
        for net in set(connections.values()):
            members[net].append(name)
    for _ in range(50):
        changes = {}
        for name, (_, connections) in cells.items():
            if name in found:
                continue
            votes = collections.Counter()
            for net in set(connections.values()):
                if len(members[net]) > 64:
                    continue
                for other in members[net]:
                    unit = found.get(other)
                    if unit and unit not in ("clock trees", "fill and taps"):
                        votes[unit] += 1
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        found.update(changes)
    return {name: found.get(name, "not reached") for name in cells}


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "-"


def table(title, rows, total):
    print(f"\n{title}")
    print(f"{'':34s} {'cells':>7s} {'internal':>9s} {'switching':>10s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for key, values in sorted(rows.items(), key=lambda item: -item[1][4]):
        count, internal, switching, leakage, power = values
        print(f"{key:34s} {count:7d} {internal:9.3f} {switching:10.3f} {leakage:8.3f} {power:8.3f} "
              f"{100 * power / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table of a sign-off run (tab separated, watts)")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    kinds = clock_tree(cells)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_flavour = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = 0.0
    with open(args.instances, encoding="ascii") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"} - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"power_breakdown: {args.instances} lacks the columns {sorted(missing)}")
        rows = list(reader)
    if not rows:
        raise SystemExit(f"power_breakdown: {args.instances} has no rows")
    for row in rows:
        name = row["instance"]
        if name not in cells:
            if not re.match(r"(FILLER|DECAP|TAP)", row["cell"]):
                raise SystemExit(f"power_breakdown: {name} is not in the netlist")
            cells[name] = (row["cell"], {})
        if cells[name][0] != row["cell"]:
            raise SystemExit(f"power_breakdown: {name} is {row['cell']} in the table and {cells[name][0]} in the netlist")
    unit_names = units(cells, kinds)
    for row in rows:
        name = row["instance"]
        master = cells[name][0]
        values = [1] + [1e3 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        total += values[4]
        kind = cell_class(name, master, kinds)
        for store, key in ((by_class, kind), (by_unit, unit_names[name]),
                           (by_flavour, f"{flavour(master)} {'clock' if kind.startswith('clock') else 'other'}")):
            store[key] = [a + b for a, b in zip(store[key], values)]
    rows = len(rows)
    print(f"power_breakdown: {rows} instances, {total:.3f} mW in the table (mW below)")
    table("By class", by_class, total)
    table("By unit (a cell without a unit in its name takes the unit of most of its neighbours)", by_unit, total)
    table("By threshold voltage", by_flavour, total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
