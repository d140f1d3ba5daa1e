#!/usr/bin/env python3
"""Split a block's sign-off power by cell group, by unit and by register group."""

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

GROUPS = ("clock tree", "registers", "combinational", "memories", "tiles", "leakage")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 1e-3

# Units by instance name, first match wins. A scope of "register" limits a
# rule to registers, because the ECO's own combinational cells sit in several
# units and are placed by their connections instead.
UNITS = {
    "rtu_tile": [
        (r"u_filter\.", "filter", "any"),
        (r"u_window_sum\.", "window sum", "any"),
        (r"u_window_cmp\.", "window comparator", "any"),
        (r"u_cfg\.", "configuration", "any"),
        (r"[A-Za-z]\w*(\[\d+\])*\$_", "neighbor chain", "any"),
    ],
    "rtu_region": [
        (r"u_sample_in\.", "sample input", "any"),
        (r"u_(pedestal|tower_mask)\.", "pedestal feeder", "any"),
        (r"tower_mask_\d+$", "pedestal feeder", "register"),
        (r"u_ring\.", "ring", "any"),
        (r"u_readout\.", "readout", "any"),
        (r"u_hit_out\.", "hit output", "any"),
        (r"u_(regs|apb)\.", "APB and registers", "any"),
        (r"u_\w+_(sync|reset)\.", "APB and registers", "any"),
        (r"u_tile\d+$", "tiles", "any"),
    ],
}
PORT_UNITS = {
    "rtu_tile": [
        (r"nbr_|stat_nbr_err$", "neighbor chain"),
        (r"win_[ew]_", "window comparator"),
        (r"hit_", "window comparator"),
        (r"scan_|test_mode$", "scan/ports"),
    ],
    "rtu_region": [
        (r"p(clk|resetn|addr|wdata|rdata|sel|enable|write|ready|slverr)$", "APB and registers"),
        (r"rst_n$", "APB and registers"),
        (r"smp_|l1a$", "sample input"),
        (r"hit_", "hit output"),
        (r"ro_", "readout"),
        (r"nbr_", "tiles"),
        (r"scan_|test_mode$", "scan/ports"),
    ],
}
ORDER = {
    "rtu_tile": ["filter", "window sum", "window comparator", "configuration",
                 "neighbor chain", "scan/ports", "clock root"],
    "rtu_region": ["sample input", "pedestal feeder", "ring", "readout", "hit output",
                   "APB and registers", "pedestal memories", "ring memories", "tiles",
                   "scan/ports", "clock root"],
}
MEMORY_UNITS = {"pedestal feeder": "pedestal memories", "ring": "ring memories"}
FALLBACK = "scan/ports"
SCAN_ROLES = {"scan_in", "scan_enable", "test_scan_in", "test_scan_enable"}


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.sequential = False
        self.gate = False
        self.function = False


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def base_pin(name):
    return re.sub(r"\[.*$", "", unquote(name))


def read_liberty(path, cells):
    text = open(path).read()
    stack = []
    statement = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*") or token.startswith("\\"):
            continue
        if token == "{":
            if not statement or "(" not in statement:
                raise Failure(f"{path}: group without a name near offset {match.start()}")
            name = statement[0]
            args = [unquote(a) for a in statement[statement.index("(") + 1:-1] if a != ","]
            stack.append((name, args))
            if name == "cell" and len(stack) == 2:
                cells[args[0]] = Cell(args[0])
            elif name in ("ff", "latch", "ff_bank", "latch_bank") and stack[-2][0] == "cell":
                cells[stack[-2][1][0]].sequential = True
            statement = []
        elif token == "}":
            if not stack:
                raise Failure(f"{path}: unbalanced brace near offset {match.start()}")
            if statement:
                liberty_attribute(stack, statement, cells)
            stack.pop()
            statement = []
        elif token == ";":
            liberty_attribute(stack, statement, cells)
            statement = []
        else:
            statement.append(token)
    if stack:
        raise Failure(f"{path}: file ends inside group {stack[-1][0]}")


def liberty_attribute(stack, statement, cells):
    if len(statement) < 3 or statement[1] != ":" or len(stack) < 2 or stack[1][0] != "cell":
        return
    cell = cells[stack[1][1][0]]
    name, value = statement[0], unquote(" ".join(statement[2:]))
    if len(stack) == 2:
        if name == "clock_gating_integrated_cell":
            cell.gate = True
        return
    group, args = stack[-1]
    if group not in ("pin", "bus", "bundle") or not args:
        return
    pin = base_pin(args[0])
    if name == "direction" and stack[-2][0] != "test_cell":
        cell.pins.setdefault(pin, value)
    elif name == "clock" and value == "true":
        cell.clock_pins.add(pin)
    elif name in ("nextstate_type", "signal_type") and value in SCAN_ROLES:
        cell.scan_pins.add(pin)
    elif name == "function":
        cell.function = True


def libraries_from_script(tsv_path):
    """Liberty files that the power script read, preferring copies beside the table."""
    here = os.path.dirname(os.path.abspath(tsv_path))
    script = os.path.join(here, "power.tcl")
    if not os.path.exists(script):
        raise Failure(f"no --lib given and no {script} to take the libraries from")
    match = re.search(r"set ::so::libs \[list (.*?)\]\s*$", open(script).read(), re.M)
    if not match:
        raise Failure(f"{script}: no library list")
    paths = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        local = os.path.join(here, os.path.basename(path))
        paths.append(local if os.path.exists(local) else path)
    return paths


# Netlist

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:;,.=]", re.S)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}


def read_verilog(path):
    text = open(path).read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}: unread text {gap.strip()[:40]!r} at line {line}")
        position = match.end()
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token[1:] if token.startswith("\\") else token)
    if text[position:].strip():
        raise Failure(f"{path}: unread text at the end")
    parser = VerilogParser(path, tokens)
    try:
        parser.module()
    except IndexError:
        raise Failure(f"{path}: file ends inside a statement")
    return parser.netlist


class VerilogParser:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0
        self.netlist = Netlist()

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, value):
        if self.peek() != value:
            raise Failure(f"{self.path}: expected {value!r}, found {self.peek()!r} (token {self.index})")
        self.index += 1

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.index += 1
        return words

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.index += 1
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.index += 1
                    continue
                self.expect("}")
                return bits
        if self.peek() == ")":
            return []
        token = self.take()
        if "'" in token:
            return [None] * int(token.split("'")[0])
        if self.peek() == "[":
            msb = int(self.peek(1))
            if self.peek(2) == ":":
                lsb = int(self.peek(3))
                self.index += 5
                return self.bits(token, msb, lsb)
            self.index += 3
            return [f"{token}[{msb}]"]
        if token in self.netlist.vectors:
            return self.bits(token, *self.netlist.vectors[token])
        return [token]

    def module(self):
        netlist = self.netlist
        self.expect("module")
        netlist.top = self.peek()
        self.statement()
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                words = self.statement()[1:]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in [w for w in words if w != ","]:
                    if width:
                        netlist.vectors[name] = width
                    if keyword != "wire":
                        netlist.ports[name] = keyword
                continue
            if keyword == "assign":
                raise Failure(f"{self.path}: assign statements are not handled")
            cell, name = self.take(), self.take()
            self.expect("(")
            connections = []
            while self.peek() != ")":
                self.expect(".")
                pin = self.take()
                self.expect("(")
                connections.append((pin, self.expression()))
                self.expect(")")
                if self.peek() == ",":
                    self.index += 1
            self.expect(")")
            self.expect(";")
            if name in netlist.instances:
                raise Failure(f"{self.path}: instance {name} appears twice")
            netlist.instances[name] = (cell, connections)


# Power table

def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise Failure(f"{path}: header {header} is not {list(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: unread line {line.rstrip()[:80]!r}")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unread line {line.rstrip()[:80]!r}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
            if abs(sum(values[:3]) - values[3]) > TOLERANCE * abs(values[3]) + 1e-15:
                raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


# Connectivity

class Design:
    def __init__(self, netlist, cells, rows, macros, memory_pattern):
        self.netlist = netlist
        self.cells = cells
        self.kind = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"cell {cell_name} of {name} is in no library")
            if name not in rows:
                raise Failure(f"instance {name} of the netlist is missing from the power table")
            if rows[name][0] != cell_name:
                raise Failure(f"instance {name} is {cell_name} in the netlist and {rows[name][0]} in the power table")
            if cell_name in macros:
                self.kind[name] = "tile"
            elif re.match(memory_pattern, cell_name):
                self.kind[name] = "memory"
            elif cell.gate:
                self.kind[name] = "gate"
            elif cell.sequential:
                self.kind[name] = "register"
            elif not any(d == "output" for d in cell.pins.values()):
                self.kind[name] = "sink"
            elif not cell.function:
                raise Failure(f"{cell_name} ({name}) has no function: give its power with --macro {cell_name}=MW")
            elif not any(cell.pins[p] == "input" for p in cell.pins):
                self.kind[name] = "tie"
            else:
                self.kind[name] = "logic"
            pins = []
            for pin, bits in connections:
                direction = cell.pins.get(pin)
                if direction is None:
                    raise Failure(f"pin {pin} of {name} ({cell_name}) is not in its library")
                for net in bits:
                    if net is None:
                        continue
                    pins.append((pin, direction, net))
                    if direction == "output":
                        if net in self.drivers:
                            raise Failure(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.pins[name] = pins
        for port, direction in netlist.ports.items():
            for net in self.port_bits(port):
                if direction == "input":
                    self.drivers[net] = (None, port)
                else:
                    self.loads[net].append((None, port))

    def port_bits(self, port):
        if port not in self.netlist.vectors:
            return [port]
        msb, lsb = self.netlist.vectors[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def inputs(self, name):
        return [(p, n) for p, d, n in self.pins[name] if d != "output"]

    def outputs(self, name):
        return [n for p, d, n in self.pins[name] if d == "output"]

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def clock_network(self):
        """Cells from the clock ports down to the clock pins of registers, gates and macros."""
        tree = set()
        other = Counter()
        work = []
        for name, pins in self.pins.items():
            cell = self.cell(name)
            if self.kind[name] in ("register", "gate", "memory", "tile"):
                work.extend(net for pin, direction, net in pins if pin in cell.clock_pins)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver, pin = self.drivers.get(net, (None, None))
            if driver is None or self.kind[driver] not in ("logic", "gate"):
                continue
            tree.add(driver)
            cell = self.cell(driver)
            inputs = self.inputs(driver)
            if self.kind[driver] == "gate":
                work.extend(n for p, n in inputs if p in cell.clock_pins)
            else:
                if len(inputs) != 1:
                    other[cell.name] += 1
                work.extend(n for p, n in inputs)
        return tree, other


def memory_unit(owner):
    return MEMORY_UNITS.get(owner, f"{owner} memories")


def unit_by_name(name, kind, table):
    for pattern, unit, scope in table:
        if re.match(pattern, name) and (scope == "any" or kind == "register"):
            return unit
    return None


def port_unit(port, table):
    for pattern, unit in table:
        if re.match(pattern, port):
            return unit
    return None


def majority(counter, order):
    if not counter:
        return None
    rank = {unit: i for i, unit in enumerate(order)}
    return min(counter, key=lambda u: (-counter[u], rank.get(u, len(rank)), u))


def attribute(design, clock, units, ports, order):
    unit = {}
    rule = {}
    for name, kind in design.kind.items():
        found = unit_by_name(name, kind, units)
        if found:
            unit[name] = found
            rule[name] = "clock: name" if name in clock else "name"

    def endpoint_unit(name, pin):
        """Unit of a load pin that ends a forward walk, or '' to walk on."""
        if name is None:
            return port_unit(pin, ports)
        kind = design.kind[name]
        if name in clock and kind != "gate":
            return None
        if kind == "register" and pin in design.cell(name).scan_pins:
            return FALLBACK
        if kind in ("register", "gate", "memory", "tile"):
            return owner(name)
        if kind == "sink":
            return None
        return unit.get(name, "")

    def owner(name):
        return unit.get(name) or unit_by_name(name, "any", units)

    def forward(name):
        found = Counter()
        seen = {name}
        work = list(design.outputs(name))
        nets = set(work)
        while work:
            net = work.pop()
            for load, pin in design.loads.get(net, ()):
                if load in seen and load is not None:
                    continue
                target = endpoint_unit(load, pin)
                if target == "":
                    seen.add(load)
                    for out in design.outputs(load):
                        if out not in nets:
                            nets.add(out)
                            work.append(out)
                elif target:
                    found[target] += 1
        return found

    def backward(name):
        found = Counter()
        seen = {name}
        work = [n for p, n in design.inputs(name)]
        nets = set(work)
        while work:
            net = work.pop()
            driver, pin = design.drivers.get(net, (None, None))
            if driver is None:
                target = port_unit(pin, ports) if pin else None
            elif driver in seen or driver in clock:
                continue
            elif design.kind[driver] in ("register", "gate", "memory", "tile"):
                target = owner(driver)
            else:
                target = unit.get(driver, "")
            if target == "":
                seen.add(driver)
                for p, n in design.inputs(driver):
                    if n not in nets:
                        nets.add(n)
                        work.append(n)
            elif target:
                found[target] += 1
        return found

    # unnamed registers, then logic, then antenna cells
    for stage in (("register",), ("logic", "tie")):
        pending = [n for n, k in design.kind.items() if k in stage and n not in unit and n not in clock]
        decided = {}
        for name in pending:
            ends = forward(name)
            found = majority(ends, order)
            label = "forward, one unit" if len(ends) == 1 else "forward, majority"
            if found is None and design.kind[name] != "tie":
                ends = backward(name)
                found = majority(ends, order)
                label = "backward, one unit" if len(ends) == 1 else "backward, majority"
            if found is None:
                found, label = FALLBACK, "fallback"
            decided[name] = found
            rule[name] = f"{stage[0]}: {label}"
        unit.update(decided)

    for name, kind in design.kind.items():
        if kind == "sink" and name not in unit:
            nets = [n for p, n in design.inputs(name)]
            driver, pin = design.drivers.get(nets[0], (None, None)) if nets else (None, None)
            if driver is not None:
                found = unit.get(driver) or owner(driver)
            else:
                found = port_unit(pin, ports) if pin else None
            unit[name] = found or FALLBACK
            rule[name] = "antenna: driver"

    # clock tree: a cell keeps a unit only if its clock pins all lie in one
    sinks = {}

    def sink_unit(name):
        found = unit.get(name) or owner(name) or "clock root"
        return memory_unit(found) if design.kind[name] == "memory" else found

    def clock_sinks(name):
        if name in sinks:
            return sinks[name]
        found = Counter()
        direct = False
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, ()):
                if load is None:
                    continue
                if load in clock:
                    found.update(clock_sinks(load)[0])
                elif pin in design.cell(load).clock_pins:
                    found[sink_unit(load)] += 1
                    direct = True
        sinks[name] = (found, direct)
        return sinks[name]

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    for name in clock:
        found, direct = clock_sinks(name)
        if name in unit:
            continue
        if len(found) == 1:
            unit[name] = next(iter(found))
            rule[name] = "clock: single unit"
        elif direct and found:
            unit[name] = majority(found, order)
            rule[name] = "clock: leaf majority"
        else:
            unit[name] = "clock root"
            rule[name] = "clock: root"
    return unit, rule


# Tables

def register_group(name):
    group = re.sub(r"\$_.*$", "", name)
    group = re.sub(r"\[\d+\]", "[]", group)
    return re.sub(r"_\d+$", "_*", group)


def breakdown(args):
    rows = read_table(args.table)
    cells = {}
    for path in args.lib or libraries_from_script(args.table):
        read_liberty(path, cells)
    netlist = read_verilog(args.netlist)
    top = args.top or netlist.top
    units = [(p, u, "any") for p, u in args.unit] + UNITS.get(top, [])
    ports = PORT_UNITS.get(top, [])
    order = ORDER.get(top, []) + sorted({u for p, u in args.unit})

    macros = {}
    expanded = {}
    expanded_units = {}
    for name, value in args.macro:
        try:
            macros[name] = float(value)
            continue
        except ValueError:
            pass
        if os.path.isdir(value):
            expanded_units[name] = read_unit_csv(os.path.join(value, "units.csv"))
            value = os.path.join(value, "groups.csv")
        expanded[name] = read_group_csv(value)
        macros[name] = sum(expanded[name].values())

    design = Design(netlist, cells, rows, macros, args.memory)
    physical = Counter()
    for name, (cell_name, *values) in rows.items():
        if name in netlist.instances:
            continue
        cell = cells.get(cell_name)
        if cell is None or cell.pins:
            raise Failure(f"instance {name} ({cell_name}) of the power table is missing from the netlist")
        physical[cell_name] += 1

    clock, other = design.clock_network()
    unit, rule = attribute(design, clock, units, ports, order)

    groups = Counter()
    by_rule = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(Counter)
    registers = defaultdict(lambda: [None, 0, 0.0])
    table_total = 0.0
    for name, (cell_name, internal, switching, leakage, row_total) in rows.items():
        table_total += row_total
        kind = design.kind.get(name, "physical")
        dynamic = internal + switching
        if kind == "tile":
            if any((internal, switching, leakage)):
                raise Failure(f"{name} has power in the table and a figure from --macro")
            group, dynamic = "tiles", macros[cell_name]
        elif kind == "memory":
            group = "memories"
        elif name in clock:
            group = "clock tree"
        elif kind == "register":
            group = "registers"
        else:
            group = "combinational"
        owner = unit.get(name, FALLBACK if kind == "physical" else None)
        if owner is None:
            raise Failure(f"instance {name} was placed in no unit")
        if kind == "memory":
            owner = memory_unit(owner)
        groups[group] += dynamic
        groups["leakage"] += leakage
        if name in rule:
            by_rule[rule[name]][0] += 1
            by_rule[rule[name]][1] += dynamic + leakage
        by_unit[owner][group] += dynamic
        by_unit[owner]["leakage"] += leakage
        if kind == "register":
            entry = registers[register_group(name)]
            entry[0] = owner
            entry[1] += 1
            entry[2] += row_total

    macro_total = sum(macros[design.netlist.instances[n][0]] for n, k in design.kind.items() if k == "tile")
    total = sum(groups.values())
    expected = table_total + macro_total
    if abs(total - expected) > TOLERANCE * abs(expected):
        raise Failure(f"groups add up to {total * 1e3:.3f} mW, the table and macros to {expected * 1e3:.3f} mW")
    unit_total = sum(sum(c.values()) for c in by_unit.values())
    if abs(unit_total - expected) > TOLERANCE * abs(expected):
        raise Failure(f"units add up to {unit_total * 1e3:.3f} mW, the table and macros to {expected * 1e3:.3f} mW")
    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            reported = figures["power_mw"] * 1e-3
        except (KeyError, TypeError, json.JSONDecodeError):
            raise Failure(f"{args.report}: no power_mw figure")
        if abs(total - reported) > TOLERANCE * reported:
            raise Failure(f"groups add up to {total * 1e3:.3f} mW, the report gives {reported * 1e3:.3f} mW")

    out = []
    title = args.title or top
    out.append(f"{title}: {total * 1e3:.2f} mW from {len(rows)} table rows, "
               f"{len(netlist.instances)} netlist instances")
    out.append("")
    out.append("Power by group")
    group_rows = [(g, groups[g] * 1e3, 100 * groups[g] / total) for g in GROUPS]
    group_rows.append(("total", total * 1e3, 100.0))
    out.extend(format_table(("group", "mW", "%"), group_rows))
    copies = Counter(design.netlist.instances[n][0] for n, k in design.kind.items() if k == "tile")
    memories = Counter(design.netlist.instances[n][0] for n, k in design.kind.items() if k == "memory")
    level_rows = []
    for cell_name, count in sorted(copies.items()):
        value = count * macros[cell_name]
        level_rows.append((f"{count} x {cell_name}", value * 1e3, 100 * value / total))
    memory_power = sum(rows[n][1] + rows[n][2] + rows[n][3] for n, k in design.kind.items() if k == "memory")
    if memories:
        label = ", ".join(f"{count} x {name}" for name, count in sorted(memories.items()))
        level_rows.append((label, memory_power * 1e3, 100 * memory_power / total))
    logic = total - sum(count * macros[c] for c, count in copies.items()) - memory_power
    level_rows.append((f"{top} logic", logic * 1e3, 100 * logic / total))
    out.append("")
    out.append("Power by level")
    out.extend(format_table(("level", "mW", "%"), level_rows))

    if args.report:
        out.append("")
        out.append("Sign-off figures (mW): " + ", ".join(
            f"{k.replace('_power_mw', '')} {figures[k]:.2f}" for k in
            ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw")
            if k in figures))

    if expanded:
        merged = Counter()
        for group in GROUPS:
            if group != "tiles":
                merged[group] += groups[group]
        for name, kind in design.kind.items():
            if kind == "tile":
                for group, value in expanded[design.netlist.instances[name][0]].items():
                    merged[group] += value
        out.append("")
        out.append(f"Power by group with the macros' own groups ({', '.join(sorted(expanded))})")
        merged_rows = [(g, merged[g] * 1e3, 100 * merged[g] / total) for g in GROUPS if g != "tiles"]
        merged_rows.append(("total", sum(merged.values()) * 1e3, 100 * sum(merged.values()) / total))
        out.extend(format_table(("group", "mW", "%"), merged_rows))

    out.append("")
    out.append("Power by unit (mW)")
    names = sorted(by_unit, key=lambda u: (order.index(u) if u in order else len(order), u))
    unit_rows = []
    for name in names:
        counts = by_unit[name]
        value = sum(counts.values())
        unit_rows.append((name, *(counts[g] * 1e3 for g in GROUPS), value * 1e3, 100 * value / total))
    unit_rows.append(("total", *(groups[g] * 1e3 for g in GROUPS), total * 1e3, 100.0))
    out.extend(format_table(("unit", *GROUPS, "total", "%"), unit_rows))

    if expanded_units:
        merged_units = defaultdict(Counter)
        for name, kind in design.kind.items():
            cell_name = design.netlist.instances[name][0]
            if kind == "tile" and cell_name in expanded_units:
                for inner, counts in expanded_units[cell_name].items():
                    merged_units[f"{cell_name}: {inner}"].update(counts)
        for name in names:
            if name != "tiles":
                merged_units[name].update(by_unit[name])
            else:
                merged_units[name].update({g: v for g, v in by_unit[name].items() if g != "tiles"})
        out.append("")
        out.append(f"Power by unit with the macros' own units (mW, every copy summed)")
        rows_out = []
        for name, counts in merged_units.items():
            value = sum(counts.values())
            rows_out.append((name, *(counts[g] * 1e3 for g in GROUPS if g != "tiles"), value * 1e3, 100 * value / total))
        merged_total = sum(sum(c.values()) for c in merged_units.values())
        rows_out.append(("total", *(sum(c[g] for c in merged_units.values()) * 1e3 for g in GROUPS if g != "tiles"),
                         merged_total * 1e3, 100 * merged_total / total))
        if abs(merged_total - total) > TOLERANCE * total:
            raise Failure(f"units with the macros' own add up to {merged_total * 1e3:.3f} mW, not {total * 1e3:.3f} mW")
        out.extend(format_table(("unit", *(g for g in GROUPS if g != "tiles"), "total", "%"), rows_out))

    out.append("")
    out.append("Cells placed in a unit, by rule")
    out.extend(format_table(("rule", "cells", "mW"), [(r, n, v * 1e3) for r, (n, v) in sorted(by_rule.items())]))
    if physical:
        out.append(f"Physical cells left out of the netlist: "
                   + ", ".join(f"{c} {n}" for c, n in sorted(physical.items())))
    if other:
        out.append("Clock nets also pass through: " + ", ".join(f"{c} {n}" for c, n in sorted(other.items())))

    out.append("")
    out.append(f"Top {args.top_registers} register groups")
    ranked = sorted(registers.items(), key=lambda item: -item[1][2])[:args.top_registers]
    register_rows = [(group, owner, count, value * 1e3, 100 * value / total)
                     for group, (owner, count, value) in ranked]
    flops = sum(entry[1] for entry in registers.values())
    out.extend(format_table(("register group", "unit", "flops", "mW", "%"), register_rows))
    out.append(f"{len(registers)} register groups, {flops} registers in all")
    print("\n".join(out))

    if args.csv:
        os.makedirs(args.csv, exist_ok=True)
        write_csv(os.path.join(args.csv, "groups.csv"), ("group", "w"),
                  [(g, groups[g]) for g in GROUPS])
        write_csv(os.path.join(args.csv, "units.csv"), ("unit", *GROUPS),
                  [(u, *(by_unit[u][g] for g in GROUPS)) for u in names])
        write_csv(os.path.join(args.csv, "registers.csv"), ("register_group", "unit", "registers", "w"),
                  [(g, o, c, v) for g, (o, c, v) in sorted(registers.items(), key=lambda i: -i[1][2])])
        write_csv(os.path.join(args.csv, "rules.csv"), ("rule", "cells", "w"),
                  [(r, n, v) for r, (n, v) in sorted(by_rule.items())])


def read_group_csv(path):
    groups = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["group", "w"]:
            raise Failure(f"{path}: not a groups.csv of this script")
        for row in reader:
            if len(row) != 2 or row[0] not in GROUPS:
                raise Failure(f"{path}: unread row {row}")
            groups[row[0]] = float(row[1])
    return groups


def read_unit_csv(path):
    units = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["unit", *GROUPS]:
            raise Failure(f"{path}: not a units.csv of this script")
        for row in reader:
            if len(row) != len(GROUPS) + 1:
                raise Failure(f"{path}: unread row {row}")
            units[row[0]] = Counter(dict(zip(GROUPS, map(float, row[1:]))))
    return units


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def format_table(header, rows):
    text = [[format_value(v) for v in row] for row in rows]
    widths = [max(len(str(h)), *(len(r[i]) for r in text)) for i, h in enumerate(header)]
    lines = ["  ".join(str(h).ljust(w) if i == 0 else str(h).rjust(w) for i, (h, w) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * w for w in widths))
    for row in text:
        lines.append("  ".join(v.ljust(w) if i == 0 else v.rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
    return lines


def format_value(value):
    if isinstance(value, float):
        value = round(value, 3) + 0.0
        return f"{value:.3f}" if abs(value) < 1000 else f"{value:.1f}"
    return str(value)


def pair(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=VALUE")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv of the sign-off power item")
    parser.add_argument("netlist", help="final Verilog netlist that the table was computed on")
    parser.add_argument("--lib", action="append",
                        help="Liberty file (default: those of power.tcl beside the table)")
    parser.add_argument("--macro", action="append", type=pair, default=[],
                        help="CELL=MW, or CELL=DIR with the macro's own groups.csv and units.csv")
    parser.add_argument("--memory", default=r"RM_", help="cell name pattern of memories")
    parser.add_argument("--unit", action="append", type=pair, default=[],
                        help="PATTERN=UNIT ahead of the built-in name rules")
    parser.add_argument("--top", help="unit rules to use (default: the netlist's module)")
    parser.add_argument("--report", help="report.json of the run, to check the total against")
    parser.add_argument("--title")
    parser.add_argument("--top-registers", type=int, default=20)
    parser.add_argument("--csv", metavar="DIR", help="also write the tables as CSV files into DIR")
    args = parser.parse_args()
    try:
        breakdown(args)
    except (Failure, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
