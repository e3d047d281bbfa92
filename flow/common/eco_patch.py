#!/usr/bin/env python3
"""Functional patch of one engine, from a routed netlist to a resynthesised one

Writes a Tcl script of database edits and a summary. The cones of logic that
end at registers, memory pins and ports are compared by their function of
the registers, memories and ports that feed them. Where a cone differs, the
new netlist's cone is copied into the database and joined in front of any
hold buffers that the old endpoint had, the old cone's dead cells are swept,
the engine's new flops are stitched into the chains of the old ones, and the
old flops that the new engine lacks are removed.
"""

import argparse
import ast
import gzip
import json
import random
import re
import subprocess
import sys

WORDS = 64
MASK = (1 << WORDS) - 1
ROUNDS = 64
SIGNATURE_BITS = 1 << 14
SIGNATURE_MASK = (1 << SIGNATURE_BITS) - 1
EXHAUSTIVE = 20


# Liberty: pin directions, output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
                if header:
                    stack.append(header.groups())
                    group, name = header.groups()
                    if group == "cell":
                        cell = cells.setdefault(name, {"dirs": {}, "funcs": {}, "seq": False})
                    elif group in ("ff", "latch", "statetable") and stack[0][0] == "library":
                        cell["seq"] = True
                else:
                    attribute = re.match(r'\s*(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?', line)
                    if attribute and len(stack) >= 3 and stack[1][0] == "cell":
                        key, value = attribute.groups()
                        pin = stack[-1][1] if stack[-1][0] in ("pin", "bus") else None
                        if key == "clock_gating_integrated_cell":
                            cell["seq"] = True
                        elif pin and len(stack) == 3 and key == "direction":
                            cell["dirs"][pin] = value.strip()
                        elif pin and len(stack) == 3 and key == "function":
                            cell["funcs"][pin] = value.strip()
                opens = line.count("{") - (1 if header else 0)
                closes = line.count("}")
                for _ in range(max(0, opens)):
                    stack.append(("", ""))
                for _ in range(closes):
                    if stack:
                        stack.pop()
    return cells


# a Liberty function as a Python function of its pins, on words of bits
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return [], lambda values: value
    code = compile(expression, "<liberty>", "eval")
    return pins, lambda values: eval(code, {}, values)


# gate netlist: ports and instances
class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.cells = cells
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.insts = {}
        body = text[text.index(";"):]
        for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[\w\[\]\.$]+)?\s*\)", pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections[f"{pin}[{index}]"] = bit.lstrip("\\")
                elif net:
                    connections[pin] = net.lstrip("\\")
            self.insts[name.lstrip("\\")] = (cell, connections)
        self.insts = {name: value for name, value in self.insts.items() if value[0] in cells or value[1]}
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))
        for name, (cell, connections) in self.insts.items():
            library = cells.get(cell)
            if library is None and not connections:
                continue
            if library is None:
                sys.exit(f"eco_patch: no Liberty cell {cell} for {name}")
            for pin, net in connections.items():
                direction = library["dirs"].get(pin) or library["dirs"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        cell = self.cells[self.insts[name][0]]
        if cell["seq"]:
            return "seq"
        if cell["funcs"]:
            return "comb"
        return "macro"

    # the key by which a source is matched across netlists
    def source_key(self, net):
        owner, pin = self.driver.get(net, (None, None))
        if owner is None:
            return ("undriven", net)
        if owner == "port":
            return ("port", pin)
        kind = self.kind(owner)
        if kind == "seq":
            return ("reg", register_base(owner), pin)
        if kind == "macro":
            return ("macro", owner, pin)
        return None

    # comb cells and source keys of the cone behind a net
    def cone(self, net, cells=None, sources=None):
        cells = set() if cells is None else cells
        sources = set() if sources is None else sources
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.source_key(current)
            if key is not None:
                sources.add(key)
                continue
            owner, _ = self.driver[current]
            cells.add(owner)
            for pin, input_net in self.insts[owner][1].items():
                if self.cells[self.insts[owner][0]]["dirs"].get(pin) == "input":
                    stack.append(input_net)
        return cells, sources

    # a signature and engine taint for every net, from one set of source words
    def signatures(self, values, engine):
        sys.setrecursionlimit(1000000)
        memo = {}
        taint = {}

        def visit(net):
            if net in taint:
                return
            key = self.source_key(net)
            if key is not None:
                memo[net] = values[key]
                taint[net] = engine(key)
                return
            owner, pin = self.driver[net]
            cell, connections = self.insts[owner]
            pins, function = FUNCTIONS[(cell, pin)]
            for name in pins:
                visit(connections[name])
            memo[net] = function({name: memo[connections[name]] for name in pins}) & SIGNATURE_MASK
            taint[net] = any(taint[connections[name]] for name in pins)

        for net in list(self.driver):
            visit(net)
        return memo, taint

    # values of a net under source values, with a memo
    def evaluate(self, net, values, memo, mask=MASK):
        if net in memo:
            return memo[net]
        key = self.source_key(net)
        if key is not None:
            result = values[key]
        else:
            owner, pin = self.driver[net]
            cell, connections = self.insts[owner]
            pins, function = FUNCTIONS[(cell, pin)]
            result = function({name: self.evaluate(connections[name], values, memo, mask) for name in pins}) & mask
        memo[net] = result
        return result

    # data pins of registers, memories and blocks, and output ports
    def endpoints(self):
        found = {}
        for name, (cell, connections) in self.insts.items():
            kind = self.kind(name)
            if kind == "comb":
                continue
            for pin, net in connections.items():
                direction = self.cells[cell]["dirs"].get(pin) or self.cells[cell]["dirs"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction != "input" or pin in CLOCK_PINS or pin in ("SI", "SE"):
                    continue
                key = ("reg", register_base(name), pin) if kind == "seq" else ("macro", name, pin)
                found[key] = ((name, pin), net)
        for port in self.outputs:
            found[("port", port)] = (("port", port), port)
        return found


CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "tclk"}
FUNCTIONS = {}
FUNCTION_TEXTS = {}


# a Liberty function as an SMT-LIB term of its pins' terms
def smt_term(text, terms):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")

    def term(node):
        if isinstance(node, ast.Expression):
            return term(node.body)
        if isinstance(node, ast.Name):
            return terms[node.id]
        if isinstance(node, ast.Constant) and node.value in (0, 1):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {term(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(node.op))
            if operator:
                return f"({operator} {term(node.left)} {term(node.right)})"
        sys.exit(f"eco_patch: can't write the function {text} as a formula")

    return term(ast.parse(expression, mode="eval"))


# Prove pairs of nets (new, old) equal with an SMT solver. Every source of
# either cone is a free input, as the equivalence check of the layout takes
# them. Returns the pairs proved equal; a pair that the solver finds unequal,
# or can't decide in its time, is not among them.
def prove_equal(pairs, new, old, timeout_ms=20000):
    if not pairs:
        return set()
    lines = ["(set-option :timeout %d)" % timeout_ms]
    sources = {}
    defined = set()

    def define(netlist, prefix, net):
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            name = f"{prefix}{current}"
            if name in defined:
                continue
            key = netlist.source_key(current)
            if key is not None:
                if key not in sources:
                    sources[key] = f"s{len(sources)}"
                    lines.append(f"(declare-const {sources[key]} Bool)")
                lines.append(f"(define-fun |{name}| () Bool {sources[key]})")
                defined.add(name)
                continue
            owner, pin = netlist.driver[current]
            cell, connections = netlist.insts[owner]
            pins = FUNCTIONS[(cell, pin)][0]
            if not ready:
                stack.append((current, True))
                stack.extend((connections[p], False) for p in pins if f"{prefix}{connections[p]}" not in defined)
                continue
            terms = {p: f"|{prefix}{connections[p]}|" for p in pins}
            lines.append(f"(define-fun |{name}| () Bool {smt_term(FUNCTION_TEXTS[(cell, pin)], terms)})")
            defined.add(name)

    order = sorted(pairs)
    for new_net, old_net in order:
        define(new, "n:", new_net)
        define(old, "o:", old_net)
        lines.append(f"(push 1)(assert (not (= |n:{new_net}| |o:{old_net}|)))(check-sat)(pop 1)")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(order) or \
            any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        sys.exit(f"eco_patch: the solver failed: {(result.stderr or result.stdout)[-500:]}")
    return {pair for pair, answer in zip(order, answers) if answer == "unsat"}


# a register's name without the suffix that synthesis gives its kind
def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_(_\d+)?$", "", name)


# the database's name of a Verilog instance name
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="resynthesised netlist")
    parser.add_argument("--engine", required=True, help="instance prefix of the changed engine")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    for cell, data in cells.items():
        for pin, text in data["funcs"].items():
            if not data["seq"]:
                FUNCTIONS[(cell, pin)] = compile_function(text)
                FUNCTION_TEXTS[(cell, pin)] = text
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    prefix = args.engine + "."
    print(f"eco_patch: {len(old.insts)} cells in the start netlist, {len(new.insts)} in the new one")

    def engine_key(key):
        return key[0] == "reg" and key[1].startswith(prefix)

    # registers of the engine in each netlist
    old_regs = {register_base(n): n for n in old.insts if old.kind(n) == "seq" and register_base(n).startswith(prefix)}
    new_regs = {register_base(n): n for n in new.insts if new.kind(n) == "seq" and register_base(n).startswith(prefix)}
    kept = sorted(set(old_regs) & set(new_regs))
    added = sorted(set(new_regs) - set(old_regs))
    removed = sorted(set(old_regs) - set(new_regs))
    print(f"eco_patch: engine registers kept {len(kept)}, added {len(added)}, removed {len(removed)}")

    # endpoints whose cone reaches the engine in either netlist
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    candidates = {}
    for label, netlist, ends in (("old", old, old_ends), ("new", new, new_ends)):
        for key, (pin, net) in ends.items():
            cone_cells, sources = netlist.cone(net)
            if engine_key(key) or any(engine_key(source) for source in sources):
                candidates[key] = True
    changed = []
    equal = 0
    unproved = 0
    for key in sorted(candidates):
        if key[0] == "reg" and key[1] in removed:
            continue
        if key not in new_ends:
            sys.exit(f"eco_patch: endpoint {key} is missing from the new netlist")
        if key not in old_ends:
            if not (key[0] == "reg" and key[1] in added):
                sys.exit(f"eco_patch: endpoint {key} is missing from the start netlist")
            changed.append(key)
            continue

        # Random words find most differences. A cone of at most EXHAUSTIVE
        # sources that passes them is then proved on its whole truth table;
        # a wider one is taken as changed.
        _, old_sources = old.cone(old_ends[key][1])
        _, new_sources = new.cone(new_ends[key][1])
        sources = sorted(old_sources | new_sources)
        differs = False
        for _ in range(ROUNDS):
            values = {source: random.getrandbits(WORDS) for source in sources}
            if old.evaluate(old_ends[key][1], values, {}) != new.evaluate(new_ends[key][1], values, {}):
                differs = True
                break
        if not differs and len(sources) > EXHAUSTIVE:
            differs = True
            unproved += 1
        elif not differs:
            size = 1 << len(sources)
            mask = (1 << size) - 1
            values = {}
            for index, source in enumerate(sources):
                period = 1 << (index + 1)
                block = ((1 << (period >> 1)) - 1) << (period >> 1)
                values[source] = block * (mask // ((1 << period) - 1))
            differs = old.evaluate(old_ends[key][1], values, {}, mask) != new.evaluate(new_ends[key][1], values, {}, mask)
        if differs:
            changed.append(key)
        else:
            equal += 1
    print(f"eco_patch: {len(candidates)} endpoints reach the engine, {equal} keep their function, {len(changed)} change "
          f"({unproved} of them too wide to prove equal)")

    groups = {}
    for key in changed:
        label = key[0] + " " + re.sub(r"\[\d+\]", "[]", " ".join(key[1:]))
        groups[label] = groups.get(label, 0) + 1
    for label, count in sorted(groups.items()):
        print(f"eco_patch: changed {count} x {label}")

    # Nets of the unchanged logic that compute the same function in both
    # netlists are cut points: a copied cone stops there and reads the old,
    # placed and timed net. Only nets outside the engine's cones qualify,
    # with a signature of both values.
    all_sources = set()
    for netlist in (old, new):
        for net in netlist.driver:
            key = netlist.source_key(net)
            if key is not None:
                all_sources.add(key)
    source_words = {key: random.getrandbits(SIGNATURE_BITS) for key in sorted(all_sources)}
    old_signature, old_taint = old.signatures(source_words, engine_key)
    new_signature, new_taint = new.signatures(source_words, engine_key)
    old_by_signature = {}
    for net in sorted(old_signature):
        value = old_signature[net]
        if old_taint[net] or old.source_key(net) is not None:
            continue
        ones = bin(value).count("1")
        if ones < SIGNATURE_BITS // 64 or ones > SIGNATURE_BITS - SIGNATURE_BITS // 64:
            continue
        driver = old.driver[net][0]
        buffered = re.match(r"(BUF|HB)", old.insts[driver][0]) is not None
        if value not in old_by_signature or (old_by_signature[value][1] and not buffered):
            old_by_signature[value] = (net, buffered)

    # cells of the new cones, shared ones once, down to sources and cut points
    # Equal signatures only nominate a cut: a net that differs on a rare
    # pattern (a wide compare) has the same signature. Each nominee is proved
    # by the solver; a refused one is copied, and the walk is repeated until
    # every cut that it takes is proved.
    proved = set()
    refused = set()
    while True:
        new_cells = set()
        cuts = {}
        for key in changed:
            stack = [new_ends[key][1]]
            while stack:
                net = stack.pop()
                if net in cuts or new.source_key(net) is not None:
                    continue
                owner = new.driver[net][0]
                if owner in new_cells:
                    continue
                if not new_taint[net] and new_signature[net] in old_by_signature and net != new_ends[key][1] \
                        and net not in refused:
                    cuts[net] = old_by_signature[new_signature[net]][0]
                    continue
                new_cells.add(owner)
                directions = cells[new.insts[owner][0]]["dirs"]
                stack.extend(n for p, n in new.insts[owner][1].items() if directions.get(p) == "input")
        nominees = {pair for pair in cuts.items() if pair not in proved}
        if not nominees:
            break
        equal_now = prove_equal(nominees, new, old)
        proved |= equal_now
        refused |= {new_net for new_net, _ in nominees - equal_now}
        print(f"eco_patch: {len(nominees)} cut points put to the solver, {len(equal_now)} proved equal, "
              f"{len(nominees - equal_now)} refused")
    print(f"eco_patch: {len(new_cells)} cells copied, {len(cuts)} cut points on the old logic, each proved equal, "
          f"{len(refused)} nominees refused")

    # name the database net behind each source
    def source_ref(key):
        if key[0] == "port":
            return ["port", key[1]]
        if key[0] == "macro":
            return ["pin", db_name(key[1]), key[2]]
        if key[0] == "reg":
            if key[1] in added:
                return ["pin", db_name(new_regs[key[1]]), key[2]]
            if key[1] not in old_regs and not any(register_base(n) == key[1] for n in old.insts):
                sys.exit(f"eco_patch: source register {key[1]} is missing from the start netlist")
            name = old_regs.get(key[1]) or next(n for n in old.insts if register_base(n) == key[1])
            return ["pin", db_name(name), key[2]]
        sys.exit(f"eco_patch: undriven source {key}")

    net_refs = {}
    counter = 0

    def net_ref(net):
        nonlocal counter
        if net not in net_refs:
            key = new.source_key(net)
            if net in cuts:
                owner, pin = old.driver[cuts[net]]
                net_refs[net] = ["pin", db_name(owner), pin]
            elif key is not None and not (key[0] == "reg" and key[1] in added):
                net_refs[net] = source_ref(key)
            else:
                counter += 1
                net_refs[net] = ["new", f"eco_bist_net_{counter}"]
        return net_refs[net]

    # new cells, their connections
    operations = []
    for index, name in enumerate(sorted(new_cells)):
        cell, connections = new.insts[name]
        pins = {pin: net_ref(net) for pin, net in connections.items()}
        operations.append((f"eco_bist_{index}", cell, pins))
    flops = []
    for base in added:
        name = new_regs[base]
        cell, connections = new.insts[name]
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell)
        if twin == cell:
            sys.exit(f"eco_patch: no scan twin for {cell} of {name}")
        pins = {pin: net_ref(net) for pin, net in connections.items() if pin not in CLOCK_PINS}
        flops.append((name, db_name(name), twin, pins))

    # where each changed endpoint joins: in front of its hold buffers
    joins = []
    for key in changed:
        if key[0] == "reg" and key[1] in added:
            continue
        (owner, pin), net = old_ends[key]
        while True:
            loads = old.loads.get(net, [])
            driver = old.driver.get(net)
            if driver is None or driver[0] == "port" or len(loads) != 1:
                break
            if not re.match(r"(BUF|HB)", old.insts[driver[0]][0]):
                break
            owner, pin = driver[0], "A"
            net = old.insts[owner][1]["A"]
        joins.append(((owner, pin), net, net_ref(new_ends[key][1])))

    # sweep the old cells that no longer drive anything
    removed_cells = set(old_regs[base] for base in removed)
    lost = {}
    for (owner, pin), net, _ in joins:
        lost.setdefault(net, set()).add((owner, pin))

    cut_nets = set(cuts.values())

    def live_loads(net):
        loads = [load for load in old.loads.get(net, [])
                 if load[0] not in removed_cells and load not in lost.get(net, set())]
        return loads + ([("cut", "")] if net in cut_nets else [])

    work = list(lost)
    for name in list(removed_cells):
        work.extend(old.insts[name][1].values())
    while work:
        net = work.pop()
        driver = old.driver.get(net)
        if live_loads(net) or driver is None or driver[0] == "port":
            continue
        owner = driver[0]
        if owner in removed_cells or old.kind(owner) != "comb":
            continue
        directions = cells[old.insts[owner][0]]["dirs"]
        outputs = [n for p, n in old.insts[owner][1].items() if directions.get(p) == "output"]
        if any(live_loads(n) for n in outputs):
            continue
        removed_cells.add(owner)
        work.extend(n for p, n in old.insts[owner][1].items() if directions.get(p) == "input")

    # stitch the new flops where the removed ones stood in the chains
    # A chain may run from flop to flop through a buffer or an inverter of
    # logic that the sweep removes, so links are followed through those.
    removed_flops = [old_regs[base] for base in removed]
    removed_set = set(removed_flops)

    def swept_link(owner):
        return (owner in removed_cells and owner not in removed_set
                and re.match(r"(BUF|INV|HB)", old.insts[owner][0]) is not None)

    def scan_driver(net):
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] == "port" or not swept_link(driver[0]):
                return driver
            net = old.insts[driver[0]][1]["A"]

    def scan_loads(net):
        found = []
        for owner, pin in old.loads.get(net, []):
            if owner != "port" and swept_link(owner):
                found.extend(scan_loads(old.insts[owner][1]["Y"]))
            elif owner == "port" or (owner not in removed_cells and (owner, pin) not in lost.get(net, set())):
                found.append((owner, pin))
        return found

    predecessor = {name: scan_driver(old.insts[name][1]["SI"]) for name in removed_flops}
    following = {}
    for name in removed_flops:
        driver = predecessor[name]
        if driver is not None and driver[0] in removed_set:
            following[driver[0]] = name
    segments = []
    for name in removed_flops:
        driver = predecessor[name]
        if driver is not None and driver[0] in removed_set:
            continue
        segment = [name]
        while segment[-1] in following:
            segment.append(following[segment[-1]])
        segments.append(segment)
    if sum(len(segment) for segment in segments) != len(removed_flops):
        sys.exit("eco_patch: the removed flops do not form chain segments")
    new_flops = [new_regs[base] for base in added]
    scan = []
    cursor = 0
    for number, segment in enumerate(segments):
        last = number == len(segments) - 1
        count = len(new_flops) - cursor if last else min(len(segment), len(new_flops) - cursor)
        successors = [load for load in scan_loads(old.insts[segment[-1]][1]["QN"]) if load[0] not in removed_set]
        for owner, pin in successors:
            if owner != "port" and pin != "SI" and not re.match(r"BUF", old.insts[owner][0]):
                sys.exit(f"eco_patch: removed flop {segment[-1]} still drives {owner}/{pin}")
        driver = predecessor[segment[0]]
        if driver is None:
            sys.exit(f"eco_patch: the chain into {segment[0]} has no driver")
        scan.append((segment, new_flops[cursor:cursor + count], successors, driver))
        cursor += count

    # write the edits for the database
    def ref(item):
        if item[0] == "port":
            return "{port {%s}}" % item[1]
        if item[0] == "new":
            return "{new %s}" % item[1]
        return "{pin {%s} %s}" % (item[1], item[2])

    def load_ref(owner, pin):
        return "{port {%s}}" % pin if owner == "port" else "{pin {%s} %s}" % (db_name(owner), pin)

    reference = old_regs[(removed or kept)[0]]
    lines = ["# Generated by flow/common/eco_patch.py from the start and the new netlist",
             f"eco_clock_from {{{db_name(reference)}}}"]
    for name, cell, pins in operations:
        lines.append(f"eco_cell {name} {cell} {{" + " ".join(f"{pin} {ref(item)}" for pin, item in sorted(pins.items())) + "}")
    for _, name, cell, pins in flops:
        lines.append(f"eco_flop {{{name}}} {cell} {{" + " ".join(f"{pin} {ref(item)}" for pin, item in sorted(pins.items())) + "}")
    for (owner, pin), _, source in joins:
        lines.append(f"eco_join {load_ref(owner, pin)} {ref(source)}")
    for segment, chain, successors, driver in scan:
        lines.append(f"eco_scan {load_ref(driver[0], driver[1])} {{" + " ".join("{%s}" % db_name(n) for n in chain) + "} {"
                     + " ".join(load_ref(o, p) for o, p in successors) + "}")
    for name in sorted(removed_cells):
        lines.append(f"eco_remove {{{db_name(name)}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "endpoints_reaching_engine": len(candidates),
        "endpoints_changed": len(changed),
        "endpoints_kept": equal,
        "registers_kept": len(kept),
        "registers_added": len(added),
        "registers_removed": len(removed),
        "cut_points_proved": len(cuts),
        "cut_points_refused": len(refused),
        "cells_added": len(operations) + len(flops),
        "cells_removed": len(removed_cells),
        "chain_segments": [[len(segment), len(chain)] for segment, chain, _, _ in scan],
        "changed": [" ".join(key) for key in changed],
        "removed": sorted(removed_cells),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_patch: {summary['cells_added']} cells to add, {summary['cells_removed']} to remove, "
          f"{len(joins)} endpoints joined anew, {len(scan)} chain segments")


if __name__ == "__main__":
    main()
