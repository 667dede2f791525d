#!/usr/bin/env python3
"""Top SPEF with each net that crosses a partition's boundary joined to the partition's half of it.

A flat session that reads both levels' SPEF keeps one half of such a net only, because the two D_NETs
annotate the same driver. The partition's pin and port become one internal node, and coupling capacitance on
the joined nets is grounded, as static timing treats it.
"""

import argparse
import re
import sys


def read_lines(path):
    with open(path) as stream:
        for line in stream:
            yield line.rstrip("\n")


def header_value(lines, key):
    for line in lines:
        if line.startswith(key + " "):
            return line.split(None, 1)[1].strip()
    return None


PREFIXES = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


def unit_value(lines, key, base, path):
    """Size of one SPEF unit of a quantity, in its base unit (OHM, F)."""
    text = header_value(lines, key)
    fields = text.split() if text else []
    if len(fields) != 2 or not fields[1].upper().endswith(base) or fields[1].upper()[:-len(base)] not in PREFIXES:
        sys.exit(f"error: {path} has no usable {key} ({text})")
    return float(fields[0]) * PREFIXES[fields[1].upper()[:-len(base)]]


def read_head(path):
    head = []
    for line in read_lines(path):
        if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
            break
        head.append(line)
    return head


class NetBlock:
    """One D_NET, kept as its sections."""

    def __init__(self, name, cap):
        self.name = name
        self.cap = cap
        self.conn = []
        self.caps = []
        self.ress = []


def parse_blocks(lines, keep):
    """The D_NETs of a SPEF; 'keep' decides from the *CONN lines whether a block is kept."""
    block = None
    section = None
    for line in lines:
        if line.startswith("*D_NET "):
            fields = line.split()
            block = NetBlock(fields[1], float(fields[2]))
            section = None
            continue
        if block is None:
            continue
        if line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            if keep(block):
                yield block
            block = None
        elif line.strip():
            getattr(block, section + "s" if section != "conn" else "conn").append(line)


def read_partition(path):
    """Name map and the D_NET of each port of the partition's SPEF."""
    names = {}
    ports = {}
    in_map = False
    lines = read_lines(path)
    head = []
    for line in lines:
        head.append(line)
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*PORTS"):
                break
            if line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = flat_spef_name(name)
    blocks = {}

    def keep(block):
        return any(entry.startswith("*P ") for entry in block.conn)

    for block in parse_blocks(lines, keep):
        for entry in block.conn:
            if entry.startswith("*P "):
                ports[entry.split()[1]] = block
    return head, names, ports


# a slash inside a partition's instance name (a unit that synthesis kept, then flattened) is part of the name,
# but a top-level SPEF name cannot carry it, so the flat session's copies name those cells with a dot
def flat_spef_name(name):
    return re.sub(r"(?<!\\)/", r"\\.", name)


def flat_netlist(source, target):
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            out.write(re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "."), line))


def node_base(node):
    return node.rsplit(":", 1)[0] if ":" in node else node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("output")
    parser.add_argument("partition_output")
    parser.add_argument("--netlist", nargs=2, metavar=("PARTITION_NETLIST", "OUTPUT"))
    parser.add_argument("--master", default="pim_partition")
    arguments = parser.parse_args()

    # the partition's SPEF and netlist with the flat session's names
    with open(arguments.partition_output, "w") as out:
        in_map = False
        for line in read_lines(arguments.partition):
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*"):
                index, name = line.split(None, 1)
                line = f"{index} {flat_spef_name(name)}"
            out.write(line + "\n")
    if arguments.netlist:
        flat_netlist(*arguments.netlist)

    partition_head, partition_names, partition_ports = read_partition(arguments.partition)
    if not partition_ports:
        sys.exit("error: the partition's SPEF has no port nets")
    divider = header_value(partition_head, "*DIVIDER")

    # the partition's half is written in the top's units
    top_head = read_head(arguments.top)
    scale = {key: unit_value(partition_head, key, base, arguments.partition) / unit_value(top_head, key, base, arguments.top)
             for key, base in (("*C_UNIT", "F"), ("*R_UNIT", "OHM"))}

    top_names = {}
    stitched = 0
    missing = []
    broken = []
    with open(arguments.output, "w") as out:
        lines = read_lines(arguments.top)
        in_map = False
        block = None
        section = None
        for line in lines:
            if block is None:
                if line.startswith("*DIVIDER") and line.split()[1] != divider:
                    sys.exit(f"error: the levels' SPEF dividers differ ({line.split()[1]}, {divider})")
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not line.startswith("*PORTS") and \
                        not line.startswith("*D_NET"):
                    index, name = line.split(None, 1)
                    top_names[index] = name
                elif line.startswith("*PORTS"):
                    in_map = False
                if line.startswith("*D_NET "):
                    fields = line.split()
                    block = NetBlock(fields[1], float(fields[2]))
                    section = None
                    continue
                out.write(line + "\n")
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                crossings = [entry for entry in block.conn
                             if entry.startswith("*I ") and re.search(r"\*D\s+" + re.escape(arguments.master) + r"\b", entry)]
                if crossings:
                    merged = stitch(block, crossings, top_names, partition_names, partition_ports, divider, scale,
                                    missing)
                    stitched += merged
                    broken.extend(f"{block.name}: {problem}" for problem in unreached(block))
                write_block(out, block)
                block = None
            elif line.strip():
                if section == "conn":
                    block.conn.append(line)
                elif section == "cap":
                    block.caps.append(line)
                else:
                    block.ress.append(line)
    if missing:
        for entry in missing[:10]:
            print(f"error: no partition net for {entry}", file=sys.stderr)
        sys.exit(f"error: {len(missing)} partition pins without a port net in the partition's SPEF")
    if broken:
        for entry in broken[:10]:
            print(f"error: joined net {entry}", file=sys.stderr)
        sys.exit(f"error: {len(broken)} nodes of joined nets have no resistive path from their driver")
    print(f"stitched {stitched} partition pins into their top nets")


def stitch(block, crossings, top_names, partition_names, partition_ports, divider, scale, missing):
    own = set()
    caps = {}
    ress = []
    conn = [entry for entry in block.conn if entry not in crossings]

    # new node numbers start above the top's own, so no joined node takes an existing name
    numbers = [int(node.rsplit(":", 1)[1]) for line in block.caps + block.ress for node in line.split()[1:-1]
               if node.startswith(block.name + ":") and node.rsplit(":", 1)[1].isdigit()]
    next_number = [max(numbers, default=0)]

    def new_node():
        next_number[0] += 1
        return f"{block.name}:{next_number[0]}"

    junctions = {entry.split()[1]: new_node() for entry in crossings}
    for entry in conn:
        own.add(entry.split()[1])

    def top_node(node):
        return junctions.get(node, node)

    def is_own_top(node):
        return node in own or node in junctions or node_base(node) == block.name

    # the top's half
    for line in block.caps:
        fields = line.split()
        if len(fields) == 3:
            node = top_node(fields[1])
            caps[node] = caps.get(node, 0.0) + float(fields[2])
        else:
            first, second, value = fields[1], fields[2], float(fields[3])
            node = first if is_own_top(first) else second
            node = top_node(node)
            caps[node] = caps.get(node, 0.0) + value
    for line in block.ress:
        fields = line.split()
        ress.append((top_node(fields[1]), top_node(fields[2]), fields[3]))

    # each partition's half
    merged = 0
    for entry in crossings:
        node = entry.split()[1]
        instance, port = node.rsplit(":", 1)
        instance_name = top_names.get(instance, instance)
        port_net = partition_ports.get(port)
        if port_net is None:
            missing.append(f"{instance_name}:{port}")
            continue
        internal = port_net.name + ":"
        inner = {}
        pins = set()

        def rename(node_name):
            if node_name == port:
                return junctions[node]
            if node_name.startswith(internal):
                if node_name not in inner:
                    inner[node_name] = new_node()
                return inner[node_name]
            if ":" not in node_name:
                sys.exit(f"error: the partition's net {port_net.name} joins the ports {port} and {node_name}")
            base, pin = node_name.rsplit(":", 1)
            return f"{instance_name}{divider}{partition_names.get(base, base)}:{pin}"

        for item in port_net.conn:
            fields = item.split()
            if fields[0] == "*P":
                continue
            pins.add(fields[1])
            fields[1] = rename(fields[1])
            conn.append(" ".join(fields))

        def is_own(node_name):
            return node_name == port or node_name.startswith(internal) or node_name in pins

        for line in port_net.caps:
            fields = line.split()
            if len(fields) == 3:
                target = rename(fields[1])
                caps[target] = caps.get(target, 0.0) + float(fields[2]) * scale["*C_UNIT"]
            else:
                first, second, value = fields[1], fields[2], float(fields[3])
                target = rename(first if is_own(first) else second)
                caps[target] = caps.get(target, 0.0) + value * scale["*C_UNIT"]
        for line in port_net.ress:
            fields = line.split()
            value = fields[3] if scale["*R_UNIT"] == 1 else f"{float(fields[3]) * scale['*R_UNIT']:.6g}"
            ress.append((rename(fields[1]), rename(fields[2]), value))
        merged += 1

    block.conn = conn
    block.caps = [f"{index + 1} {node} {value:.6g}" for index, (node, value) in enumerate(caps.items())]
    block.ress = [f"{index + 1} {a} {b} {value}" for index, (a, b, value) in enumerate(ress)]
    block.cap = sum(caps.values())
    return merged


# a load that the network does not reach would be timed with no wire delay at all
def unreached(block):
    links = {}
    for line in block.ress:
        _, first, second, _ = line.split()
        links.setdefault(first, []).append(second)
        links.setdefault(second, []).append(first)
    drivers = [entry.split()[1] for entry in block.conn
               if entry.split()[:3:2] in (["*I", "O"], ["*I", "B"], ["*P", "I"], ["*P", "B"])]
    reached = set(drivers)
    stack = list(drivers)
    while stack:
        for node in links.get(stack.pop(), []):
            if node not in reached:
                reached.add(node)
                stack.append(node)
    if not drivers:
        return ["no driver"]
    nodes = [entry.split()[1] for entry in block.conn] + [line.split()[1] for line in block.caps]
    return sorted({node for node in nodes if node not in reached})


def write_block(out, block):
    out.write(f"*D_NET {block.name} {block.cap:.6g}\n*CONN\n")
    for line in block.conn:
        out.write(line + "\n")
    out.write("*CAP\n")
    for line in block.caps:
        out.write(line + "\n")
    out.write("*RES\n")
    for line in block.ress:
        out.write(line + "\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    main()
