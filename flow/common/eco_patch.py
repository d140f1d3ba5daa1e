#!/usr/bin/env python3
import argparse
import collections
import math
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 4096
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[(){},.;=\[\]:]|\S")


# LIBERTY
def liberty_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if opening != -1 and opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("\n    }")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    python = re.sub(r"\b0\b", "0", python)
    python = re.sub(r"\b1\b", "FULL", python)
    return compile(python.strip(), expression, "eval")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read(statement)

    @staticmethod
    def statements(body):
        tokens = TOKEN.findall(body)
        statement = []
        for token in tokens:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expand(self, tokens):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"\d+'[bh]", token):
                base = 2 if "'b" in token else 16
                width = int(token.split("'")[0])
                value = int(token.split("'")[1][1:], base)
                nets += ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]
            elif index + 1 < len(tokens) and tokens[index + 1] == "[":
                # a bit-select written with spaces, as in "bus [3]"
                nets.append(f"{self.name(token)}[{tokens[index + 2]}]")
                index += 3
            else:
                nets.append(self.name(token))
            index += 1
        return nets

    def read(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout"):
            names = [t for t in tokens[1:] if t not in ",[]:" and not t.isdigit()]
            msb = lsb = None
            if tokens[1] == "[":
                msb, lsb = int(tokens[2]), int(tokens[4])
            for name in names:
                name = self.name(name)
                if msb is None:
                    self.ports[name] = head
                else:
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        self.ports[f"{name}[{bit}]"] = head
            return
        if head in ("wire", "reg", "supply0", "supply1"):
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expand(tokens[1:equal])
            right = self.expand(tokens[equal + 1:])
            for a, b in zip(left, right):
                self.alias[a] = b
            return
        master, inst = tokens[0], self.name(tokens[1])
        pins = {}
        index = tokens.index("(") + 1
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = self.expand(tokens[start:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for position, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                index = end + 1
            else:
                index += 1
        self.insts[inst] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def register_key(inst):
    return inst.split("$")[0]


# SIGNATURES
class Evaluator:
    def __init__(self, netlist, cells, leaves, constants):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        for inst, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                self.kind[inst] = "macro"
            elif cell["sequential"]:
                self.kind[inst] = "sequential"
            elif any(fn for d, fn in cell["pins"].values() if d == "output"):
                self.kind[inst] = "logic"
            else:
                self.kind[inst] = "physical"
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = cell["pins"].get(pin.split("[")[0], ("", None))[0] if cell else None
                if cell is None:
                    direction = "output" if leaves.macro_output(master, pin) else "input"
                if direction == "output":
                    self.drivers[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))
        self.leaves = leaves
        self.constants = constants
        self.values = {}

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = self.fixed(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            inst, pin = self.drivers[current]
            master, pins = self.netlist.insts[inst]
            inputs = {p: self.netlist.resolve(n) for p, n in pins.items()
                      if self.cells[master]["pins"].get(p, ("", None))[0] == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["compiled"][pin]
            variables = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(function, {"FULL": FULL}, {"v": variables}) & FULL
            stack.pop()
        return self.values[net]

    def fixed(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return FULL
        if net in self.constants:
            return self.constants[net]
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return self.leaves.random(("port", net))
        driver = self.drivers.get(net)
        if driver is None:
            return self.leaves.random(("undriven", net))
        inst, pin = driver
        kind = self.kind[inst]
        if kind == "sequential":
            master = self.netlist.insts[inst][0]
            key = ("register", register_key(inst))
            if "GCLK" in pin:
                return self.leaves.random(("gate", inst))
            value = self.leaves.random(key)
            return (~value & FULL) if pin in ("Q_N", "QN") else value
        if kind == "macro":
            return self.leaves.random(("macro", inst, pin))
        return None


class Leaves:
    def __init__(self, seed, macros):
        self.generator = random.Random(seed)
        self.table = {}
        self.macros = macros

    def random(self, key):
        if key not in self.table:
            self.table[key] = self.generator.getrandbits(WIDTH)
        return self.table[key]

    def macro_output(self, master, pin):
        return pin.split("[")[0] in self.macros.get(master, set())


# PROOF
def smt_cone(evaluator, net, prefix, lines, defined, leaf_names):
    net = evaluator.netlist.resolve(net)
    stack = [net]
    while stack:
        current = stack[-1]
        name = f"{prefix}:{current}"
        if name in defined:
            stack.pop()
            continue
        fixed = fixed_leaf(evaluator, current)
        if fixed is not None:
            if fixed in ("false", "true"):
                lines.append(f"(define-fun |{name}| () Bool {fixed})")
            else:
                leaf_names.add(fixed)
                lines.append(f"(define-fun |{name}| () Bool {fixed})")
            defined.add(name)
            stack.pop()
            continue
        inst, pin = evaluator.drivers[current]
        master, pins = evaluator.netlist.insts[inst]
        cell = evaluator.cells[master]
        inputs = {p: evaluator.netlist.resolve(n) for p, n in pins.items() if cell["pins"].get(p, ("", None))[0] == "input"}
        missing = [n for n in inputs.values() if f"{prefix}:{n}" not in defined]
        if missing:
            stack.extend(missing)
            continue
        expression = smt_expression(cell["pins"][pin][1], {p: f"|{prefix}:{n}|" for p, n in inputs.items()})
        lines.append(f"(define-fun |{name}| () Bool {expression})")
        defined.add(name)
        stack.pop()
    return f"|{prefix}:{net}|"


def fixed_leaf(evaluator, net):
    if net == "1'b0":
        return "false"
    if net == "1'b1":
        return "true"
    if net in evaluator.constants:
        return "true" if evaluator.constants[net] else "false"
    key = None
    if net in evaluator.netlist.ports and evaluator.netlist.ports[net] == "input":
        key = ("port", net)
    else:
        driver = evaluator.drivers.get(net)
        if driver is None:
            key = ("undriven", net)
        else:
            inst, pin = driver
            kind = evaluator.kind[inst]
            if kind == "sequential":
                if "GCLK" in pin:
                    key = ("gate", inst)
                else:
                    key = ("register", register_key(inst))
                    name = "leaf_" + re.sub(r"\W", "_", repr(key))
                    return f"(not {name})" if pin in ("Q_N", "QN") else name
            elif kind == "macro":
                key = ("macro", inst, pin)
    if key is None:
        return None
    return "leaf_" + re.sub(r"\W", "_", repr(key))


def smt_expression(function, variables):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", function)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_xor()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def parse_xor():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def parse_not():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return f"(not {parse_not()})"
        if tokens[position] == "(":
            position += 1
            inner = parse_or()
            position += 1
            return inner
        token = tokens[position]
        position += 1
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return variables[token]

    return parse_or()


def prove_equal(pairs, new_eval, old_eval, solver):
    # One solver run for all pairs, each in its own push and pop.
    lines = ["(set-option :produce-models false)"]
    defined = set()
    leaf_names = set()
    body = []
    checks = []
    for new_net, old_net in pairs:
        a = smt_cone(new_eval, new_net, "n", body, defined, leaf_names)
        b = smt_cone(old_eval, old_net, "o", body, defined, leaf_names)
        checks.append(f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)")
    for leaf in sorted(leaf_names):
        if leaf.startswith("(not "):
            continue
        lines.append(f"(declare-const {leaf} Bool)")
    lines += body + checks
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        sys.exit(f"eco_patch: the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr[:500]}")
    return [answer == "unsat" for answer in answers]


def prove_relations(items, new_eval, old_eval, solver):
    # Each item (patched net, op, released net, patched term) holds when the
    # patched net equals the released net joined with the term by op.
    lines = []
    defined = set()
    leaf_names = set()
    body = []
    checks = []
    for net, op, old_net, term in items:
        a = smt_cone(new_eval, net, "n", body, defined, leaf_names)
        b = smt_cone(old_eval, old_net, "o", body, defined, leaf_names)
        c = smt_cone(new_eval, term, "n", body, defined, leaf_names)
        checks.append(f"(push 1)(assert (not (= {a} ({op} {b} {c}))))(check-sat)(pop 1)")
    for leaf in sorted(leaf_names):
        if not leaf.startswith("(not "):
            lines.append(f"(declare-const {leaf} Bool)")
    lines += body + checks
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(items) or any(a not in ("sat", "unsat") for a in answers):
        sys.exit(f"eco_patch: the solver gave {len(answers)} answers for {len(items)} items: {result.stderr[:500]}")
    return [answer == "unsat" for answer in answers]


def through_buffers(evaluator, netlist, net, single_load):
    # The first driver behind buffers, and the nets passed on the way
    passed = [net]
    while True:
        driver = evaluator.drivers.get(net)
        if driver is None or evaluator.kind[driver[0]] != "logic":
            return driver, passed
        master, pins = netlist.insts[driver[0]]
        if evaluator.cells[master]["pins"][driver[1]][1] != "A":
            return driver, passed
        if single_load and len(evaluator.loads.get(net, [])) != 1:
            return driver, passed
        net = netlist.resolve(pins["A"])
        passed.append(net)


# PLACEMENT OF THE RELEASED DESIGN
def read_def(path):
    places = {}
    pins = {}
    section = None
    scale = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
                current = None
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    current = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    pins[current] = (int(match.group(1)), int(match.group(2)))
    return places, pins, scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released final layout")
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="abstract of a macro, for its output pins")
    parser.add_argument("--hold", action="append", default=[], help="input port held at 0 in functional mode")
    parser.add_argument("--ignore-port", action="append", default=[], help="output port left out, such as scan_out*")
    parser.add_argument("--clock", required=True, help="clock port of the new registers")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--scan-cell", action="append", default=[], help="FLOP:SCANFLOP")
    parser.add_argument("--term", action="append", default=[], help="kept net of the patched netlist that may join a changed register")
    parser.add_argument("--or-cell", default="sg13g2_or2_1")
    parser.add_argument("--and-cell", default="sg13g2_and2_1")
    parser.add_argument("--depth", type=int, default=4, help="levels of released logic kept by rewiring")
    parser.add_argument("--home-weight", type=int, default=1, help="pull of a new register to its module's registers")
    parser.add_argument("--band", action="append", default=[], help="rows of standard cells, LOW:HIGH in um")
    parser.add_argument("--tap-cell", default="sg13g2_buf_4")
    parser.add_argument("--tap-inverter", default="sg13g2_inv_4")
    parser.add_argument("--tap-loads", type=int, default=2, help="new loads that a released net takes without a buffer")
    parser.add_argument("--tap-distance-um", type=float, default=600.0)
    parser.add_argument("--fence-band", help="LOW:HIGH in um, the band whose new cells are fenced in it")
    parser.add_argument("--direct", action="append", default=[], help="patched net read from its own register")
    parser.add_argument("--twins", type=int, default=16, help="released twins of a net given to the solver")
    parser.add_argument("--leaf-fanout", type=int, default=8)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--near-um", type=float, default=60.0, help="a new last flop this near the released one drives its port's buffers itself")
    parser.add_argument("--cut-window", type=int, default=0, help="flops by which a chain cut may leave the equal one")
    parser.add_argument("--strip-um", type=float, default=40.0)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--placed-def", help="a first layout of this patch, for the new cells' places")
    parser.add_argument("--frozen", help="sign-off table of the removed cells, written here")
    parser.add_argument("--frozen-source", default="make tower-mask-frozen")
    parser.add_argument("--patch", required=True, help="edits for the layout, one a line")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    global FULL
    FULL = (1 << WIDTH) - 1
    cells = liberty_cells(options.liberty)
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(fn) for pin, (d, fn) in cell["pins"].items() if d == "output" and fn}
    macros = collections.defaultdict(set)
    for path in options.macro_lef:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin and words[1] == "OUTPUT":
                macros[master].add(pin.split("[")[0])
    scan_cells = dict(entry.split(":") for entry in options.scan_cell)

    released = Netlist(options.released)
    patched = Netlist(options.patched)
    leaves = Leaves(1, macros)
    constants = {port: 0 for port in options.hold}
    old = Evaluator(released, cells, leaves, constants)
    new = Evaluator(patched, cells, leaves, constants)
    places, pin_places, scale = read_def(options.released_def)
    options.scale = scale
    report = open(options.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # ENDPOINTS
    # Register data, reset and enable pins, clock gate enables, macro inputs
    # and output ports, paired by register, instance or port name.
    old_registers = {register_key(i): i for i, k in old.kind.items() if k == "sequential"}
    new_registers = {register_key(i): i for i, k in new.kind.items() if k == "sequential"}
    data_pins = ("D", "RESET_B", "GATE", "SET_B")

    def endpoints(evaluator, netlist):
        found = {}
        for inst, kind in evaluator.kind.items():
            master, pins = netlist.insts[inst]
            if kind == "sequential":
                for pin in data_pins:
                    if pin in pins:
                        found[("register", register_key(inst), pin)] = pins[pin]
            elif kind == "macro":
                for pin, net in pins.items():
                    if not leaves.macro_output(master, pin):
                        found[("macro", inst, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    old_ends = endpoints(old, released)
    new_ends = endpoints(new, patched)
    changed = []
    added = []
    alike = []
    for key, net in sorted(new_ends.items()):
        if key[0] == "port" and any(re.fullmatch(p.replace("*", ".*"), key[1]) for p in options.ignore_port):
            continue
        if key[0] == "register" and key[1] not in old_registers:
            added.append(key)
            continue
        if key not in old_ends:
            say(f"endpoint {key} of the patched netlist has no released twin")
            changed.append(key)
            continue
        if new.value(net) != old.value(old_ends[key]):
            changed.append(key)
        else:
            alike.append(key)
    # Equal signatures can hide a change that few inputs reach, such as a
    # new address decode, so each pair is also given to the solver.
    proved = prove_equal([(new_ends[k], old_ends[k]) for k in alike], new, old, options.solver)
    changed += [k for k, ok in zip(alike, proved) if not ok]
    changed.sort()
    dropped = sorted(set(old_registers) - set(new_registers))
    say(f"registers: released {len(old_registers)}, patched {len(new_registers)}, "
        f"new {len(set(new_registers) - set(old_registers))}, dropped {len(dropped)}")
    for name in dropped:
        say(f"  dropped register {name}")
    changed_registers = sorted({k[1] for k in changed if k[0] == "register"})
    say(f"changed endpoints: {len(changed)} ({len(changed_registers)} registers)")
    for key in changed:
        say(f"  changed {' '.join(map(str, key[1:]))}")

    # EQUAL NETS
    # Each net of the released design by signature. A patched net reuses a
    # released net only where the solver proves the two equal.
    by_signature = collections.defaultdict(list)
    for net in sorted(set(old.drivers) | {p for p, d in released.ports.items() if d == "input"}):
        if net in constants:
            continue
        by_signature[old.value(net)].append(net)

    levels = {}

    def level(net):
        # gates, buffers and inverters aside, between a released net and the
        # registers and ports behind it
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            driver = old.drivers.get(current)
            if driver is None or old.kind[driver[0]] != "logic":
                levels[current] = 0
                stack.pop()
                continue
            master, pins = released.insts[driver[0]]
            inputs = [released.resolve(n) for p, n in pins.items() if cells[master]["pins"].get(p, ("", None))[0] == "input"]
            missing = [n for n in inputs if n not in levels]
            if missing:
                stack.extend(missing)
                continue
            through = cells[master]["pins"][driver[1]][1] in ("A", "!(A)")
            levels[current] = (0 if through else 1) + max([levels[n] for n in inputs] or [0])
            stack.pop()
        return levels[net]

    def place_of_net(net):
        if net in pin_places:
            return pin_places[net]
        driver = old.drivers.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        return None

    # SMALL CHANGES
    # A changed register whose new function is its old one joined with a
    # term that the patched RTL keeps (an OR of read data, say) gets one gate
    # ahead of it. One whose old driver has the new driver's function keeps
    # that cell and only the inputs that differ are rewired.
    def end_nets(key):
        if key[0] == "register":
            inst = old_registers[key[1]]
            new_net = patched.resolve(patched.insts[new_registers[key[1]]][1][key[2]])
            return inst, key[2], new_net, released.resolve(released.insts[inst][1][key[2]])
        if key[0] == "macro":
            return key[1], key[2], patched.resolve(patched.insts[key[1]][1][key[2]]), \
                released.resolve(released.insts[key[1]][1][key[2]])
        sys.exit(f"eco_patch: output port {key[1]} changed, which the layout stage does not rewire")

    names_in_patched = set(new.drivers) | set(patched.alias)
    terms = sorted({patched.resolve(net) for net in names_in_patched
                    if any(re.fullmatch(p.replace("[", "\\[").replace("]", "\\]").replace("*", ".*"), net) for p in options.term)})
    say(f"terms that may join a changed register: {len(terms)}")
    plans = {}
    trials = []
    for key in changed:
        inst, pin, new_net, old_net = end_nets(key)
        for term in terms:
            for op, gate, combine in (("or", options.or_cell, lambda a, b: a | b), ("and", options.and_cell, lambda a, b: a & b)):
                if new.value(new_net) == combine(old.value(old_net), new.value(term)):
                    trials.append((key, op, gate, term))
    results = prove_relations([(end_nets(k)[2], op, end_nets(k)[3], term) for k, op, gate, term in trials],
                              new, old, options.solver) if trials else []
    for (key, op, gate, term), ok in zip(trials, results):
        if ok and key not in plans:
            plans[key] = ("join", gate, term)
    proofs = {}

    def equal(new_net, old_net):
        if (new_net, old_net) not in proofs:
            if new.value(new_net) != old.value(old_net):
                proofs[(new_net, old_net)] = False
            else:
                proofs[(new_net, old_net)] = prove_equal([(new_net, old_net)], new, old, options.solver)[0]
        return proofs[(new_net, old_net)]

    def match(new_net, old_net, depth):
        # Rewires that turn the released cone of old_net into the patched
        # one, keeping the released cells where both have the same shape.
        if equal(new_net, old_net):
            return []
        if depth == 0:
            return None
        old_driver, _ = through_buffers(old, released, old_net, True)
        new_driver, _ = through_buffers(new, patched, new_net, False)
        if not old_driver or not new_driver or old.kind[old_driver[0]] != "logic" or new.kind[new_driver[0]] != "logic":
            return None
        old_master, old_pins = released.insts[old_driver[0]]
        new_master, new_pins = patched.insts[new_driver[0]]
        if old.cells[old_master]["pins"][old_driver[1]][1] != new.cells[new_master]["pins"][new_driver[1]][1]:
            return None
        if len(old.loads.get(released.resolve(old_pins[old_driver[1]]), [])) != 1:
            return None
        found = []
        kept = 0
        for pin, (direction, _) in old.cells[old_master]["pins"].items():
            if direction != "input":
                continue
            old_in = released.resolve(old_pins[pin])
            new_in = patched.resolve(new_pins[pin])
            deeper = match(new_in, old_in, depth - 1)
            if deeper is None:
                found.append((old_driver[0], pin, new_in, old_in))
            else:
                found += deeper
                kept += 1
        return found if kept else None

    for key in changed:
        if key in plans:
            continue
        inst, pin, new_net, old_net = end_nets(key)
        found = match(new_net, old_net, options.depth)
        if found:
            plans[key] = ("rewire", found)
    for key in changed:
        plans.setdefault(key, ("copy",))
    kinds = collections.Counter(plan[0] for plan in plans.values())
    say(f"changed endpoints by repair: " + ", ".join(f"{k} {c}" for k, c in sorted(kinds.items())))

    # CONES
    # Walk back from every new or changed endpoint through the patched
    # netlist until each net has a proved released twin or is the output of
    # a new register.
    mapping = {}
    copied = {}
    pending = []
    for key in added:
        inst = new_registers[key[1]]
        pending.append(patched.resolve(patched.insts[inst][1][key[2]]))
    for key, plan in plans.items():
        if plan[0] == "join":
            pending.append(plan[2])
        elif plan[0] == "rewire":
            pending += [new_net for _, _, new_net, _ in plan[1]]
        else:
            pending.append(end_nets(key)[2])
    new_register_insts = {new_registers[k] for k in set(new_registers) - set(old_registers)}
    proved_twins = {}

    # Registers named by --direct are fresh: logic that reads only them is
    # not shared with the released design, whose copies of it run elsewhere.
    fresh_names = {register_key(i) for i in new.kind
                   if new.kind[i] == "sequential" and any(
                       re.fullmatch(p.replace("[", "\\[").replace("]", "\\]").replace("*", ".*"), register_key(i))
                       for p in options.direct)}
    supports = {}

    def fresh(net):
        # true where every register and input behind net is a fresh register
        stack = [net]
        while stack:
            current = stack[-1]
            if current in supports:
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if driver is None:
                supports[current] = current in ("1'b0", "1'b1") or current in constants
                stack.pop()
                continue
            if new.kind[driver[0]] != "logic":
                supports[current] = new.kind[driver[0]] == "sequential" and register_key(driver[0]) in fresh_names
                stack.pop()
                continue
            master, pins = patched.insts[driver[0]]
            inputs = [patched.resolve(n) for p, n in pins.items() if cells[master]["pins"].get(p, ("", None))[0] == "input"]
            missing = [n for n in inputs if n not in supports]
            if missing:
                stack.extend(missing)
                continue
            supports[current] = all(supports[n] for n in inputs)
            stack.pop()
        return supports[net]

    def copy_driver(net):
        driver = new.drivers.get(net)
        if driver is None or new.kind[driver[0]] != "logic":
            sys.exit(f"eco_patch: patched net {net} has no released twin and no logic driver")
        copied[driver[0]] = net
        order.append(driver[0])
        master, pins = patched.insts[driver[0]]
        for pin, input_net in pins.items():
            if cells[master]["pins"].get(pin, ("", None))[0] == "input":
                pending.append(patched.resolve(input_net))

    for inst in sorted(new_register_insts):
        for pin, net in patched.insts[inst][1].items():
            if pin in data_pins:
                pending.append(patched.resolve(net))
    candidates = {}
    visited = set()
    order = []
    while pending:
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ("1'b0", "1'b1") or net in constants:
                mapping[net] = [net]
                continue
            driver = new.drivers.get(net)
            if driver and driver[0] in new_register_insts:
                continue
            twins = by_signature.get(new.value(net), [])
            if fresh_names and fresh(net):
                # logic on the fresh registers alone is built anew, and only
                # the registers' own outputs are shared
                twins = [twin for twin in twins if level(twin) == 0]
            if twins:
                candidates[net] = twins[:options.twins]
                continue
            copy_driver(net)

        # Each reuse is proved. A net none of whose twins is equal gets its
        # driver copied, and the walk goes on behind it.
        open_nets = [net for net in candidates if net not in proved_twins]
        pairs = [(net, twin) for net in open_nets for twin in candidates[net]]
        results = prove_equal(pairs, new, old, options.solver) if pairs else []
        for (net, twin), ok in zip(pairs, results):
            proved_twins.setdefault(net, [])
            if ok:
                proved_twins[net].append(twin)
        for net in open_nets:
            if not proved_twins[net]:
                del candidates[net]
                copy_driver(net)
    candidates = {net: twins for net, twins in proved_twins.items() if twins}
    say(f"reused released nets: {len(candidates)}, each proved equal to its twins")

    # NEW CELLS
    names = {}
    count = 0
    for inst in sorted(copied) + sorted(new_register_insts):
        names[inst] = f"{options.prefix}_{count}"
        count += 1
    new_nets = {}
    for inst in sorted(copied) + sorted(new_register_insts):
        master, pins = patched.insts[inst]
        for pin, net in pins.items():
            net = patched.resolve(net)
            direction = cells[master]["pins"].get(pin, ("", None))[0]
            if direction == "output" and net not in new_nets:
                new_nets[net] = f"{options.prefix}_net_{len(new_nets)}"

    # INITIAL PLACES
    # Each new cell starts at the mean of the cells it connects to, repeated
    # until the new cells settle, and a net with several released twins
    # takes the one whose driver is nearest.
    position = {}
    anchors = collections.defaultdict(list)
    for key in changed:
        if key[0] == "register":
            inst = old_registers[key[1]]
            net = patched.resolve(patched.insts[new_registers[key[1]]][1][key[2]])
            if inst in places:
                anchors[net].append(places[inst])
        elif key[0] == "macro" and key[1] in places:
            net = patched.resolve(patched.insts[key[1]][1][key[2]])
            anchors[net].append(places[key[1]])
    # A term that joins a released register is made beside that register.
    for key, plan in plans.items():
        if plan[0] == "join" and old_registers[key[1]] in places:
            anchors[plan[2]] += [places[old_registers[key[1]]]] * options.home_weight
    connections = collections.defaultdict(list)
    users = collections.defaultdict(list)
    for inst in names:
        master, pins = patched.insts[inst]
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            net = patched.resolve(net)
            connections[inst].append(net)
            users[net].append(inst)
    choice = {net: min([twin for twin in twins if twin not in released.ports] or twins, key=level)
              for net, twins in candidates.items()}

    # Nets named for --direct are read from their register itself, not from
    # a copy of it that released logic has on its way somewhere else.
    def register_twin(twins):
        own = [twin for twin in twins if old.drivers.get(twin) and old.kind[old.drivers[twin][0]] == "sequential"]
        return own[0] if own else None

    direct = {net for net in candidates
              if any(re.fullmatch(p.replace("[", "\\[").replace("]", "\\]").replace("*", ".*"), net) for p in options.direct)
              and register_twin(candidates[net])}
    for net in direct:
        choice[net] = register_twin(candidates[net])
    say(f"nets read from their own register: {len(direct)}")
    middle = [sum(p[0] for p in places.values()) / len(places), sum(p[1] for p in places.values()) / len(places)]

    # A new register is also drawn to the released registers of its own
    # module, so that it lands in that module's band.
    module_places = collections.defaultdict(list)
    for key, inst in old_registers.items():
        if inst in places:
            module_places[key.split(".")[0]].append(places[inst])
    home = {}
    for inst in names:
        position[inst] = list(middle)
        if inst in new_register_insts:
            spots = module_places.get(register_key(inst).split(".")[0])
            if spots:
                home[inst] = (sum(p[0] for p in spots) / len(spots), sum(p[1] for p in spots) / len(spots))
                position[inst] = list(home[inst])
    for iteration in range(100):
        # Nets with many released twins (a reset, a data line that runs
        # the length of the outline) count only once the cells have settled.
        settled = iteration >= 70
        if settled:
            for net, twins in candidates.items():
                if len(twins) > 1 and users[net] and net not in direct:
                    cx = sum(position[u][0] for u in users[net]) / len(users[net])
                    cy = sum(position[u][1] for u in users[net]) / len(users[net])
                    inside = [twin for twin in twins if twin not in released.ports] or twins
                    choice[net] = min(inside, key=lambda t: (level(t), math.dist(place_of_net(t) or middle, (cx, cy))))
        for inst in names:
            points = [home[inst]] * options.home_weight if inst in home else []
            for net in connections[inst]:
                if net in choice and (settled or len(candidates[net]) == 1):
                    point = place_of_net(choice[net])
                    if point:
                        points.append(point)
                points += anchors.get(net, [])
                points += [position[u] for u in users[net] if u != inst]
            if points:
                position[inst] = [sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)]

    # Cells that settle between the bands go to the nearest band.
    bands = [tuple(float(v) * scale for v in band.split(":")) for band in options.band]
    for inst in names:
        y = position[inst][1]
        if bands and not any(low <= y <= high for low, high in bands):
            low, high = min(bands, key=lambda b: min(abs(y - b[0]), abs(y - b[1])))
            position[inst][1] = low + 2000 if abs(y - low) < abs(y - high) else high - 6000

    # New cells that settle in the fence band are held there while they are
    # placed, so that the global placer cannot pull them into the channels.
    fenced = []
    if options.fence_band:
        low, high = (float(v) * scale for v in options.fence_band.split(":"))
        fenced = [inst for inst in names if low <= position[inst][1] <= high]

    # A first layout of the same patch gives the new cells their placed
    # spots, and each net's twin, tap, clock leaf and chain place follow
    # from those.
    if options.placed_def:
        placed, _, _ = read_def(options.placed_def)
        moved = 0
        for inst, name in names.items():
            if name in placed:
                position[inst] = list(placed[name])
                moved += 1
        for net, twins in candidates.items():
            if len(twins) > 1 and users[net] and net not in direct:
                cx = sum(position[u][0] for u in users[net]) / len(users[net])
                cy = sum(position[u][1] for u in users[net]) / len(users[net])
                inside = [twin for twin in twins if twin not in released.ports] or twins
                choice[net] = min(inside, key=lambda t: (level(t), math.dist(place_of_net(t) or middle, (cx, cy))))
        say(f"places of a first layout: {moved} of {len(names)} new cells")

    # The gate that makes a join's term sits at the joined register too, so
    # that only the read-back net runs the length of the outline.
    term_gates = set()
    for key, plan in plans.items():
        if plan[0] == "join":
            driver = new.drivers.get(plan[2])
            if driver and driver[0] in names and old_registers[key[1]] in places:
                position[driver[0]] = list(places[old_registers[key[1]]])
                term_gates.add(driver[0])

    # EDITS
    edits = []
    for inst, name in names.items():
        master = patched.insts[inst][0]
        master = scan_cells.get(master, master)
        x, y = position[inst]
        edits.append(f"cell {name} {master} {int(x)} {int(y)}" + (" hold" if inst in term_gates else ""))
    if fenced:
        low, high = (int(float(v) * scale) for v in options.fence_band.split(":"))
        edits.append(f"fence {options.prefix}_fence {low} {high}")
        edits += [f"member {options.prefix}_fence {names[inst]}" for inst in sorted(fenced, key=lambda i: names[i])]
    for net, name in new_nets.items():
        edits.append(f"net {name}")

    def target(net):
        if net in new_nets:
            return new_nets[net]
        if net in choice:
            return choice[net]
        if net in mapping:
            return mapping[net][0]
        sys.exit(f"eco_patch: no net for {net}")

    # TAPS
    # A released net that new cells read from afar, or that several new
    # cells read, gets one new buffer at the new cells, so that the released
    # driver sees one small load and the new wire is the buffer's to drive.
    taps = {}

    def tap(released_net, readers):
        points = [position[r] for r in readers]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        spots = [places[i] for i, _ in old.loads.get(released_net, []) if i in places]
        spots.append(place_of_net(released_net) or middle)
        reach = min(math.dist(spot, (cx, cy)) for spot in spots)
        if len(readers) <= options.tap_loads and reach <= options.tap_distance_um * scale:
            return released_net
        name = f"{options.prefix}_tap_{len(taps)}"
        net = f"{options.prefix}_tap_net_{len(taps)}"
        taps[name] = net
        # the buffer sits where the released net comes nearest, and drives the new wire
        x, y = min(spots, key=lambda spot: math.dist(spot, (cx, cy)))
        edits.extend([f"cell {name} {options.tap_cell} {int(x)} {int(y)} hold", f"net {net}",
                      f"connect {name} A {released_net}", f"connect {name} X {net}"])
        return net

    tapped = {}
    for net, twin in sorted(choice.items()):
        readers = [u for u in users.get(net, []) if u in names]
        if readers:
            tapped[net] = tap(twin, readers)

    for inst, name in names.items():
        master, pins = patched.insts[inst]
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            net = patched.resolve(net)
            edits.append(f"connect {name} {pin} {tapped.get(net) or target(net)}")

    # Changed endpoints take their new nets, and what drove only them goes.
    loads = {net: list(users) for net, users in old.loads.items()}
    rewired = []
    joins = 0
    for key, plan in sorted(plans.items()):
        inst, pin, net, old_net = end_nets(key)
        if plan[0] == "copy":
            edits.append(f"connect {inst} {pin} {target(net)}")
            loads[old_net] = [load for load in loads.get(old_net, []) if load != (inst, pin)]
            rewired.append(old_net)
        elif plan[0] == "join":
            gate = f"{options.prefix}_join_{joins}"
            output = f"{options.prefix}_join_net_{joins}"
            joins += 1
            x, y = places.get(inst, middle)
            edits += [f"cell {gate} {plan[1]} {x} {y} hold", f"net {output}", f"connect {gate} A {old_net}",
                      f"connect {gate} B {target(plan[2])}", f"connect {gate} X {output}",
                      f"connect {inst} {pin} {output}"]
        else:
            for cell, cell_pin, new_net, cell_old_net in plan[1]:
                edits.append(f"connect {cell} {cell_pin} {target(new_net)}")
                loads[cell_old_net] = [load for load in loads.get(cell_old_net, []) if load != (cell, cell_pin)]
                rewired.append(cell_old_net)
    # CLOCK
    # The new registers join the tree beside its leaves. A leaf buffer of
    # the same polarity is copied onto the leaf's parent net for each group
    # of new registers, because the leaves are already full.
    clock_edits, clock_summary = clock_plan(old, released, places, names, position, new_register_insts,
                                            options, cells)
    edits += clock_edits

    # SCAN
    # A new register takes the scan enable of the nearest released flop.
    scan_flops = [i for i, k in old.kind.items() if k == "sequential" and "SCE" in released.insts[i][1]]
    # New registers take the scan enable in groups of the tree's fanout,
    # each from a buffer on the released net that comes nearest.
    for group in register_groups(new_register_insts, position, options):
        cx = sum(position[i][0] for i in group) / len(group)
        cy = sum(position[i][1] for i in group) / len(group)
        nearest = min(scan_flops, key=lambda f: math.dist(places[f], (cx, cy)))
        net = released.resolve(released.insts[nearest][1]["SCE"])
        source = tap(net, group) if len(group) > options.tap_loads else net
        edits += [f"connect {names[inst]} SCE {source}" for inst in group]
    q_nets = {inst: new_nets[patched.resolve(patched.insts[inst][1]["Q"])] for inst in new_register_insts}
    before = {net: len(users) for net, users in loads.items()}
    scan_edits, scan_summary = scan_plan(old, released, places, names, position, new_register_insts,
                                         q_nets, loads, options)
    edits += scan_edits
    rewired += [net for net, count in before.items() if len(loads.get(net, [])) < count]

    # SWEEP
    # A released net that any edit reads stays driven.
    read_by_edits = {words[3] for words in (edit.split() for edit in edits)
                     if words[0] == "connect" and words[2] not in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")}
    removed = []
    dead = list(rewired)
    while dead:
        net = dead.pop()
        if loads.get(net) or net in released.ports or net in read_by_edits:
            continue
        driver = old.drivers.get(net)
        if not driver or old.kind[driver[0]] != "logic" or driver[0] in removed:
            continue
        inst = driver[0]
        master, pins = released.insts[inst]
        if any(released.resolve(n) in released.ports for n in pins.values()):
            continue
        removed.append(inst)
        for pin, input_net in pins.items():
            if cells[master]["pins"].get(pin, ("", None))[0] == "input":
                input_net = released.resolve(input_net)
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != inst]
                dead.append(input_net)
    for inst in removed:
        edits.append(f"remove {inst}")
    if options.frozen:
        with open(options.frozen, "w") as handle:
            handle.write(f"# Written by {options.frozen_source}: the released cells that the patch removes\n")
            handle.write("[frozen]\nexcept = [\n" + "".join(f'  "{inst}",\n' for inst in sorted(removed)) + "]\n")

    with open(options.patch, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    kinds = collections.Counter(patched.insts[i][0] for i in names)
    say(f"cells added: {len(names) + clock_summary['leaves'] + joins + len(taps)} ({joins} joins, {len(taps)} taps, "
        f"{len(new_register_insts)} registers, {len(copied)} logic, {clock_summary['leaves']} clock leaves)")
    say(f"cells removed: {len(removed)}")
    say(f"cells by master: " + ", ".join(f"{m} {c}" for m, c in kinds.most_common()))
    say(clock_summary["text"])
    say(scan_summary)


def register_groups(registers, position, options):
    # Groups of new registers of at most the tree's fanout, by strips of the
    # outline and upwards in each strip
    groups = []
    strip = options.strip_um * 1000
    by_strip = collections.defaultdict(list)
    for inst in sorted(registers):
        by_strip[int(position[inst][0] // strip)].append(inst)
    for index in sorted(by_strip):
        column = sorted(by_strip[index], key=lambda i: position[i][1])
        for start in range(0, len(column), options.leaf_fanout):
            groups.append(column[start:start + options.leaf_fanout])
    return groups


def clock_tree(evaluator, netlist, clock):
    # Nets of the tree with their polarity, from the clock port through
    # buffers and inverters.
    polarity = {clock: 0}
    front = [clock]
    while front:
        net = front.pop()
        for inst, pin in evaluator.loads.get(net, []):
            master, pins = netlist.insts[inst]
            if evaluator.kind[inst] != "logic":
                continue
            function = evaluator.cells[master]["pins"]
            outputs = [(p, fn) for p, (d, fn) in function.items() if d == "output"]
            if len(outputs) != 1 or outputs[0][1] not in ("A", "!(A)", "!A"):
                continue
            out = netlist.resolve(pins[outputs[0][0]])
            if out not in polarity:
                polarity[out] = polarity[net] ^ (0 if outputs[0][1] == "A" else 1)
                front.append(out)
    return polarity


def clock_plan(old, released, places, names, position, registers, options, cells):
    polarity = clock_tree(old, released, options.clock)
    leaves = {}
    for net, parity in polarity.items():
        if parity:
            continue
        sinks = [(i, p) for i, p in old.loads.get(net, []) if p == "CLK" and old.kind[i] == "sequential"]
        driver = old.drivers.get(net)
        if sinks and driver and driver[0] in places:
            leaves[net] = driver[0]
    parents = collections.Counter()
    for net, inst in leaves.items():
        input_net = released.resolve(released.insts[inst][1]["A"])
        parents[input_net] += 1
    room = {net: options.leaf_fanout - len(old.loads.get(net, [])) for net in polarity}
    flops = sorted(registers)
    groups = register_groups(registers, position, options)
    edits = []
    count = 0
    for group in groups:
        cx = sum(position[i][0] for i in group) / len(group)
        cy = sum(position[i][1] for i in group) / len(group)
        usable = [(net, inst) for net, inst in leaves.items()
                  if room.get(released.resolve(released.insts[inst][1]["A"]), 0) > 0]
        net, inst = min(usable, key=lambda item: math.dist(places[item[1]], (cx, cy)))
        parent = released.resolve(released.insts[inst][1]["A"])
        room[parent] -= 1
        name = f"{options.prefix}_clock_{count}"
        leaf = f"{options.prefix}_clock_net_{count}"
        # one size up from the leaf, which drives its own sinks and wire
        master = released.insts[inst][0]
        base, size = master.rsplit("_", 1)
        if f"{base}_{int(size) * 2}" in cells:
            master = f"{base}_{int(size) * 2}"
        output = [p for p, (d, fn) in cells[master]["pins"].items() if d == "output"][0]
        edits += [f"cell {name} {master} {int(cx)} {int(cy)} hold", f"net {leaf}",
                  f"connect {name} A {parent}", f"connect {name} {output} {leaf}"]
        edits += [f"connect {names[i]} CLK {leaf}" for i in group]
        count += 1
    return edits, {"leaves": count, "text": f"clock: {count} new leaf buffers for {len(flops)} registers"}


def scan_plan(old, released, places, names, position, registers, q_nets, loads, options):
    # The released chains are read from the layout's netlist: each starts
    # where a flop's scan input comes from a tile's scan output.
    flops = [i for i, k in old.kind.items() if k == "sequential" and "SCD" in released.insts[i][1]]

    def source_of(net):
        seen = 0
        while seen < 50:
            driver = old.drivers.get(net)
            if driver is None:
                return ("port", net)
            inst, pin = driver
            if old.kind[inst] == "sequential":
                return ("flop", inst)
            if old.kind[inst] == "macro":
                return ("macro", inst, pin)
            master, pins = released.insts[inst]
            if old.cells[master]["pins"][pin][1] not in ("A", "!(A)"):
                return ("logic", inst)
            net = released.resolve(pins["A"])
            seen += 1
        return ("deep", net)

    successor = {}
    heads = []
    for inst in flops:
        net = released.resolve(released.insts[inst][1]["SCD"])
        source = source_of(net)
        if source[0] == "flop":
            successor[source[1]] = inst
        elif source[0] == "macro":
            heads.append((int(re.search(r"\[(\d+)\]", source[2]).group(1)), net, inst))
    heads.sort()
    if len(heads) != options.chains:
        sys.exit(f"eco_patch: found {len(heads)} chains behind the tiles, expected {options.chains}")
    released_chains = []
    for _, net, head in heads:
        chain = [head]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
        released_chains.append(chain)
    path = [inst for chain in released_chains for inst in chain]

    # Each chain ends at its scan output port through buffers. A new last
    # flop takes over the first of them, so that the buffered way stays.
    tails = []
    for index, chain in enumerate(released_chains):
        port = f"scan_out[{index}]"
        driver = old.drivers.get(released.resolve(port))
        # up the way while each buffer drives only the next one, so that no
        # buffer that also serves logic is taken over
        while driver:
            input_net = released.resolve(released.insts[driver[0]][1]["A"])
            upstream = old.drivers.get(input_net)
            if upstream is None or old.kind[upstream[0]] != "logic" or len(old.loads.get(input_net, [])) != 1:
                break
            driver = upstream
        if not driver or source_of(released.resolve(released.insts[driver[0]][1]["A"])) != ("flop", chain[-1]):
            sys.exit(f"eco_patch: chain {index} does not end at {port}")
        # inverters between the last flop and the buffer taken over
        inverted = 0
        net = released.resolve(released.insts[driver[0]][1]["A"])
        while old.drivers.get(net) and old.kind[old.drivers[net][0]] == "logic":
            master, pins = released.insts[old.drivers[net][0]]
            inverted ^= old.cells[master]["pins"][old.drivers[net][1]][1] == "!(A)"
            net = released.resolve(pins["A"])
        tails.append((driver[0], "A", inverted))

    # A new register goes after the released flop of the path nearest to
    # it, and several after one flop go in order of distance.
    grid = collections.defaultdict(list)
    cell = 50000
    for inst in path:
        x, y = places[inst]
        grid[(int(x // cell), int(y // cell))].append(inst)
    after = collections.defaultdict(list)
    for inst in sorted(registers, key=lambda i: names[i]):
        x, y = position[inst]
        gx, gy = int(x // cell), int(y // cell)
        near = []
        reach = 1
        while not near:
            near = [f for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1) for f in grid[(gx + dx, gy + dy)]]
            reach += 1
        best = min(near, key=lambda f: math.dist(places[f], (x, y)))
        after[best].append(inst)
    full = []
    for inst in path:
        full.append(inst)
        group = after.get(inst, [])
        here = places[inst]
        while group:
            nearest = min(group, key=lambda g: math.dist(position[g], here))
            group.remove(nearest)
            full.append(nearest)
            here = position[nearest]
    # Each cut lies within a few flops of the equal one, at the released
    # flop nearest the chain's released last flop, so that the buffered way
    # to its scan output stays short. Where new registers fill the window,
    # it widens until it holds a released flop.
    cuts = []
    for index in range(options.chains - 1):
        ideal = round((index + 1) * len(full) / options.chains)
        old_tail = places[released_chains[index][-1]]
        window = []
        reach = options.cut_window
        while not window:
            window = [position_index
                      for position_index in range(max(1, ideal - reach), min(len(full), ideal + reach + 1))
                      if full[position_index - 1] not in registers and "stage1" not in full[position_index - 1]]
            reach += 1
        cuts.append(min(window, key=lambda c: (math.dist(places[full[c - 1]], old_tail), abs(c - ideal))))
    bounds = [0] + cuts + [len(full)]
    chains = []
    for index in range(options.chains):
        chain = full[bounds[index]:bounds[index + 1]]
        last = len(chain) - 1
        while last >= 0 and "stage1" in chain[last]:
            last -= 1
        if last != len(chain) - 1:
            chain = chain[:last] + chain[last + 1:] + [chain[last]]
        chains.append(chain)

    def q_of(inst):
        if inst in registers:
            return q_nets[inst]
        return released.resolve(released.insts[inst][1]["Q"])

    edits = []
    changed = 0
    for index, chain in enumerate(chains):
        feed = heads[index][1]
        for inst in chain:
            if inst in registers:
                edits.append(f"connect {names[inst]} SCD {feed}")
                loads.setdefault(feed, []).append((names[inst], "SCD"))
            else:
                current = released.resolve(released.insts[inst][1]["SCD"])
                if current != feed and source_of(current) != source_of(feed):
                    edits.append(f"connect {inst} SCD {feed}")
                    loads[current] = [load for load in loads.get(current, []) if load != (inst, "SCD")]
                    loads.setdefault(feed, []).append((inst, "SCD"))
                    changed += 1
            feed = q_of(inst)
        tail_inst, tail_pin, inverted = tails[index]
        current = released.resolve(released.insts[tail_inst][1][tail_pin])
        near = chain[-1] not in registers and \
            math.dist(places[chain[-1]], places[released_chains[index][-1]]) <= options.near_um * options.scale
        if near and not inverted and source_of(current) != ("flop", chain[-1]):
            edits.append(f"connect {tail_inst} {tail_pin} {feed}")
            loads[current] = [load for load in loads.get(current, []) if load != (tail_inst, tail_pin)]
            loads.setdefault(feed, []).append((tail_inst, tail_pin))
            changed += 1
        elif chain[-1] in registers or source_of(current) != ("flop", chain[-1]):
            # a buffer at the new last flop drives the way to the port, an
            # inverter where the way taken over carried the flop inverted
            name = f"{options.prefix}_scan_out_{index}"
            net = f"{options.prefix}_scan_out_net_{index}"
            x, y = position[chain[-1]] if chain[-1] in registers else places[chain[-1]]
            cell = options.tap_inverter if inverted else options.tap_cell
            edits += [f"cell {name} {cell} {int(x)} {int(y)} hold", f"net {net}",
                      f"connect {name} A {feed}", f"connect {name} {'Y' if inverted else 'X'} {net}", f"connect {tail_inst} {tail_pin} {net}"]
            loads[current] = [load for load in loads.get(current, []) if load != (tail_inst, tail_pin)]
            changed += 1
    spread = max(len(c) for c in chains) - min(len(c) for c in chains)
    lengths = " ".join(str(len(c)) for c in chains)
    return edits, f"scan: chains {lengths} (spread {spread}), {changed} released scan connections changed"


if __name__ == "__main__":
    main()
