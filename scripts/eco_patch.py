#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists

Compares the released and the patched synthesized netlists register by register, and writes the cells that the
routed start lacks as a Tcl file for the layout's ECO script. Each net of the patched netlist is matched by its
structure back to registers, ports, macros and constants, whose names both netlists share. A changed or new
register's input cone is copied from the patched netlist until it reaches a net that the released netlist already
has and that the routed start still drives from the same cell.
"""

import argparse
import gzip
import hashlib
import random
import subprocess
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
COMMUTATIVE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$|^MAJ$")


def base_name(cell):
    match = re.match(r"^([A-Z0-9]+?)(x[0-9p]+|xp[0-9]+)?_ASAP7_75t_[A-Z]+$", cell)
    return match.group(1) if match else cell


# Liberty pin directions and output functions
def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    if not directions:
        sys.exit("eco_patch: no cell was read from the Liberty files")
    return directions, functions


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01]+|\d+|[(){},.;\[\]:]|\S")


# An escaped name keeps its brackets as characters, which the layout database writes as \[ and \]
def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:].replace("[", "\\[").replace("]", "\\]")
        else:
            yield token


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = []
        self.read(path)
        self.directions, self.functions = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in self.pins[name].items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"eco_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def reconnect(self, name, pin, net):
        old = self.pins[name].get(pin)
        if old is not None:
            self.loads[old].remove((name, pin))
        self.pins[name][pin] = net
        if self.is_output(self.cells[name], pin):
            self.driver[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))

    def is_output(self, cell, pin):
        bus = pin.split("[")[0]
        table = self.directions_for(cell)
        direction = table.get(pin) or table.get(bus)
        if direction is None:
            sys.exit(f"eco_patch: {self.path}: no direction for {cell}/{pin}")
        return direction == "output"

    def directions_for(self, cell):
        if cell not in self.directions:
            sys.exit(f"eco_patch: {self.path}: cell {cell} is in no Liberty file")
        return self.directions[cell]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1: text.rindex("endmodule")]
        for statement in body.split(";"):
            words = list(tokens(statement))
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif words[0] == "assign":
                self.aliases.append((words[1], words[-1]))
            else:
                self.instance(words)

    def declare(self, words):
        kind = words[0]
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        if kind == "wire":
            return
        for name in rest:
            if name == ",":
                continue
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def instance(self, words):
        cell, name = words[0], words[1]
        if words[2] != "(":
            sys.exit(f"eco_patch: {self.path}: cannot read the statement of {name}")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            index += 3
            nets = []
            depth = 0
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif word not in ("{", "}", ","):
                    nets.append(word)
                index += 1
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.cells[name] = cell
        self.pins[name] = pins


# Signatures of each net by random simulation from registers, ports, macros and constants
# Cut points of the same name get the same random word in every netlist, so nets of equal function get equal
# signatures. Equal signatures are only probable equality: the equivalence checks of the result decide.
WIDTH = 16384
MASK = (1 << WIDTH) - 1


# Each eighth of the word has its own density of ones (1/2, 1/4, 3/4, 1/8, 7/8, 1/32, 31/32, 1/2), so that
# a difference that needs many cut points at 0 or at 1 together is still seen.
DENSITIES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (1, "or")]
CHUNK = WIDTH // len(DENSITIES)


def cut_value(*name):
    generator = random.Random(repr(name))
    value = 0
    for position, (words, kind) in enumerate(DENSITIES):
        chunk = generator.getrandbits(CHUNK)
        for _ in range(words - 1):
            if kind == "and":
                chunk &= generator.getrandbits(CHUNK)
            else:
                chunk |= generator.getrandbits(CHUNK)
        value |= chunk << (position * CHUNK)
    return value


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.netlist.functions.get(cell, {}).get(pin)
            if text is None:
                sys.exit(f"eco_patch: {self.netlist.path}: no function for {cell}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            self.compiled[key] = (names, compile(expression, f"{cell}/{pin}", "eval"))
        return self.compiled[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            inputs = self.inputs(current)
            waiting = [item for item in inputs.values() if item not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.evaluate(current, inputs)
            stack.pop()
        return self.memo[net]

    def inputs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return {}
        name, pin = driver
        cell = self.netlist.cells[name]
        if SEQUENTIAL.match(cell) or TIE.match(cell):
            return {}
        pins = self.netlist.pins[name]
        return {item: pins[item] for item in pins if not self.netlist.is_output(cell, item)}

    def evaluate(self, net, inputs):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            if netlist.ports.get(net) == "input":
                return cut_value("port", net)
            sys.exit(f"eco_patch: {netlist.path}: net {net} has no driver")
        name, pin = driver
        cell = netlist.cells[name]
        if SEQUENTIAL.match(cell):
            return cut_value("register", name, pin)
        if TIE.match(cell):
            return MASK if cell.startswith("TIEHI") else 0
        names, code = self.function(cell, pin)
        values = {item: self.memo[inputs[item]] for item in names}
        return eval(code, {}, values) & MASK


# Proof of each match by the solver
# A match by signature is taken only when the solver shows that the two nets are equal (or complementary) for
# every value of the shared registers, ports and macro outputs. Undecided is taken as different.
class Prover:
    def __init__(self, netlists):
        self.netlists = netlists
        self.symbols = {}
        self.lines = []

    def cut_symbol(self, key):
        symbol = "c" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
        if symbol not in self.symbols:
            self.symbols[symbol] = True
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def symbol(self, tag, net):
        netlist = self.netlists[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                if netlist.ports.get(current) != "input":
                    sys.exit(f"eco_patch: {netlist.path}: net {current} has no driver")
                self.symbols[(tag, current)] = self.cut_symbol(("port", current))
                stack.pop()
                continue
            name, pin = driver
            cell = netlist.cells[name]
            if SEQUENTIAL.match(cell):
                self.symbols[(tag, current)] = self.cut_symbol(("register", name, pin))
                stack.pop()
                continue
            if TIE.match(cell):
                self.symbols[(tag, current)] = "true" if cell.startswith("TIEHI") else "false"
                stack.pop()
                continue
            pins = netlist.pins[name]
            inputs = {item: pins[item] for item in pins if not netlist.is_output(cell, item)}
            waiting = [item for item in inputs.values() if (tag, item) not in self.symbols]
            if waiting:
                stack.extend(waiting)
                continue
            text = netlist.functions[cell][pin]
            expression = self.expression(text, {item: self.symbols[(tag, value)] for item, value in inputs.items()})
            symbol = f"n{tag}{len(self.symbols)}"
            self.lines.append(f"(define-fun {symbol} () Bool {expression})")
            self.symbols[(tag, current)] = symbol
            stack.pop()
        return self.symbols[(tag, net)]

    # Liberty's function syntax: ! binds tightest, then *, then +
    @staticmethod
    def expression(text, values):
        words = re.findall(r"[A-Za-z_]\w*|[!*+()]", text)
        position = 0

        def sum_():
            nonlocal position
            terms = [product()]
            while position < len(words) and words[position] == "+":
                position += 1
                terms.append(product())
            return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

        def product():
            nonlocal position
            factors = [factor()]
            while position < len(words) and words[position] == "*":
                position += 1
                factors.append(factor())
            return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"

        def factor():
            nonlocal position
            word = words[position]
            position += 1
            if word == "!":
                return "(not " + factor() + ")"
            if word == "(":
                inner = sum_()
                position += 1
                return inner
            return values[word]

        result = sum_()
        if position != len(words):
            sys.exit(f"eco_patch: cannot read the function {text}")
        return result

    def prove(self, pairs):
        """Each pair is (tag, net, tag, net, complement); returns the pairs shown equal."""
        queries = []
        for first_tag, first, second_tag, second, complement in pairs:
            left = self.symbol(first_tag, first)
            right = self.symbol(second_tag, second)
            if complement:
                right = f"(not {right})"
            queries.append(f"(push 1) (assert (not (= {left} {right}))) (check-sat) (pop 1)")
        # Each round runs a new solver, so it gets every definition made so far
        script = "\n".join(["(set-option :timeout 20000)"] + self.lines + queries) + "\n"
        result = subprocess.run(["z3", "-in"], input=script, capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            sys.exit(f"eco_patch: the solver gave {len(answers)} answers to {len(pairs)} questions: "
                     f"{result.stderr.strip()[:300]} {result.stdout.strip()[:300]}")
        proved = {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}
        print(f"eco_patch: solver: {len(proved)} of {len(pairs)} matches proved, "
              f"{answers.count('sat')} refuted, {answers.count('unknown')} undecided", flush=True)
        return proved


# Registers that an earlier metal change made from spares carry the spare's name in the layout. The start takes
# the patched netlist's name for each, so that both netlists share the cut point, and the patch names the layout's
# cell again.
def alias(netlist, pairs):
    layout_names = {}
    for old, new in pairs:
        if old not in netlist.cells or new in netlist.cells:
            sys.exit(f"eco_patch: cannot take {new} as the name of {old} in the start")
        netlist.cells[new] = netlist.cells.pop(old)
        netlist.pins[new] = netlist.pins.pop(old)
        for pin, net in netlist.pins[new].items():
            if netlist.driver.get(net) == (old, pin):
                netlist.driver[net] = (new, pin)
            else:
                netlist.loads[net] = [(new if name == old else name, item) for name, item in netlist.loads[net]]
        layout_names[new] = old
        print(f"eco_patch: {old} of the start is {new}", flush=True)
    return layout_names


# Branches of new registers
# A new register that takes over a start signal for the loads of some units is joined by moving those loads onto
# it, not by copying every cone that it reaches. The loads are the leaves of the source register's buffer and
# inverter tree whose cones reach a register named by the prefix (any leaf for an empty prefix). A leaf behind an
# odd number of inverters takes an inverter of the new register's output. The move is made in the start netlist
# too, so the cones behind it compare equal, and a cone that the move leaves different is copied as usual.
def branch(patched, start, arguments):
    moves, gates, connections, registers = [], [], [], []
    for register, source, prefix in arguments.branch:
        if register not in patched.cells or register in start.cells and register not in registers:
            sys.exit(f"eco_patch: branch register {register} is not a new register of the patched netlist")
        if source not in start.cells:
            sys.exit(f"eco_patch: branch source {source} is not in the start")
        cell = patched.cells[register]
        outputs = [pin for pin in patched.pins[register] if patched.is_output(cell, pin)]
        source_outputs = [pin for pin in start.pins[source] if start.is_output(start.cells[source], pin)]
        if len(outputs) != 1 or outputs != source_outputs:
            sys.exit(f"eco_patch: branch {register} and its source {source} differ in their outputs")
        output_net = fresh(arguments.prefix + patched.pins[register][outputs[0]])
        if register not in registers:
            start.cells[register] = cell
            start.pins[register] = {}
            start.reconnect(register, outputs[0], output_net)
            registers.append(register)

        # Walk the source's tree, and mark the leaves whose cones reach the prefix's registers
        def tree(net, parity):
            nodes = []
            for name, pin in sorted(start.loads.get(net, [])):
                kind = start.cells[name]
                if BUFFER.match(kind) or kind.startswith("INV"):
                    below = [child for item in start.pins[name].values() if start.driver.get(item) == (name, "Y")
                             for child in tree(item, parity ^ kind.startswith("INV"))]
                    nodes.append((name, pin, parity, below))
                else:
                    taken = any(item.startswith(prefix) for item in reached_registers(start, name))
                    nodes.append((name, pin, parity, taken))
            return nodes

        def leaves_of(node):
            below = node[3]
            if isinstance(below, bool):
                return [below]
            return [flag for child in below for flag in leaves_of(child)]

        # Take a whole branch of buffers where every leaf below it moves, so that the tree keeps its buffering,
        # and single leaves elsewhere
        def chosen(nodes):
            picked = []
            for node in nodes:
                flags = leaves_of(node)
                if flags and all(flags):
                    picked.append(node[:3])
                elif any(flags) and not isinstance(node[3], bool):
                    picked.extend(chosen(node[3]))
            return picked

        nodes = tree(start.pins[source][source_outputs[0]], 0)
        leaves = [flag for node in nodes for flag in leaves_of(node)]
        inverted = fresh(arguments.prefix + "inverter_" + patched.pins[register][outputs[0]])
        taken = 0
        for name, pin, parity in chosen(nodes):
            target = output_net
            if parity:
                target = inverted
                if not any(gate == fresh(arguments.prefix + "inverter_" + register) for gate, _ in gates):
                    gate = fresh(arguments.prefix + "inverter_" + register)
                    gates.append((gate, INVERTER))
                    start.cells[gate] = INVERTER
                    start.pins[gate] = {}
                    start.reconnect(gate, "A", output_net)
                    start.reconnect(gate, "Y", inverted)
                    connections.append((gate, "A", "new", output_net))
                    connections.append((gate, "Y", "new", inverted))
            start.reconnect(name, pin, target)
            moves.append((name, pin, "new", target))
            taken += 1
        if not taken:
            sys.exit(f"eco_patch: branch {register} takes no load of {source} towards {prefix}*")
        print(f"eco_patch: branch {register} takes {sum(leaves)} of the {len(leaves)} loads of {source} "
              f"towards {prefix or 'every unit'}, through {taken} inputs", flush=True)
    return moves, gates, connections, registers


def reached_registers(netlist, name):
    cell = netlist.cells[name]
    if SEQUENTIAL.match(cell):
        return {name}
    found = set()
    seen = set()
    front = [net for pin, net in netlist.pins[name].items() if netlist.is_output(cell, pin)]
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.ports:
            found.add(net)
        for load, _ in netlist.loads.get(net, []):
            kind = netlist.cells[load]
            if SEQUENTIAL.match(kind):
                found.add(load)
            else:
                front.extend(item for pin, item in netlist.pins[load].items() if netlist.is_output(kind, pin))
    return found


def clock_root(netlist, net):
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None:
            return net
        cell = netlist.cells[driver[0]]
        if not BUFFER.match(cell) and not cell.startswith("INV"):
            return driver[0]
        net = netlist.pins[driver[0]].get("A")
    return None


# Name of a new cell or net
# A name made from a port bit keeps no bracket, which the layout's writers would take for a bus index, so that
# the new cell would not match its parasitics.
def fresh(name):
    return re.sub(r"\\?[\[\]]", "_", name)


def input_pins(netlist, name):
    cell = netlist.cells[name]
    return [pin for pin in sorted(netlist.pins[name]) if not netlist.is_output(cell, pin)]


def tcl_list(items):
    return "{" + " ".join("{" + " ".join("{" + str(part) + "}" for part in item) + "}" for item in items) + "}"


def rare(signature):
    ones = bin(signature).count("1")
    return ones < RARE or ones > WIDTH - RARE


RARE = 64
CLOCK_PINS = ("CLK", "clk")
INVERTER = "INVx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch from a synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--branch", nargs=3, action="append", default=[],
                        metavar=("REGISTER", "SOURCE", "PREFIX"),
                        help="new register that takes over the signal of a start register for the loads whose "
                             "cones reach registers named PREFIX*")
    parser.add_argument("--alias", nargs=2, action="append", default=[], metavar=("START", "PATCHED"),
                        help="register of the start that an earlier metal change made from a spare, and its name "
                             "in the patched netlist")
    parser.add_argument("--remove", action="append", default=[], metavar="PREFIX",
                        help="start registers named PREFIX* that the patched netlist no longer has")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    print("eco_patch: reading the netlists", flush=True)
    patched = Netlist(arguments.patched, liberty)
    start = Netlist(arguments.start, liberty)
    print(f"eco_patch: patched {len(patched.cells)} cells, start {len(start.cells)}", flush=True)
    layout_names = alias(start, arguments.alias)
    branch_moves, branch_gates, branch_connections, branch_registers = branch(patched, start, arguments)
    branch_made = set(branch_registers) | {name for name, _ in branch_gates}
    new = Signatures(patched)
    old = Signatures(start)

    # Find the nets that a new register reaches
    # An input that a new register reaches changes, at least in states that the design never enters, and the
    # equivalence checks compare next states in every state, so its cone is copied too.
    added_registers = [name for name, cell in sorted(patched.cells.items())
                       if SEQUENTIAL.match(cell) and name not in start.cells]
    reached = set()
    front = [net for name in added_registers for pin, net in patched.pins[name].items()
             if patched.is_output(patched.cells[name], pin) and name not in branch_registers]
    while front:
        net = front.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in patched.loads.get(net, []):
            cell = patched.cells[name]
            if SEQUENTIAL.match(cell):
                continue
            front.extend(item for output, item in patched.pins[name].items() if patched.is_output(cell, output))

    # Compare the inputs of every register and macro, and every output port
    # Any other difference is found by the signatures, which can miss one that only a rare state shows; the
    # equivalence checks of the result would then fail.
    changed = []
    for name, cell in sorted(patched.cells.items()):
        if not SEQUENTIAL.match(cell) or name in added_registers or name in branch_registers:
            continue
        for pin in input_pins(patched, name):
            if pin in CLOCK_PINS:
                continue
            start_net = start.pins[name].get(pin)
            if start_net is None:
                sys.exit(f"eco_patch: {name}/{pin} is not connected in the start")
            net = patched.pins[name][pin]
            if net in reached or new.of(net) != old.of(start_net):
                changed.append((name, pin, net))

    # A changed output port takes the new cone at the input of its port buffer
    ports_changed = 0
    for port, kind in sorted(patched.ports.items()):
        if kind != "output" or port.startswith("scan_out") or new.of(port) == old.of(port):
            continue
        driver = start.driver.get(port)
        if driver is None or not BUFFER.match(start.cells[driver[0]]):
            sys.exit(f"eco_patch: output port {port} changes, and the start drives it from no buffer")
        changed.append((driver[0], "A", port))
        ports_changed += 1
    print(f"eco_patch: {len(added_registers)} new registers, {len(changed) - ports_changed} changed register "
          f"inputs, {ports_changed} changed output ports", flush=True)
    for name, pin, _ in changed:
        print(f"eco_patch: changed {name}/{pin}")
    for name in added_registers:
        print(f"eco_patch: new {name} ({patched.cells[name]})")
    if not changed and not added_registers and not branch_moves:
        sys.exit("eco_patch: the patched netlist does not differ from the start; there is nothing to patch")

    # Index the start's nets by signature
    # A net that is rarely or almost always 1 over the random words is too weak a match, and is not indexed.
    # Port nets come last, so that a match takes the inner side of a port buffer.
    # Every net of a signature is kept, since a buffer tree carries one signal on several nets, and the layout
    # script takes the one nearest to each new cell.
    index = defaultdict(list)
    clocks = {old.of(net) for name in start.cells for pin, net in start.pins[name].items()
              if pin in CLOCK_PINS and net in start.driver or net in start.ports}
    for net in sorted(start.driver, key=lambda item: (item in start.ports, item)):
        if start.driver[net][0] in branch_made:
            continue
        signature = old.of(net)
        if not rare(signature) and signature not in clocks:
            index[signature].append(net)
    for net, kind in sorted(start.ports.items()):
        if kind == "input" and not rare(old.of(net)) and net not in index[old.of(net)]:
            # The port buffer's output comes first, so that no new cell hangs on the port's own net
            for name, _ in sorted(start.loads.get(net, [])):
                if BUFFER.match(start.cells[name]):
                    inner = start.pins[name].get("Y")
                    if inner and inner not in index[old.of(net)]:
                        index[old.of(net)].append(inner)
            index[old.of(net)].append(net)
    print(f"eco_patch: {len(index)} distinct signals among {sum(len(item) for item in index.values())} "
          "start nets indexed", flush=True)

    # Copy the cones
    # Each round takes the matches that are not yet decided as proved, and the solver then decides them. A
    # refuted match is copied in the next round, which can ask for new matches, until none is left.
    prover = Prover({"p": patched, "s": start})
    verdicts = {}

    def build():
        gates = {}
        connections = []
        references = {}
        asked = set()
        reused = Counter()

        def candidates(net, complement):
            signature = new.of(net) ^ (MASK if complement else 0)
            found = []
            for item in index.get(signature, []):
                pair = ("p", net, "s", item, complement)
                if pair not in verdicts:
                    asked.add(pair)
                    found.append(item)
                elif verdicts[pair]:
                    found.append(item)
            return found

        def resolve(net):
            if net in references:
                return references[net]
            driver = patched.driver.get(net)
            if driver and (driver[0] in added_registers or driver[0] in branch_registers):
                reference = ("new", fresh(arguments.prefix + net))
            elif driver and BUFFER.match(patched.cells[driver[0]]):
                reference = resolve(patched.pins[driver[0]]["A"])
            elif net in reached:
                reference = copy(net)
            elif candidates(net, False):
                reference = ("start", candidates(net, False)[0])
                reused["net"] += 1
            elif candidates(net, True):
                name = fresh(arguments.prefix + "inverter_" + net)
                gates[name] = INVERTER
                connections.append((name, "A", "start", candidates(net, True)[0]))
                connections.append((name, "Y", "new", fresh(arguments.prefix + net)))
                reference = ("new", fresh(arguments.prefix + net))
                reused["complement"] += 1
            elif driver is None:
                sys.exit(f"eco_patch: net {net} of the patch matches no start net and has no driver")
            elif SEQUENTIAL.match(patched.cells[driver[0]]) and start.pins.get(driver[0], {}).get(driver[1]):
                # A register of the start keeps its own output, also where no index entry took it (the chain's
                # last register, whose signal a scan output port carries too)
                reference = ("start", start.pins[driver[0]][driver[1]])
                reused["net"] += 1
            elif SEQUENTIAL.match(patched.cells[driver[0]]):
                sys.exit(f"eco_patch: {driver[0]}/{driver[1]} matches no net of the start")
            else:
                reference = copy(net)
            references[net] = reference
            return reference

        def copy(net):
            name, pin = patched.driver[net]
            gates[fresh(arguments.prefix + name)] = patched.cells[name]
            connections.append((fresh(arguments.prefix + name), pin, "new", fresh(arguments.prefix + net)))
            references[net] = ("new", fresh(arguments.prefix + net))
            for item in input_pins(patched, name):
                kind, target = resolve(patched.pins[name][item])
                connections.append((fresh(arguments.prefix + name), item, kind, target))
            return references[net]

        moves = list(branch_moves)
        for name, pin, net in changed:
            kind, target = resolve(net)
            moves.append((layout_names.get(name, name), pin, kind, target))
        for name, cell in branch_gates:
            gates[name] = cell
        connections.extend(branch_connections)
        registers = []
        for name in added_registers + branch_registers:
            cell = patched.cells[name]
            for pin, net in sorted(patched.pins[name].items()):
                if patched.is_output(cell, pin):
                    connections.append((name, pin, "new", fresh(arguments.prefix + net)))
                elif pin not in CLOCK_PINS:
                    kind, target = resolve(net)
                    connections.append((name, pin, kind, target))
            clock = patched.driver.get(patched.pins[name]["CLK"])
            root = clock[0] if clock else patched.pins[name]["CLK"]
            registers.append((name, cell, root))

        # Every net that carries a reused signal, each proved equal to it
        alternatives = {}
        for net, reference in references.items():
            if reference[0] != "start":
                continue
            for item in candidates(net, False):
                if item != reference[1]:
                    alternatives.setdefault(reference[1], []).append(item)
        return gates, connections, moves, registers, alternatives, reused, asked

    for round_number in range(1, 20):
        gates, connections, moves, registers, alternatives, reused, asked = build()
        if not asked:
            break
        print(f"eco_patch: round {round_number}: {len(gates)} gates to add, {len(asked)} matches to decide",
              flush=True)
        proved = prover.prove(sorted(asked))
        for pair in asked:
            verdicts[pair] = pair in proved
    else:
        sys.exit("eco_patch: the matches were still not decided after 19 rounds")

    # Registers whose clock root changes
    # The root is the clock port or the clock gate above a register; in the start it is found through the tree's
    # buffers.
    reclocks = []
    for name, cell in sorted(patched.cells.items()):
        if (not SEQUENTIAL.match(cell) or name not in start.cells or name in branch_made
                or "CLK" not in patched.pins[name]):
            continue
        root = clock_root(patched, patched.pins[name]["CLK"])
        if root != clock_root(start, start.pins[name].get("CLK")):
            reclocks.append((layout_names.get(name, name), root))
            print(f"eco_patch: {name} moves to the clock {root}")

    # Registers that the patch leaves out
    removals = sorted(name for name, cell in start.cells.items()
                      if SEQUENTIAL.match(cell) and name not in patched.cells and name not in branch_made
                      and any(name.startswith(prefix) for prefix in arguments.remove))
    for name in removals:
        print(f"eco_patch: remove {name} ({start.cells[name]})")

    # Write the patch
    counts = Counter(base_name(cell) for cell in gates.values())
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from\n")
        handle.write(f"#   patched {arguments.patched}\n#   start {arguments.start}\n")
        handle.write(f"set eco_gates {tcl_list(sorted(gates.items()))}\n")
        handle.write(f"set eco_registers {tcl_list(registers)}\n")
        handle.write(f"set eco_connections {tcl_list(connections)}\n")
        handle.write(f"set eco_moves {tcl_list(moves)}\n")
        if removals:
            handle.write(f"set eco_removals {tcl_list([(name, start.cells[name]) for name in removals])}\n")
        if reclocks:
            handle.write(f"set eco_reclocks {tcl_list(reclocks)}\n")
        choices = [(net, "{" + " ".join("{" + item + "}" for item in sorted(set(items))) + "}")
                   for net, items in sorted(alternatives.items())]
        handle.write("set eco_alternatives {" + " ".join("{" + net + "} " + items for net, items in choices) + "}\n")
    print(f"eco_patch: {len(gates)} gates and {len(registers)} registers to add, {len(moves)} inputs "
          f"to move, {len(removals)} registers to remove, {reused['net']} start nets reused, "
          f"{reused['complement']} through an inverter")
    print("eco_patch: gates by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"eco_patch: wrote {arguments.out}")


if __name__ == "__main__":
    main()
