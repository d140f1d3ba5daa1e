#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
INDEX = re.compile(r"\*(\d+)")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []


def read(path):
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = Net(words[1], float(words[2]))
                nets.append(net)
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net = None
            elif keyword == "*R_NET":
                raise ValueError(f"{path}: reduced nets are not read")
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names":
                names[int(keyword[1:])] = words[1]
            elif section == "ports":
                ports.append(line.rstrip("\n"))
            elif section == "*CONN":
                net.conn.append(words)
            elif section == "*CAP":
                net.caps.append((words[1], words[2] if len(words) == 4 else None, float(words[-1])))
            elif section == "*RES":
                net.resistors.append((words[1], words[2], float(words[3])))
    units = {line.split()[0]: line for line in header if line.split()[0] in UNITS}
    design = next(line.split()[1].strip('"') for line in header if line.startswith("*DESIGN "))
    return header, units, design, names, ports, nets


def owner(node):
    # The net of an internal node, or None for a pin or a port
    prefix, _, suffix = node.rpartition(":")
    return prefix if prefix and suffix.isdigit() else None


# Coupling capacitors are grounded at the node of the net that lists them,
# which is how the timers read a SPEF without -keep_capacitive_coupling.
def grounded(net, is_own):
    caps = []
    for first, second, value in net.caps:
        if second is None:
            caps.append((first, value))
        elif is_own(first):
            caps.append((first, value))
        elif is_own(second):
            caps.append((second, value))
        else:
            raise ValueError(f"net {net.name}: coupling capacitor {first} {second} has no node on the net")
    return caps


def own_test(net):
    pins = {words[1] for words in net.conn}
    return lambda node: owner(node) == net.name or node in pins


def write_net(out, name, total, conn, caps, resistors):
    out.write(f"\n*D_NET {name} {total:g}\n*CONN\n")
    for words in conn:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for number, (node, value) in enumerate(caps, 1):
        out.write(f"{number} {node} {value:g}\n")
    out.write("*RES\n")
    for number, (first, second, value) in enumerate(resistors, 1):
        out.write(f"{number} {first} {second} {value:g}\n")
    out.write("*END\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("region", help="SPEF of the top level, ending at the tiles' pins")
    parser.add_argument("tile", help="SPEF of the tile")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    header, units, _, region_names, region_ports, region_nets = read(options.region)
    _, tile_units, tile_design, tile_names, _, tile_nets = read(options.tile)
    for key in UNITS:
        if units.get(key, "").split() != tile_units.get(key, "").split():
            print(f"{key} differs: '{units.get(key)}' against '{tile_units.get(key)}'", file=sys.stderr)
            return 1
    divider = units["*DIVIDER"].split()[1]
    delimiter = units["*DELIMITER"].split()[1]

    # TILE INSTANCES
    instances = {}
    for net in region_nets:
        for words in net.conn:
            if words[0] == "*I" and words[-1] == tile_design:
                index = int(words[1].split(delimiter)[0][1:])
                instances[index] = region_names[index]
    if not instances:
        print(f"{options.region}: no instance of {tile_design}", file=sys.stderr)
        return 1

    # Each tile's name map follows the region's, shifted by a whole block.
    block = max(tile_names) + 1
    shift = {index: (max(region_names) + 1 + position * block) for position, index in enumerate(sorted(instances))}
    node_block = 1 + max((int(node.rpartition(delimiter)[2]) for net in region_nets + tile_nets
                          for node, _, _ in net.caps if owner(node)), default=0)
    node_block = 10 ** len(str(node_block))

    # The tile's nets that reach a port, by port name
    port_nets = {}
    for net in tile_nets:
        for words in net.conn:
            if words[0] == "*P":
                port_nets[words[1]] = net

    def rename(token, offset):
        return INDEX.sub(lambda found: f"*{int(found.group(1)) + offset}", token)

    with open(options.output, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index in sorted(region_names):
            out.write(f"*{index} {region_names[index]}\n")
        for instance, offset in shift.items():
            prefix = region_names[instance] + divider
            for index in sorted(tile_names):
                out.write(f"*{index + offset} {prefix}{tile_names[index]}\n")
        out.write("\n*PORTS\n")
        for line in region_ports:
            out.write(line + "\n")

        # TOP NETS
        # A top net that reaches a tile's pin takes in the tile's net behind
        # that port. The pin becomes an internal node of the merged net.
        joined = set()
        merged = 0
        for net in region_nets:
            conn = []
            joins = []
            for words in net.conn:
                if words[0] == "*I" and words[-1] == tile_design:
                    instance, _, port = words[1].partition(delimiter)
                    joins.append((int(instance[1:]), port, words[1]))
                else:
                    conn.append(words)
            caps = grounded(net, own_test(net))
            resistors = list(net.resistors)
            total = net.total
            if joins:
                merged += 1
                junctions = {pin: f"{net.name}{delimiter}{(len(joins) + 1) * node_block + number}"
                             for number, (_, _, pin) in enumerate(joins)}
                caps = [(junctions.get(node, node), value) for node, value in caps]
                resistors = [(junctions.get(first, first), junctions.get(second, second), value)
                             for first, second, value in resistors]
                for position, (instance, port, pin) in enumerate(joins):
                    inner = port_nets.get(port)
                    if inner is None:
                        continue
                    joined.add((instance, inner.name))
                    offset = shift[instance]
                    node_offset = (position + 1) * node_block

                    def node_name(node, inner=inner, offset=offset, node_offset=node_offset, port=port,
                                  junction=junctions[pin]):
                        if node == port:
                            return junction
                        if owner(node) == inner.name:
                            return f"{net.name}{delimiter}{int(node.rpartition(delimiter)[2]) + node_offset}"
                        return rename(node, offset)

                    total += inner.total
                    conn.extend([words[0], rename(words[1], offset)] + words[2:]
                                for words in inner.conn if words[0] == "*I")
                    caps.extend((node_name(node), value) for node, value in grounded(inner, own_test(inner)))
                    resistors.extend((node_name(first), node_name(second), value)
                                     for first, second, value in inner.resistors)
            write_net(out, net.name, total, conn, caps, resistors)

        # TILE NETS
        # A port net that no top net reaches keeps the tile's name for it.
        alone = 0
        for instance, offset in shift.items():
            for net in tile_nets:
                if (instance, net.name) in joined:
                    continue
                ports = [words[1] for words in net.conn if words[0] == "*P"]
                name = rename(net.name, offset)
                junctions = {port: f"{name}{delimiter}{node_block + number}" for number, port in enumerate(ports)}
                if ports:
                    alone += 1

                def node_name(node, offset=offset, junctions=junctions):
                    return junctions[node] if node in junctions else rename(node, offset)

                conn = [[words[0], rename(words[1], offset)] + words[2:] for words in net.conn if words[0] == "*I"]
                caps = [(node_name(node), value) for node, value in grounded(net, own_test(net))]
                resistors = [(node_name(first), node_name(second), value) for first, second, value in net.resistors]
                write_net(out, name, net.total, conn, caps, resistors)
    print(f"{len(instances)} tiles ({', '.join(region_names[index] for index in sorted(instances))}), "
          f"{merged} top nets joined with tile nets, {alone} tile port nets without a top net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
