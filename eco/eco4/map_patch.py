#!/usr/bin/env python3
"""Release 1.4 patch onto the spare cells of 1.3

Finds the registers whose next state differs between the routed 1.3 netlist and the synthesized 1.4 netlist,
maps the change onto spare gates and flip-flops of the 1.3 clusters, proves the mapped netlist against the 1.4
netlist by simulation, and writes the edits for the metal-only ECO with a table of the spares used.
"""

import argparse
import os
import csv
import gzip
import random
import re
import sys
from collections import defaultdict, deque

FLOP_OUTPUTS = {"QN", "Q"}

# Kinds that can stand for a function, with the pins used; the other inputs stay tied low.
# AO22 with B1 and B2 tied low is a two-input AND.
STAND_INS = {
    "and2": [("and2", {"A": "A", "B": "B"}), ("mux2", {"A": "A1", "B": "A2"})],
}
PATTERNS = 4096


# Liberty functions of the kit's cells
def read_functions(paths):
    functions = {}
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                stop = body.find("\n    pin", pin.end())
                block = body[pin.end(): stop if stop > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction:
                    directions[name][pin.group(1)] = direction.group(1)
                function = re.search(r'function\s*:\s*"([^"]*)"', block)
                if function and direction and direction.group(1) == "output":
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?direction\s*:\s*"?(\w+)', body):
                directions[name][bus.group(1)] = bus.group(2)
    return functions, directions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile(expression, "<liberty>", "eval"), pins


class Netlist:
    """Flat gate-level netlist: instances with master and pin-to-net maps"""

    def __init__(self, path, functions, directions):
        with open(path) as handle:
            text = handle.read()
        self.instances = {}
        body = text[text.find(");", text.find("module ")) + 2:]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign", "module", "inout"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", pins.strip(), re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin.group(1)}[{index}]"] = bit
                elif value:
                    connections[pin.group(1)] = value.lstrip("\\").strip()
            self.instances[name] = (master, connections)
        self.assigns = {}
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
        self.functions = functions
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if self.is_output(master, base):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "output"

    def is_register(self, name):
        master = self.instances[name][0]
        return master.startswith(("SDF", "DFF", "ASYNC_DFF"))

    def registers(self):
        return [name for name in self.instances if self.is_register(name)]

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.functions and not self.is_register(name) and not master.startswith("ICG")


# Random simulation of the combinational logic between registers
class Simulator:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.mask = (1 << PATTERNS) - 1
        self.compiled = {}

    def evaluate(self, leaves, nets):
        """Values of nets for given leaf values (register states by name, other undriven nets random)"""
        netlist = self.netlist
        values = {}
        for name, (master, connections) in netlist.instances.items():
            if netlist.is_register(name):
                state = leaves[name]
                for pin, net in connections.items():
                    if pin == "QN":
                        values[net] = ~state & self.mask
                    elif pin == "Q":
                        values[net] = state
            elif master.startswith("TIEHI"):
                values[connections["H"]] = self.mask
            elif master.startswith("TIELO"):
                values[connections["L"]] = 0
        result = {}
        for net in nets:
            result[net] = self.value(net, values, leaves)
        return result

    def value(self, net, values, leaves):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.netlist.driver or not self.netlist.combinational(self.netlist.driver[current][0]):
                # Macro outputs go by instance and pin, so that both netlists see the same values there
                key = "net:" + current
                if current in self.netlist.driver:
                    key = "pin:%s/%s" % self.netlist.driver[current]
                values[current] = leaves.setdefault(key, self.random.getrandbits(PATTERNS))
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[instance]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.netlist.functions[master][pin])
            code, inputs = self.compiled[key]
            missing = [connections[name] for name in inputs if connections[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            local = {name: values[connections[name]] for name in inputs}
            values[current] = eval(code, {}, local) & self.mask
            stack.pop()
        return values[net]


def random_leaves(registers, generator, names=None):
    leaves = {}
    for name in registers:
        leaves[name] = generator.getrandbits(PATTERNS)
    return leaves


# Placement of instances from the routed DEF
def read_placement(path):
    places = {}
    scale = 1000.0
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed netlist of 1.3")
    parser.add_argument("--start-def", required=True, help="routed DEF of 1.3")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the 1.4 sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits for the ECO")
    parser.add_argument("--table", required=True, help="CSV of the spares used")
    parser.add_argument("--slacks", required=True, help="setup slack of the 1.3 layout by net")
    parser.add_argument("--seed", type=int, default=14)
    args = parser.parse_args()

    functions, directions = read_functions(args.liberty)
    start = Netlist(args.start, functions, directions)
    patched = Netlist(args.patched, functions, directions)
    places = read_placement(args.start_def)
    print(f"map: 1.3 netlist has {len(start.instances)} instances, 1.4 netlist {len(patched.instances)}")

    difference = derive_difference(start, patched, args.seed)
    slacks = read_slacks(args.slacks)
    plan = build_patch(start, patched, places, args.start_def, slacks)
    mapped = map_spares(start, places, plan)
    stitch_clock_and_scan(start, places, plan, mapped)
    prove(start, patched, plan, mapped, args.seed + 1, difference)
    write_outputs(start, places, plan, mapped, args.edits, args.table)


# Registers whose next state changes
def derive_difference(start, patched, seed):
    common = sorted(set(start.registers()) & set(patched.registers()))
    new = sorted(set(patched.registers()) - set(start.registers()))
    gone = sorted(name for name in set(start.registers()) - set(patched.registers()) if not name.startswith("spare_"))
    print(f"map: {len(common)} registers in both netlists, new in 1.4: {', '.join(new) or 'none'}")
    if gone:
        print(f"map: registers of 1.3 missing from 1.4: {' '.join(gone[:10])}")
        sys.exit("map: the 1.4 netlist lost registers of 1.3")
    generator = random.Random(seed)
    leaves = random_leaves(common + new, generator)
    for name in start.registers():
        leaves.setdefault(name, generator.getrandbits(PATTERNS))
    # One set of leaf values serves both netlists, macro outputs included
    start_values = Simulator(start, seed).evaluate(leaves, [start.instances[n][1]["D"] for n in common])
    patched_values = Simulator(patched, seed).evaluate(leaves, [patched.instances[n][1]["D"] for n in common])
    changed = []
    for name in common:
        before = start_values[start.instances[name][1]["D"]]
        after = patched_values[patched.instances[name][1]["D"]]
        if before != after:
            changed.append(name)
    for name in changed:
        print(f"map: next state changes: {name}")
    print(f"map: {len(changed)} registers change their next state, {len(new)} are new")
    return {"changed": changed, "new": new}


# Nets of the 1.3 netlist that the patch joins, found by their function
def find_net(netlist, description, leaf_registers, reference, candidates=None):
    """Nets whose function of the given registers (and nothing else) equals reference or its complement"""
    leaf_set = set(leaf_registers)
    count = len(leaf_registers)
    width = 1 << count
    mask = (1 << width) - 1
    variables = {}
    for index, name in enumerate(leaf_registers):
        value = 0
        for pattern in range(width):
            if (pattern >> index) & 1:
                value |= 1 << pattern
        variables[name] = value
    target = 0
    for pattern in range(width):
        state = {name: (pattern >> index) & 1 for index, name in enumerate(leaf_registers)}
        if reference(state):
            target |= 1 << pattern
    simulator = Simulator(netlist, 0)
    simulator.mask = mask
    cone = {}
    pool = candidates if candidates is not None else list(netlist.driver)
    found = []
    for net in pool:
        support = register_support(netlist, net, cone)
        if support is None or not support or not support <= leaf_set:
            continue
        values = {}
        for name in leaf_registers:
            for pin, other in netlist.instances[name][1].items():
                if pin == "QN":
                    values[other] = ~variables[name] & mask
                elif pin == "Q":
                    values[other] = variables[name]
        value = simulator.value(net, values, {})
        if value == target:
            found.append((net, True))
        elif value == ~target & mask:
            found.append((net, False))
    listed = [f"{net} ({'true' if sense else 'complement'}, fanout {len(netlist.loads[net])})" for net, sense in found]
    print(f"map: {description}: {', '.join(listed) or 'none'}")
    return found


def register_support(netlist, net, cache, limit=40):
    if net in cache:
        return cache[net]
    support = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in netlist.driver:
            cache[net] = None
            return None
        instance, pin = netlist.driver[current]
        if netlist.is_register(instance):
            support.add(instance)
            if len(support) > limit:
                cache[net] = None
                return None
            continue
        if not netlist.combinational(instance):
            cache[net] = None
            return None
        for other_pin, other in netlist.instances[instance][1].items():
            if other_pin != pin:
                stack.append(other)
    cache[net] = support
    return support


def register(netlist, fragment):
    names = [name for name in netlist.instances if netlist.is_register(name) and name.startswith(fragment)]
    if len(names) != 1:
        sys.exit(f"map: {len(names)} registers match {fragment}")
    return names[0]


def one_net(found, sense, description):
    nets = [net for net, true in found if true == sense]
    if not nets:
        sys.exit(f"map: no net for {description}")
    return nets


# The patch as gates of the spare kinds
def register_values(netlist, leaves, mask):
    values = {}
    for name, (master, connections) in netlist.instances.items():
        if netlist.is_register(name):
            state = leaves[name]
            for pin, net in connections.items():
                if pin == "QN":
                    values[net] = ~state & mask
                elif pin == "Q":
                    values[net] = state
        elif master.startswith("TIEHI"):
            values[connections["H"]] = mask
        elif master.startswith("TIELO"):
            values[connections["L"]] = 0
    return values


# Least setup slack at SS that a net must have for the read term to enter there: one spare gate and its wire
READ_SLACK = 60.0


def find_injection(start, patched, places, start_def, response, read_select_inverted, slacks):
    """A one-load net of the response register's data cone, on M1 to M4 alone, where the read term can enter"""
    d_net = start.instances[response][1]["D"]
    cone = []
    stack = [d_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in start.driver:
            continue
        seen.add(net)
        instance, pin = start.driver[net]
        if not start.combinational(instance):
            continue
        cone.append(net)
        for other_pin, other in start.instances[instance][1].items():
            if other_pin != pin:
                stack.append(other)
    layers = net_layers(start_def, cone)
    candidates = [net for net in cone if len(start.loads[net]) == 1 and net in start.driver]
    low = [net for net in candidates if layers.get(net) and max(layers[net]) <= 4]
    print(f"map: {len(cone)} nets in the data cone of {response}, {len(candidates)} with one load, {len(low)} of "
          f"them with wire on M1 to M4 alone")
    table = find_register(patched, "u_register_file.auto_table")
    copy = find_register(patched, "u_sequencer.auto_copy")
    generator = random.Random(21)
    leaves = {name: generator.getrandbits(PATTERNS) for name in set(start.registers()) | set(patched.registers())}
    simulator = Simulator(start, 21)
    mask = simulator.mask
    reference = Simulator(patched, 21).value(patched.instances[response][1]["D"],
                                             register_values(patched, leaves, mask), leaves)
    base = register_values(start, leaves, mask)
    select = simulator.value(read_select_inverted, dict(base), leaves)
    term = ~select & leaves[table] & mask
    choices = []
    for net in candidates:
        original = simulator.value(net, dict(base), leaves)
        for mode, value in (("or", original | term), ("and", original & ~term & mask)):
            values = dict(base)
            values[net] = value
            if simulator.value(d_net, values, leaves) == reference:
                load, pin = start.loads[net][0]
                high = max(layers.get(net, {0})) > 4
                slack = slacks.get(net, float("-inf"))
                choices.append((slack < READ_SLACK, high, -slack,
                                distance(places[start.driver[net][0]], places[load]), net, mode, load, pin))
    for short, high, slack, length, net, mode, load, pin in sorted(choices):
        print(f"map: the read term can enter at {net} ({mode}), into {load}/{pin}, setup slack {-slack:.1f} ps, "
              f"{length:.1f} um between its pins, wire on M{sorted(layers.get(net, []))}")
    if not choices:
        sys.exit(f"map: no net of the data cone of {response} takes the read term")
    # A net with the slack for one more gate comes first, then one with wire on M1 to M4 alone, then the most slack.
    # ECO4_READ_SKIP names nets whose pin the router found shut in on an earlier try.
    skip = set(os.environ.get("ECO4_READ_SKIP", "").split())
    choices = [choice for choice in choices if choice[4] not in skip]
    if not choices:
        sys.exit("map: every net that takes the read term was found shut in")
    short, high, slack, length, net, mode, load, pin = min(choices)
    print(f"map: the read term enters at {net}, into {load}/{pin}")
    if short:
        print(f"map: warning: no net that takes the read term has {READ_SLACK:.0f} ps of setup slack")
    if high:
        print(f"map: note: every net that takes the read term has wire above M4; {net} is cut at its driver, and the "
              f"end of its held wire there is left without a pin")
    return {"net": net, "mode": mode, "load": load, "pin": pin}


def net_layers(def_path, names):
    """Metal layers that the routing of each named net uses in the DEF, as numbers"""
    wanted = set(names)
    layers = {}
    with open(def_path) as handle:
        inside = False
        current = None
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if current in wanted:
                for layer in re.findall(r"\b(?:ROUTED|NEW|FIXED)\s+M(\d)", line):
                    layers.setdefault(current, set()).add(int(layer))
                for via in re.findall(r"VIA(\d)(\d)", line):
                    layers.setdefault(current, set()).update(int(number) for number in via)
    return layers


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            net, value = line.split()
            slacks[net] = float(value)
    if not slacks:
        sys.exit(f"map: {path} gives no slack")
    return slacks


def build_patch(start, patched, places, start_def, slacks):
    sequencer_state = [register(start, f"u_sequencer.state[{bit}]$") for bit in range(3)]
    capture_command = register(start, "u_register_file.command_capture$")
    table_command = register(start, "u_register_file.command_table$")
    correlate_command = register(start, "u_register_file.command_correlate$")
    capture_done = register(start, "u_capture.done$")
    capture_error = register(start, "u_capture.error$")
    pass_started = register(start, "u_sequencer.pass_started$")
    datapath_busy = register(start, "u_sequencer.datapath_busy$")
    core_reset = register(start, "core_reset$")
    leaves = sequencer_state + [capture_command, table_command, correlate_command, capture_done, capture_error,
                                pass_started, datapath_busy, core_reset]

    def state_of(bits):
        return bits[sequencer_state[0]] | (bits[sequencer_state[1]] << 1) | (bits[sequencer_state[2]] << 2)

    def next_of(bits):
        state = state_of(bits)
        pass_end = state in (2, 3, 4) and bits[pass_started] and not bits[datapath_busy]
        if state == 0:
            if bits[capture_command]:
                return 1, 0
            if bits[table_command]:
                return 2, 1
            if bits[correlate_command]:
                return 3, 1
            return 0, 0
        if state == 1:
            return (0, 0) if bits[capture_done] or bits[capture_error] else (1, 0)
        if state == 3:
            return (4, 1) if pass_end else (3, 0)
        if state in (2, 4):
            return (0, 0) if pass_end else (state, 0)
        return state, 0

    # Sequencer: the next state's bit 1 and the start of a pass, and the capture state
    next_one = find_net(start, "next state bit 1", leaves, lambda bits: (next_of(bits)[0] >> 1) & 1)
    next_start = find_net(start, "start of a pass", leaves, lambda bits: next_of(bits)[1])
    capturing = find_net(start, "state is CAPTURE", sequencer_state, lambda bits: state_of(bits) == 1)
    resets = find_net(start, "core reset", [core_reset], lambda bits: bits[core_reset])

    # Register file: load of CAPTURE_CONFIG, its read select and the answer state
    config_select = [register(start, f"u_register_file.{name}$") for name in
                     ("is_config", "is_info", "is_status", "is_irq_enable", "register_pending")]
    answer_state = [register(start, f"u_register_file.state[{bit}]$") for bit in range(2)]
    read_select = find_net(start, "read of CAPTURE_CONFIG", config_select,
                           lambda bits: bits[config_select[4]] and bits[config_select[0]] and not bits[config_select[1]]
                           and not bits[config_select[2]] and not bits[config_select[3]])
    not_checking = find_net(start, "answer state is not CHECK", answer_state,
                            lambda bits: not (bits[answer_state[0]] == 1 and bits[answer_state[1]] == 0))
    chain_load = config_load(start)

    plan = {
        "answer_mode": None,
        "registers": {"table": "u_register_file.auto_table", "copy": "u_sequencer.auto_copy"},
        "gates": [],
        "cuts": [],
        "anchors": {},
    }
    start_condition = start.instances[register(start, "u_sequencer.capture_start$")][1]["D"]
    response = register(start, "u_register_file.response_data[2]$")
    request_bit = register(start, "u_axi_slave.request_data[2]$")

    anchors = {
        "next_one_inverted": choose(start, one_net(next_one, False, "next state bit 1, inverted")),
        "next_start_inverted": choose(start, one_net(next_start, False, "start of a pass, inverted")),
        "capture_state_inverted": choose(start, one_net(capturing, False, "state is not CAPTURE")),
        "capture_done_inverted": start.instances[capture_done][1]["QN"],
        "start_condition": start_condition,
        "reset": one_net(resets, True, "core reset"),
        "reset_inverted": one_net(resets, False, "core reset, inverted"),
        "config_load": chain_load[0],
        "config_load_inverted": chain_load[1],
        "request_bit_inverted": start.instances[request_bit][1]["QN"],
        "read_select_inverted": choose(start, one_net(read_select, False, "read of CAPTURE_CONFIG, inverted")),
        "not_checking": choose(start, one_net(not_checking, True, "answer state is not CHECK")),
        "response_data": start.instances[response][1]["D"],
    }
    for key, value in anchors.items():
        print(f"map: anchor {key}: {value}")
    # The answer enters the response register's data gate at its B1 input, ANDed there with the answer state
    # The read word's bit 2 is patched at a net of the response register's data cone that has one load and wire on
    # M1 to M4 alone, so that the cut takes its whole wire and leaves nothing hanging on the held layers. Each
    # such net is tried with the read term ORed in, or its complement ANDed in, against the 1.4 netlist's next
    # state of the register.
    injection = find_injection(start, patched, places, start_def, response, anchors['read_select_inverted'], slacks)
    anchors["response_answer"] = injection["net"]
    plan["answer_gate"] = (injection["load"], injection["pin"])
    plan["answer_mode"] = injection["mode"]
    plan["anchors"] = anchors
    plan["response_register"] = response

    # Gates: name, kind, pins (pin -> signal), output signal
    # A signal is an anchor (a:), a gate output (g:), a register output (r:), or an old net cut from its driver (o:).
    gates = [
        ("capture_done_inverted", "or2", {"A": "a:capture_state_inverted", "B": "a:capture_done_inverted"}),
        ("automatic_inverted", "or2", {"A": "g:capture_done_inverted", "B": "r:copy"}),
        ("next_one", "and2", {"A": "o:next_one_inverted", "B": "g:automatic_inverted"}),
        ("next_start", "and2", {"A": "o:next_start_inverted", "B": "g:automatic_inverted"}),
        ("start_inverted", "inv", {"A": "a:start_condition"}),
        ("copy_choice", "oai22", {"A1": "g:start_inverted", "A2": "r:table", "B1": "a:start_condition",
                                  "B2": "r:copy"}),
        ("copy_next", "and2", {"A": "g:copy_choice", "B": "a:reset_inverted"}),
        ("table_refused", "or2", {"A": "a:reset", "B": "a:request_bit_inverted"}),
        ("table_next", "aoi22", {"A1": "a:config_load", "A2": "g:table_refused", "B1": "a:config_load_inverted",
                                 "B2": "r:table"}),
    ]
    if plan["answer_mode"] == "or":
        gates += [("read_table", "nor2", {"A": "a:read_select_inverted", "B": "r:table"}),
                  ("response_answer", "or2", {"A": "o:response_answer", "B": "g:read_table"})]
    else:
        gates += [("read_table", "or2", {"A": "a:read_select_inverted", "B": "r:table"}),
                  ("response_answer", "and2", {"A": "o:response_answer", "B": "g:read_table"})]
    plan["gates"] = gates
    # Where each gate output goes: a new net, an anchor net whose driver is cut, or a register's data pin
    plan["outputs"] = {
        "next_one": "net:next_one_inverted",
        "next_start": "net:next_start_inverted",
        "copy_next": "d:copy",
        "table_next": "d:table",
        "response_answer": "net:response_answer",
    }
    return plan


def choose(netlist, nets):
    # Take the net with the most loads, which is the one the other logic shares
    return max(nets, key=lambda net: len(netlist.loads[net]))


def config_load(netlist):
    """The load enable of CAPTURE_CONFIG (reset included) and its complement, from the cone of CHAIN[0]

    A candidate pair must cut the data cone of CHAIN[0] from everything but the enable, the written bit, CHAIN[0]
    itself and the reset, and give exactly CHAIN[0] <= reset ? 0 : (enable ? bit : CHAIN[0]).
    """
    chain = register(netlist, "u_register_file.chain[0]$")
    data = register(netlist, "u_axi_slave.request_data[0]$")
    reset = register(netlist, "core_reset$")
    d_net = netlist.instances[chain][1]["D"]
    cone = []
    stack = [d_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        instance, pin = netlist.driver[net]
        if not netlist.combinational(instance):
            continue
        cone.append(net)
        for other_pin, other in netlist.instances[instance][1].items():
            if other_pin != pin:
                stack.append(other)
    simulator = Simulator(netlist, 3)
    generator = random.Random(5)
    leaves = random_leaves(netlist.registers(), generator)
    values = simulator.evaluate(leaves, cone)
    mask = simulator.mask
    support_cache = {}
    found = []
    for net in cone:
        support = register_support(netlist, net, support_cache, limit=64)
        if net == d_net or support is None or chain in support:
            continue
        complements = [other for other in cone if values[other] == ~values[net] & mask]
        for complement in complements:
            if cuts_to_mux(netlist, d_net, net, complement, chain, data, reset):
                if (values[net] & leaves[reset]) == leaves[reset]:
                    found.append((net, complement))
    if not found:
        sys.exit("map: no load enable of CAPTURE_CONFIG found")
    load, complement = max(found, key=lambda pair: len(netlist.loads[pair[0]]))
    print(f"map: load of CAPTURE_CONFIG: {load} (fanout {len(netlist.loads[load])}), complement {complement} "
          f"(fanout {len(netlist.loads[complement])})")
    return load, complement


def cuts_to_mux(netlist, d_net, enable, complement, chain, data, reset):
    simulator = Simulator(netlist, 0)
    simulator.mask = 0xFFFF
    variables = []
    for index in range(4):
        value = 0
        for pattern in range(16):
            if (pattern >> index) & 1:
                value |= 1 << pattern
        variables.append(value)
    load, bit, kept, reset_value = variables
    values = {enable: load, complement: ~load & 0xFFFF}
    for name, value in ((data, bit), (chain, kept), (reset, reset_value)):
        for pin, net in netlist.instances[name][1].items():
            if pin == "QN":
                values[net] = ~value & 0xFFFF
            elif pin == "Q":
                values[net] = value
    extra = {}
    result = simulator.value(d_net, values, extra)
    if extra:
        return False
    expected = ~reset_value & ((load & bit) | (~load & kept)) & 0xFFFF
    # The enable holds the reset, so states with the reset and no enable do not occur
    possible = ~(reset_value & ~load) & 0xFFFF
    return (result & possible) == (expected & possible)


# Spare choice
def read_spares(netlist, places):
    spares = defaultdict(dict)
    for name, (master, connections) in netlist.instances.items():
        match = re.match(r"spare_(c\d+)_(\w+)$", name)
        if match and not match.group(2).startswith("tie_"):
            spares[match.group(1)][match.group(2)] = name
    return spares


def pin_places(netlist, places, net):
    points = []
    if net in netlist.driver:
        points.append(places[netlist.driver[net][0]])
    for instance, pin in netlist.loads.get(net, []):
        if instance in places:
            points.append(places[instance])
    return points


def near(points, place):
    return min(distance(point, place) for point in points) if points else 0.0


def map_spares(start, places, plan):
    spares = read_spares(start, places)
    used = set()
    anchors = plan["anchors"]
    registers = {
        "table": ("u_register_file", [anchors["config_load"], anchors["request_bit_inverted"],
                                      anchors["read_select_inverted"]]),
        "copy": ("u_sequencer", [anchors["start_condition"], anchors["capture_state_inverted"]]),
    }
    mapped = {"cells": {}, "places": {}, "reserved": None, "wire": {}, "all_places": places}

    # Flip-flops first, each at the cluster nearest the logic it joins
    for key, (unit, nets) in registers.items():
        points = [point for net in nets for point in pin_places(start, places, net)]
        best = None
        for cluster, cells in spares.items():
            name = cells.get("flop")
            if name is None or name in used:
                continue
            cost = sum(near(pin_places(start, places, net), places[name]) for net in nets)
            if best is None or cost < best[0]:
                best = (cost, name)
        used.add(best[1])
        mapped["cells"]["r:" + key] = best[1]
        mapped["places"]["r:" + key] = places[best[1]]
        print(f"map: flip-flop {plan['registers'][key]} -> {best[1]} (joins {len(nets)} nets, cost {best[0]:.1f} um)")

    # Gates in order, each the free spare of its kind with the least wire to what it joins, then moves that
    # shorten the total wire until none does. Each pin counts the distance to the nearest pin of the net it joins,
    # or to the patch cell it joins.
    gate_outputs = plan["outputs"]
    choices = {}
    for name, kind, pins in plan["gates"]:
        options = []
        for stand_in, pin_map in STAND_INS.get(kind, [(kind, {pin: pin for pin in pins})]):
            for cluster, cells in spares.items():
                cell = cells.get(stand_in)
                if cell is not None:
                    options.append((cell, pin_map))
        choices[name] = options

    def gate_targets(name, pins):
        targets = [signal_points(start, places, plan, mapped, signal) for signal in pins.values()]
        output = gate_outputs.get(name)
        if output and output.startswith("net:"):
            targets.append(pin_places(start, places, anchors[output[4:]]))
        elif output and output.startswith("d:"):
            targets.append([register_place(start, places, plan, mapped, output[2:])])
        elif output and output.startswith("pin:"):
            targets.append([places[plan["answer_gate"][0]]])
        for other, _, other_pins in plan["gates"]:
            if "g:" + name in other_pins.values() and "g:" + other in mapped["places"]:
                targets.append([mapped["places"]["g:" + other]])
        return [points for points in targets if points]

    def gate_cost(name, pins, cell):
        return sum(near(points, places[cell]) for points in gate_targets(name, pins))

    def total_cost():
        return sum(gate_cost(name, pins, mapped["cells"]["g:" + name]) for name, _, pins in plan["gates"])

    mapped["pins"] = {}
    for name, kind, pins in plan["gates"]:
        best = None
        for cell, pin_map in choices[name]:
            if cell in used:
                continue
            cost = gate_cost(name, pins, cell)
            if best is None or cost < best[0]:
                best = (cost, cell, pin_map)
        if best is None:
            sys.exit(f"map: no free spare of kind {kind} for {name}")
        used.add(best[1])
        mapped["cells"]["g:" + name] = best[1]
        mapped["places"]["g:" + name] = places[best[1]]
        mapped["pins"][name] = best[2]
    start_cost = total_cost()
    for round_index in range(20):
        moved = False
        for name, kind, pins in plan["gates"]:
            current = mapped["cells"]["g:" + name]
            base = total_cost()
            for cell, pin_map in choices[name]:
                if cell in used:
                    continue
                mapped["cells"]["g:" + name] = cell
                mapped["places"]["g:" + name] = places[cell]
                cost = total_cost()
                if cost < base - 0.01:
                    used.discard(current)
                    used.add(cell)
                    mapped["pins"][name] = pin_map
                    current = cell
                    base = cost
                    moved = True
                else:
                    mapped["cells"]["g:" + name] = current
                    mapped["places"]["g:" + name] = places[current]
        # Move the flip-flops too, to the cluster that shortens the wires of the gates around them
        for key in ("table", "copy"):
            current = mapped["cells"]["r:" + key]
            base = total_cost()
            for cluster, cells in spares.items():
                cell = cells.get("flop")
                if cell is None or cell in used:
                    continue
                mapped["cells"]["r:" + key] = cell
                mapped["places"]["r:" + key] = places[cell]
                cost = total_cost()
                if cost < base - 0.01:
                    used.discard(current)
                    used.add(cell)
                    current = cell
                    base = cost
                    moved = True
                else:
                    mapped["cells"]["r:" + key] = current
                    mapped["places"]["r:" + key] = places[current]
        if not moved:
            break
    # Keep the buffer of the cluster nearest the AUTO_TABLE flip-flop free, for hold on its data path
    table_place = mapped["places"]["r:table"]
    cluster = min((c for c in spares if "buf" in spares[c]), key=lambda c: distance(places[spares[c]["buf"]], table_place))
    mapped["reserved"] = spares[cluster]["buf"]
    used.add(mapped["reserved"])
    print(f"map: kept free for hold on the AUTO_TABLE data path: {mapped['reserved']}")

    for key in ("table", "copy"):
        print(f"map: flip-flop {plan['registers'][key]} -> {mapped['cells']['r:' + key]} after the moves")
    print(f"map: estimated wire of the gates {start_cost:.1f} um after the first choice, {total_cost():.1f} um "
          f"after {round_index + 1} rounds of moves")
    for name, kind, pins in plan["gates"]:
        cell = mapped["cells"]["g:" + name]
        mapped["wire"][name] = gate_cost(name, pins, cell)
        print(f"map: gate {name} ({kind}) -> {cell}, wire to its pins about {mapped['wire'][name]:.1f} um")
    return mapped


def register_place(start, places, plan, mapped, key):
    if key == "response":
        return places[plan["response_register"]]
    return mapped["places"]["r:" + key]


def signal_points(start, places, plan, mapped, signal):
    kind, _, key = signal.partition(":")
    if kind == "a":
        nets = plan["anchors"][key]
        nets = nets if isinstance(nets, list) else [nets]
        return [point for net in nets for point in pin_places(start, places, net)]
    if kind == "o":
        net = plan["anchors"][key]
        return [places[start.driver[net][0]]]
    place = mapped["places"].get(signal)
    return [place] if place else []


# Clock leaf and scan chain of each new flip-flop
def stitch_clock_and_scan(start, places, plan, mapped):
    mapped["clock"] = {}
    mapped["scan"] = {}
    leaves = ungated_leaves(start)
    links = scan_links(start)
    for key in ("table", "copy"):
        flop = mapped["cells"]["r:" + key]
        place = places[flop]
        best = None
        for net, sinks in leaves.items():
            for sink in sinks:
                cost = distance(places[sink], place)
                if best is None or cost < best[0]:
                    best = (cost, net, sink)
        mapped["clock"][key] = best[1]
        print(f"map: clock of {flop}: leaf {best[1]} (nearest sink {best[2]} at {best[0]:.1f} um)")
        choice = None
        for chain, order in links.items():
            if chain == 0:
                continue
            for index in range(len(order) - 1):
                previous, following = order[index], order[index + 1]
                added = distance(places[previous], place) + distance(place, places[following]) \
                    - distance(places[previous], places[following])
                if choice is None or added < choice[0]:
                    choice = (added, chain, index, previous, following)
        added, chain, index, previous, following = choice
        links[chain].insert(index + 1, flop)
        mapped["scan"][key] = {"chain": chain, "after": previous, "before": following}
        print(f"map: scan of {flop}: chain {chain} between {previous} and {following} (+{added:.1f} um)")


def ungated_leaves(netlist):
    """core_clk leaf nets that clock register file or sequencer flip-flops with no clock gate above them"""
    leaves = defaultdict(list)
    for name, (master, connections) in netlist.instances.items():
        if not netlist.is_register(name) or not name.startswith(("u_register_file.", "u_sequencer.")):
            continue
        net = connections.get("CLK")
        if net is None:
            continue
        source = clock_source(netlist, net)
        if source == "core_clk":
            leaves[net].append(name)
    if not leaves:
        sys.exit("map: no ungated core_clk leaf clocks the register file or the sequencer")
    return leaves


def clock_source(netlist, net):
    while net in netlist.driver:
        instance, pin = netlist.driver[net]
        master, connections = netlist.instances[instance]
        if master.startswith("ICG"):
            return "gated"
        if not master.startswith(("BUF", "INV", "CKINV", "CKBUF", "HB")):
            return "other"
        net = connections.get("A")
    return net


def scan_links(netlist):
    """Chains as lists of flip-flops from scan_in[k], following each SI back to the QN that drives it"""
    follower = {}
    for name, (master, connections) in netlist.instances.items():
        if netlist.is_register(name) and "SI" in connections:
            follower[connections["SI"]] = follower.get(connections["SI"], []) + [name]
    chains = {}
    for index in range(64):
        port = f"scan_in[{index}]"
        if port not in follower and port not in netlist.loads:
            continue
        order = []
        net = port
        # Pass the port's input buffer
        while net not in follower and len(netlist.loads.get(net, [])) == 1:
            instance, pin = netlist.loads[net][0]
            if not netlist.instances[instance][0].startswith("BUF"):
                break
            net = netlist.instances[instance][1]["Y"]
        while net in follower:
            flops = [flop for flop in follower[net] if not flop.startswith("spare_")]
            if len(flops) != 1:
                break
            flop = flops[0]
            order.append(flop)
            net = netlist.instances[flop][1]["QN"]
        chains[index] = order
    if not chains:
        sys.exit("map: no scan chain found")
    return chains


# Proof by simulation: every register of the mapped netlist against the 1.4 netlist
def prove(start, patched, plan, mapped, seed, difference):
    edited = apply_patch(start, plan, mapped)
    pairs = {}
    for name in patched.registers():
        if name in edited.instances:
            pairs[name] = name
    pairs[find_register(patched, "u_register_file.auto_table")] = mapped["cells"]["r:table"]
    pairs[find_register(patched, "u_sequencer.auto_copy")] = mapped["cells"]["r:copy"]
    generator = random.Random(seed)
    failures = 0
    for round_index in range(4):
        shared = {name: generator.getrandbits(PATTERNS) for name in pairs}
        for name in pairs:
            if "core_reset" in name:
                shared[name] &= generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
        patched_leaves = dict(shared)
        edited_leaves = {pairs[name]: value for name, value in shared.items()}
        for name in edited.registers():
            edited_leaves.setdefault(name, generator.getrandbits(PATTERNS))
        patched_values = Simulator(patched, seed + round_index).evaluate(
            patched_leaves, [patched.instances[name][1]["D"] for name in pairs])
        for key, value in patched_leaves.items():
            if key.startswith(("pin:", "net:")):
                edited_leaves[key] = value
        edited_values = Simulator(edited, seed + round_index).evaluate(
            edited_leaves, [edited.instances[pairs[name]][1]["D"] for name in pairs])
        for name in pairs:
            if patched_values[patched.instances[name][1]["D"]] != edited_values[edited.instances[pairs[name]][1]["D"]]:
                failures += 1
                print(f"map: FAIL next state of {name} differs after the patch")
    if failures:
        sys.exit(f"map: the mapped patch differs from the 1.4 netlist in {failures} register checks")
    print(f"map: the mapped patch equals the 1.4 netlist at every register over {4 * PATTERNS} random states")
    plan["edited"] = edited


def find_register(netlist, fragment):
    names = [name for name in netlist.registers() if name.startswith(fragment + "$")]
    if len(names) != 1:
        sys.exit(f"map: {len(names)} registers match {fragment}")
    return names[0]


def apply_patch(start, plan, mapped):
    """A copy of the 1.3 netlist with the patch's connections, for the proof"""
    edited = Netlist.__new__(Netlist)
    edited.instances = {name: (master, dict(connections)) for name, (master, connections) in start.instances.items()}
    edited.assigns = dict(start.assigns)
    edited.functions = start.functions
    edited.directions = start.directions
    connections = patch_connections(start, plan, mapped)
    for instance, pin, net in connections:
        edited.instances[instance][1][pin] = net
    edited.driver = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in edited.instances.items():
        for pin, net in pins.items():
            if edited.is_output(master, pin.split("[")[0]):
                edited.driver[net] = (name, pin)
            else:
                edited.loads[net].append((name, pin))
    plan["connections"] = connections
    return edited


def patch_connections(start, plan, mapped):
    """Every pin that the patch connects: (instance, pin, net); new nets are named eco4_*"""
    anchors = plan["anchors"]
    cells = mapped["cells"]
    places = mapped["all_places"]
    result = []

    def signal_net(signal, cell):
        kind, _, key = signal.partition(":")
        if kind == "a":
            net = anchors[key]
            if isinstance(net, list):
                net = min(net, key=lambda other: near(pin_places(start, places, other), places[cell]))
            return net
        if kind == "o":
            return "eco4_" + key + "_old"
        if kind == "g":
            return "eco4_" + key
        if kind == "r":
            return "eco4_" + key + "_q"
        raise ValueError(signal)

    # Nets whose driver is cut: the driver moves to a new net that feeds the patch gate, and the gate drives the
    # old net and its wire
    for key in ("next_one_inverted", "next_start_inverted", "response_answer"):
        driver, pin = start.driver[anchors[key]]
        result.append((driver, pin, "eco4_" + key + "_old"))

    for name, kind, pins in plan["gates"]:
        cell = cells["g:" + name]
        pin_map = mapped["pins"][name]
        for pin, signal in pins.items():
            result.append((cell, pin_map[pin], signal_net(signal, cell)))
        output = plan["outputs"].get(name)
        if output is None:
            out = "eco4_" + name
        elif output.startswith("net:"):
            out = anchors[output[4:]]
        elif output.startswith("pin:"):
            out = "eco4_" + output[4:]
        else:
            out = "eco4_" + output[2:] + "_next"
        result.append((cell, "Y", out))
    for key in ("table", "copy"):
        flop = cells["r:" + key]
        result.append((flop, "D", "eco4_" + key + "_next"))
        result.append((flop, "QN", "eco4_" + key + "_q"))
    return result


def write_outputs(start, places, plan, mapped, edits_path, table_path):
    cells = mapped["cells"]
    connections = plan["connections"]
    with open(edits_path, "w") as handle:
        handle.write("# Generated by eco/eco4/map_patch.py: the connections of the release 1.4 patch\n")
        for instance, pin, net in connections:
            handle.write(f"lappend eco4_connections [list {{{instance}}} {pin} {{{net}}}]\n")
        for key in ("table", "copy"):
            flop = cells["r:" + key]
            handle.write(f"lappend eco4_clocks [list {{{flop}}} {{{mapped['clock'][key]}}}]\n")
            scan = mapped["scan"][key]
            handle.write(f"lappend eco4_scan [list {{{flop}}} {scan['chain']} {{{scan['after']}}} {{{scan['before']}}}]\n")
        handle.write(f"set eco4_reserved {{{mapped['reserved']}}}\n")
    with open(table_path, "w", newline="") as handle:
        handle.write("# Generated by eco/eco4/map_patch.py\n")
        writer = csv.writer(handle)
        writer.writerow(["spare", "cluster", "kind", "function", "x_um", "y_um"])
        for key, cell in sorted(cells.items(), key=lambda item: item[1]):
            cluster = cell.split("_")[1]
            kind = cell.split("_", 2)[2]
            x, y = places[cell]
            writer.writerow([cell, cluster, kind, key[2:], f"{x:.3f}", f"{y:.3f}"])
    print(f"map: wrote {len(connections)} connections to {edits_path} and {len(cells)} spares to {table_path}")


if __name__ == "__main__":
    main()
