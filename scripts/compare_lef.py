#!/usr/bin/env python3
"""Comparison of two LEF abstracts of the block"""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ("north", "south", "east", "west")
SHOWN_FAILURES = 10


class LefError(Exception):
    pass


class Tokens:
    """Words of a LEF file with their line numbers, without comments"""

    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(Path(path).read_text(encoding="ascii").splitlines(), 1):
            quoted = False
            for word in line.split():
                if word.startswith("#") and not quoted:
                    break
                if word.count('"') % 2:
                    quoted = not quoted
                if word.endswith(";") and word != ";" and not quoted:
                    self.words += [(number, word[:-1]), (number, ";")]
                else:
                    self.words.append((number, word))
        self.index = 0

    def fail(self, message):
        number = self.words[min(self.index, len(self.words) - 1)][0] if self.words else 0
        raise LefError(f"{self.path} line {number}: {message}")

    def peek(self):
        return self.words[self.index][1] if self.index < len(self.words) else None

    def take(self):
        if self.index >= len(self.words):
            self.fail("file ends early")
        self.index += 1
        return self.words[self.index - 1][1]

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail(f"expected {word}, found {found}")

    def statement(self):
        """The words up to the next semicolon"""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)


def number(tokens, word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        tokens.fail(f"cannot read {word!r} as a number")
    return value


def text(value):
    return format(value.normalize(), "f")


def read_geometry(tokens, owner):
    """(layer, shape) pairs of a PORT or OBS block up to its END"""
    shapes = []
    layer = None
    while True:
        keyword = tokens.take()
        if keyword == "END":
            return shapes
        words = tokens.statement()
        if keyword == "LAYER":
            if not words:
                tokens.fail(f"{owner}: LAYER without a name")
            layer = words[0]
            continue
        if keyword not in ("RECT", "POLYGON"):
            tokens.fail(f"{owner}: cannot read {keyword} {' '.join(words)}")
        if layer is None:
            tokens.fail(f"{owner}: {keyword} before any LAYER")
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                tokens.fail(f"{owner}: MASK without a number")
            keyword = f"{keyword} MASK {words[1]}"
            words = words[2:]
        values = [number(tokens, word) for word in words]
        if keyword.startswith("RECT"):
            if len(values) != 4:
                tokens.fail(f"{owner}: RECT with {len(values)} numbers")
            x1, y1, x2, y2 = values
            values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        elif len(values) < 6 or len(values) % 2:
            tokens.fail(f"{owner}: POLYGON with {len(values)} numbers")
        shapes.append((layer, keyword, tuple(values)))


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "shapes": []}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            end = tokens.take()
            if end != name:
                tokens.fail(f"PIN {name} ends as {end}")
            pin["shapes"].sort()
            return pin
        if keyword == "PORT":
            pin["shapes"] += read_geometry(tokens, f"PIN {name}")
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword] = " ".join(tokens.statement())
        else:
            tokens.fail(f"PIN {name}: cannot read {keyword}")


def read_macro(tokens, name):
    macro = {"name": name, "attributes": {}, "pins": {}, "obstructions": []}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            end = tokens.take()
            if end != name:
                tokens.fail(f"MACRO {name} ends as {end}")
            macro["obstructions"].sort()
            return macro
        if keyword == "PIN":
            pin = tokens.take()
            if pin in macro["pins"]:
                tokens.fail(f"PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif keyword == "OBS":
            macro["obstructions"] += read_geometry(tokens, "OBS")
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
            words = tokens.statement()
            if keyword in macro["attributes"] and keyword != "PROPERTY":
                tokens.fail(f"MACRO {name}: {keyword} given twice")
            macro["attributes"].setdefault(keyword, []).append(words)
        else:
            tokens.fail(f"MACRO {name}: cannot read {keyword}")


def read_lef(path):
    if not Path(path).is_file():
        raise LefError(f"no file {path}")
    tokens = Tokens(path)
    if not tokens.words:
        raise LefError(f"{path} is empty")
    header = {}
    macros = []
    while tokens.peek() is not None:
        keyword = tokens.take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            header[keyword] = " ".join(tokens.statement())
        elif keyword == "UNITS":
            while tokens.peek() != "END":
                words = tokens.statement()
                header[f"UNITS {' '.join(words[:-1])}"] = words[-1] if words else ""
            tokens.take()
            tokens.expect("UNITS")
        elif keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.take()))
        elif keyword == "END":
            tokens.expect("LIBRARY")
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
        else:
            tokens.fail(f"cannot read {keyword}")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]

    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no PIN")

    # Find the outline
    attributes = macro["attributes"]
    if "SIZE" not in attributes:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    size = attributes["SIZE"][0]
    if len(size) != 3 or size[1] != "BY":
        raise LefError(f"{path}: cannot read SIZE {' '.join(size)}")
    origin = attributes.get("ORIGIN", [["0", "0"]])[0]
    if len(origin) != 2:
        raise LefError(f"{path}: cannot read ORIGIN {' '.join(origin)}")
    width, height = number(tokens, size[0]), number(tokens, size[2])
    origin_x, origin_y = number(tokens, origin[0]), number(tokens, origin[1])
    macro["origin"] = (origin_x, origin_y)
    macro["size"] = (width, height)
    macro["box"] = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    macro["header"] = header
    print(f"compare_lef: {path}: MACRO {macro['name']}, SIZE {text(width)} BY {text(height)}, "
          f"{len(macro['pins'])} pins, {len(macro['obstructions'])} obstruction shapes", flush=True)
    return macro


def bounds(shape):
    values = shape[2]
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def edge_order(macro):
    """Pin names along each edge, west to east and south to north"""
    left, bottom, right, top = macro["box"]
    places = {edge: set() for edge in EDGES}
    inside = []
    for name, pin in macro["pins"].items():
        touched = False
        for shape in pin["shapes"]:
            x1, y1, x2, y2 = bounds(shape)
            for edge, touches, position in (("north", y2 == top, x1 + x2), ("south", y1 == bottom, x1 + x2),
                                            ("east", x2 == right, y1 + y2), ("west", x1 == left, y1 + y2)):
                if touches:
                    places[edge].add((position, name))
                    touched = True
        if not touched:
            inside.append(name)

    # Join neighbouring shapes of one pin
    order = {}
    for edge in EDGES:
        names = []
        for _, name in sorted(places[edge]):
            if not names or names[-1] != name:
                names.append(name)
        order[edge] = names
    return order, sorted(inside)


def statement(keyword, values):
    if values is None:
        return f"no {keyword}"
    return "; ".join(" ".join([keyword] + words) for words in values)


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def describe_shape(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(text(value) for value in values)}"


def report(item, failures, passed_text, failed_text):
    for line in failures[:SHOWN_FAILURES]:
        print(f"fail: {item}: {line}")
    if len(failures) > SHOWN_FAILURES:
        print(f"fail: {item}: and {len(failures) - SHOWN_FAILURES} more")
    if failures:
        print(f"FAIL {item}: {failed_text}")
    else:
        print(f"PASS {item}: {passed_text}")
    return not failures


def signed(value):
    return ("+" if value > 0 else "") + text(value)


def allowed(item, line):
    print(f"allowed: {item}: {line}")


def outline_shape(shape, macro):
    """An obstruction that covers the outline exactly, named as such"""
    layer, kind, values = shape
    if kind == "RECT" and values == macro["box"]:
        return (layer, "whole outline", ())
    return shape


def shape_edges(bounds_of_shape, box):
    x1, y1, x2, y2 = bounds_of_shape
    left, bottom, right, top = box
    return tuple(edge for edge, touches in (("north", y2 == top), ("south", y1 == bottom), ("east", x2 == right),
                                            ("west", x1 == left)) if touches)


def placed_shape(shape, macro):
    """A shape as its outline's edges see it

    On each axis the shape is placed by its distance from the side that it touches, the west or south one where
    it touches both. The key leaves out its offset along an axis on which it touches neither side, and that
    offset is returned apart. A shape that spans the outline keeps its length in the key, so it fails where the
    outline's length on that axis changed.
    """
    layer, kind, values = shape
    box = macro["box"]
    x1, y1, x2, y2 = bounds(shape)
    edges = shape_edges((x1, y1, x2, y2), box)
    relative = tuple(value - (x1 if index % 2 == 0 else y1) for index, value in enumerate(values))
    key = [layer, kind, relative, edges]
    offsets = {}
    for axis, low, high, start, end in (("x", x1, x2, box[0], box[2]), ("y", y1, y2, box[1], box[3])):
        if low == start:
            key.append((axis, "from start", low - start))
        elif high == end:
            key.append((axis, "from end", end - high))
        else:
            key.append((axis, "free"))
            offsets[axis] = low - start
    return tuple(key), offsets


def shape_order(placed):
    key, offsets = placed
    return key, tuple(sorted(offsets.items()))


def compare_moved_shapes(old, new, common):
    """Pin shapes where the outline may differ

    Every shape keeps its layer, its size, the sides that it touches and its distance from them. Only its offset
    along an axis on which it touches neither side may move, and only where the outline's length on that axis
    changed. The moves are listed by the edge that each pin lies on.
    """
    growth = {"x": new["size"][0] - old["size"][0], "y": new["size"][1] - old["size"][1]}
    old_order, _ = edge_order(old)
    edge_of = {}
    for edge in EDGES:
        for name in old_order[edge]:
            edge_of.setdefault(name, edge)
    results = []
    failures = []
    for name in common:
        sides = [sorted({edge for shape in macro["pins"][name]["shapes"]
                         for edge in shape_edges(bounds(shape), macro["box"])}) for macro in (old, new)]
        if sides[0] != sides[1]:
            failures.append(f"{name} on {' and '.join(sides[0]) or 'no edge'} in OLD, "
                            f"{' and '.join(sides[1]) or 'no edge'} in NEW")
    results.append(report("pin edges", failures, f"{len(common)} pins on the same edges",
                          plural(len(failures), "pin") + " on other edges"))

    failures = []
    moves = {}
    for name in common:
        before = sorted((placed_shape(shape, old) for shape in old["pins"][name]["shapes"]), key=shape_order)
        after = sorted((placed_shape(shape, new) for shape in new["pins"][name]["shapes"]), key=shape_order)
        if [key for key, _ in before] != [key for key, _ in after]:
            failures.append(f"{name} has {plural(len(before), 'shape')} in OLD and {len(after)} in NEW that differ in "
                            f"layer, size, the sides they touch or their distance from those sides")
            continue
        for (key, old_offsets), (_, new_offsets) in zip(before, after):
            for axis, offset in old_offsets.items():
                move = new_offsets[axis] - offset
                if move == 0:
                    continue
                if growth[axis] == 0:
                    failures.append(f"{name} moved by {signed(move)} um along {axis}, on which the outline kept "
                                    f"its length")
                    continue
                moves.setdefault((edge_of.get(name, "none"), axis), {}).setdefault(name, set()).add(move)
    shapes = sum(len(new["pins"][name]["shapes"]) for name in common)
    results.append(report("pin shapes", failures,
                          f"{shapes} port shapes of {len(common)} pins agree in layer, size and distance from "
                          f"the sides they touch", plural(len(failures), "pin") + " with changed port shapes"))

    # List what moved with the outline
    for edge, opposite, axis in (("east", "west", "x"), ("north", "south", "y")):
        if growth[axis]:
            pins = [name for name in common if all(
                edge in edges and opposite not in edges
                for edges in (placed_shape(shape, new)[0][3] for shape in new["pins"][name]["shapes"]))]
            allowed(f"pin offsets {edge}", f"the {edge} edge moved by {signed(growth[axis])} um and "
                    f"{plural(len(pins), 'pin')} with it, each at its distance from that edge")
    for edge in EDGES:
        axis = "x" if edge in ("north", "south") else "y"
        if not growth[axis]:
            continue
        pins = moves.get((edge, axis), {})
        values = [move for shifts in pins.values() for move in shifts]
        on_edge = sum(1 for name in common if edge_of.get(name) == edge)
        if values:
            allowed(f"pin offsets {edge}", f"{len(pins)} of {plural(on_edge, 'pin')} moved along {axis}, by "
                    f"{signed(min(values))} to {signed(max(values))} um")
        else:
            allowed(f"pin offsets {edge}", f"none of {plural(on_edge, 'pin')} moved along {axis}")
    return results


def compare(old, new, outline_may_differ=False):
    results = []

    # Header and outline
    failures = [f"{key} {old['header'].get(key)} in OLD, {new['header'].get(key)} in NEW"
                for key in sorted(set(old["header"]) | set(new["header"]))
                if old["header"].get(key) != new["header"].get(key)]
    units = " ".join(f"{key} {value}" for key, value in sorted(new["header"].items()) if key.startswith("UNITS"))
    results.append(report("header", failures, f"VERSION, bus and divider characters and units ({units}) agree",
                          plural(len(failures), "header statement") + " changed"))

    failures = []
    if old["name"] != new["name"]:
        failures.append(f"MACRO {old['name']} in OLD, {new['name']} in NEW")
    if outline_may_differ and old["size"] != new["size"]:
        growth = [after - before for before, after in zip(old["size"], new["size"])]
        allowed("outline", f"SIZE {' BY '.join(map(text, old['size']))} in OLD, {' BY '.join(map(text, new['size']))} "
                f"in NEW (width {signed(growth[0])} um, height {signed(growth[1])} um)")
    for label, key, joint in (("SIZE", "size", " BY "), ("ORIGIN", "origin", " ")):
        if key == "size" and outline_may_differ:
            continue
        if old[key] != new[key]:
            failures.append(f"{label} {joint.join(map(text, old[key]))} in OLD, "
                            f"{joint.join(map(text, new[key]))} in NEW")
    for keyword in sorted((set(old["attributes"]) | set(new["attributes"])) - {"SIZE", "ORIGIN"}):
        before, after = old["attributes"].get(keyword), new["attributes"].get(keyword)
        if before != after:
            failures.append(f"{statement(keyword, before)} in OLD, {statement(keyword, after)} in NEW")
    width, height = new["size"]
    listed = "".join(f"{statement(keyword, new['attributes'][keyword])}, "
                     for keyword in ("CLASS", "FOREIGN") if keyword in new["attributes"])
    origin = " ".join(map(text, new["origin"])) + ("" if "ORIGIN" in new["attributes"] else " (not given)")
    results.append(report("outline", failures,
                          f"MACRO {new['name']}, {listed}SIZE {text(width)} BY {text(height)}, ORIGIN {origin}",
                          plural(len(failures), "outline statement") + " changed"))

    # Pins present in both
    old_pins, new_pins = old["pins"], new["pins"]
    failures = [f"{name} only in OLD" for name in sorted(set(old_pins) - set(new_pins))]
    failures += [f"{name} only in NEW" for name in sorted(set(new_pins) - set(old_pins))]
    results.append(report("pin names", failures, f"the same {len(new_pins)} pins",
                          plural(len(failures), "pin") + " in one file only"))
    common = sorted(set(old_pins) & set(new_pins))

    for item, keys in (("pin direction", ("DIRECTION",)), ("pin use", ("USE", "SHAPE"))):
        failures = []
        for name in common:
            for key in keys:
                if old_pins[name][key] != new_pins[name][key]:
                    failures.append(f"{name} {key} {old_pins[name][key]} in OLD, {new_pins[name][key]} in NEW")
        counts = Counter(" ".join(str(new_pins[name][key]) for key in keys if new_pins[name][key]) for name in common)
        summary = ", ".join(f"{value or 'none'} {count}" for value, count in sorted(counts.items()))
        results.append(report(item, failures, f"{len(common)} pins agree ({summary})",
                              plural(len(failures), "pin") + " changed"))

    failures = []
    for name in common:
        before, after = Counter(old_pins[name]["shapes"]), Counter(new_pins[name]["shapes"])
        if before != after:
            gone = "; ".join(describe_shape(shape) for shape in sorted(before - after)) or "nothing"
            added = "; ".join(describe_shape(shape) for shape in sorted(after - before)) or "nothing"
            failures.append(f"{name} has {gone} in OLD, {added} in NEW")
    shapes = sum(len(new_pins[name]["shapes"]) for name in common)
    if outline_may_differ:
        results += compare_moved_shapes(old, new, common)
    else:
        results.append(report("pin shapes", failures, f"{shapes} port shapes of {len(common)} pins agree",
                              plural(len(failures), "pin") + " with changed port shapes"))

    # Pin order along each edge
    old_order, old_inside = edge_order(old)
    new_order, new_inside = edge_order(new)
    for edge in EDGES:
        before, after = old_order[edge], new_order[edge]
        failures = []
        if before != after:
            place = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            failures.append(f"{len(before)} places in OLD, {len(after)} in NEW, first difference at place {place + 1}: "
                            f"{before[place] if place < len(before) else 'end'} in OLD, "
                            f"{after[place] if place < len(after) else 'end'} in NEW")
        ends = f", {after[0]} to {after[-1]}" if after else ""
        results.append(report(f"pin order {edge}", failures,
                              f"{len(set(after))} pins at {len(after)} places in the same order{ends}",
                              f"the order along the {edge} edge differs"))
    failures = [f"{name} touches no edge in OLD" for name in old_inside if name not in new_inside]
    failures += [f"{name} touches no edge in NEW" for name in new_inside if name not in old_inside]
    results.append(report("pins off the edges", failures, f"{len(new_inside)} pins touch no edge in both",
                          plural(len(failures), "pin") + " moved on or off the edges"))

    # Layers of pins and obstructions
    for item, old_layers, new_layers in (
            ("pin layers", {shape[0] for pin in old_pins.values() for shape in pin["shapes"]},
             {shape[0] for pin in new_pins.values() for shape in pin["shapes"]}),
            ("obstruction layers", {shape[0] for shape in old["obstructions"]},
             {shape[0] for shape in new["obstructions"]})):
        failures = [f"{layer} only in OLD" for layer in sorted(old_layers - new_layers)]
        failures += [f"{layer} only in NEW" for layer in sorted(new_layers - old_layers)]
        results.append(report(item, failures, " ".join(sorted(new_layers)) or "none",
                              plural(len(failures), "layer") + " in one file only"))

    # Obstructions over the whole outline follow its size where it may differ
    before, after = Counter(old["obstructions"]), Counter(new["obstructions"])
    whole = 0
    if outline_may_differ:
        before = Counter(outline_shape(shape, old) for shape in old["obstructions"])
        after = Counter(outline_shape(shape, new) for shape in new["obstructions"])
        whole = sum(count for shape, count in after.items() if shape[1] == "whole outline")
        if old["size"] != new["size"] and whole:
            allowed("obstruction shapes", f"{whole} shapes cover the whole outline in each file, so they differ by the "
                    f"size")
    failures = [f"{describe_shape(shape)} only in OLD" for shape in sorted(before - after)]
    failures += [f"{describe_shape(shape)} only in NEW" for shape in sorted(after - before)]
    covering = f", {whole} of them over the whole outline" if outline_may_differ else ""
    results.append(report("obstruction shapes", failures, f"{len(new['obstructions'])} shapes agree{covering}",
                          plural(len(failures), "shape") + " in one file only"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="reference LEF")
    parser.add_argument("new", help="LEF to compare with it")
    parser.add_argument("--outline-may-differ", action="store_true",
                        help="allow another SIZE and pins moved along the edges whose length changed, and list them")
    args = parser.parse_args()

    try:
        old = read_lef(args.old)
        new = read_lef(args.new)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"FAIL compare_lef: {error}")
        return 2

    results = compare(old, new, args.outline_may_differ)
    failed = results.count(False)
    if failed:
        print(f"FAIL compare_lef: {args.new} differs from {args.old} in {failed} of {len(results)} items")
        return 1
    print(f"PASS compare_lef: {args.new} matches {args.old} in all {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
