#!/usr/bin/env python3
"""Regfile LEF with its M4 obstruction from the pin edge"""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "fakeregfile_128x64"
LAYER = "M4"
REPOSITORY = Path(__file__).resolve().parent.parent

RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)$")
NUMBER = re.compile(r"^-?[0-9]*\.?[0-9]+$")


class LefError(Exception):
    pass


def section(lines, start_pattern, end_pattern, begin=0):
    """Line indices of the first block from start_pattern to end_pattern."""
    start = next((index for index in range(begin, len(lines)) if re.match(start_pattern, lines[index])), None)
    if start is None:
        raise LefError(f"no line matches {start_pattern!r}")
    end = next((index for index in range(start + 1, len(lines)) if re.match(end_pattern, lines[index])), None)
    if end is None:
        raise LefError(f"{start_pattern!r} on line {start + 1} never ends")
    return start, end


def layer_rects(lines, start, end):
    """(line index, layer, x1, y1, x2, y2) of each RECT between start and end."""
    found = []
    layer = None
    for index in range(start, end):
        words = lines[index].split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            values = words[1:5]
            if len(values) != 4 or not all(NUMBER.match(value) for value in values):
                raise LefError(f"line {index + 1}: cannot read {lines[index].strip()!r}")
            found.append((index, layer, *(float(value) for value in values)))
    return found


def extend(text):
    """The LEF with the lowest M4 obstruction started at the pins' west edge, and a note of the change."""
    lines = text.split("\n")
    macro_start, macro_end = section(lines, rf"^MACRO\s+{MACRO}\s*$", rf"^END\s+{MACRO}\s*$")
    obstruction_start, obstruction_end = section(lines, r"^\s*OBS\s*$", r"^\s*END\s*$", macro_start)
    if obstruction_end > macro_end:
        raise LefError(f"{MACRO} has no OBS section")

    pin_edges = [x1 for _, layer, x1, _, _, _ in layer_rects(lines, macro_start, obstruction_start) if layer == LAYER]
    if not pin_edges:
        raise LefError(f"{MACRO} has no {LAYER} pin shapes")
    pin_edge = min(pin_edges)

    blocked = [rect for rect in layer_rects(lines, obstruction_start, obstruction_end) if rect[1] == LAYER]
    if not blocked:
        raise LefError(f"{MACRO} has no {LAYER} obstruction")
    index, _, x1, _, _, _ = min(blocked, key=lambda rect: rect[2])
    if x1 <= pin_edge:
        raise LefError(f"the {LAYER} obstruction already starts at x = {x1:g}, at or west of the pin edge")

    match = RECT.match(lines[index])
    if not match:
        raise LefError(f"line {index + 1}: cannot read {lines[index].strip()!r}")
    lines[index] = f"{match.group(1)}{pin_edge:g}{match.group(3)}"
    lines.insert(0, f"# {MACRO} from the kit, with its {LAYER} obstruction from x = {x1:g} moved to the "
                    f"pin edge at x = {pin_edge:g}; written by scripts/regfile_lef.py")
    return "\n".join(lines), x1, pin_edge


def pins(text):
    """Every PIN section's text, by name."""
    return dict(re.findall(r"(?ms)^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text))


def inside_repository(path):
    # The build folder is ignored by version control, so a copy there stays out of the repository.
    resolved = path.resolve()
    try:
        resolved.relative_to((REPOSITORY / "build").resolve())
        return False
    except ValueError:
        pass
    try:
        resolved.relative_to(REPOSITORY)
        return True
    except ValueError:
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="build/macros", help="folder for the copy")
    parser.add_argument("--lef", help="the kit's LEF (default $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef)")
    arguments = parser.parse_args()

    source = arguments.lef
    if source is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("error: FLOW_HOME is not set and --lef is not given")
        source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{MACRO}.lef")
    source = Path(source)
    out = Path(arguments.out)
    if inside_repository(out):
        sys.exit(f"error: {out} resolves to {out.resolve()}, inside the repository but outside build/; write the copy under build/ or elsewhere")
    out.mkdir(parents=True, exist_ok=True)

    print(f"{MACRO}: reading {source}", flush=True)
    try:
        text = source.read_text()
        extended, old_edge, new_edge = extend(text)
    except (OSError, LefError) as error:
        sys.exit(f"error: {source}: {error}")

    # The pins must come through unchanged
    before = pins(text)
    after = pins(extended)
    if not before or before != after:
        sys.exit(f"error: {MACRO}: the pins differ from the kit's ({len(before)} against {len(after)})")

    target = out / f"{MACRO}.lef"
    target.write_text(extended)
    print(f"{MACRO}: {LAYER} obstruction now starts at x = {new_edge:g} (was {old_edge:g}); "
          f"{len(after)} pins unchanged; wrote {target}", flush=True)


if __name__ == "__main__":
    main()
