#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        ports = re.findall(r"^\s*PORT\n(.*?)^\s*END\s*$", body, re.S | re.M)
        layers = {}
        for port in ports:
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                    layers[layer] = layers.get(layer, 0) + 1
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--power", required=True, help="power pin")
    parser.add_argument("--ground", required=True, help="ground pin")
    options = parser.parse_args()

    with open(options.lef) as handle:
        text = handle.read()
    misses = []
    macro = re.search(r"^MACRO %s\n(.*?)^END %s\s*$" % (re.escape(options.macro), re.escape(options.macro)),
                      text, re.S | re.M)
    if not macro:
        print(f"{options.lef}: no macro {options.macro}")
        return 1
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        misses.append("no SIZE")
    if not re.search(r"^\s*OBS\s*$", body, re.M):
        misses.append("no obstructions")

    pins = read_pins(body)
    for name, use in ((options.power, "POWER"), (options.ground, "GROUND")):
        if name not in pins:
            misses.append(f"no supply pin {name}")
            continue
        found, layers = pins[name]
        if found != use:
            misses.append(f"{name} has USE {found}, not {use}")
        if not layers.get(options.supply_layer):
            misses.append(f"{name} has no shape on {options.supply_layer}")
        others = sorted(layer for layer in layers if layer != options.supply_layer)
        if others:
            misses.append(f"{name} also has shapes on {', '.join(others)}")
    signals = {name: layers for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
    bare = sorted(name for name, layers in signals.items() if not layers)
    if bare:
        misses.append(f"{len(bare)} signal pins without shapes, first {bare[0]}")

    by_layer = {}
    for layers in signals.values():
        for layer in layers:
            by_layer[layer] = by_layer.get(layer, 0) + 1
    print(f"{options.lef}: macro {options.macro}, {size.group(1) if size else '?'} by {size.group(2) if size else '?'} um, "
          f"{len(signals)} signal pins ({', '.join(f'{count} on {layer}' for layer, count in sorted(by_layer.items()))})")
    for name in (options.power, options.ground):
        if name in pins:
            print(f"  {name}: {', '.join(f'{count} shapes on {layer}' for layer, count in sorted(pins[name][1].items()))}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"abstract: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
