#!/usr/bin/env python3
"""Power-free copies of the macros' Liberty"""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["fakeram7_2048x39", "fakeregfile_128x64", "fakeram7_128x64"]
POWER_GROUPS = {"internal_power", "leakage_power"}
POWER_ATTRIBUTES = {"cell_leakage_power"}
REPOSITORY = Path(__file__).resolve().parent.parent

TOKEN = re.compile(
    r"""(?P<space>[ \t\r\n]+|\\\r?\n)
      | (?P<comment>/\*.*?\*/|//[^\n]*)
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<punct>[(){}:;,])
      | (?P<word>[^ \t\r\n(){}:;,"\\]+)""",
    re.VERBOSE | re.DOTALL,
)


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(), match.start(), match.end()
        position = match.end()


def parse(text):
    """Statements as (kind, name, start, end, children); kind is group or attribute."""
    stream = list(tokens(text))
    index = 0

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    def statements(depth):
        nonlocal index
        found = []
        while index < len(stream):
            kind, value, start, _ = stream[index]
            if value == "}":
                if depth == 0:
                    raise LibertyError(f"line {line_of(start)}: '}}' without a group")
                return found
            if kind not in ("word", "string"):
                raise LibertyError(f"line {line_of(start)}: unexpected {value!r}")
            name = value
            index += 1
            if index >= len(stream):
                raise LibertyError(f"line {line_of(start)}: file ends after {name!r}")
            follow = stream[index][1]
            if follow == ":":
                while index < len(stream) and stream[index][1] not in (";", "}"):
                    index += 1
                if index >= len(stream):
                    raise LibertyError(f"line {line_of(start)}: attribute {name!r} never ends")
                end = stream[index][3] if stream[index][1] == ";" else stream[index - 1][3]
                if stream[index][1] == ";":
                    index += 1
                found.append(("attribute", name, start, end, []))
            elif follow == "(":
                depth_of_arguments = 0
                while index < len(stream):
                    value = stream[index][1]
                    if value == "(":
                        depth_of_arguments += 1
                    elif value == ")":
                        depth_of_arguments -= 1
                        if depth_of_arguments == 0:
                            break
                    index += 1
                if index >= len(stream):
                    raise LibertyError(f"line {line_of(start)}: arguments of {name!r} never end")
                index += 1
                if index < len(stream) and stream[index][1] == "{":
                    index += 1
                    children = statements(depth + 1)
                    if index >= len(stream):
                        raise LibertyError(f"line {line_of(start)}: group {name!r} never ends")
                    end = stream[index][3]
                    index += 1
                    found.append(("group", name, start, end, children))
                else:
                    end = stream[index - 1][3]
                    if index < len(stream) and stream[index][1] == ";":
                        end = stream[index][3]
                        index += 1
                    found.append(("attribute", name, start, end, []))
            else:
                raise LibertyError(f"line {line_of(start)}: {name!r} is followed by {follow!r}")
        if depth > 0:
            raise LibertyError("the file ends inside a group")
        return found

    tree = statements(0)
    if len(tree) != 1 or tree[0][0] != "group" or tree[0][1] != "library":
        raise LibertyError("the file does not hold exactly one library group")
    return tree


def walk(tree, path=()):
    for statement in tree:
        kind, name, _, _, children = statement
        yield path, statement
        if kind == "group":
            yield from walk(children, path + (name,))


def power_spans(tree):
    spans = []
    for _, (kind, name, start, end, _) in walk(tree):
        if (kind == "group" and name in POWER_GROUPS) or (kind == "attribute" and name in POWER_ATTRIBUTES):
            spans.append((start, end, name))
    return spans


def timing_texts(text, tree):
    return [text[start:end] for path, (kind, name, start, end, _) in walk(tree)
            if kind == "group" and name == "timing"]


def strip(text, spans):
    # Remove each statement with the indentation before it and the line break after it.
    pieces = []
    position = 0
    for start, end, _ in sorted(spans):
        if start < position:
            continue
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        line_end = text.find("\n", end)
        if line_end != -1 and text[end:line_end].strip() == "":
            end = line_end + 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def inside_repository(path):
    # The build folder is ignored by version control, so copies there stay out of the repository.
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
    parser.add_argument("out", nargs="?", default="build/macros", help="folder for the copies")
    parser.add_argument("--views", help="folder of the kit's Liberty (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--macros", nargs="+", default=MACROS, help="macros to copy (default: those of 1.0)")
    arguments = parser.parse_args()

    views = arguments.views
    if views is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("error: FLOW_HOME is not set and --views is not given")
        views = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    views = Path(views)
    out = Path(arguments.out)
    if inside_repository(out):
        sys.exit(f"error: {out} resolves to {out.resolve()}, inside the repository but outside build/; write the copies under build/ or elsewhere")
    out.mkdir(parents=True, exist_ok=True)

    for macro in arguments.macros:
        source = views / f"{macro}.lib"
        print(f"{macro}: reading {source}", flush=True)
        try:
            text = source.read_text()
            tree = parse(text)
        except (OSError, LibertyError) as error:
            sys.exit(f"error: {source}: {error}")
        spans = power_spans(tree)
        if not spans:
            sys.exit(f"error: {source}: no internal_power, leakage_power or cell_leakage_power to remove")

        stripped = strip(text, spans)
        try:
            stripped_tree = parse(stripped)
        except LibertyError as error:
            sys.exit(f"error: {macro}: the copy no longer parses: {error}")
        if power_spans(stripped_tree):
            sys.exit(f"error: {macro}: power statements are left in the copy")
        before = timing_texts(text, tree)
        after = timing_texts(stripped, stripped_tree)
        if not before or before != after:
            sys.exit(f"error: {macro}: the timing groups differ from the kit's ({len(before)} against {len(after)})")

        target = out / f"{macro}.lib"
        target.write_text(stripped)
        counts = {}
        for _, _, name in spans:
            counts[name] = counts.get(name, 0) + 1
        removed = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
        print(f"{macro}: removed {removed}; {len(after)} timing groups unchanged; wrote {target}", flush=True)


if __name__ == "__main__":
    main()
