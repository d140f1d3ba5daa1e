#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
DELAYS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(stream):
        name = stream[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            end = stream.index(";", position)
            stack[-1].attributes[name] = " ".join(stream[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = stream.index(")", position)
            args = [word.strip('"') for word in stream[position + 2:close] if word != ","]
            after = stream[close + 1] if close + 1 < len(stream) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path}: unexpected '{name}' after {stack[-1].kind}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


def numbers(text):
    return [float(value) for value in ",".join(text if isinstance(text, list) else [text]).split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = tuple(template.attributes.get(name, "") for name in ("variable_1", "variable_2")) \
            if template else ()
        self.rows = numbers(template.attributes.get("index_1", [])) if template else []
        self.columns = numbers(template.attributes.get("index_2", [])) if template else []
        if "index_1" in group.attributes:
            self.rows = numbers(group.attributes["index_1"])
        if "index_2" in group.attributes:
            self.columns = numbers(group.attributes["index_2"])
        values = [numbers(row) for row in group.attributes["values"]]
        if not self.columns:
            values = [[value] for value in sum(values, [])] if self.rows else values
        if not self.rows:
            self.rows = [0.0]
            values = [sum(values, [])]
            if not self.columns:
                values = [[values[0][0]]]
        if len(values) != len(self.rows) or any(len(row) != max(1, len(self.columns)) for row in values):
            raise ValueError(f"table {group.kind}({' '.join(group.args)}) does not match its index")
        self.values = values

    def points(self):
        for i, row in enumerate(self.rows):
            for j, column in enumerate(self.columns or [0.0]):
                yield row, column, self.values[i][j]

    def at(self, row, column):
        # Linear between the two nearest points, and beyond the ends, in each index
        def span(index, x):
            if len(index) < 2:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

        i0, i1, u = span(self.rows, row)
        j0, j1, v = span(self.columns, column)
        def value(i, j):
            return self.values[i][j]
        near = value(i0, j0) + (value(i0, j1) - value(i0, j0)) * v
        far = value(i1, j0) + (value(i1, j1) - value(i1, j0)) * v
        return near + (far - near) * u


CLOCK_ONLY = ("minimum_period", "min_pulse_width")


def arcs(path):
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    found = {}
    capacitances = {}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")
    for pin in pins:
        capacitances[pin.args[0]] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            # Early times stand in the group with an sdf_cond.
            key = (pin.args[0], timing.attributes.get("related_pin", ""),
                   timing.attributes.get("timing_type", "combinational"),
                   "early" if "sdf_cond" in timing.attributes else "late")
            for table in timing.groups:
                if table.kind in DELAYS:
                    found[key + (table.kind,)] = Table(table, templates)
    return cells[0].args[0], found, capacitances


# The flat design's figure of each kind, and the view's table that holds it
FIGURES = {"setup": ("setup_rising", "constraint", "late"), "hold": ("hold_rising", "constraint", "late"),
           "output": ("rising_edge", "cell", "late"), "output_min": ("rising_edge", "cell", "early")}


def port_figures(path):
    figures = {}
    bound = set()
    slew = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "input_transition" and slew is None:
                slew = float(words[1])
                continue
            if len(words) == 4 and words[0] == "bound":
                bound.add((words[1], words[3]))
                continue
            if len(words) not in (5, 6) or words[0] not in FIGURES:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            kind, port, clock, edge = words[:4]
            timing_type, table, group = FIGURES[kind]
            key = (port, clock, timing_type, group, f"{table}_{edge}" if table == "cell" else f"{edge}_{table}")
            figures[key] = (float(words[4]), float(words[5]) if len(words) == 6 else 0.0)
    if slew is None:
        raise ValueError(f"{path}: no input_transition line")
    return figures, bound, slew


# The view's setup, hold and clock-to-output at the input transition that
# the flat design was timed with, against the flat design's paths, each
# output at its own pin capacitance plus the load that it was timed with. Setup tables of ports whose paths are all
# bound by set_max_delay are listed and left out, and so are hold tables of
# ports that no hold check ends behind.
def compare_figures(view, capacitances, figures, bound, slew, limit_ps, worst_count):
    failed = False
    kinds = {(timing_type, group) for timing_type, _, group in FIGURES.values()}
    tables = {key for key in view if (key[2], key[3]) in kinds}
    timed = {(key[0], key[4].split("_")[0]) for key in figures if key[2] == "hold_rising"}
    exempt = sorted(key for key in tables if key[2] == "setup_rising" and (key[0], key[4].split("_")[0]) in bound)
    exempt += sorted(key for key in tables if key[2] == "hold_rising" and (key[0], key[4].split("_")[0]) in bound
                     and (key[0], key[4].split("_")[0]) not in timed)
    if exempt:
        print(f"{len(exempt)} setup and hold tables not compared, of ports bound by set_max_delay: "
              f"{', '.join(sorted({key[0] for key in exempt}))}")
    tables -= set(exempt)
    missing = sorted(tables - set(figures))
    extra = sorted(set(figures) - tables)
    for key in (missing + extra)[:worst_count]:
        print(f"  no {'flat figure' if key in tables else 'view table'}: {' '.join(key)}")
    if missing or extra:
        print(f"{len(missing)} view tables without a flat figure, {len(extra)} flat figures without a view table")
        failed = True
    differences = []
    for key in sorted(tables & set(figures)):
        flat, load = figures[key]
        table = view[key]
        at = {"related_pin_transition": slew, "constrained_pin_transition": slew, "input_net_transition": slew,
              "total_output_net_capacitance": capacitances.get(key[0], 0.0) + load}
        if any(variable not in at for variable in table.variables if variable):
            print(f"  indexed by {table.variables}: {' '.join(key)}")
            failed = True
            continue
        row, column = ([at[variable] for variable in table.variables if variable] + [0.0, 0.0])[:2]
        differences.append(((table.at(row, column) - flat) * 1000.0, key))
    if not differences:
        print("no port figures compared")
        return True
    differences.sort(key=lambda entry: -abs(entry[0]))
    counts = {kind: [entry for entry in differences if (entry[1][2], entry[1][3]) == (timing_type, group)]
              for kind, (timing_type, _, group) in FIGURES.items()}
    over = [entry for entry in differences if abs(entry[0]) > limit_ps]
    print(f"{len(differences)} port figures compared with the flat design's paths at an input transition "
          f"of {slew * 1000.0:.0f} ps, "
          f"worst {abs(differences[0][0]):.1f} ps, {len(over)} over the limit")
    for kind, entries in counts.items():
        print(f"  {kind:12s} {len(entries):5d} figures, worst {max((abs(entry[0]) for entry in entries), default=0.0):6.1f} ps")
    for delta, key in differences[:worst_count]:
        print(f"  {delta:+7.1f} ps  {key[0]} {key[2]} ({key[3]}) {key[4]} from {key[1]}")
    return failed or bool(over)


# Each point of the view's table against the reference at the same index
def compare_models(view_cell, view, path, limit_ps, worst_count):
    reference_cell, reference, _ = arcs(path)
    failed = False
    if view_cell != reference_cell:
        print(f"cell {view_cell} against {reference_cell}")
        failed = True

    missing = sorted(set(view) ^ set(reference))
    for key in missing[:worst_count]:
        where = "view" if key in view else "reference"
        print(f"only in the {where}: {' '.join(key)}")
    if missing:
        print(f"{len(missing)} tables in one model only")
        failed = True

    differences = []
    for key in sorted(set(view) & set(reference)):
        if view[key].variables != reference[key].variables:
            print(f"indexed by {view[key].variables} against {reference[key].variables}: {' '.join(key)}")
            failed = True
            continue
        worst = max(((value - reference[key].at(row, column)) * 1000.0, row, column)
                    for row, column, value in view[key].points())
        least = min(((value - reference[key].at(row, column)) * 1000.0, row, column)
                    for row, column, value in view[key].points())
        differences.append((max(abs(worst[0]), abs(least[0])), key, worst if abs(worst[0]) >= abs(least[0]) else least))
    if not differences:
        print("no arcs compared")
        return True

    differences.sort(key=lambda entry: -entry[0])
    by_type = {}
    for size, key, _ in differences:
        kind = key[2]
        by_type[kind] = max(by_type.get(kind, 0.0), size)
    print(f"{len(differences)} tables compared, limit {limit_ps:.0f} ps")
    for kind in sorted(by_type):
        print(f"  {kind:22s} worst {by_type[kind]:7.1f} ps")
    for size, key, (delta, row, column) in differences[:worst_count]:
        print(f"  {delta:+7.1f} ps  {key[0]} {key[2]} ({key[3]}) {key[4]} at {row:g}, {column:g}")
    # The target is the port timing. The clock's minimum period and pulse
    # width come from paths inside the macro and are listed only.
    over = [entry for entry in differences if entry[0] > limit_ps and entry[1][2] not in CLOCK_ONLY]
    for size, key, _ in differences:
        if key[2] in CLOCK_ONLY and size > limit_ps:
            print(f"  not judged: {key[0]} {key[2]} ({key[3]}) differs by {size:.1f} ps")
    print(f"worst port difference {max((entry[0] for entry in differences if entry[1][2] not in CLOCK_ONLY), default=0.0):.1f} ps, {len(over)} tables over the limit")
    return failed or bool(over)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="timing view of the macro")
    parser.add_argument("--reference", help="model written from the flat, extracted layout")
    parser.add_argument("--figures", help="port figures timed in the flat design")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--worst", type=int, default=10, help="differences to list")
    options = parser.parse_args()
    if not options.reference and not options.figures:
        parser.error("nothing to compare the view with")

    view_cell, view, capacitances = arcs(options.view)
    failed = False
    if options.reference:
        failed = compare_models(view_cell, view, options.reference, options.limit_ps, options.worst)
    if options.figures:
        figures, bound, slew = port_figures(options.figures)
        failed = compare_figures(view, capacitances, figures, bound, slew, options.limit_ps, options.worst) or failed
    print(f"timing view {options.view}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
