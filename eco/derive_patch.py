"""Derive a gate-level patch that turns a routed netlist into the function of a
newly synthesized one, for the registers whose next state differs.

Both netlists are flat, and registers keep their instance names. Every net of the
new cones is simulated against the old netlist on the same register states; a new
net whose values equal an old net's reuses that net, and the rest is copied."""

import argparse
import gzip
import json
import re
import sys

import numpy as np


# liberty functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                depth = 1
                position = pin.end()
                while depth:
                    next_open = body.find("{", position)
                    next_close = body.find("}", position)
                    if next_open >= 0 and next_open < next_close:
                        depth += 1
                        position = next_open + 1
                    else:
                        depth -= 1
                        position = next_close + 1
                pin_body = body[pin.end(): position]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&|+^]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            assert take() == ")", text
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    assert position == len(tokens), text
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# netlists

def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    body = text[module.end(): text.rindex("endmodule")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            name = name.strip()
            width = match.group(2)
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[^\s(\\]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).strip()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.aliases = {left.lstrip("\\"): right.lstrip("\\") for left, right in assigns}
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                if library and pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        library = self.cells.get(self.instances[name][0])
        return library is None or library["sequential"]

    def register_data(self, name):
        cell, pins = self.instances[name]
        return pins.get("D")


class Simulator:
    """Values of nets for a batch of register states and inputs."""

    def __init__(self, netlist, leaves, words):
        self.netlist = netlist
        self.leaves = leaves
        self.words = words
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.values = {}
        self.trees = {}

    def leaf(self, net):
        net = self.netlist.aliases.get(net, net)
        if net in ("1'b0", "1'h0"):
            return np.zeros_like(self.ones)
        if net in ("1'b1", "1'h1"):
            return self.ones.copy()
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.leaves(("net", net))
        instance, pin = driver
        if self.netlist.is_register(instance):
            function = self.netlist.cells[self.netlist.instances[instance][0]]["outputs"][pin]
            state = self.leaves(("register", instance))
            return ~state if function and function.startswith("IQN") else state
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            base = self.leaf(current)
            if base is not None:
                self.values[current] = base
                stack.pop()
                continue
            instance, pin = self.netlist.driver[self.netlist.aliases.get(current, current)]
            cell, pins = self.netlist.instances[instance]
            missing = [pins[input_pin] for input_pin in self.netlist.cells[cell]["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.trees:
                self.trees[key] = compile_function(self.netlist.cells[cell]["outputs"][pin])
            inputs = {input_pin: self.values[pins[input_pin]] for input_pin in pins
                      if input_pin in self.netlist.cells[cell]["inputs"]}
            self.values[current] = evaluate(self.trees[key], inputs, self.ones)
            stack.pop()
        return self.values[net]


def cone(netlist, nets):
    """Combinational instances behind the nets, up to registers and ports."""
    seen = set()
    stack = list(nets)
    instances = set()
    while stack:
        net = stack.pop()
        net = netlist.aliases.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_register(driver[0]):
            continue
        instances.add(driver[0])
        cell, pins = netlist.instances[driver[0]]
        for pin in netlist.cells[cell]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    return seen, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scope", required=True, help="instance prefix of the changed module")
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--words", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bias", action="append", default=[],
                        help="REGEX=GROUP:WIDTH, registers whose bits take few values so that ties occur")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    for netlist, path in ((old, arguments.old), (new, arguments.new)):
        unknown = sorted({cell for cell, pins in netlist.instances.values() if cell not in cells})
        macros = [cell for cell in unknown if not cell.startswith("fakeram")]
        if macros:
            sys.exit(f"FAIL {path}: no liberty for {macros[:5]}")

    # register states, some drawn from few values so that equal keys are common
    random = np.random.default_rng(arguments.seed)
    words = arguments.words
    states = {}
    biases = []
    for bias in arguments.bias:
        pattern, shape = bias.split("=")
        group, width = [int(value) for value in shape.split(":")]
        biases.append((re.compile(pattern), group, width))
    pools = {}

    def leaves(key):
        if key in states:
            return states[key]
        kind, name = key
        value = random.integers(0, 2 ** 63, size=words, dtype=np.uint64) * np.uint64(2) \
            + random.integers(0, 2, size=words, dtype=np.uint64)
        for regex, group, width in biases:
            match = regex.search(name)
            if kind == "register" and match:
                bit = int(match.group(1))
                field = bit // width
                slot = bit % width
                pool_key = (regex.pattern, slot)
                if pool_key not in pools:
                    pools[pool_key] = [random.integers(0, 2 ** 63, size=words, dtype=np.uint64) * np.uint64(2)
                                       + random.integers(0, 2, size=words, dtype=np.uint64) for _ in range(2)]
                choice = random.integers(0, 2 ** 63, size=words, dtype=np.uint64)
                choice_key = (regex.pattern, "choice", field)
                if choice_key not in pools:
                    pools[choice_key] = choice
                choice = pools[choice_key]
                low, high = pools[pool_key]
                half = np.uint64(words // 2)
                biased = (low & ~choice) | (high & choice)
                mask = np.zeros(words, dtype=np.uint64)
                mask[: words // 2] = np.uint64(0xFFFFFFFFFFFFFFFF)
                value = (biased & mask) | (value & ~mask)
        states[key] = value
        return value

    old_simulator = Simulator(old, leaves, words)
    new_simulator = Simulator(new, leaves, words)

    # registers of the module whose next state differs
    scope = arguments.scope
    registers = sorted(name for name in new.instances if name.startswith(scope) and new.is_register(name)
                       and new.register_data(name))
    targets = []
    for name in registers:
        if name not in old.instances:
            sys.exit(f"FAIL register {name} is missing from the old netlist")
        new_data = new_simulator.value(new.register_data(name))
        old_data = old_simulator.value(old.register_data(name))
        if not np.array_equal(new_data, old_data):
            targets.append(name)
    if not targets:
        sys.exit("FAIL no register of the scope changes its next state")

    # old nets by their values, in the cones of the scope's registers
    old_nets, old_cone = cone(old, [old.register_data(name) for name in registers])
    signatures = {}
    for net in sorted(old_nets):
        if net.startswith("1'"):
            continue
        value = old_simulator.value(net)
        signatures.setdefault(value.tobytes(), net)
    complements = {}
    for key, net in signatures.items():
        complements.setdefault((~np.frombuffer(key, dtype=np.uint64)).tobytes(), net)

    # copy each new gate whose output has no equal among the old nets
    added = []
    added_nets = {}
    counter = [0]
    mapped = {}

    def new_name():
        counter[0] += 1
        return f"{arguments.prefix}{counter[0]}"

    inverter = "INVx1_ASAP7_75t_R"

    def old_net_for(net):
        net = new.aliases.get(net, net)
        if net in mapped:
            return mapped[net]
        value = new_simulator.value(net)
        key = value.tobytes()
        driver = new.driver.get(net)
        if key in signatures:
            mapped[net] = signatures[key]
        elif driver is not None and new.is_register(driver[0]):
            sys.exit(f"FAIL no old net carries register output {net}")
        elif driver is None:
            sys.exit(f"FAIL no old net carries input {net}")
        elif key in complements and new.instances[driver[0]][0].startswith("INV"):
            output = new_name()
            added.append({"name": output, "master": inverter, "pins": {"A": complements[key], "Y": output},
                          "copied_from": None})
            added_nets[output] = True
            mapped[net] = output
        else:
            instance, pin = driver
            cell, pins = new.instances[instance]
            copy = {"name": new_name(), "master": cell, "pins": {}, "copied_from": instance}
            for input_pin in cells[cell]["inputs"]:
                if input_pin in pins:
                    copy["pins"][input_pin] = old_net_for(pins[input_pin])
            output = copy["name"]
            for output_pin in cells[cell]["outputs"]:
                if output_pin in pins:
                    if output_pin == pin:
                        copy["pins"][output_pin] = output
                    else:
                        copy["pins"][output_pin] = None
            added.append(copy)
            added_nets[output] = True
            mapped[net] = output
        return mapped[net]

    reconnected = []
    for name in targets:
        net = old_net_for(new.register_data(name))
        reconnected.append({"instance": name, "pin": "D", "from": old.register_data(name), "to": net})

    # old gates left without loads
    loads = {net: list(entries) for net, entries in old.loads.items()}
    for change in reconnected:
        loads[change["from"]] = [entry for entry in loads.get(change["from"], [])
                                 if entry != (change["instance"], "D")]
    for gate in added:
        for pin, net in gate["pins"].items():
            if net and pin in cells[gate["master"]]["inputs"]:
                loads.setdefault(net, []).append((gate["name"], pin))
    output_ports = {net for net, direction in old.ports.items() if direction == "output"}
    removed = []
    stack = [change["from"] for change in reconnected]
    while stack:
        net = stack.pop()
        if loads.get(net) or net in output_ports:
            continue
        driver = old.driver.get(net)
        if driver is None or old.is_register(driver[0]) or driver[0] in removed:
            continue
        cell, pins = old.instances[driver[0]]
        other_outputs = [pins[pin] for pin in cells[cell]["outputs"] if pin in pins and pins[pin] != net]
        if any(loads.get(other) for other in other_outputs):
            continue
        removed.append(driver[0])
        for pin in cells[cell]["inputs"]:
            if pin in pins:
                loads[pins[pin]] = [entry for entry in loads.get(pins[pin], []) if entry[0] != driver[0]]
                stack.append(pins[pin])

    # the patched netlist must give the new next state on every register of the scope
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items() if name not in removed}
    for change in reconnected:
        patched[change["instance"]][1]["D"] = change["to"]
    for gate in added:
        patched[gate["name"]] = (gate["master"], {pin: net for pin, net in gate["pins"].items() if net})
    check = Netlist.__new__(Netlist)
    check.ports, check.instances, check.cells, check.aliases = old.ports, patched, cells, old.aliases
    check.driver, check.loads = {}, {}
    for name, (cell, pins) in patched.items():
        for pin, net in pins.items():
            if pin in cells.get(cell, {"outputs": {}})["outputs"]:
                check.driver[net] = (name, pin)
    check_simulator = Simulator(check, leaves, words)
    mismatches = [name for name in registers
                  if not np.array_equal(check_simulator.value(patched[name][1]["D"]),
                                        new_simulator.value(new.register_data(name)))]
    if mismatches:
        sys.exit(f"FAIL the patched netlist differs from the new one at {mismatches[:5]}")

    patch = {"targets": targets, "added": added, "removed": sorted(removed), "reconnected": reconnected,
             "words": words, "seed": arguments.seed,
             "old_cone_gates": len(old_cone), "new_cone_gates": len(cone(new, [new.register_data(name) for name in targets])[1])}
    with open(arguments.out, "w") as out:
        json.dump(patch, out, indent=1)
    print(f"registers changed: {len(targets)} ({', '.join(targets)})")
    print(f"cells added: {len(added)}, removed: {len(removed)}, register inputs reconnected: {len(reconnected)}")
    print(f"patched netlist matches the new one on {words * 64} register states")


if __name__ == "__main__":
    main()
