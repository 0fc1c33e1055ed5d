#!/usr/bin/env python3
"""Spare-cell check of a routed DEF"""

import argparse
import re
import sys
import time

import numpy

from spare_cells import KINDS, TIES, FLOP_MASTER, LayoutError, read_def, read_lefs, spares, extent, cluster_box

SHOWN = 10
ROW_FLIPS = {"N": {"N", "FN"}, "FN": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"FS", "S"}}


class Findings:
    def __init__(self):
        self.failures = {}

    def fail(self, check, text):
        found = self.failures.setdefault(check, [])
        if len(found) < SHOWN:
            print(f"fail: {check}: {text}")
        elif len(found) == SHOWN:
            print(f"fail: {check}: further failures not shown")
        found.append(text)

    def verdict(self, check, passed_text):
        count = len(self.failures.get(check, []))
        if count:
            print(f"check {check}: {count} failures")
        else:
            print(f"check {check}: ok, {passed_text}")


def read_used(path):
    """Instances that a metal-only change uses, from its spare map"""
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    import csv
    return {row["instance"] for row in csv.DictReader(rows) if row.get("state") == "used"}


def physical(master):
    return master.kind in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP") or master.kind.startswith("CORE ANTENNA")


def design_counts(layout, masters, findings):
    """Logic cells and flip-flops of the design, without physical cells, macros and spares"""
    logic = flops = 0
    unknown = set()
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        if component.name.startswith("spare_") or physical(master) or not master.kind.startswith("CORE"):
            continue
        if FLOP_MASTER.match(master.name):
            flops += 1
        else:
            logic += 1
    for name in sorted(unknown):
        findings.fail("masters", f"{name} is in no LEF")
    return logic, flops


def check_clusters(clusters, strays, kinds, masters, findings, used_spares=frozenset()):
    """Complete clusters and the masters of each kind"""
    for name in strays:
        findings.fail("clusters", f"{name} fits no cluster (name or kind unknown)")
    complete = []
    used = {}
    for cluster, members in clusters.items():
        present = {spare.kind for spare in members}
        for kind in list(kinds) + list(TIES):
            if kind not in present:
                findings.fail("clusters", f"{cluster} has no {kind}")
        for tie in TIES:
            count = sum(spare.kind == tie for spare in members)
            if count > 1:
                findings.fail("clusters", f"{cluster} has {count} cells named as {tie}")

        # Check that each master suits its kind
        sound = True
        for spare in members:
            master = masters.get(spare.component.master)
            name = spare.component.name
            if master is None:
                findings.fail("clusters", f"{name}: master {spare.component.master} is in no LEF")
                sound = False
            elif spare.kind in TIES:
                if master.kind not in ("CORE TIELOW", "CORE TIEHIGH") or len(master.outputs) != 1:
                    findings.fail("clusters", f"{name}: {master.name} is not a tie cell")
                    sound = False
            elif master.kind != "CORE" or not master.inputs or not master.outputs:
                findings.fail("clusters", f"{name}: {master.name} is not a logic cell")
                sound = False
            elif bool(master.clocks) != (spare.kind == "flop"):
                findings.fail("clusters", f"{name}: {master.name} does not suit the kind {spare.kind}")
                sound = False
            else:
                used.setdefault(spare.kind, set()).add(master.name)
        free = not any(spare.component.name in used_spares for spare in members)
        if sound and set(kinds) | set(TIES) <= present and free:
            complete.append(cluster)
    for kind in kinds:
        print(f"kind {kind}: {' '.join(sorted(used.get(kind, []))) or 'none'}")
    return complete


def check_connections(layout, clusters, masters, findings, used=frozenset()):
    """Tied inputs, unloaded outputs, tie nets and scan chains"""
    spare_names = {spare.component.name: spare for members in clusters.values() for spare in members}
    flop_pins = {"tied": 0, "clusters": 0}

    def describe(pins):
        return ", ".join(f"{component}/{pin}" for component, pin in pins[:4]) + (" ..." if len(pins) > 4 else "")

    for cluster, members in clusters.items():
        ties = {spare.component.name: spare for spare in members if spare.kind in TIES}
        tie_nets = {}
        for name, spare in ties.items():
            master = masters.get(spare.component.master)
            if master is None or len(master.outputs) != 1:
                continue
            net = layout.pin_net.get((name, master.outputs[0]))
            if net is None:
                print(f"note: {name} drives no net")
                continue
            tie_nets[net] = name
            if net != f"{name}_net":
                findings.fail("tie_nets", f"{name} drives net {net}, not {name}_net")

        # Check that every input is on a tie net of its cluster
        for spare in members:
            master = masters.get(spare.component.master)
            if spare.kind in TIES or master is None or spare.component.name in used:
                continue
            name = spare.component.name
            scan_pins = [pin for pin in ("D", "SI", "SE") if pin in master.inputs]
            tied_scan_pins = 0
            for pin in master.inputs:
                net = layout.pin_net.get((name, pin))
                if net is None:
                    findings.fail("inputs_tied", f"{name}/{pin} is on no net")
                elif net not in tie_nets:
                    findings.fail("inputs_tied", f"{name}/{pin} is on net {net}, which no tie of {cluster} drives")
                elif pin in scan_pins:
                    tied_scan_pins += 1
            if spare.kind == "flop":
                flop_pins["clusters"] += 1
                flop_pins["tied"] += tied_scan_pins == len(scan_pins)

            # Check that every output is alone on its net
            for pin in master.outputs:
                net = layout.pin_net.get((name, pin))
                others = [item for item in layout.nets.get(net, []) if item != (name, pin)]
                if net is not None and others:
                    findings.fail("outputs_unloaded", f"{name}/{pin} drives net {net} with {describe(others)}")

        # Check that tie nets hold only their tie and the cluster's spare inputs
        for net, tie in tie_nets.items():
            strangers = []
            for component, pin in layout.nets[net]:
                if component == tie:
                    continue
                spare = spare_names.get(component)
                master = masters.get(spare.component.master) if spare else None
                if spare is None or spare.cluster != cluster or spare.kind in TIES or pin not in master.inputs:
                    strangers.append((component, pin))
            if strangers:
                findings.fail("tie_nets", f"net {net} of {tie} also holds {describe(strangers)}")

    # Look for spare pins beside design cells
    for name, spare in spare_names.items():
        master = masters.get(spare.component.master)
        if master is None or name in used:
            continue
        for pin in master.inputs + master.outputs:
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            design = [item for item in layout.nets[net] if not item[0].startswith("spare_")]
            if design:
                findings.fail("scan_chain", f"{name}/{pin} shares net {net} with {describe(design)}")
    return flop_pins


def check_placement(layout, clusters, masters, sites, findings):
    """Every spare inside the core, on a row, on a site and upright to its row"""
    spans = []
    row_spans = {}
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise LayoutError(f"row {name}: site {site} is in no LEF")
        width = round(sites[site][0] * layout.units)
        height = round(sites[site][1] * layout.units)
        pitch = step_x or width
        for index in range(count_y):
            start_y = y + index * (step_y or height)
            end = x + (count_x - 1) * pitch + width
            row_spans.setdefault(start_y, []).append((x, end, pitch, orient, start_y + height))
            spans.append((x, start_y, end, start_y + height))
    core = (min(span[0] for span in spans), min(span[1] for span in spans),
            max(span[2] for span in spans), max(span[3] for span in spans))
    scale = layout.units
    print(f"core (rows' bounding box): ({core[0] / scale:.3f} {core[1] / scale:.3f}) "
          f"({core[2] / scale:.3f} {core[3] / scale:.3f}) um")

    for members in clusters.values():
        for spare in members:
            component = spare.component
            master = masters.get(component.master)
            if master is None:
                continue
            if component.status not in ("PLACED", "FIXED"):
                findings.fail("placement", f"{component.name} is {component.status}")
                continue
            left, bottom, right, top = extent(component, master, scale)
            if left < core[0] or bottom < core[1] or right > core[2] or top > core[3]:
                findings.fail("placement", f"{component.name} at ({left / scale:.3f} {bottom / scale:.3f}) "
                              f"leaves the core")
                continue
            fits = [span for span in row_spans.get(bottom, [])
                    if span[0] <= left and right <= span[1] and (left - span[0]) % span[2] == 0
                    and top == span[4]]
            if not fits:
                findings.fail("placement", f"{component.name} at ({left / scale:.3f} {bottom / scale:.3f}) "
                              f"is on no row site")
            elif component.orient not in ROW_FLIPS.get(fits[0][3], set()):
                findings.fail("placement", f"{component.name} stands {component.orient} on a {fits[0][3]} row")


def check_coverage(layout, clusters, complete, masters, sites, limit, findings):
    """Distance from every row site to the centre of the nearest complete cluster"""
    scale = layout.units
    names = []
    centres = []
    for cluster in complete:
        box = cluster_box(clusters[cluster], masters, scale)
        if box:
            names.append(cluster)
            centres.append(((box[0] + box[2]) / 2 / scale, (box[1] + box[3]) / 2 / scale))
    if not centres:
        findings.fail("coverage", "no complete cluster")
        return None
    centre_x = numpy.array([centre[0] for centre in centres])
    centre_y = numpy.array([centre[1] for centre in centres])

    # Collect the site centres of every row
    xs = []
    ys = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in layout.rows:
        width, height = sites[site]
        pitch = step_x / scale if step_x else width
        along = x / scale + numpy.arange(count_x) * pitch + width / 2
        for index in range(count_y):
            xs.append(along)
            ys.append(numpy.full(count_x, (y + index * (step_y or height * scale)) / scale + height / 2))
    site_x = numpy.concatenate(xs)
    site_y = numpy.concatenate(ys)
    print(f"coverage: {site_x.size} sites, {len(centres)} complete clusters, limit {limit:g} um", flush=True)

    # Find the nearest centre, in chunks to bound the memory
    nearest = numpy.empty(site_x.size, dtype=numpy.int32)
    distance = numpy.empty(site_x.size)
    chunk = 200000
    for start in range(0, site_x.size, chunk):
        stop = start + chunk
        matrix = (numpy.abs(site_x[start:stop, None] - centre_x[None, :])
                  + numpy.abs(site_y[start:stop, None] - centre_y[None, :]))
        nearest[start:stop] = matrix.argmin(axis=1)
        distance[start:stop] = matrix[numpy.arange(matrix.shape[0]), nearest[start:stop]]

    worst = int(distance.argmax())
    over = int((distance > limit).sum())
    print(f"coverage: worst site ({site_x[worst]:.3f} {site_y[worst]:.3f}) um, {distance[worst]:.2f} um from "
          f"{names[nearest[worst]]}; mean {distance.mean():.2f} um")
    if over:
        findings.fail("coverage", f"{over} sites farther than {limit:g} um from a complete cluster, worst "
                      f"{distance[worst]:.2f} um at ({site_x[worst]:.3f} {site_y[worst]:.3f})")

        # Count the design cells whose centre lies farther than the limit from a complete cluster
        cell_x = []
        cell_y = []
        for component in layout.components.values():
            master = masters.get(component.master)
            if master is None or component.name.startswith("spare_") or physical(master) \
                    or not master.kind.startswith("CORE"):
                continue
            cell_x.append(component.x / scale + master.width / 2)
            cell_y.append(component.y / scale + master.height / 2)
        cell_x = numpy.array(cell_x)
        cell_y = numpy.array(cell_y)
        far_cells = 0
        for start in range(0, cell_x.size, chunk):
            matrix = (numpy.abs(cell_x[start:start + chunk, None] - centre_x[None, :])
                      + numpy.abs(cell_y[start:start + chunk, None] - centre_y[None, :]))
            far_cells += int((matrix.min(axis=1) > limit).sum())
        print(f"coverage: {far_cells} of the design's {cell_x.size} cells lie farther than {limit:g} um from a "
              f"complete cluster")
        print(f"FIGURE spare_far_design_cells {far_cells}")

        # Show where the far sites lie, and how far the others reach
        far = distance > limit
        print(f"coverage: the far sites lie in x {site_x[far].min():.3f} to {site_x[far].max():.3f} um, "
              f"y {site_y[far].min():.3f} to {site_y[far].max():.3f} um")
        inside = ((site_x >= site_x[far].min()) & (site_x <= site_x[far].max())
                  & (site_y >= site_y[far].min()) & (site_y <= site_y[far].max()))
        if (~inside).any():
            print(f"coverage: worst site outside that box {distance[~inside].max():.2f} um")
    return distance[worst], distance.mean()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF (repeat)")
    parser.add_argument("--kinds", default=" ".join(KINDS), help="spare kinds that every cluster holds")
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance from a site to a cluster, um")
    parser.add_argument("--used", help="spare map of a metal-only change (state column): used spares are not judged "
                        "as spares, and clusters with a used cell count as incomplete")
    args = parser.parse_args()
    used = read_used(args.used) if args.used else set()
    kinds = [kind for kind in re.split(r"[\s,]+", args.kinds) if kind]
    started = time.time()
    findings = Findings()

    # Read the layout
    try:
        masters, sites = read_lefs(args.lef)
        print(f"spares: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)
        layout = read_def(args.layout)
        print(f"spares: {args.layout}: {len(layout.components)} components, {len(layout.nets)} nets, "
              f"{len(layout.rows)} rows ({time.time() - started:.1f} s)", flush=True)
        logic, flops = design_counts(layout, masters, findings)
        clusters, strays = spares(layout, kinds)

        # Check the clusters and count the spares
        complete = check_clusters(clusters, strays, kinds, masters, findings, used)
        if used:
            print(f"spares: {len(used)} used by a metal-only change, {len(clusters) - len(complete)} clusters with "
                  f"a used cell")
        members = [spare for group in clusters.values() for spare in group]
        spare_flops = sum(spare.kind == "flop" for spare in members)
        spare_ties = sum(spare.kind in TIES for spare in members)
        spare_gates = len(members) - spare_flops - spare_ties
        print(f"spares: {len(clusters)} clusters ({len(complete)} complete), {spare_gates} gates, "
              f"{spare_flops} flip-flops, {spare_ties} tie cells")
        if logic and flops:
            print(f"spares: gates {100.0 * spare_gates / logic:.2f}% of the design's {logic} logic cells, "
                  f"flip-flops {100.0 * spare_flops / flops:.2f}% of its {flops} flip-flops")
        else:
            findings.fail("clusters", "the DEF holds no design logic cell or flip-flop")
        if not clusters:
            findings.fail("clusters", "no spare cell in the DEF")
        findings.verdict("clusters", f"every spare in a complete cluster of {len(kinds)} kinds and two ties")

        # Check the connections
        flop_pins = check_connections(layout, clusters, masters, findings, used)
        findings.verdict("inputs_tied", "every spare input on a tie net of its own cluster")
        findings.verdict("tie_nets", "every tie net named after its tie and holding only its cluster's spare inputs")
        findings.verdict("outputs_unloaded", "every spare output unconnected or alone on its net")
        print(f"spares: flip-flop D, SI and SE tied in {flop_pins['tied']} of {flop_pins['clusters']} clusters")
        if flop_pins["tied"] != flop_pins["clusters"]:
            findings.fail("scan_chain", f"{flop_pins['clusters'] - flop_pins['tied']} spare flip-flops with "
                          f"D, SI or SE untied")
        findings.verdict("scan_chain", "no spare pin on a net with a design cell or port")
        print("skip dont_touch: a DEF does not hold it, the ECO checks it in the database")

        # Check placement and coverage
        check_placement(layout, clusters, masters, sites, findings)
        findings.verdict("placement", "every spare inside the core, on a row site and upright to its row")
        coverage = check_coverage(layout, clusters, complete, masters, sites, args.limit, findings)
        findings.verdict("coverage", f"every row site within {args.limit:g} um of a complete cluster")
    except LayoutError as error:
        print(f"FAIL spares: cannot read the layout: {error}")
        return 1

    # Print the figures and the verdict
    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_gates {spare_gates}")
    print(f"FIGURE spare_flops {spare_flops}")
    if coverage:
        print(f"FIGURE spare_worst_distance_um {coverage[0]:.2f}")
    elapsed = time.time() - started

    # Give the coverage a verdict of its own, so that a listed coverage miss hides no other fault
    cell_failures = {check: found for check, found in findings.failures.items() if check != "coverage"}
    if cell_failures:
        checks = ", ".join(f"{check} ({len(found)})" for check, found in cell_failures.items())
        print(f"FAIL spare_cells: {checks} ({elapsed:.0f} s)")
    else:
        print(f"PASS spare_cells: {len(clusters)} clusters ({len(complete)} complete and free), {spare_gates} gates, "
              f"{spare_flops} flip-flops, "
              f"inputs tied, outputs unloaded, none on a scan chain ({elapsed:.0f} s)")
    if "coverage" in findings.failures or not coverage:
        worst = f"worst site {coverage[0]:.2f} um from a cluster" if coverage else "no distance"
        print(f"FAIL spare_coverage: {worst} (at most {args.limit:g} um)")
    else:
        print(f"PASS spare_coverage: worst site {coverage[0]:.2f} um from a cluster (at most {args.limit:g} um)")
    return 1 if findings.failures else 0

if __name__ == "__main__":
    sys.exit(main())
