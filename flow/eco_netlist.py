#!/usr/bin/env python3
# Functional ECO: the patch that turns the routed netlist into the resynthesized one
#
# Both netlists are simulated on the same random values at every register, macro and input port. An end
# (a register's or macro's data input, a clock gate's enable, an output port) whose values differ, or whose
# cone reads a new register, has changed. The fan-in cones of the changed ends are copied from the new
# netlist, except where a net of the new netlist equals a net that the layout already has, which is then
# used as it is. Two nets count as equal only over every combination of their inputs, so only nets of at most
# 18 inputs are taken: random values alone missed a read decode that differed at a handful of
# addresses. The gates that no longer drive anything are swept. The result is a Tcl file of lists that the
# ECO stage applies, and the layout is proved equal to the RTL afterwards.

import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        cell = pin = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                pins[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                pins[cell][pin] = words[1].rstrip(";").lower()
            elif words[0] == "USE" and cell and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[cell].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = pin = None
    return pins


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
    if expression.strip() in ("1", "0"):
        value = -1 if expression.strip() == "1" else 0
        return [], (lambda values, v=value: v)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    code = compile(expression, "<liberty>", "eval")

    def evaluate(values, code=code, names=names):
        return eval(code, {}, dict(zip(names, values)))

    return names, evaluate


def read_liberty(paths):
    """Output functions of the combinational cells; a cell with a flop, latch or no function is a boundary."""
    functions = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                cell = match.group(1)
                pin = None
                functions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                sequential.add(cell)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                functions[cell][pin] = match.group(1)
    return functions, sequential


def unescape(name):
    """A name as the layout database keeps it: an escaped identifier keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    """Ports with directions and instances as (cell, {pin: net}), from a flat structural Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    instances = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|[(){},.;]|\S", body)
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            direction = word
            position += 1
            width = None
            if tokens[position].startswith("["):
                high, low = (int(v) for v in tokens[position][1:-1].split(":"))
                width = (high, low)
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = unescape(tokens[position])
                    if direction != "wire":
                        if width:
                            step = -1 if width[0] >= width[1] else 1
                            for bit in range(width[0], width[1] + step, step):
                                ports[f"{name}[{bit}]"] = direction
                        else:
                            ports[name] = direction
                position += 1
            position += 1
            continue
        if word == "assign":
            raise SystemExit(f"eco_netlist: {path}: assign statements are not handled")
        # cell instance ( .pin(net), ... );
        cell = word
        name = unescape(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            raise SystemExit(f"eco_netlist: {path}: cannot read the statement at {cell} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise SystemExit(f"eco_netlist: {path}: cannot read pin {pin} of {name}")
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            bits.append(unescape(tokens[position]))
                        position += 1
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    position += 1
                else:
                    pins[pin] = unescape(tokens[position])
                    position += 1
                if tokens[position] != ")":
                    raise SystemExit(f"eco_netlist: {path}: pin {pin} of {name} is not one net")
                position += 1
            else:
                position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
        instances[name] = (cell, pins)
    return ports, instances


REGISTER_KIND = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def register_base(name):
    """A register's name without the kind of flop that synthesis appends ($_SDFFE_PP0P_ and the like)."""
    return REGISTER_KIND.sub("", name)


class Netlist:
    def __init__(self, path, lef_pins, functions, sequential, skip_prefix="", names=None):
        self.ports, self.instances = read_netlist(path)
        # A register whose enable or reset the change moved gets another kind in its name: it is paired with the
        # layout's register of the same name otherwise.
        if names:
            for name in [name for name in self.instances if name not in names.values()]:
                base = register_base(name)
                if base != name and base in names and names[base] not in self.instances:
                    self.instances[names[base]] = self.instances.pop(name)
        # Spare cells are not the design's logic: they are left out, with their tie cells, so that a spare
        # flop is not taken for a register that the new netlist lacks, nor a spare gate for dead logic, nor a
        # spare tie net for a constant to reuse.
        self.skipped = 0
        spare_outputs = set()
        if skip_prefix:
            for name in [name for name in self.instances if name.startswith(skip_prefix)]:
                cell, pins = self.instances.pop(name)
                directions = lef_pins.get(cell, {})
                spare_outputs.update(net for pin, net in pins.items() if directions.get(pin) == "output")
                self.skipped += 1
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        self.boundary = set()
        for name, (cell, pins) in self.instances.items():
            directions = lef_pins.get(cell)
            if directions is None:
                raise SystemExit(f"eco_netlist: no LEF view of {cell} ({name})")
            outputs = [pin for pin in pins if directions.get(pin) == "output"]
            combinational = cell not in sequential and outputs and all(pin in functions.get(cell, {}) for pin in outputs)
            if not combinational:
                self.boundary.add(name)
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_netlist: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif directions.get(pin) in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))
        # A net that a spare drove (a chain link into the next flop's scan input) starts from a value of its own.
        for net in spare_outputs:
            if net not in self.driver and net in self.loads:
                self.driver[net] = ("port", f"spare:{net}")
        self.functions = functions
        self.values = {}
        self.supports = {}
        self.exact = {}

    def ends(self, lef_pins):
        """Data inputs of registers, macros and clock gates, and output ports, with the net on each."""
        result = {}
        for name in self.boundary:
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if lef_pins[cell].get(pin) == "input" and pin not in CLOCK_AND_SCAN_PINS:
                    result[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                result[("port", name)] = name
        return result

    def value(self, net, seeds):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit(f"eco_netlist: net {current} has no driver")
            instance, pin = driver
            if instance == "port" or instance in self.boundary:
                self.values[current] = seeds(("port", pin) if instance == "port" else (instance, pin))
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            names, evaluate = self.functions[cell][pin]
            pending = [pins[name] for name in names if pins[name] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = evaluate([self.values[pins[name]] for name in names]) & MASK
            stack.pop()
        return self.values[net]


    def support(self, net):
        """Registers, macros and ports that a net's cone starts from."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if instance == "port" or instance in self.boundary:
                self.supports[current] = frozenset([("port", pin) if instance == "port" else (instance, pin)])
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            names = self.functions[cell][pin][0]
            pending = [pins[name] for name in names if pins[name] not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*(self.supports[pins[name]] for name in names))
            stack.pop()
        return self.supports[net]


    def exhaustive(self, net):
        """Values of a net over every combination of its support, for a support of a few dozen at most."""
        if net in self.exact:
            return self.exact[net]
        order = sorted(self.support(net))
        size = 1 << len(order)
        full = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(order):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            period = 1 << (index + 1)
            while period < size:
                pattern |= pattern << period
                period *= 2
            patterns[key] = pattern & full
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if instance == "port" or instance in self.boundary:
                values[current] = patterns[("port", pin) if instance == "port" else (instance, pin)]
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            names, evaluate = self.functions[cell][pin]
            pending = [pins[name] for name in names if pins[name] not in values]
            if pending:
                stack.extend(pending)
                continue
            values[current] = evaluate([values[pins[name]] for name in names]) & full
            stack.pop()
        self.exact[net] = values[net]
        return values[net]


CLOCK_AND_SCAN_PINS = {"CLK", "clk", "SE", "SI"}

# Nets of the replaced cones with at most this many inputs are compared over every input combination.
EXACT_SUPPORT = 18

# A net is taken for another only when its values are neither rare nor constant, since random values
# cannot tell apart two decodes that are both almost always 0.
RARE = WIDTH // 32


def boundary_seed(key):
    generator = random.Random("/".join(key))
    return generator.getrandbits(WIDTH)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--keep-out", default="", help="regular expression of instances whose nets are not reused")
    parser.add_argument("--scan-ports", default="^scan_out", help="output ports that scan stitching drives")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--spares", default="", help="name prefix of the layout's spare cells, which are skipped")
    parser.add_argument("--mapping", default="", help="file of the new netlist's nets taken for the layout's")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", required=True, help="TOML of the sign-off's exceptions to the frozen layout")
    parser.add_argument("--kept", default="", help="regular expression of the new netlist's kept nets that hold "
                        "released logic, matched to the layout's nets by random values beyond the exact support")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    texts, sequential = read_liberty(args.liberty)
    functions = {cell: {pin: compile_function(text) for pin, text in pins.items()} for cell, pins in texts.items()}
    layout = Netlist(args.layout, lef_pins, functions, sequential, args.spares)
    if args.spares and not layout.skipped:
        raise SystemExit(f"eco_netlist: the layout has no spare cell named {args.spares}*")
    layout_registers = {register_base(name): name for name in layout.boundary if register_base(name) != name}
    new = Netlist(args.new, lef_pins, functions, sequential, names=layout_registers)

    # Ends that changed
    layout_ends = layout.ends(lef_pins)
    new_ends = new.ends(lef_pins)
    scan_ports = re.compile(args.scan_ports)
    for ends in (layout_ends, new_ends):
        for key in [key for key in ends if key[0] == "port" and scan_ports.search(key[1])]:
            del ends[key]
    new_registers = sorted(name for name in new.boundary if name not in layout.instances)
    added = {(name, pin) for name in new_registers for pin in new.instances[name][1]}
    changed = []
    for key, net in sorted(new_ends.items()):
        if key not in layout_ends or new.support(net) & added:
            changed.append(key)
        elif new.value(net, boundary_seed) != layout.value(layout_ends[key], boundary_seed):
            changed.append(key)
    removed = sorted(key for key in layout_ends if key not in new_ends and key[0] != "port"
                     and key[0] in new.instances)
    gone = sorted(name for name in layout.boundary if name not in new.instances
                  and re.match(r"^(DFF|SDF)", layout.instances[name][0]))
    if removed or gone:
        raise SystemExit(f"eco_netlist: registers or ends that the new netlist lacks: {removed[:5]} {gone[:5]}")

    # Nets of the layout by their values, for reuse. Nets on ports, clocks and the kept-out instances are left
    # alone, and so are constants other than tie cells' outputs.
    keep_out = re.compile(args.keep_out) if args.keep_out else None
    by_value = {}
    for net, driver in layout.driver.items():
        instance, pin = driver
        if instance == "port" or net in layout.ports:
            continue
        if instance in layout.boundary and not re.match(r"^(DFF|SDF)", layout.instances[instance][0]):
            continue
        touches = [instance] + [load[0] for load in layout.loads.get(net, [])]
        if keep_out and any(keep_out.search(name) for name in touches if name != "port"):
            continue
        if any(load[0] == "port" for load in layout.loads.get(net, [])):
            continue
        value = layout.value(net, boundary_seed)
        if RARE <= bin(value).count("1") <= WIDTH - RARE:
            by_value.setdefault(value, net)

    # Nets of the cones that the changed ends leave, by their inputs, for an exact comparison
    by_support = {}
    seen = set()
    stack = [layout_ends[key] for key in changed if key in layout_ends]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        instance, pin = layout.driver[net]
        if instance == "port" or instance in layout.boundary:
            continue
        support = layout.support(net)
        if len(support) <= EXACT_SUPPORT:
            by_support.setdefault(support, []).append(net)
        cell, pins = layout.instances[instance]
        stack.extend(pins[name] for name in layout.functions[cell][pin][0])

    # Kept nets of the new netlist that hold released logic are taken for the layout's net of equal values and
    # inputs, the old nets of the changed ends first. Their support is too wide for an exact comparison, so the
    # equivalence proof of the final netlist is what shows them right.
    kept = re.compile(args.kept) if args.kept else None
    kept_values = {}
    if kept:
        for key in changed:
            if key in layout_ends:
                net = layout_ends[key]
                kept_values.setdefault(layout.value(net, boundary_seed), net)
        for value, net in by_value.items():
            kept_values.setdefault(value, net)

    def exact_match(net):
        support = new.support(net)
        if len(support) > EXACT_SUPPORT:
            return None
        for candidate in by_support.get(support, []):
            if layout.exhaustive(candidate) == new.exhaustive(net):
                return candidate
        return None

    # Cones of the changed ends, copied where the layout has no equal net
    mapped = {}
    reasons = {}
    cells = []
    nets = []
    sources = {}
    serial = 0

    def map_net(net):
        nonlocal serial
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            instance, pin = new.driver[current]
            value = new.value(current, boundary_seed)
            match = None
            if value in by_value and new.support(current) == layout.support(by_value[value]) and \
                    len(new.support(current)) <= EXACT_SUPPORT and \
                    new.exhaustive(current) == layout.exhaustive(by_value[value]):
                match = by_value[value]
            elif instance != "port" and instance not in new.boundary:
                match = exact_match(current)
            if not match and kept and kept.search(current) and value in kept_values and \
                    new.support(current) == layout.support(kept_values[value]):
                match = kept_values[value]
                reasons[current] = "kept"
            if match:
                mapped[current] = match
                reasons.setdefault(current, "equal")
                stack.pop()
                continue
            if instance == "port":
                mapped[current] = current
                stack.pop()
                continue
            if instance in new.boundary:
                if instance in layout.instances:
                    layout_net = layout.instances[instance][1].get(pin)
                    if layout_net is None:
                        raise SystemExit(f"eco_netlist: {instance}/{pin} is unconnected in the layout")
                    mapped[current] = layout_net
                else:
                    serial += 1
                    mapped[current] = f"{args.prefix}_net_{serial}"
                    nets.append(mapped[current])
                    sources[mapped[current]] = current
                stack.pop()
                continue
            cell, pins = new.instances[instance]
            # Buffers of the new netlist are left to the repair in layout.
            if texts[cell].get(pin) == "A" and "A" in pins:
                if pins["A"] in mapped:
                    mapped[current] = mapped[pins["A"]]
                    stack.pop()
                else:
                    stack.append(pins["A"])
                continue
            pending = [input_net for input_pin, input_net in pins.items()
                       if lef_pins[cell].get(input_pin) == "input" and input_net not in mapped]
            if pending:
                stack.extend(pending)
                continue
            serial += 1
            copy = f"{args.prefix}_cell_{serial}"
            connections = {}
            for other_pin, other_net in pins.items():
                if lef_pins[cell].get(other_pin) == "output":
                    if other_net not in mapped:
                        serial += 1
                        mapped[other_net] = f"{args.prefix}_net_{serial}"
                        nets.append(mapped[other_net])
                        sources[mapped[other_net]] = other_net
                    connections[other_pin] = mapped[other_net]
                else:
                    connections[other_pin] = mapped[other_net]
            cells.append((copy, cell, instance, connections))
            stack.pop()

    # New registers, with every input but clock and scan
    registers = []
    for name in new_registers:
        cell, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if pin in CLOCK_AND_SCAN_PINS:
                continue
            map_net(net)
            connections[pin] = mapped[net]
        registers.append((name, cell, connections))

    rewired = []
    for key in changed:
        instance, pin = key
        if instance in new_registers:
            continue
        net = new_ends[key]
        map_net(net)
        if instance == "port":
            raise SystemExit(f"eco_netlist: output port {pin} changed, which the ECO does not handle")
        rewired.append((instance, pin, mapped[net]))

    # Gates of the layout that drive nothing once the changed ends are rewired
    loads = {net: list(users) for net, users in layout.loads.items()}
    for instance, pin, _ in rewired:
        old = layout.instances[instance][1][pin]
        loads[old] = [load for load in loads[old] if load != (instance, pin)]
    reused = {mapped[net] for net in mapped}
    for _, _, _, connections in cells:
        reused.update(connections.values())
    for _, _, connections in registers:
        reused.update(connections.values())
    swept = []
    queue = [layout.instances[instance][1][pin] for instance, pin, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in reused or net in layout.ports:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in layout.boundary:
            continue
        instance = driver[0]
        if instance in swept:
            continue
        cell, pins = layout.instances[instance]
        outputs = [p for p in pins if lef_pins[cell].get(p) == "output"]
        if any(loads.get(pins[p]) or pins[p] in reused for p in outputs):
            continue
        swept.append(instance)
        for input_pin, input_net in pins.items():
            if lef_pins[cell].get(input_pin) == "input":
                loads[input_net] = [load for load in loads.get(input_net, []) if load != (instance, input_pin)]
                queue.append(input_net)

    def tcl_word(text):
        return "{" + text + "}"

    def odb_name(name):
        return name

    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/eco_netlist.py from {args.new} and {args.layout}\n")
        out.write("set eco_nets {\n" + "".join(f"  {tcl_word(net)}\n" for net in nets) + "}\n")
        out.write("set eco_registers {\n")
        for name, cell, connections in registers:
            pins = " ".join(f"{pin} {tcl_word(odb_name(net))}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{tcl_word(odb_name(name))} {cell} {{{pins}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for copy, cell, source, connections in cells:
            pins = " ".join(f"{pin} {tcl_word(odb_name(net))}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{copy} {cell} {{{pins}}}}}\n")
        out.write("}\nset eco_rewired {\n")
        for instance, pin, net in rewired:
            out.write(f"  {{{tcl_word(odb_name(instance))} {pin} {tcl_word(odb_name(net))}}}\n")
        out.write("}\nset eco_swept {\n" + "".join(f"  {tcl_word(odb_name(name))}\n" for name in swept) + "}\n")
        # Layout nets that the patch reads and their complements in the layout (an inverter between them), so
        # that flow/eco_remap.py may read either polarity of a leaf
        read = set()
        for _, _, _, connections in cells:
            read.update(connections.values())
        complements = {}
        for net in sorted(read - set(nets)):
            driver = layout.driver.get(net)
            if driver and driver[0] != "port" and driver[0] in layout.instances:
                cell, pins = layout.instances[driver[0]]
                if re.match(r"^INVx", cell) and "A" in pins:
                    complements[net] = pins["A"]
                    continue
            for load in layout.loads.get(net, []):
                if load[0] != "port" and load[0] in layout.instances:
                    cell, pins = layout.instances[load[0]]
                    if re.match(r"^INVx", cell) and pins.get("A") == net and pins.get("Y"):
                        complements[net] = pins["Y"]
                        break
        out.write("set eco_complements {\n" + "".join(f"  {{{tcl_word(net)} {tcl_word(other)}}}\n"
                                                     for net, other in sorted(complements.items())) + "}\n")
        # The new netlist's name of each new net, from which flow/eco_remap.py takes the nets that the RTL keeps
        out.write("set eco_sources {\n" + "".join(f"  {{{tcl_word(net)} {tcl_word(sources[net])}}}\n"
                                                 for net in nets if net in sources) + "}\n")

    with open(args.frozen, "w") as out:
        out.write("# generated by flow/eco_netlist.py: the new registers, which hang on the clock tree, and the cells\n")
        out.write("# of the routed layout that the ECO sweeps\n")
        out.write("[frozen]\nexcept = [\n")
        for name in [name for name, _, _ in registers] + sorted(swept):
            out.write(f"  '{name}',\n")
        out.write("]\n")

    if args.mapping:
        with open(args.mapping, "w") as out:
            for net, reason in sorted(reasons.items()):
                out.write(f"{net} {mapped[net]} {reason}\n")

    with open(args.report, "w") as out:
        out.write(f"ends compared: {len(new_ends)}\n")
        out.write(f"spare cells skipped: {layout.skipped}\n")
        out.write(f"ends changed: {len(changed)}\n")
        for key in changed:
            out.write(f"  changed {key[0]}/{key[1]}\n")
        out.write(f"new registers: {len(registers)}\n")
        out.write(f"gates copied: {len(cells)}\n")
        out.write(f"nets reused: {len(set(mapped.values()) - set(nets))}\n")
        out.write(f"gates swept: {len(swept)}\n")
        touched = set(nets) | reused
        touched.update(layout.instances[instance][1][pin] for instance, pin, _ in rewired)
        for name in swept:
            touched.update(layout.instances[name][1].values())
        out.write(f"nets connected or disconnected: {len(touched)}\n")
        for name in swept:
            out.write(f"  swept {name} {layout.instances[name][0]}\n")
        for copy, cell, source, connections in cells:
            out.write(f"  copied {copy} {cell} from {source}\n")
    print(f"eco_netlist: {len(changed)} ends changed, {len(registers)} new registers, {len(cells)} gates copied, "
          f"{len(swept)} gates swept")


if __name__ == "__main__":
    main()
