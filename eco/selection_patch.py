"""Selection rule 2 patch: blackhole before static at equal length.

Each pair's compare in the routed netlist keeps its gates. Where the blackhole bits
of the pair differ, the rank inputs of that compare are forced, so that the
blackhole record takes the highest rank and the other the lowest. A forced input
is MAJ(Bi, !Bj, x) for an inverted rank x of the first record i or a rank of the
second record j, and MAJ(!Bi, Bj, x) otherwise, so no gate is removed.

The patched netlist is simulated against the synthesized changed RTL on every
register of the selection before the patch is written."""

import argparse
import json
import re
import sys

import numpy as np

import derive_patch as netlists

CANDIDATES = 7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scope", default="u_select.")
    parser.add_argument("--prefix", default="u_select.blackhole_")
    parser.add_argument("--majority", default="MAJx2_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx4_ASAP7_75t_L")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--words", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = netlists.read_liberty(arguments.lib)
    old = netlists.Netlist(arguments.old, cells)
    new = netlists.Netlist(arguments.new, cells)
    scope = arguments.scope

    def register(field, bit):
        name = f"{scope}candidate_{field}[{bit}]$_DFF_P_"
        if name not in old.instances:
            sys.exit(f"FAIL no register {name} in {arguments.old}")
        return name

    # register states: half uniform, half with each record's length drawn from two
    # values, so that equal keys are common
    random = np.random.default_rng(arguments.seed)
    words = arguments.words
    full = np.uint64(0xFFFFFFFFFFFFFFFF)
    half = np.zeros(words, dtype=np.uint64)
    half[: words // 2] = full

    def draw():
        return random.integers(0, 2 ** 63, size=words, dtype=np.uint64) * np.uint64(2) \
            + random.integers(0, 2, size=words, dtype=np.uint64)

    lengths = [(draw(), draw()) for _ in range(6)]
    choices = [draw() for _ in range(CANDIDATES)]
    states = {}

    def leaves(key):
        if key not in states:
            value = draw()
            match = re.fullmatch(re.escape(scope) + r"candidate_length\[(\d+)\]\$_DFF_P_", key[1])
            if key[0] == "register" and match:
                bit = int(match.group(1))
                low, high = lengths[bit % 6]
                choice = choices[bit // 6]
                value = (((low & ~choice) | (high & choice)) & half) | (value & ~half)
            states[key] = value
        return states[key]

    old_simulator = netlists.Simulator(old, leaves, words)
    new_simulator = netlists.Simulator(new, leaves, words)
    ones = np.full(words, full)

    def state(field, bit):
        return leaves(("register", register(field, bit)))

    def key(record):
        return [state("eligible", record)] + [state("length", 6 * record + bit) for bit in range(5, -1, -1)] \
            + [state("preferred", record), ~state("rank", 2 * record + 1), ~state("rank", 2 * record)]

    def at_least(first, second):
        greater = np.zeros(words, dtype=np.uint64)
        equal = ones.copy()
        for a, b in zip(first, second):
            greater |= equal & a & ~b
            equal &= ~(a ^ b)
        return greater | equal

    # nets of the selection by their values
    registers = sorted(name for name in old.instances if name.startswith(scope) and old.is_register(name)
                       and old.register_data(name))
    nets, gates = netlists.cone(old, [old.register_data(name) for name in registers])
    by_value = {}
    for net in sorted(nets):
        if not net.startswith("1'"):
            by_value.setdefault(old_simulator.value(net).tobytes(), []).append(net)

    # rank signals and their polarity, for each record
    rank_signal = {}
    for record in range(CANDIDATES):
        for bit in range(2):
            value = state("rank", 2 * record + bit)
            for net in by_value.get(value.tobytes(), []):
                rank_signal[net] = (record, True)
            for net in by_value.get((~value).tobytes(), []):
                rank_signal[net] = (record, False)

    added = []
    reconnected = []
    counter = [0]

    def add(master, pins):
        counter[0] += 1
        name = f"{arguments.prefix}{counter[0]}"
        output = f"{name}_y"
        pins = dict(pins, Y=output)
        added.append({"name": name, "master": master, "pins": pins})
        return output

    # the blackhole bit of each record in both polarities
    # A polarity feeds up to 24 forced inputs, too many for the register itself.
    blackhole = {}
    for record in range(CANDIDATES):
        name = register("blackhole", record)
        pins = old.instances[name][1]
        function = cells[old.instances[name][0]]["outputs"]
        output = [pin for pin in function if pin in pins][0]
        inverted = pins[output] if function[output].startswith("IQN") else None
        if inverted is None:
            sys.exit(f"FAIL {name} has no inverted output")
        blackhole[record] = {False: add(arguments.buffer, {"A": inverted}), True: add(arguments.inverter, {"A": inverted})}

    # each pair's compare, found by its value under the earlier rule
    pairs = []
    for first in range(CANDIDATES):
        for second in range(first + 1, CANDIDATES):
            value = at_least(key(first), key(second))
            found = by_value.get(value.tobytes()) or by_value.get((~value).tobytes())
            if not found:
                sys.exit(f"FAIL no net carries the compare of records {first} and {second}")
            pairs.append((first, second, found[0]))

    loads = old.loads
    for first, second, output in pairs:
        _, compare = netlists.cone(old, [output])
        inside = set(compare)
        forced = {}
        for gate in sorted(compare):
            cell, pins = old.instances[gate]
            driven = [pins[pin] for pin in cells[cell]["outputs"] if pin in pins]
            if any(net in rank_signal for net in driven):
                continue
            shared = [entry for net in driven if net != output for entry in loads.get(net, [])
                      if entry[0] not in inside]
            for pin in cells[cell]["inputs"]:
                net = pins.get(pin)
                if net not in rank_signal:
                    continue
                record, positive = rank_signal[net]
                if record not in (first, second):
                    continue
                if shared:
                    sys.exit(f"FAIL {gate} reads a rank of records {first} and {second} and feeds other logic")
                if net not in forced:
                    # the inverted rank rises where the first record is the only blackhole
                    if (record == first) != positive:
                        pins_in = {"A": blackhole[first][True], "B": blackhole[second][False], "C": net}
                    else:
                        pins_in = {"A": blackhole[first][False], "B": blackhole[second][True], "C": net}
                    forced[net] = add(arguments.majority, pins_in)
                reconnected.append({"instance": gate, "pin": pin, "from": net, "to": forced[net]})

    # the patched netlist against the changed rtl's
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items()}
    for change in reconnected:
        patched[change["instance"]][1][change["pin"]] = change["to"]
    for gate in added:
        patched[gate["name"]] = (gate["master"], dict(gate["pins"]))
    check = netlists.Netlist.__new__(netlists.Netlist)
    check.ports, check.instances, check.cells, check.aliases = old.ports, patched, cells, old.aliases
    check.driver, check.loads = {}, {}
    for name, (cell, pins) in patched.items():
        for pin, net in pins.items():
            if cell in cells and pin in cells[cell]["outputs"]:
                check.driver[net] = (name, pin)
    check_simulator = netlists.Simulator(check, leaves, words)
    changed = []
    mismatches = []
    for name in registers:
        expected = new_simulator.value(new.register_data(name))
        if not np.array_equal(old_simulator.value(old.register_data(name)), expected):
            changed.append(name)
        if not np.array_equal(check_simulator.value(patched[name][1]["D"]), expected):
            mismatches.append(name)
    if mismatches:
        sys.exit(f"FAIL the patched netlist differs from the changed rtl's at {mismatches[:5]}")

    patch = {"changed_registers": changed, "added": added, "removed": [], "reconnected": reconnected,
             "compares": [{"records": [first, second], "net": net} for first, second, net in pairs],
             "simulated_states": words * 64, "seed": arguments.seed}
    with open(arguments.out, "w") as out:
        json.dump(patch, out, indent=1)

    # the same patch as tcl lists for the layout stage
    def braced(items):
        return " ".join("{" + str(item) + "}" for item in items)

    with open(arguments.out.rsplit(".", 1)[0] + ".tcl", "w") as out:
        out.write("set patch_added {\n")
        for gate in added:
            pins = braced(value for pair in sorted(gate["pins"].items()) for value in pair)
            out.write(f"  {{{braced([gate['name'], gate['master']])} {{{pins}}}}}\n")
        out.write("}\nset patch_reconnected {\n")
        for change in reconnected:
            out.write(f"  {{{braced([change['instance'], change['pin'], change['from'], change['to']])}}}\n")
        out.write("}\nset patch_removed {}\n")
    print(f"registers whose next state changes: {len(changed)}")
    print(f"cells added: {len(added)}, removed: 0, pins reconnected: {len(reconnected)}")
    print(f"the patched netlist equals the changed rtl's on {words * 64} register states, "
          f"for all {len(registers)} registers of the selection")


if __name__ == "__main__":
    main()
