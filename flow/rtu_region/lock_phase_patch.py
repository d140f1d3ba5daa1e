#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "common"))
import eco_patch  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df")


def registers(netlist):
    return {name: master for name, (master, _) in netlist.insts.items() if FLOP.match(master)}


def earlier_names(released_path, earlier_path, prefix, scan_cells):
    # The earlier patch numbered its cells in the order of their names in its
    # own synthesis, copied gates first and new registers last, so its
    # registers in number order are those names in sorted order.
    released = registers(eco_patch.Netlist(released_path))
    earlier = registers(eco_patch.Netlist(earlier_path))
    keys = {eco_patch.register_key(name) for name in released}
    fresh = sorted(name for name in earlier if eco_patch.register_key(name) not in keys)
    number = re.compile(re.escape(prefix) + r"_(\d+)")
    numbered = sorted((name for name in released if number.fullmatch(name)),
                      key=lambda name: int(number.fullmatch(name).group(1)))
    if len(numbered) != len(fresh):
        sys.exit(f"lock_phase_patch: {len(numbered)} registers named {prefix}_N in the released netlist, "
                 f"{len(fresh)} new registers in {earlier_path}")
    # Repair may have sized a register since, so only the kind must agree.
    for old, new in zip(numbered, fresh):
        master = scan_cells.get(earlier[new], earlier[new])
        if released[old].rsplit("_", 1)[0] != master.rsplit("_", 1)[0]:
            sys.exit(f"lock_phase_patch: {old} is a {released[old]}, but {new} would be a {master}")
    return {old: eco_patch.register_key(new) for old, new in zip(numbered, fresh)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--earlier", required=True, help="synthesized netlist of the earlier ECO's patched RTL")
    parser.add_argument("--earlier-prefix", required=True, help="name prefix of the earlier ECO's new cells")
    options, rest = parser.parse_known_args()
    rest = [word for word in rest if word != "--"]
    passed = argparse.ArgumentParser(add_help=False)
    for name in ("--released", "--released-def", "--patch", "--report", "--frozen"):
        passed.add_argument(name)
    passed.add_argument("--scan-cell", action="append", default=[])
    patch_options, _ = passed.parse_known_args(rest)
    scan_cells = dict(entry.split(":") for entry in patch_options.scan_cell)

    released_path = os.path.abspath(patch_options.released)
    released_def = os.path.abspath(patch_options.released_def)
    names = earlier_names(released_path, options.earlier, options.earlier_prefix, scan_cells)
    back = {new: old for old, new in names.items()}
    print(f"lock_phase_patch: {len(names)} registers of the earlier ECO go by their RTL names")

    # RENAMED RELEASE
    # The patch pairs registers by name, so the earlier ECO's registers are
    # read under their RTL names and written back under their own.
    netlist_class = eco_patch.Netlist
    read_def = eco_patch.read_def

    class Netlist(netlist_class):
        def __init__(self, path):
            super().__init__(path)
            if os.path.abspath(path) == released_path:
                self.insts = {names.get(name, name): cell for name, cell in self.insts.items()}

    def renamed_def(path):
        places, pins, scale = read_def(path)
        if os.path.abspath(path) == released_def:
            places = {names.get(name, name): place for name, place in places.items()}
        return places, pins, scale

    eco_patch.Netlist = Netlist
    eco_patch.read_def = renamed_def
    sys.argv = [eco_patch.__file__] + rest
    eco_patch.main()

    # NAMES BACK
    for path in (patch_options.patch, patch_options.frozen):
        if not path:
            continue
        lines = open(path).read().split("\n")
        for index, line in enumerate(lines):
            words = line.split(" ")
            position = {"connect": 1, "remove": 1, "member": 2}.get(words[0])
            if position is not None and len(words) > position:
                words[position] = back.get(words[position], words[position])
                lines[index] = " ".join(words)
            elif line.startswith('  "'):
                name = line.strip().rstrip(",").strip('"')
                if name in back:
                    lines[index] = f'  "{back[name]}",'
        open(path, "w").write("\n".join(lines))

    # The earlier ECO's registers keep their function, so a change found in
    # one of them means that its name was taken wrongly.
    changed = [line.split()[1] for line in open(patch_options.report) if line.startswith("  changed ")]
    wrong = sorted(name for name in changed if name in back)
    if wrong:
        sys.exit(f"lock_phase_patch: {len(wrong)} registers of the earlier ECO changed, such as {wrong[0]} "
                 f"({back[wrong[0]]}): their names do not follow the earlier patch")


if __name__ == "__main__":
    main()
