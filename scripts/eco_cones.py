#!/usr/bin/env python3
import gzip
import hashlib
import heapq
import json
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)")
CANDIDATES = 12
TRIAL_LIMIT = 3000


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def leaf_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def is_boundary(cell_type):
    # registers, clock gates and macros end a cone
    return SEQUENTIAL.match(cell_type) is not None or "_ASAP7_" not in cell_type


def pin_name(cell, pin, index):
    return pin if len(cell["connections"][pin]) == 1 else f"{pin}[{index}]"


def port_name(port, name, index):
    return name if len(port["bits"]) == 1 else f"{name}[{index}]"


class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit(f"{path}: expected one top module, found {tops}")
        self.module = design["modules"][tops[0]]
        self.cells = self.module["cells"]
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", port_name(port, name, index))
                else:
                    self.loads.setdefault(bit, []).append(("port", port_name(port, name, index)))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                output = cell["port_directions"].get(pin) == "output"
                for index, bit in enumerate(bits):
                    if output:
                        self.driver[bit] = ("cell", name, pin_name(cell, pin, index))
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin_name(cell, pin, index)))
        self.order = self.topological_order()
        self.names = {}
        for net, entry in self.module["netnames"].items():
            for bit in entry["bits"]:
                if not isinstance(bit, str):
                    self.names.setdefault(bit, net)

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin_name(cell, pin, index), bit) for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "input" for index, bit in enumerate(bits)]

    def outputs(self, name):
        cell = self.cells[name]
        return [(pin_name(cell, pin, index), bit) for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "output" for index, bit in enumerate(bits)]

    def topological_order(self):
        gates = [name for name, cell in self.cells.items() if not is_boundary(cell["type"])]
        pending = {}
        users = {}
        for name in gates:
            count = 0
            for _, bit in self.inputs(name):
                source = self.driver.get(bit)
                if source and source[0] == "cell" and not is_boundary(self.cells[source[1]]["type"]):
                    count += 1
                    users.setdefault(source[1], []).append(name)
            pending[name] = count
        ready = [name for name in gates if pending[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            sys.exit("combinational loop in the netlist")
        self.level = {}
        for name in order:
            depth = 0
            for _, bit in self.inputs(name):
                source = self.driver.get(bit)
                if source and source[0] == "cell" and source[1] in self.level:
                    depth = max(depth, self.level[source[1]])
            self.level[name] = depth + 1
        return order

    def leaf(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        source = self.driver.get(bit)
        if source is None:
            return 0
        if source[0] == "port":
            return leaf_word(("port", source[1]))
        return leaf_word(("register", source[1], source[2]))

    def simulate(self, substitutions=None):
        words = {}
        for bit, source in self.driver.items():
            if source[0] == "port" or is_boundary(self.cells[source[1]]["type"]):
                words[bit] = self.leaf(bit)
        for name in self.order:
            self.evaluate(name, words, substitutions)
        return words

    def evaluate(self, name, words, substitutions=None):
        cell = self.cells[name]
        values = {}
        for pin, bit in self.inputs(name):
            if substitutions and (name, pin) in substitutions:
                bit = substitutions[(name, pin)]
            values[pin] = words[bit] if bit in words else self.leaf(bit)
        for pin, bit in self.outputs(name):
            function = self.functions.get((cell["type"], pin))
            if function is None:
                sys.exit(f"no function for {cell['type']}/{pin}")
            words[bit] = eval(function, {}, {"v": values}) & MASK

    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            if is_boundary(cell["type"]):
                for pin, bit in self.inputs(name):
                    points[("cell", name, pin)] = bit
        for name, port in self.module["ports"].items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("port", port_name(port, name, index))] = bit
        return points


# endpoints of a layout netlist against the revised synthesized one, on random words
# scan inputs, scan outputs and the flop masters are the layout's own and are left out
def compare(layout_path, revised_path, liberty):
    functions = liberty_functions(liberty)
    layout = Netlist(layout_path, functions)
    revised = Netlist(revised_path, functions)
    layout_words = layout.simulate()
    revised_words = revised.simulate()
    layout_points = layout.endpoints()
    compared = 0
    differing = []
    missing = []
    for point, bit in sorted(revised.endpoints().items()):
        if point[0] == "port" and point[1].startswith("scan_out"):
            continue
        if point not in layout_points:
            missing.append(point)
            continue
        compared += 1
        layout_bit = layout_points[point]
        layout_word = layout_words[layout_bit] if layout_bit in layout_words else layout.leaf(layout_bit)
        revised_word = revised_words[bit] if bit in revised_words else revised.leaf(bit)
        if layout_word != revised_word:
            differing.append(point)
    for point in differing[:20]:
        print("eco compare: differs", "/".join(point[1:]))
    for point in missing[:20]:
        print("eco compare: missing in the layout", "/".join(point[1:]))
    verdict = "PASS" if not differing and not missing and compared else "FAIL"
    print(f"eco compare: {compared} endpoints on {WIDTH} random words, {len(differing)} differ, "
          f"{len(missing)} missing: {verdict}")
    return verdict == "PASS"


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--compare":
        if len(sys.argv) < 5:
            sys.exit("usage: eco_cones.py --compare LAYOUT.json REVISED.json LIBERTY...")
        sys.exit(0 if compare(sys.argv[2], sys.argv[3], sys.argv[4:]) else 1)
    if len(sys.argv) < 5:
        sys.exit("usage: eco_cones.py BASE.json REVISED.json PATCH.txt LIBERTY...")
    base_path, revised_path, patch_path = sys.argv[1:4]
    functions = liberty_functions(sys.argv[4:])
    base = Netlist(base_path, functions)
    revised = Netlist(revised_path, functions)

    # registers and macros
    def boundary(netlist):
        return {name: cell["type"] for name, cell in netlist.cells.items() if is_boundary(cell["type"])}
    base_registers = boundary(base)
    revised_registers = boundary(revised)
    added_registers = sorted(set(revised_registers) - set(base_registers))
    removed_registers = sorted(set(base_registers) - set(revised_registers))
    for name in set(base_registers) & set(revised_registers):
        if base_registers[name] != revised_registers[name]:
            sys.exit(f"register {name} changes from {base_registers[name]} to {revised_registers[name]}")

    base_words = base.simulate()
    revised_words = revised.simulate()
    base_points = base.endpoints()
    revised_points = revised.endpoints()

    def word(netlist, words, bit):
        return words[bit] if bit in words else netlist.leaf(bit)

    changed = {}
    for point, bit in revised_points.items():
        if point[0] == "cell" and point[1] in added_registers:
            changed[point] = bit
        elif point not in base_points:
            sys.exit(f"endpoint {'/'.join(point[1:])} has no counterpart in the base netlist")
        elif word(revised, revised_words, bit) != word(base, base_words, base_points[point]):
            changed[point] = bit
    print(f"eco cones: {len(changed)} endpoints changed, {len(added_registers)} registers added, "
          f"{len(removed_registers)} removed")

    # base drivers by function, root drivers ahead of buffers
    known = {}
    for bit, value in base_words.items():
        source = base.driver[bit]
        buffered = source[0] == "cell" and base.cells[source[1]]["type"].startswith("BUF")
        entry = ("port", source[1]) if source[0] == "port" else ("pin", source[1], source[2])
        known.setdefault(value, [[], []])[1 if buffered else 0].append(entry)

    # new gates: the revised netlist's functions that the base lacks, leaves first, each tried in place of
    # the nearest base net for that net's loads in the new gate's own module
    common = {point: (base_points[point], revised_points[point]) for point in revised_points if point in base_points}
    endpoint_of = {}
    for point, (bit, _) in common.items():
        if not isinstance(bit, str):
            endpoint_of.setdefault(bit, []).append(point)
    expected = {point: word(revised, revised_words, bit) for point, (_, bit) in common.items()}
    state = dict(base_words)
    missing = {point for point, (bit, _) in common.items() if word(base, state, bit) != expected[point]}
    position = {name: index for index, name in enumerate(base.order)}
    new_cells = {}
    new_nets = {}
    available = set(known)
    substitutions = {}
    overrides = {}
    trials = 0
    print(f"eco cones: {len(missing)} endpoints to settle")
    def take_cone(bit):
        if isinstance(bit, str) or word(revised, revised_words, bit) in available:
            return
        source = revised.driver.get(bit)
        if source is None or source[0] != "cell" or is_boundary(revised.cells[source[1]]["type"]):
            sys.exit(f"no gate makes bit {bit} of the revised netlist")
        for _, input_bit in revised.inputs(source[1]):
            take_cone(input_bit)
        new_cells[source[1]] = True
        for _, output in revised.outputs(source[1]):
            new_nets.setdefault(output, f"eco_net_{len(new_nets)}")
            available.add(revised_words[output])

    def substitute(bit, scope, label):
        nonlocal missing, trials
        value = revised_words[bit]
        ranked = []
        for candidate, loads in base.loads.items():
            pins = [(load[1], load[2]) for load in loads if load[0] == "cell"
                    and load[1].startswith(scope) and "/" not in load[1][len(scope):]
                    and (load[1], load[2]) not in substitutions]
            if pins and candidate in state and state[candidate] != value:
                ranked.append((bin(value ^ state[candidate]).count("1"), candidate, pins))
        ranked.sort(key=lambda item: item[0])
        for _, candidate, pins in ranked[:CANDIDATES]:
            trials += 1
            gates = {pin: value for pin in pins if pin[0] in position}
            direct = {("cell",) + pin for pin in pins if pin[0] not in position}
            overlay = simulate_change(base, state, position, gates)
            touched = {point for b in overlay for point in endpoint_of.get(b, [])} | direct

            def trial_word(point):
                if point in direct:
                    return value
                if point in overrides:
                    return overrides[point]
                endpoint_bit = common[point][0]
                return overlay[endpoint_bit] if endpoint_bit in overlay else word(base, state, endpoint_bit)
            now = {point for point in touched if trial_word(point) != expected[point]}
            fixed = (touched & missing) - now
            if fixed and not (now - missing):
                state.update(overlay)
                available.update(overlay.values())
                overrides.update(dict.fromkeys(direct, value))
                missing = (missing - touched) | now
                for pin in pins:
                    substitutions[pin] = (bit, candidate)
                print(f"eco cones: {label} replaces {base_net_name(candidate)} at {len(pins)} pins, "
                      f"{len(missing)} endpoints left")
                return True
        return False

    def base_net_name(bit):
        return base.names.get(bit, str(bit))

    # named nets of both netlists whose function differs are tried first
    seeds = {}
    for net, entry in revised.module["netnames"].items():
        last = net.rsplit("/", 1)[-1]
        if "$" in net or re.fullmatch(r"_\d+_", last) or net not in base.module["netnames"]:
            continue
        for bit in entry["bits"]:
            if not isinstance(bit, str) and bit in revised_words and revised_words[bit] not in available:
                if bit not in seeds or len(net) < len(seeds[bit]):
                    seeds[bit] = net
    print(f"eco cones: {len(seeds)} named bits differ")
    def depth(bit):
        source = revised.driver.get(bit)
        return revised.level.get(source[1], 0) if source and source[0] == "cell" else 0
    for bit, net in sorted(seeds.items(), key=lambda item: (depth(item[0]), item[1])):
        if not missing:
            break
        if revised_words[bit] in available:
            continue
        take_cone(bit)
        driver = revised.driver[bit][1]
        substitute(bit, driver.rsplit("/", 1)[0] + "/" if "/" in driver else "", net)

    # then the other new functions, leaves first
    for name in sorted(revised.order, key=lambda gate: (revised.level[gate], gate)):
        if not missing or trials >= TRIAL_LIMIT:
            break
        outputs = [bit for _, bit in revised.outputs(name) if revised_words[bit] not in available]
        if not outputs or not all(isinstance(bit, str) or word(revised, revised_words, bit) in available
                                  for _, bit in revised.inputs(name)):
            continue
        scope = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        take_cone(outputs[0])
        for bit in outputs:
            substitute(bit, scope, name)
    print(f"eco cones: {trials} substitutions tried")

    # base drivers by function once substituted
    known = {}
    for bit, value in state.items():
        source = base.driver[bit]
        buffered = source[0] == "cell" and base.cells[source[1]]["type"].startswith("BUF")
        entry = ("port", source[1]) if source[0] == "port" else ("pin", source[1], source[2])
        known.setdefault(value, [[], []])[1 if buffered else 0].append(entry)

    # whatever substitution did not settle gets its whole revised cone
    unsettled = sorted(missing) + [point for point in changed if point not in common]
    copied = {point: changed[point] for point in unsettled}
    print(f"eco cones: {len(unsettled)} endpoints take their revised cone")

    references = {}

    def reference(bit):
        if bit in references:
            return references[bit]
        if isinstance(bit, str):
            sys.exit(f"constant {bit} in a changed cone")
        value = revised_words.get(bit, revised.leaf(bit))
        source = revised.driver.get(bit)
        if source and source[0] == "cell" and source[1] in added_registers:
            result = ("existing", (("pin", source[1], source[2]),))
        elif bit in new_nets:
            result = ("new", new_nets[bit])
        elif value in known:
            roots, buffers = known[value]
            result = ("existing", tuple(roots + buffers))
        else:
            if source is None or source[0] != "cell":
                sys.exit(f"bit {bit} has no driver in the revised netlist")
            new_cells[source[1]] = True
            for _, out in revised.outputs(source[1]):
                new_nets.setdefault(out, f"eco_net_{len(new_nets)}")
            result = ("new", new_nets[bit])
        references[bit] = result
        return result

    cell_inputs = {}
    endpoint_refs = [(point, reference(bit)) for point, bit in copied.items()]
    while True:
        todo = [name for name in new_cells if name not in cell_inputs]
        if not todo:
            break
        for name in todo:
            cell_inputs[name] = [(pin, reference(bit)) for pin, bit in revised.inputs(name)]

    # new gates that nothing reads are dropped
    read = set()
    for _, ref in endpoint_refs:
        if ref[0] == "new":
            read.add(ref[1])
    for bit, _ in substitutions.values():
        read.add(new_nets[bit])
    changed_flag = True
    used = set()
    while changed_flag:
        changed_flag = False
        for name, pins in cell_inputs.items():
            if name in used:
                continue
            if any(new_nets.get(bit) in read for _, bit in revised.outputs(name)):
                used.add(name)
                changed_flag = True
                for _, ref in pins:
                    if ref[0] == "new":
                        read.add(ref[1])

    def text(ref):
        kind, value = ref
        if kind == "new":
            return f"net {value}"
        return "existing " + " ".join(f"{{{item[1]}}} {{{item[2]}}}" if item[0] == "pin"
                                      else f"port {{{item[1]}}}" for item in value)

    with open(patch_path, "w") as out:
        out.write(f"# {base_path} to {revised_path}, written by scripts/eco_cones.py\n")
        for name in added_registers:
            out.write(f"register {{{name}}} {revised.cells[name]['type']}\n")
        for name in removed_registers:
            out.write(f"remove {{{name}}}\n")
        for name in sorted(used):
            out.write(f"cell {{{name}}} {revised.cells[name]['type']}\n")
            for pin, bit in revised.outputs(name):
                if new_nets.get(bit) in read:
                    out.write(f"output {{{name}}} {pin} {new_nets[bit]}\n")
            for pin, ref in cell_inputs[name]:
                out.write(f"input {{{name}}} {pin} {text(ref)}\n")
        for (gate, pin), (bit, candidate) in sorted(substitutions.items()):
            source = base.driver[candidate]
            old = ("existing", ((("port", source[1]) if source[0] == "port" else ("pin", source[1], source[2])),))
            out.write(f"move {{{gate}}} {pin} {new_nets[bit]} {text(old)}\n")
            # the layout may have taken a synthesized buffer out, and then its loads move instead
            if base.cells[gate]["type"].startswith("BUF"):
                for load_gate, load_pin in buffer_loads(base, gate):
                    out.write(f"through {{{gate}}} {{{load_gate}}} {load_pin}\n")
        for point, ref in sorted(endpoint_refs):
            if point[0] == "cell":
                out.write(f"endpoint {{{point[1]}}} {point[2]} {text(ref)}\n")
            else:
                out.write(f"port {{{point[1]}}} {text(ref)}\n")
    print(f"eco cones: {len(used)} new gates, {len(substitutions)} base pins moved to them")


def buffer_loads(netlist, gate):
    loads = []
    for _, bit in netlist.outputs(gate):
        for load in netlist.loads.get(bit, []):
            if load[0] != "cell":
                sys.exit(f"buffer {gate} drives port {load[1]}: not handled")
            if netlist.cells[load[1]]["type"].startswith("BUF"):
                loads.extend(buffer_loads(netlist, load[1]))
            else:
                loads.append((load[1], load[2]))
    return loads


def simulate_change(netlist, words, position, pins):
    overlay = {}
    queue = sorted({gate for gate, _ in pins}, key=position.get)
    pending = set(queue)
    heap = [(position[gate], gate) for gate in queue]
    heapq.heapify(heap)
    while heap:
        _, name = heapq.heappop(heap)
        pending.discard(name)
        cell = netlist.cells[name]
        values = {}
        for pin, bit in netlist.inputs(name):
            if (name, pin) in pins:
                values[pin] = pins[(name, pin)]
            elif bit in overlay:
                values[pin] = overlay[bit]
            else:
                values[pin] = words[bit] if bit in words else netlist.leaf(bit)
        for pin, bit in netlist.outputs(name):
            result = eval(netlist.functions[(cell["type"], pin)], {}, {"v": values}) & MASK
            if result == words.get(bit):
                continue
            overlay[bit] = result
            for load in netlist.loads.get(bit, []):
                if load[0] == "cell" and load[1] in position and load[1] not in pending:
                    pending.add(load[1])
                    heapq.heappush(heap, (position[load[1]], load[1]))
    return overlay


if __name__ == "__main__":
    main()
