#!/usr/bin/env python3
# Repair buffers of the memory test change

import argparse
import gzip
import re
import sys
import time
from collections import defaultdict

# Name prefixes of the buffers that each repair inserts. A new cell under any
# other prefix stops the script, so that a repair never counts under another.
KINDS = {
    "load_slew": "design",
    "max_length": "design",
    "rebuffer": "setup",
    "hold": "hold",
}
KIND_ORDER = ["design", "setup", "hold"]

# the cells that the database edits add beside the patch's own
ISOLATION_PREFIX = "eco_bist_isolation_"

# Cells of the cones that the setup repair rebuilds. A start cell is never
# rebuilt, since every start cell is kept as it is, so these stand for the
# engine's logic.
REBUILT_PREFIX = "remap"

# physical cells without Liberty, which carry no pin
PHYSICAL = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_[RL]$")


def say(text):
    print(f"repair_buffers: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Liberty

LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^)]*)\)\s*\{"
    r"|(\})"
    r"|\b(direction|function|clock|clock_gate_enable_pin|clock_gate_test_pin|"
    r'clock_gating_integrated_cell|bus_type|bit_from|bit_to|is_macro_cell|timing_type)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.clocks = set()
        self.enables = set()
        self.tests = set()
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.macro = False
        self.combinational = False

    def direction(self, pin):
        if pin in self.buses:
            return self.buses[pin][0]
        return self.pins.get(pin)

    def inputs(self):
        return [pin for pin in list(self.pins) + list(self.buses) if self.direction(pin) == "input"]

    def outputs(self):
        return [pin for pin in list(self.pins) + list(self.buses) if self.direction(pin) == "output"]

    # startpoints and endpoints of timing, which the cone walks stop at
    def is_boundary(self):
        return self.sequential or self.clock_gate or self.macro

    # one input, one output, and the input or its inverse as the function
    def is_buffer(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.is_boundary():
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        return function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})")

    # pin bit names of a connection, most significant first
    def bit_names(self, pin, count):
        if pin not in self.buses:
            return [pin] * count
        high, low = self.buses[pin][1]
        step = -1 if high >= low else 1
        return [f"{pin}[{index}]" for index in range(high, low + step, step)]


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    types = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, close, attribute, value = match.groups()

        # close a group
        if close:
            if not stack:
                fail(f"{path}: a group closes that never opened")
            stack.pop()
            continue

        # open a group
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif group == "type" and len(stack) == 2:
                types[name] = {}
            elif group in ("ff", "latch", "statetable") and len(stack) == 3:
                cell.sequential = True
            elif group == "memory" and len(stack) == 3:
                cell.memory = True
                cell.macro = True
            continue

        # keep the attributes of bus types, cells, buses and pins
        kinds = [kind for kind, _ in stack]
        if attribute == "timing_type":
            if kinds[-1:] == ["timing"] and value.startswith("combinational"):
                cell.combinational = True
        elif kinds == ["library", "type"]:
            types[stack[1][1]][attribute] = value
        elif kinds == ["library", "cell"]:
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif attribute == "is_macro_cell" and value == "true":
                cell.macro = True
        elif kinds == ["library", "cell", "bus"]:
            pin = stack[2][1]
            direction, width = cell.buses.get(pin, (None, (0, 0)))
            if attribute == "direction":
                direction = value
            elif attribute == "bus_type":
                bus_type = types.get(value)
                if bus_type is None:
                    fail(f"{path}: no bus type {value} for {cell.name}/{pin}")
                width = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            cell.buses[pin] = (direction, width)
        elif kinds == ["library", "cell", "pin"]:
            pin = stack[2][1]
            if attribute == "direction":
                cell.pins[pin] = value
            elif attribute == "function":
                cell.functions[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clocks.add(pin)
            elif attribute == "clock_gate_enable_pin" and value == "true":
                cell.enables.add(pin)
            elif attribute == "clock_gate_test_pin" and value == "true":
                cell.tests.add(pin)
    if stack:
        fail(f"{path}: {len(stack)} groups left open")


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.:]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.vectors = {}
        self.connections = {}

    # the bits of an expression, most significant first, None for a constant
    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{" and tokens[-1] == "}":
            bits = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    bits += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return bits
        if len(tokens) == 1 and "'" in tokens[0]:
            return [None]
        if len(tokens) == 1:
            name = net_name(tokens[0])
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{net_name(tokens[0])}[{tokens[2]}]"]
        fail(f"{self.path}: cannot read the expression {' '.join(tokens)}")

    def read(self, connections=True):
        with open(self.path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for statement in text.split(";"):
            words = statement.split(None, 2)
            if not words or words[0] in ("module", "endmodule"):
                continue

            # note ports and vectors
            if words[0] in ("input", "output", "inout", "wire"):
                tokens = NETLIST_TOKEN.findall(statement)[1:]
                width = None
                if tokens[:1] == ["["]:
                    width = (int(tokens[1]), int(tokens[3]))
                    tokens = tokens[5:]
                for token in tokens:
                    if token == ",":
                        continue
                    if width:
                        self.vectors[net_name(token)] = width
                    if words[0] != "wire":
                        self.ports[net_name(token)] = words[0]
                continue
            if words[0] == "assign" or len(words) < 3:
                fail(f"{self.path}: cannot read the statement {statement.strip()[:80]}")

            # note a cell and its pins
            master, name = words[0], net_name(words[1])
            self.cells[name] = master
            if connections:
                self.connections[name] = self.read_pins(words[2])

    def read_pins(self, body):
        tokens = NETLIST_TOKEN.findall(body)
        if tokens[:1] != ["("] or tokens[-1:] != [")"]:
            fail(f"{self.path}: cannot read the pins {body[:80]}")
        pins = {}
        index = 1
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(" or ")" not in tokens[index:]:
                fail(f"{self.path}: cannot read the pins {body[:80]}")
            end = tokens.index(")", index + 3)
            pins[tokens[index + 1]] = self.bits(tokens[index + 3:end])
            index = end + 1
        return pins


def main():
    parser = argparse.ArgumentParser(description="Repair buffers of the memory test change by endpoint class")
    parser.add_argument("--frozen", required=True, help="final netlist of the frozen level")
    parser.add_argument("--changed", required=True, help="final netlist of the changed level")
    parser.add_argument("--patch", required=True, help="database edits of the change")
    parser.add_argument("--log", required=True, help="log of the change's layout stage")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the cells, memories and blocks")
    parser.add_argument("--endpoints", help="file for the endpoints of every kind and class, one a line")
    arguments = parser.parse_args()
    start = time.time()

    # check the inputs
    for path in [arguments.frozen, arguments.changed, arguments.patch, arguments.log] + arguments.liberty:
        try:
            open(path).close()
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")

    # read the Liberty
    library = {}
    for path in arguments.liberty:
        read_liberty(path, library)
    say(f"{len(library)} cells from {len(arguments.liberty)} Liberty files")

    # read the engine's cells from the patch
    engine = set()
    with open(arguments.patch) as handle:
        for line in handle:
            words = line.split(None, 2)
            if len(words) == 3 and words[0] in ("eco_cell", "eco_flop"):
                engine.add(words[1].strip("{}").replace("\\[", "[").replace("\\]", "]"))
    if not engine:
        fail(f"{arguments.patch}: no engine cells")
    say(f"{len(engine)} engine cells in the patch")

    # read both netlists
    frozen = Netlist(arguments.frozen)
    frozen.read(connections=False)
    changed = Netlist(arguments.changed)
    changed.read()
    say(f"{len(frozen.cells)} cells in the frozen netlist, {len(changed.cells)} in the changed one")

    # check that every cell is known
    unknown = sorted({master for master in changed.cells.values()
                      if master not in library and not PHYSICAL.match(master)})
    if unknown:
        fail(f"no Liberty for {', '.join(unknown[:5])}")

    # check that the walks may stop at memories and blocks
    through = sorted({master for master in changed.cells.values()
                      if master in library and library[master].macro and library[master].combinational})
    if through:
        fail(f"{', '.join(through)} pass signals through combinationally, which the fan-in walk does not follow")

    # count the cones that the setup repair rebuilt
    cones = 0
    with open(arguments.log) as handle:
        for line in handle:
            if match := re.search(r"RSZ-9903\] Rebuilt (\d+) cones of logic", line):
                cones += int(match.group(1))

    # check that the engine is in place
    # A rebuilt cone takes engine cells out, and only then may some be missing.
    missing = sorted(engine - set(changed.cells))
    if missing and not cones:
        fail(f"{len(missing)} engine cells are not in the changed netlist, first {missing[0]}")
    if missing:
        say(f"{len(missing)} engine cells taken out by {cones} rebuilt cones")

    # sort the added cells by kind
    repair = defaultdict(list)
    isolation = set()
    rebuilt = set()
    fill = 0
    for name, master in changed.cells.items():
        if name in frozen.cells or name in engine:
            continue
        if master not in library:
            if any(changed.connections[name].values()):
                fail(f"physical cell {name} ({master}) is connected")
            fill += 1
        elif name.startswith(ISOLATION_PREFIX):
            isolation.add(name)
        elif re.sub(r"\d+$", "", name) == REBUILT_PREFIX and cones:
            rebuilt.add(name)
        elif re.sub(r"\d+$", "", name) not in KINDS:
            fail(f"added cell {name} ({master}) is of no known repair")
        elif not library[master].is_buffer():
            fail(f"repair cell {name} ({master}) is neither a buffer nor an inverter")
        else:
            repair[KINDS[re.sub(r"\d+$", "", name)]].append(name)
    changes = engine | isolation | rebuilt
    say(f"added cells: {len(engine)} engine, {len(isolation)} isolation, "
        + (f"{len(rebuilt)} rebuilt, " if rebuilt else "")
        + ", ".join(f"{len(repair[kind])} {kind}" for kind in KIND_ORDER) + f", {fill} fill")

    # check the counts against the log
    inserted = dict.fromkeys(KIND_ORDER, 0)
    removed = 0
    patterns = [("design", r"RSZ-0038\] Inserted (\d+) buffers"), ("setup", r"RSZ-0040\] Inserted (\d+) buffers"),
                ("hold", r"RSZ-0032\] Inserted (\d+) hold buffers"), ("removed", r"RSZ-0059\] Removed (\d+) buffers")]
    with open(arguments.log) as handle:
        for line in handle:
            for kind, pattern in patterns:
                if match := re.search(pattern, line):
                    if kind == "removed":
                        removed += int(match.group(1))
                    else:
                        inserted[kind] += int(match.group(1))
    say(f"log: {inserted['design']} design, {inserted['setup']} setup and {inserted['hold']} hold buffers "
        f"inserted, {removed} removed")
    if sum(inserted.values()) == 0:
        fail(f"{arguments.log}: no repair lines")
    if len(repair["hold"]) != inserted["hold"]:
        fail(f"{len(repair['hold'])} hold buffers in the netlist, {inserted['hold']} in the log")
    # A rebuilt cone can also take out buffers that no RSZ-0059 line counts,
    # so with rebuilt cones the netlist may hold fewer, never more.
    kept = len(repair["design"]) + len(repair["setup"])
    logged = inserted["design"] + inserted["setup"] - removed
    if kept > logged or (kept < logged and not cones):
        fail("the design and setup buffers of the netlist do not add up to the log's")
    if kept < logged:
        say(f"{logged - kept} design and setup buffers taken out by the rebuilt cones")

    # index the drivers and loads of each net
    drivers = {}
    loads = defaultdict(list)
    pin_nets = {}
    for name, pins in changed.connections.items():
        master = changed.cells[name]
        if master not in library:
            continue
        cell = library[master]
        for pin, bits in pins.items():
            direction = cell.direction(pin)
            names = cell.bit_names(pin, len(bits))
            if direction not in ("input", "output") or len(names) != len(bits):
                fail(f"{name}/{pin} does not match {master}'s Liberty")
            for bit_pin, net in zip(names, bits):
                if net is None:
                    continue
                pin_nets[(name, bit_pin)] = net
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, bit_pin)
                else:
                    loads[net].append((name, bit_pin))
    for port, direction in changed.ports.items():
        for net in changed.bits([port]):
            if direction == "input":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = ("port", net)
            else:
                loads[net].append(("port", net))
                pin_nets[("port", net)] = net

    def output_net(name):
        nets = changed.connections[name].get(library[changed.cells[name]].outputs()[0], [])
        return nets[0] if nets else None

    def classify(name, pin):
        if name == "port":
            return "output port"
        cell = library[changed.cells[name]]
        if cell.memory:
            return "memory"
        if cell.macro:
            return "pipe"
        if cell.clock_gate:
            if pin in cell.enables:
                return "clock gate enable"
            return "clock gate test" if pin in cell.tests else "clock gate clock"
        if cell.sequential:
            return "register clock" if pin in cell.clocks else f"register {pin}"
        return "gate input"

    # follow each buffer through buffers and inverters to its endpoints
    endpoints = {}
    buffers_of = defaultdict(lambda: defaultdict(set))
    endpoints_of = defaultdict(lambda: defaultdict(set))
    for kind in KIND_ORDER:
        for buffer in repair[kind]:
            queue = [(buffer, output_net(buffer))]
            seen = set()
            while queue:
                owner, net = queue.pop()
                if net is None or not loads.get(net):
                    fail(f"{kind} buffer {buffer} cannot be traced: {owner} drives nothing")
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in loads[net]:
                    if name != "port" and library[changed.cells[name]].is_buffer():
                        queue.append((name, output_net(name)))
                        continue
                    endpoints[(name, pin)] = classify(name, pin)
                    buffers_of[kind][endpoints[(name, pin)]].add(buffer)
                    endpoints_of[kind][endpoints[(name, pin)]].add((name, pin))
    say(f"{sum(len(names) for names in repair.values())} buffers traced to {len(endpoints)} endpoints and gate inputs")

    # look back from each endpoint for the change's cells
    # Each net keeps three marks of its cone: an engine or isolation cell in
    # it, a net in it that also loads such a cell, and a pipe output at its
    # start. The walk keeps its own stack, so that a deep cone cannot reach
    # Python's recursion limit.
    marks = {}

    def cone(root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in marks and not expanded:
                continue
            if net not in drivers:
                fail(f"net {net} has no driver")
            name, _ = drivers[net]
            inputs = []
            if name != "port" and not library[changed.cells[name]].is_boundary():
                inputs = [pin_nets[(name, pin)] for pin in library[changed.cells[name]].inputs()
                          if (name, pin) in pin_nets]
            if not expanded:
                marks[net] = None
                stack.append((net, True))
                stack += [(bit, False) for bit in inputs if bit not in marks]
                continue
            looped = [bit for bit in inputs if bit in marks and marks[bit] is None]
            if looped:
                fail(f"combinational loop through {looped[0]}")
            through = name in changes
            shared = any(load in changes for load, _ in loads.get(net, []))
            pipe = name != "port" and library[changed.cells[name]].macro and not library[changed.cells[name]].memory
            for bit in inputs:
                if marks.get(bit):
                    through, shared, pipe = (through or marks[bit][0], shared or marks[bit][1], pipe or marks[bit][2])
            marks[net] = (through, shared, pipe)
        return marks[root]

    results = {}
    own = 0
    for endpoint in endpoints:
        through, shared, pipe = cone(pin_nets[endpoint])
        if endpoint[0] in changes:
            own += 1
            through = True
        results[endpoint] = (through, shared, pipe)
    say(f"fan-in of {len(results)} endpoints walked over {len(marks)} nets, {own} endpoints on engine cells")

    # print the table
    # An endpoint counts as through changed logic when an engine or isolation
    # cell lies in its fan-in or is the endpoint's own cell. Of the others,
    # shared counts those with a net that also loads such a cell, and pipe
    # those that start at a pipe output.
    order = ["memory", "pipe", "register D", "register SI"]
    say(f"{'kind':<7} {'class':<18} {'buffers':>7} {'endpoints':>9} {'changed':>7} {'unchanged':>9} "
        f"{'shared':>6} {'pipe':>5}")
    for kind in KIND_ORDER:
        groups = sorted(buffers_of[kind], key=lambda group: (
            order.index(group) if group in order else len(order), group == "gate input", group))
        for group in groups + ["all"]:
            if group == "all":
                buffers = set(repair[kind])
                targets = set().union(*endpoints_of[kind].values())
            else:
                buffers = buffers_of[kind][group]
                targets = endpoints_of[kind][group]
            through = [endpoint for endpoint in targets if results[endpoint][0]]
            shared = [endpoint for endpoint in targets if not results[endpoint][0] and results[endpoint][1]]
            pipe = [endpoint for endpoint in targets if not results[endpoint][0] and results[endpoint][2]]
            say(f"{kind:<7} {group:<18} {len(buffers):>7} {len(targets):>9} {len(through):>7} "
                f"{len(targets) - len(through):>9} {len(shared):>6} {len(pipe):>5}")

    # list the endpoints of every kind and class
    if arguments.endpoints:
        with open(arguments.endpoints, "w") as handle:
            handle.write("kind\tclass\tendpoint\tfanin\tshared\tpipe\n")
            for kind in KIND_ORDER:
                for group in sorted(endpoints_of[kind]):
                    for name, pin in sorted(endpoints_of[kind][group]):
                        through, shared, pipe = results[(name, pin)]
                        label = pin if name == "port" else f"{name}/{pin}"
                        handle.write(f"{kind}\t{group}\t{label}\t{'changed' if through else 'unchanged'}\t"
                                     f"{int(shared and not through)}\t{int(pipe and not through)}\n")
        say(f"endpoints written to {arguments.endpoints}")
    reached = {group for kind in KIND_ORDER for group in buffers_of[kind]}
    unreached = [group for group in ("clock gate enable", "clock gate test", "register clock", "clock gate clock")
                 if group not in reached]
    if unreached:
        say(f"no buffer reaches: {', '.join(unreached)}")
    say(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
