#!/usr/bin/env python3
# Copy of an RTL tree with prefixed module names

import argparse
import os
import re
import sys

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"
# A module name followed by a parameter list, or by an instance name and its ports or array range
INSTANCE = r"(?<![\w$.`'])({name})\b(?=\s*#\s*\(|\s+(" + IDENTIFIER + r")\s*[\[(])"
KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assign", "begin", "case", "else", "end", "for",
    "function", "if", "initial", "input", "inout", "int", "localparam", "logic", "module", "output",
    "parameter", "reg", "return", "task", "wire",
}


def read_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            entry = re.sub(r"(//|#).*", "", line).strip()
            if entry:
                files.append(entry)
    return files


def code_spans(text):
    """Yield (start, end) of the text outside comments and strings."""
    position = 0
    start = 0
    length = len(text)
    while position < length:
        if text.startswith("//", position):
            yield start, position
            end = text.find("\n", position)
            position = length if end < 0 else end
            start = position
        elif text.startswith("/*", position):
            yield start, position
            end = text.find("*/", position + 2)
            if end < 0:
                raise ValueError("unterminated block comment")
            position = end + 2
            start = position
        elif text[position] == '"':
            yield start, position
            position += 1
            while position < length and text[position] != '"':
                position += 2 if text[position] == "\\" else 1
            position += 1
            start = position
        else:
            position += 1
    yield start, length


def code_only(text):
    """The text with comments and strings blanked, so that offsets stay the same."""
    blank = list(re.sub(r"[^\n]", " ", text))
    for start, end in code_spans(text):
        blank[start:end] = text[start:end]
    return "".join(blank)


def declared_modules(code):
    return re.findall(rf"\bmodule\s+({IDENTIFIER})", code)


def rename(text, names, prefix):
    """Rename the declarations and instantiations of the given modules; return the text and the counts."""
    code = code_only(text)
    alternatives = "|".join(sorted(map(re.escape, names), key=len, reverse=True))
    declaration = re.compile(rf"\bmodule\s+({alternatives})\b")
    instance = re.compile(INSTANCE.format(name=f"(?:{alternatives})"))
    edits = {}
    for match in declaration.finditer(code):
        edits[match.start(1)] = (match.end(1), "declaration")
    for match in instance.finditer(code):
        if match.start(1) in edits or match.group(2) in KEYWORDS:
            continue
        edits[match.start(1)] = (match.end(1), "instance")
    pieces = []
    last = 0
    counts = {"declaration": 0, "instance": 0}
    for start in sorted(edits):
        end, kind = edits[start]
        pieces.append(text[last:start])
        pieces.append(prefix + text[start:end])
        last = end
        counts[kind] += 1
    pieces.append(text[last:])
    return "".join(pieces), counts


def instantiated(code):
    """Module names that the code instantiates, found the same way as in rename()."""
    pattern = re.compile(INSTANCE.format(name=IDENTIFIER))
    found = set()
    for match in pattern.finditer(code):
        name = match.group(1)
        if name in KEYWORDS or (match.group(2) or "") in KEYWORDS:
            continue
        if re.search(r"\bmodule\s*$", code[:match.start(1)]):
            continue
        found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL of a file list with every module renamed")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("file_list", help="RTL file list, one path a line")
    parser.add_argument("out_dir", help="folder of the renamed copy; its file list is OUT_DIR/files.f")
    args = parser.parse_args()

    if not re.fullmatch(IDENTIFIER, args.prefix):
        sys.exit(f"prefix_modules: {args.prefix!r} cannot start a module name")
    sources = read_list(args.file_list)
    if not sources:
        sys.exit(f"prefix_modules: {args.file_list} lists no file")

    # Collect the modules of the RTL
    # A macro could hide a module name from the renaming, and the copy would then instantiate the other copy's
    # module without any error, so compiler directives are refused.
    texts = {}
    names = []
    for path in sources:
        with open(path) as handle:
            texts[path] = handle.read()
        code = code_only(texts[path])
        if "`" in code:
            line = code[:code.index("`")].count("\n") + 1
            sys.exit(f"prefix_modules: {path}:{line} has a compiler directive, which the renaming does not follow")
        names += declared_modules(code)
    if len(set(names)) != len(names):
        sys.exit("prefix_modules: a module is declared twice")
    print(f"prefix_modules: {len(names)} modules in {len(sources)} files")

    # Rename them and write the copy
    os.makedirs(args.out_dir, exist_ok=True)
    outputs = []
    totals = {"declaration": 0, "instance": 0}
    external = set()
    for path in sources:
        renamed, counts = rename(texts[path], names, args.prefix)
        for kind in totals:
            totals[kind] += counts[kind]
        for name in instantiated(code_only(renamed)):
            if not name.startswith(args.prefix):
                external.add(name)
        out = os.path.join(args.out_dir, os.path.basename(path))
        if out in outputs:
            sys.exit(f"prefix_modules: two files named {os.path.basename(path)}")
        with open(out, "w") as handle:
            handle.write(renamed)
        outputs.append(out)
    with open(os.path.join(args.out_dir, "files.f"), "w") as handle:
        handle.write("".join(out + "\n" for out in outputs))

    print(f"prefix_modules: renamed {totals['declaration']} declarations and {totals['instance']} instances "
          f"with {args.prefix}; kept {', '.join(sorted(external)) or 'none'}")


if __name__ == "__main__":
    main()
