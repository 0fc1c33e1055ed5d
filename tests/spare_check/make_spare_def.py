#!/usr/bin/env python3
"""Test layout with spare clusters"""

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from spare_cells import LayoutError, read_def, read_lefs  # noqa: E402

MASTERS = {
    "inv": "INVx1", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "xor2": "XOR2x1", "xnor2": "XNOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1",
    "oai22": "OAI22x1", "mux2": "AO22x1", "flop": "SDFHx1", "tie_gates": "TIELOx1", "tie_flop": "TIELOx1",
}
CASES = ("good", "input_open", "output_loaded", "flop_on_chain", "missing_kind", "hole", "other_tie", "off_row")


def free_spans(layout, masters):
    """Runs of abutting fill cells on each row, as [y, x0, x1, orientation, names]"""
    fills = sorted((component.y, component.x, component) for component in layout.components.values()
                   if masters[component.master].kind == "CORE SPACER")
    spans = []
    for y, x, component in fills:
        width = round(masters[component.master].width * layout.units)
        last = spans[-1] if spans else None
        if last and last[0] == y and last[2] == x and last[3] == component.orient:
            last[2] = x + width
            last[4].append((x, component.name))
        else:
            spans.append([y, x, x + width, component.orient, [(x, component.name)]])
    return spans


def site_centres(layout, sites):
    xs, ys = [], []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in layout.rows:
        width, height = sites[site]
        xs.append(x / layout.units + numpy.arange(count_x) * (step_x / layout.units or width) + width / 2)
        ys.append(numpy.full(count_x, y / layout.units + height / 2))
    return numpy.concatenate(xs), numpy.concatenate(ys)


def lattice(site_x, site_y, radius):
    """Cluster targets on a checkerboard lattice, each moved to its nearest site so that none stays over a macro"""
    low_x, high_x, low_y, high_y = site_x.min(), site_x.max(), site_y.min(), site_y.max()
    points = []
    for row, y in enumerate(numpy.arange(low_y + radius / 2, high_y + radius, radius)):
        for x in numpy.arange(low_x + radius / 2 + (radius if row % 2 else 0), high_x + radius, 2 * radius):
            nearest = int((numpy.abs(site_x - min(x, high_x)) + numpy.abs(site_y - min(y, high_y))).argmin())
            points.append((site_x[nearest], site_y[nearest]))
    return sorted(set(points), key=lambda point: (point[1], point[0]))


def place_cluster(target, cells, spans, units):
    """Pack the cells into the fill runs nearest the target, left to right"""
    x, y = target[0] * units, target[1] * units
    order = sorted(range(len(spans)), key=lambda index: abs(spans[index][0] - y)
                   + max(spans[index][1] - x, 0, x - spans[index][2]))
    placed = []
    remaining = list(cells)
    for index in order:
        span = spans[index]
        while remaining and span[2] - span[1] >= remaining[0][2]:
            name, master, width = remaining.pop(0)
            placed.append((name, master, span[1], span[0], span[3]))
            span[1] += width
        if not remaining:
            return placed
    raise LayoutError("no room for a cluster")


def write_case(base, target_path, case, layout, masters, clusters, removed):
    """Copy of the base DEF with the clusters, damaged as the case asks"""
    # Choose the damage of a bad case
    victim = clusters[len(clusters) // 2][0]
    drop_instances = set()
    drop_pins = set()
    borrowed = None
    extra_nets = []
    net_edits = {}
    if case == "input_open":
        drop_pins.add((f"spare_{victim}_nand2", "B"))
    elif case == "missing_kind":
        drop_instances.add(f"spare_{victim}_xor2")
    elif case == "other_tie":
        drop_pins.add((f"spare_{victim}_nand2", "B"))
        borrowed = (f"spare_{victim}_nand2", "B")
    elif case == "hole":
        drop_instances.update(name for name, *_ in dict(clusters)[victim])
    elif case == "output_loaded":
        net, load = next((net, pin) for net, pins in layout.nets.items() for pin in pins
                         if pin[0] != "PIN" and not net.startswith("spare_") and pin[1] == "A" and len(pins) > 2)
        net_edits[net] = (f"( {load[0]} {load[1]} ) ", "")
        extra_nets.append(f"- spare_{victim}_inv_y ( spare_{victim}_inv Y ) ( {load[0]} {load[1]} ) + USE SIGNAL ;")
    elif case == "flop_on_chain":
        net, load = next((net, pin) for net, pins in layout.nets.items() for pin in pins
                         if pin[1] == "SI" and not net.startswith("spare_"))
        flop = f"spare_{victim}_flop"
        drop_pins.add((flop, "SI"))
        net_edits[net] = (f"( {load[0]} {load[1]} )", f"( {flop} SI )")
        extra_nets.append(f"- {flop}_qn ( {flop} QN ) ( {load[0]} {load[1]} ) + USE SCAN ;")
    if case != "good":
        print(f"make_spare_def: case {case}, damage in cluster {victim}", flush=True)

    # Write the components and nets of the spares
    new_components = []
    new_nets = list(extra_nets)
    for cluster, placed in clusters:
        ties = {"tie_gates": [], "tie_flop": []}
        tie_masters = {}
        for name, master, x, y, orient in placed:
            if name in drop_instances:
                continue
            if case == "off_row" and name == f"spare_{victim}_buf":
                y += round(layout.units * masters[master].height / 2)
            new_components.append(f"    - {name} {master} + SOURCE TIMING + PLACED ( {x} {y} ) {orient} ;")
            kind = name.split("_", 2)[2]
            if kind in ties:
                tie_masters[kind] = masters[master]
                continue
            tie = ties["tie_flop" if kind == "flop" else "tie_gates"]
            tie.extend((name, pin) for pin in masters[master].inputs if (name, pin) not in drop_pins)
        for tie, loads in ties.items():
            name = f"spare_{cluster}_{tie}"
            if name in drop_instances:
                continue
            output = (name, tie_masters[tie].outputs[0])
            if borrowed and cluster != victim and tie == "tie_gates":
                loads.append(borrowed)
                borrowed = None
            pins = " ".join(f"( {component} {pin} )" for component, pin in [output] + loads)
            new_nets.append(f"    - {name}_net {pins} + USE SIGNAL ;")
        if f"spare_{cluster}_flop" not in drop_instances and (case, cluster) != ("flop_on_chain", victim):
            new_nets.append(f"    - spare_{cluster}_flop_qn ( spare_{cluster}_flop QN ) + USE SIGNAL ;")

    # Copy the base with the new sections
    components = len(layout.components) - len(removed) + len(new_components)
    nets = len(layout.nets) + len(new_nets)
    section = None
    current_net = None
    with open(base) as source, open(target_path, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"] and len(words) == 3:
                line = f"COMPONENTS {components} ;\n"
                section = "COMPONENTS"
            elif words[:1] == ["NETS"] and len(words) == 3:
                line = f"NETS {nets} ;\n"
                section = "NETS"
            elif words == ["END", "COMPONENTS"]:
                target.write("\n".join(new_components) + "\n")
                section = None
            elif words == ["END", "NETS"]:
                target.write("\n".join(new_nets) + "\n")
                section = None
            elif section == "COMPONENTS" and len(words) > 1 and words[0] == "-" and words[1] in removed:
                continue
            elif section == "NETS" and words[:1] == ["-"]:
                current_net = words[1]
                if current_net in net_edits:
                    old, new = net_edits[current_net]
                    if old not in line:
                        raise LayoutError(f"net {current_net}: {old} not on its first line")
                    line = line.replace(old, new, 1)
            target.write(line)
    print(f"make_spare_def: wrote {target_path}: {len(new_components)} spare cells, {len(removed)} fill cells "
          f"removed, {len(new_nets)} nets added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF without spares")
    parser.add_argument("output", help="folder for one DEF of each case")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cases", nargs="+", choices=CASES, default=list(CASES))
    parser.add_argument("--radius", type=float, default=18.0, help="lattice radius, um")
    parser.add_argument("--limit", type=float, default=19.0, help="coverage that the lattice must reach, um")
    args = parser.parse_args()

    # Read the base layout
    masters, sites = read_lefs(args.lef)
    layout = read_def(args.base)
    units = layout.units
    print(f"make_spare_def: {args.base}, {len(layout.components)} components", flush=True)

    # Pack a cluster into the fill at each lattice point, then at the worst site until every site is covered
    site_x, site_y = site_centres(layout, sites)
    spans = free_spans(layout, masters)
    pending = lattice(site_x, site_y, args.radius)
    clusters = []
    distance = numpy.full(site_x.size, numpy.inf)
    while pending:
        cluster = f"c{len(clusters):02d}"
        cells = []
        for kind, base in MASTERS.items():
            master = f"{base}_ASAP7_75t_SL"
            cells.append((f"spare_{cluster}_{kind}", master, round(masters[master].width * units)))
        placed = place_cluster(pending.pop(0), cells, spans, units)
        clusters.append((cluster, placed))
        gates = [cell for cell in placed if "_tie_" not in cell[0]]
        widths = {cell[0]: width for cell in cells for width in [cell[2]]}
        left = min(cell[2] for cell in gates)
        right = max(cell[2] + widths[cell[0]] for cell in gates)
        bottom = min(cell[3] for cell in gates)
        top = max(cell[3] for cell in gates) + round(sites["asap7sc7p5t"][1] * units)
        centre_x, centre_y = (left + right) / 2 / units, (bottom + top) / 2 / units
        numpy.minimum(distance, numpy.abs(site_x - centre_x) + numpy.abs(site_y - centre_y), out=distance)
        worst = int(distance.argmax())
        if not pending and distance[worst] > args.limit:
            pending.append((site_x[worst], site_y[worst]))
    print(f"make_spare_def: {len(clusters)} clusters", flush=True)

    # Remove the fill cells under the clusters
    # A fill cell that a cluster covers only in part goes too, which leaves a gap of a few sites.
    removed = {name for span in spans for x, name in span[4] if x < span[1]}

    # Write one copy for each case
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for case in args.cases:
        write_case(args.base, output / f"{case}.def", case, layout, masters, clusters, removed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
