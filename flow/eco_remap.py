#!/usr/bin/env python3
"""Map the gates of a functional ECO's netlist patch anew onto the spare cells' kinds.

Synthesis builds the patch's cones from small gates, while the spares are mostly large OA and AO cells. Here
each cone is covered again by single cells of the spare kinds, every input pin of a cell taking one of a cut's
inputs (inputs may repeat, so an OA332 serves as a majority, an AND or an OA21). Cuts of up to six inputs are
enumerated over the patch's gates, each cut's function is looked up in a table of what each kind gives, and the
cover with the fewest cells, weighted by how scarce a kind is, is taken. Nets that leave the patch (the rewired
ends, the registers' inputs) and nets of the layout stay as they are. The result has the format of
flow/eco_netlist.py's patch, and the layout is proved equal to the RTL afterwards.
"""

import argparse
import collections
import importlib.util
import itertools
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco_netlist", os.path.join(HERE, "eco_netlist.py"))
netlist = importlib.util.module_from_spec(spec)
spec.loader.exec_module(netlist)

MAX_LEAVES = 6
LATE_ARRIVAL = 4.0
CUTS_PER_NET = 60
PARTIAL_CUTS = 1000


def say(text):
    print(f"eco_remap: {text}", flush=True)


def read_lists(path):
    text = open(path).read()
    lists = {}
    for name in ("eco_nets", "eco_registers", "eco_cells", "eco_rewired", "eco_swept"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"eco_remap: the patch has no list {name}")
        lists[name] = [line for line in match.group(1).split("\n") if line.strip()]
    sources = {}
    match = re.search(r"^set eco_sources \{\n(.*?)^\}", text, re.M | re.S)
    if match:
        for line in match.group(1).split("\n"):
            if line.strip():
                pair = re.match(r"^\s*\{\{([^{}]+)\} \{([^{}]+)\}\}$", line)
                if not pair:
                    raise SystemExit(f"eco_remap: unparsed eco_sources line '{line}'")
                sources[pair.group(1)] = pair.group(2)
    complements = {}
    match = re.search(r"^set eco_complements \{\n(.*?)^\}", text, re.M | re.S)
    if match:
        for line in match.group(1).split("\n"):
            if line.strip():
                pair = re.match(r"^\s*\{\{([^{}]+)\} \{([^{}]+)\}\}$", line)
                if not pair:
                    raise SystemExit(f"eco_remap: unparsed eco_complements line '{line}'")
                complements[pair.group(1)] = pair.group(2)
    return text.split("\n", 1)[0], lists, sources, complements


def parse_cell(line):
    match = re.match(r"^\s*\{\{?([^{}\s]+)\}? (\S+) \{(.*)\}\}$", line)
    if not match:
        raise SystemExit(f"eco_remap: unparsed cell line '{line}'")
    return match.group(1), match.group(2), dict(re.findall(r"(\w+) \{([^{}]*)\}", match.group(3)))


def leaf_patterns(leaves):
    """Values of each leaf over every combination, as the bits of one integer."""
    size = 1 << leaves
    return [sum(1 << value for value in range(size) if (value >> index) & 1) for index in range(leaves)]


def build_library(functions, kinds, flavour, weights):
    """For 1 to MAX_LEAVES leaves: truth table -> (cost, master, {pin: leaf index}), every leaf used."""
    library = [dict() for _ in range(MAX_LEAVES + 1)]
    for kind in kinds:
        master = f"{kind}_ASAP7_75t_{flavour}"
        if master not in functions or "Y" not in functions[master]:
            raise SystemExit(f"eco_remap: no Liberty function of {master}")
        names, evaluate = functions[master]["Y"]
        cost = weights.get(kind, 1.0)
        for leaves in range(1, MAX_LEAVES + 1):
            if leaves > len(names):
                break
            seen = library[leaves]
            patterns = leaf_patterns(leaves)
            full = (1 << (1 << leaves)) - 1
            for assignment in itertools.product(range(leaves), repeat=len(names)):
                if len(set(assignment)) != leaves:
                    continue
                table = evaluate([patterns[leaf] for leaf in assignment]) & full
                if table not in seen or seen[table][0] > cost:
                    seen[table] = (cost, master, dict(zip(names, assignment)))
    return library


def flip_variable(table, index, leaves):
    """The truth table with input index read inverted."""
    size = 1 << leaves
    result = 0
    for value in range(size):
        if (table >> (value ^ (1 << index))) & 1:
            result |= 1 << value
    return result


def limit_fanout(cells, registers, rewired_lines, lef_pins, limit, inverter, plentiful):
    """Keep every net of the patch to at most limit input pins of the patch's cells, registers and rewired ends.

    A gate of the patch whose net drives more is copied, if its kind is one of the plentiful ones, each copy
    taking a share of the pins in the order of their names, so that the bits of one word share a copy. A net
    that another kind, a register or the layout drives gets a tree of inverters instead: one inverter, and
    under it as many as the pins need, each driving its share.
    The copies' inputs count again, so the pass repeats until no net drives more than the limit.
    """
    cells = [(name, master, dict(pins)) for name, master, pins in cells]
    rewired = []
    for line in rewired_lines:
        match = re.match(r"^\s*\{\{([^{}]+)\} (\w+) \{([^{}]+)\}\}$", line)
        if not match:
            raise SystemExit(f"eco_remap: unparsed eco_rewired line '{line}'")
        rewired.append(list(match.groups()))
    regs = [(name, master, dict(pins)) for name, master, pins in registers]
    added = []
    counts = {"copies": 0, "inverters": 0, "trees": 0}
    serial = 0

    def fresh():
        nonlocal serial
        serial += 1
        return f"eco_fanout_{serial}"

    for _ in range(20):
        driver = {}
        for index, (name, master, pins) in enumerate(cells):
            for pin, net in pins.items():
                if lef_pins[master].get(pin) == "output":
                    driver[net] = index
        loads = collections.defaultdict(list)
        for index, (name, master, pins) in enumerate(cells):
            for pin, net in pins.items():
                if lef_pins[master].get(pin) == "input":
                    loads[net].append(("cell", index, pin, name))
        for index, (name, master, pins) in enumerate(regs):
            for pin, net in pins.items():
                if lef_pins[master].get(pin) == "input":
                    loads[net].append(("register", index, pin, name))
        for index, (instance, pin, net) in enumerate(rewired):
            loads[net].append(("rewired", index, pin, instance))
        heavy = sorted(net for net, pins in loads.items() if len(pins) > limit)
        if not heavy:
            return cells, regs, rewired, added, counts

        def move(load, net):
            kind, index, pin, _ = load
            if kind == "cell":
                cells[index][2][pin] = net
            elif kind == "register":
                regs[index][2][pin] = net
            else:
                rewired[index][2] = net

        for net in heavy:
            # A pin that reads the net twice (inputs repeated) stays with its cell's other pins.
            by_cell = collections.OrderedDict()
            for load in sorted(loads[net], key=lambda load: (load[3], load[2])):
                by_cell.setdefault((load[0], load[1]), []).append(load)
            groups = [[]]
            sizes = [0]
            for pins in by_cell.values():
                if sizes[-1] + len(pins) > limit and sizes[-1]:
                    groups.append([])
                    sizes.append(0)
                groups[-1].extend(pins)
                sizes[-1] += len(pins)
            if net in driver and (not plentiful or re.sub(r"_ASAP7_75t_\w+$", "", cells[driver[net]][1]) in plentiful):
                name, master, pins = cells[driver[net]]
                output = next(pin for pin in pins if lef_pins[master].get(pin) == "output")
                for group in groups[1:]:
                    copy_net = fresh()
                    copy_pins = dict(pins)
                    copy_pins[output] = copy_net
                    cells.append((f"{name}_f{serial}", master, copy_pins))
                    added.append(copy_net)
                    counts["copies"] += 1
                    for load in group:
                        move(load, copy_net)
            else:
                middle = fresh()
                cells.append((f"eco_spare_i{serial}", inverter, {"A": net, "Y": middle}))
                added.append(middle)
                counts["inverters"] += 1
                counts["trees"] += 1
                for group in groups:
                    leaf = fresh()
                    cells.append((f"eco_spare_i{serial}", inverter, {"A": middle, "Y": leaf}))
                    added.append(leaf)
                    counts["inverters"] += 1
                    for load in group:
                        move(load, leaf)
    raise SystemExit("eco_remap: the fanout pass did not settle in 20 rounds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kinds", required=True, help="KIND=WEIGHT pairs: the spare kinds and their cost")
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-fanout", type=int, default=6,
                        help="input pins of the patch that one net may drive at most")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--bound", default="", help="pattern of the RTL's net names that bound the cuts")
    parser.add_argument("--late", default="", help="file of flow/eco_netlist.py's mapping; the layout nets that "
                        "it takes for kept nets, and their complements, count as arriving late")
    parser.add_argument("--plentiful", default="", help="kinds whose gates the fanout pass copies; a net that "
                        "another kind drives gets a tree of inverters")
    args = parser.parse_args()

    texts, sequential = netlist.read_liberty(args.liberty)
    functions = {cell: {pin: netlist.compile_function(text) for pin, text in pins.items()}
                 for cell, pins in texts.items()}
    lef_pins = netlist.read_lef_pins(args.lef)
    weights = {}
    for entry in args.kinds.split():
        kind, weight = entry.split("=")
        weights[kind] = float(weight)
    library = build_library(functions, weights, args.flavour, weights)
    say("library: " + ", ".join(f"{len(tables)} functions of {leaves} inputs"
                                for leaves, tables in enumerate(library) if leaves))

    head, lists, sources, complements = read_lists(args.patch)
    # Nets of the RTL whose names match --bound end the cuts, so that each is one cell's output as the RTL
    # gives it; the cover reaches through every other net.
    bounds = {net for net, source in sources.items() if args.bound and re.search(args.bound, source)}
    say(f"{len(bounds)} nets named by the RTL bound the cuts")
    # The released next states that the patch takes (kept nets) come late, so that a cover behind them is
    # judged by the cells it puts after them.
    late = {}
    if args.late:
        for line in open(args.late):
            fields = line.split()
            if len(fields) == 3 and fields[2] == "kept":
                late[fields[1]] = LATE_ARRIVAL
        for net in list(late):
            if net in complements:
                late[complements[net]] = LATE_ARRIVAL
        for net, other in complements.items():
            if other in late:
                late[net] = LATE_ARRIVAL
    say(f"{len(late)} layout nets arrive late")
    cells = [parse_cell(line) for line in lists["eco_cells"]]
    registers = [parse_cell(line) for line in lists["eco_registers"]]

    # The patch as a graph of single-output gates
    driver = {}
    for name, master, pins in cells:
        outputs = [pin for pin in pins if lef_pins[master].get(pin) == "output"]
        if len(outputs) != 1:
            raise SystemExit(f"eco_remap: {name} ({master}) has {len(outputs)} outputs")
        driver[pins[outputs[0]]] = (name, master, pins, outputs[0])
    readers = collections.Counter()
    for name, master, pins in cells + registers:
        for pin, net in pins.items():
            if lef_pins[master].get(pin) == "input":
                readers[net] += 1
    roots = set()
    for line in lists["eco_rewired"]:
        roots.update(re.findall(r"\{([^{}]+)\}\}$", line.strip()))
    for name, master, pins in registers:
        roots.update(net for pin, net in pins.items() if lef_pins[master].get(pin) == "input")
    # A net of the patch that the layout also reads (none is expected) would have to stay.
    roots = {net for net in roots if net in driver}

    # Topological order and cuts
    order = []
    state = {}

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current not in driver or state.get(current) == 2:
                continue
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current) == 1:
                continue
            state[current] = 1
            stack.append((current, True))
            name, master, pins, output = driver[current]
            for pin, input_net in pins.items():
                if pin != output:
                    stack.append((input_net, False))

    for net in sorted(driver):
        visit(net)

    def gate_table(net, leaves):
        """Function of net over the leaves, by simulating the patch's gates."""
        values = {}
        size = 1 << len(leaves)
        full = (1 << size) - 1
        for index, leaf in enumerate(leaves):
            pattern = 0
            for value in range(size):
                if (value >> index) & 1:
                    pattern |= 1 << value
            values[leaf] = pattern
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name, master, pins, output = driver[current]
            names, evaluate = functions[master][output]
            pending = [pins[pin] for pin in names if pins[pin] not in values]
            if pending:
                stack.extend(pending)
                continue
            values[current] = evaluate([values[pins[pin]] for pin in names]) & full
            stack.pop()
        return values[net]

    cuts = {}
    for net in order:
        name, master, pins, output = driver[net]
        inputs = sorted({input_net for pin, input_net in pins.items() if pin != output})
        merged = {frozenset(inputs)}
        partial = [frozenset()]
        for input_net in inputs:
            options = ([] if input_net in bounds else cuts.get(input_net, [])) + [frozenset([input_net])]
            partial = [cut | option for cut in partial for option in options if len(cut | option) <= MAX_LEAVES]
            partial = sorted(set(partial), key=lambda cut: (len(cut), sorted(cut)))[:PARTIAL_CUTS]
        merged.update(partial)
        # The gate's own inputs always stay a cut, so that the gate can map to itself.
        trivial = frozenset(inputs)
        merged.discard(trivial)
        cuts[net] = [trivial] + sorted(merged, key=lambda cut: (len(cut), sorted(cut)))[:CUTS_PER_NET - 1]

    # Best match of each net: least depth, then cost by area flow
    best = {}
    depth = {}
    for net in order:
        options = []
        for cut in cuts[net]:
            leaves = sorted(cut)
            if len(leaves) > MAX_LEAVES or not leaves:
                continue
            table = gate_table(net, leaves)
            # A leaf that the layout also gives inverted may be read in either polarity.
            flippable = [index for index, leaf in enumerate(leaves) if leaf in complements]
            found = None
            for mask in range(1 << len(flippable)):
                flipped = table
                for bit, index in enumerate(flippable):
                    if (mask >> bit) & 1:
                        flipped = flip_variable(flipped, index, len(leaves))
                match = library[len(leaves)].get(flipped)
                if match and (found is None or match[0] < found[0][0]):
                    found = (match, [complements[leaf] if any((mask >> bit) & 1 and flippable[bit] == index
                                                            for bit in range(len(flippable))) else leaf
                                     for index, leaf in enumerate(leaves)])
            if found is None:
                continue
            (cost, master, assignment), leaves = found
            flow = cost
            for leaf in leaves:
                if leaf in best:
                    flow += best[leaf][0] / max(readers[leaf], 1)
            # Depth in cells from the registers and the layout's nets, an inverter counting a little over half
            arrival = max((depth.get(leaf, late.get(leaf, 0.0)) for leaf in leaves), default=0.0)
            arrival += 0.6 if master.startswith("INV") else 1.0
            options.append((flow, leaves, master, assignment, arrival))
        if not options:
            name, master, pins, output = driver[net]
            raise SystemExit(f"eco_remap: no spare kind gives {name} ({master}) even alone")
        # The change must meet setup on slow single-drive spares, so the least depth comes first and area second.
        best[net] = min(options, key=lambda option: (round(option[4], 1), option[0], len(option[1]), option[2]))
        depth[net] = best[net][4]

    # Cover from the roots
    chosen = {}
    stack = sorted(roots)
    while stack:
        net = stack.pop()
        if net in chosen or net not in driver:
            continue
        flow, leaves, master, assignment, _ = best[net]
        chosen[net] = (leaves, master, assignment)
        stack.extend(leaf for leaf in leaves if leaf in driver)

    # New patch
    serial = 0
    new_cells = []
    for net in sorted(chosen):
        leaves, master, assignment = chosen[net]
        serial += 1
        pins = {pin: leaves[leaf] for pin, leaf in assignment.items()}
        pins["Y"] = net
        new_cells.append((f"eco_spare_{serial}", master, pins))
    new_cells, new_registers, new_rewired, added_nets, split = limit_fanout(
        new_cells, registers, lists["eco_rewired"], lef_pins, args.max_fanout, args.inverter,
        set(args.plentiful.split()))
    say(f"fanout of at most {args.max_fanout}: {split['copies']} gates copied, {split['inverters']} inverters "
        f"on {split['trees']} nets that registers or the layout drive")
    used_nets = set(chosen) | set(added_nets)
    for leaves, master, assignment in chosen.values():
        used_nets.update(leaves)
    kept_nets = [line for line in lists["eco_nets"] if re.sub(r"^\s*\{|\}\s*$", "", line) in used_nets
                 or re.sub(r"^\s*\{|\}\s*$", "", line) not in driver]
    kept_nets += [f"  {{{net}}}" for net in added_nets]

    def pin_text(pins):
        return " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco_remap.py from {args.patch}\n")
        out.write("set eco_nets {\n" + "\n".join(kept_nets) + ("\n" if kept_nets else "") + "}\n")
        out.write("set eco_registers {\n" + "".join(f"  {{{{{name}}} {master} {{{pin_text(pins)}}}}}\n"
                                                    for name, master, pins in new_registers) + "}\n")
        out.write("set eco_cells {\n" + "".join(f"  {{{name} {master} {{{pin_text(pins)}}}}}\n"
                                                for name, master, pins in new_cells) + "}\n")
        out.write("set eco_rewired {\n" + "".join(f"  {{{{{instance}}} {pin} {{{net}}}}}\n"
                                                  for instance, pin, net in new_rewired) + "}\n")
        out.write("set eco_swept {\n" + "\n".join(lists["eco_swept"]) + ("\n" if lists["eco_swept"] else "") + "}\n")

    before = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for _, master, _ in cells)
    after = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for _, master, _ in new_cells)
    with open(args.report, "w") as out:
        out.write(f"gates of the synthesized patch: {len(cells)}\n")
        out.write("  " + " ".join(f"{kind} {count}" for kind, count in sorted(before.items())) + "\n")
        out.write(f"gates on the spare kinds: {len(new_cells)}\n")
        levels = collections.Counter(round(depth[net], 1) for net in roots if net in depth)
        out.write("cells from the registers to each register input or rewired end (an inverter 0.6), before the "
                  "fanout pass: " + " ".join(f"{level}:{count}" for level, count in sorted(levels.items())) + "\n")
        out.write("  " + " ".join(f"{kind} {count}" for kind, count in sorted(after.items())) + "\n")
    say(f"{len(cells)} gates of the patch covered by {len(new_cells)} cells of the spare kinds")


if __name__ == "__main__":
    main()
