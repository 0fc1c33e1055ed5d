#!/usr/bin/env python3
# Scan chains of a netlist, traced from each scan_out back to its scan_in

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def module_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?=;|\binput\b|\binout\b|\)\s*;|$)", module.group(2),
                                           re.S):
                body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            outputs[module.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.outputs = outputs
        self.top = None
        self.parse(list(tokens(open(path).read())))

    # Expand a connection into single-bit net names, most significant first
    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            result = []
            depth = 0
            part = []
            for token in expression[1:-1]:
                if token in "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        if "'" in expression[0] or expression[0].isdigit():
            value = expression[0]
            width, _, digits = value.partition("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base) if not re.search(r"[xXzZ]", digits) else 0
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        name = expression[0]
        if len(expression) >= 4 and expression[1] == "[":
            if expression[3] == ":":
                high, low = int(expression[2]), int(expression[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{expression[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self, items):
        position = 0
        statement = []
        while position < len(items):
            token = items[position]
            position += 1
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            self.top = words[1]
            return
        if head in DECLARATIONS:
            width = None
            names = []
            index = 1
            while index < len(words):
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                    continue
                if words[index] not in (",", "reg", "wire", "logic", "signed"):
                    names.append(words[index])
                index += 1
            for name in names:
                if width:
                    self.widths[name] = width
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
                    if head == "input":
                        for bit in self.bits([name]):
                            self.driver[bit] = ("port", bit)
            return
        if head == "assign":
            equals = words.index("=")
            left = self.bits(words[1:equals])
            right = self.bits(words[equals + 1:])
            for target, source in zip(left, right):
                self.driver[target] = ("assign", source)
            return

        # Instance: MASTER NAME ( .PIN(expression), ... )
        master, name = words[0], words[1]
        pins = {}
        index = words.index("(") + 1
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connected = self.bits(words[start:end])
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for offset, net in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - offset}]"] = net
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)
        outputs = self.outputs.get(master, set())
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                self.driver[net] = ("cell", name, pin)

    def describe(self, net):
        source = self.driver.get(net)
        if source is None:
            return f"net {net} has no driver"
        if source[0] == "cell":
            return f"net {net} is driven by {self.instances[source[1]][0]} {source[1]}/{source[2]}"
        return f"net {net} is driven by {source[0]} {source[1]}"

    # Follow buffers back to a port: the port bit and the count of inverters, or None
    def through_buffers(self, net, pass_clock_gates=False):
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None, inverted, net
            if source[0] == "port":
                return source[1], inverted, net
            if source[0] == "assign":
                net = source[1]
                continue
            master, pins = self.instances[source[1]]
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inverted += 1
                net = pins.get("A")
            elif pass_clock_gates and CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return None, inverted, net
        return None, inverted, net


def trace(netlist, chain_count, spares, used=frozenset()):
    problems = []
    chains = []
    on_chain = {}
    clock_cache = {}

    def clock_of(instance):
        net = netlist.instances[instance][1].get("CLK")
        if net not in clock_cache:
            port, inverted, _ = netlist.through_buffers(net, pass_clock_gates=True)
            clock_cache[net] = "open" if port is None else port + ("~" if inverted % 2 else "")
        return clock_cache[net]

    for chain in range(chain_count):
        flops = []
        inversions = 0
        net = f"scan_out[{chain}]"
        end = None
        while True:
            port, inverted, net = netlist.through_buffers(net)
            inversions += inverted
            if port is not None:
                end = port
                break
            source = netlist.driver.get(net)
            if source is None or source[0] != "cell" or not SCAN_FLOP.match(netlist.instances[source[1]][0]) \
                    or source[2] != "QN":
                problems.append(f"chain {chain}: {netlist.describe(net)}")
                break
            instance = source[1]
            if instance in on_chain:
                problems.append(f"chain {chain}: {instance} is already on chain {on_chain[instance]}")
                break
            on_chain[instance] = chain
            flops.append(instance)
            inversions += 1
            net = netlist.instances[instance][1].get("SI")
        if end is not None and end != f"scan_in[{chain}]":
            problems.append(f"chain {chain}: starts at {end}, not scan_in[{chain}]")
        flops.reverse()
        clocks = sorted({clock_of(flop) for flop in flops})
        chains.append((chain, flops, inversions, clocks))

    # Every scan flop shifts from scan_en and sits on a chain, except the spares, which sit on none
    spare_count = 0
    for name, (master, pins) in netlist.instances.items():
        if not SCAN_FLOP.match(master):
            continue
        if spares and fnmatch.fnmatchcase(name, spares) and name not in used:
            spare_count += 1
            if name in on_chain:
                problems.append(f"spare {name} is on chain {on_chain[name]}")
            port, inverted, net = netlist.through_buffers(pins.get("SE"))
            if port == "scan_en":
                problems.append(f"spare {name}: SE follows scan_en")
            continue
        port, inverted, net = netlist.through_buffers(pins.get("SE"))
        if port != "scan_en" or inverted % 2:
            problems.append(f"{name}: SE does not follow scan_en ({netlist.describe(net)})")
        if name not in on_chain:
            problems.append(f"{name} is on no chain")
    if spares:
        print(f"scan_chains: {spare_count} spare scan flops named {spares}, each on no chain and its SE not on scan_en")
    if used:
        for name in sorted(used):
            if name not in netlist.instances:
                problems.append(f"used spare {name} is not in the netlist")
            elif name in on_chain:
                print(f"scan_chains: used spare {name} is on chain {on_chain[name]}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every master, for pin directions")
    parser.add_argument("--plusargs", help="write the lengths and polarities as plusargs of the shift bench")
    parser.add_argument("--spares", help="name pattern of spare scan flops, which must stay off every chain")
    parser.add_argument("--used", default="", help="spare flops, comma-separated, that a metal-only change put on a "
                        "chain; they are judged as the design's own scan flops")
    arguments = parser.parse_args()
    used = {name for name in arguments.used.split(",") if name}

    netlist = Netlist(arguments.netlist, module_outputs(arguments.models))
    if "scan_out" not in netlist.widths or "scan_in" not in netlist.widths:
        sys.exit(f"scan_chains: {arguments.netlist} has no scan_in or scan_out bus")
    high, low = netlist.widths["scan_out"]
    chain_count = abs(high - low) + 1
    chains, problems = trace(netlist, chain_count, arguments.spares, used)

    scan_flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
    print(f"scan_chains: {netlist.top}, {scan_flops} scan flops, {chain_count} chains")
    print(f"scan_chains: {'chain':>5} {'length':>6} {'inversions':>10} {'polarity':<9} {'clock':<16} last flop")
    for chain, flops, inversions, clocks in chains:
        polarity = "inverting" if inversions % 2 else "true"
        last = flops[-1] if flops else "-"
        print(f"scan_chains: {chain:5d} {len(flops):6d} {inversions:10d} {polarity:<9} {','.join(clocks) or '-':<16} "
              f"{last}")
    for problem in problems[:40]:
        print(f"scan_chains: error: {problem}")
    if len(problems) > 40:
        print(f"scan_chains: error: {len(problems) - 40} more")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            words = [f"+chains={chain_count}"]
            for chain, flops, inversions, _ in chains:
                words += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
            output.write(" ".join(words) + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
