#!/usr/bin/env python3
"""Map a functional ECO's netlist patch onto the layout's spare cells, for a metal-only change.

The patch (flow/eco_netlist.py) lists new registers and gates with their connections. Each gate takes one free
spare of its kind, or of a larger kind that gives the same function with inputs repeated (every such form is
proved by truth table here), and each register a spare flop of its own clock domain, whose D input alone is
rewired. A cell goes to the nearest candidate within the reach of the middle of its pins, in rounds that move
the middles with the cells already mapped. A candidate whose output pin lies under another net's M2 wire is
passed over while another stands within the reach, since the router would have to move that net; where one is
taken all the same, the net is named as a neighbour to route again. The result is a Tcl file of connections for
the layout step and a report, which fails when a cell finds no spare.
"""

import argparse
import collections
import importlib.util
import os

import numpy
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


netlist = load("eco_netlist", os.path.join(HERE, "eco_netlist.py"))
spares = load("spare_report", os.path.join(HERE, "..", "scripts", "spares", "spare_report.py"))

# Larger kinds that give a kind's function: for each spare pin, the pin of the patch's cell that drives it
SUBSTITUTES = {
    "AND2x2": [("OA211x2", "A1=A A2=A B=B C=B"), ("OA22x2", "A1=A A2=A B1=B B2=B"), ("OA21x2", "A1=A A2=A B=B"),
               ("OA331x1", "A1=A A2=A A3=A B1=B B2=B B3=B C1=B"),
               ("OA332x1", "A1=A A2=A A3=A B1=B B2=B B3=B C1=B C2=B"),
               ("AND3x1", "A=A B=B C=B"), ("AND4x1", "A=A B=B C=B D=B"), ("AND5x1", "A=A B=B C=B D=B E=B"),
               ("AO32x1", "A1=A A2=B A3=B B1=A B2=B"), ("AO332x1", "A1=A A2=B A3=B B1=A B2=B B3=B C1=A C2=B")],
    "AND3x1": [("OA211x2", "A1=A A2=A B=B C=C"), ("OA331x1", "A1=A A2=A A3=A B1=B B2=B B3=B C1=C"),
               ("OA332x1", "A1=A A2=A A3=A B1=B B2=B B3=B C1=C C2=C"), ("AND4x1", "A=A B=B C=C D=C"),
               ("AND5x1", "A=A B=B C=C D=C E=C")],
    "AND4x1": [("AND5x1", "A=A B=B C=C D=D E=D")],
    "OR2x2": [("AO21x1", "A1=A A2=A B=B"), ("AO221x1", "A1=A A2=A B1=B B2=B C=B"),
              ("AO32x1", "A1=A A2=A A3=A B1=B B2=B"), ("AO332x1", "A1=A A2=A A3=A B1=B B2=B B3=B C1=B C2=B"),
              ("OR3x1", "A=A B=B C=B"), ("OR5x1", "A=A B=B C=B D=B E=B"), ("OA22x2", "A1=A A2=B B1=A B2=B"),
              ("OA33x2", "A1=A A2=B A3=B B1=A B2=B B3=B"),
              ("OA332x1", "A1=A A2=B A3=B B1=A B2=B B3=B C1=A C2=B")],
    "OR3x1": [("AO221x1", "A1=A A2=A B1=B B2=B C=C"), ("AO332x1", "A1=A A2=A A3=A B1=B B2=B B3=B C1=C C2=C"),
              ("OR5x1", "A=A B=B C=C D=C E=C"), ("OA33x2", "A1=A A2=B A3=C B1=A B2=B B3=C")],
    "AO21x1": [("AO221x1", "A1=A1 A2=A2 B1=B B2=B C=B"), ("AO32x1", "A1=A1 A2=A2 A3=A2 B1=B B2=B"),
               ("AO332x1", "A1=A1 A2=A2 A3=A2 B1=B B2=B B3=B C1=B C2=B")],
    "AO221x1": [("AO332x1", "A1=A1 A2=A2 A3=A2 B1=B1 B2=B2 B3=B2 C1=C C2=C")],
    "AO32x1": [("AO332x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B2 C1=B1 C2=B2")],
    "OA21x2": [("OA211x2", "A1=A1 A2=A2 B=B C=B"), ("OA22x2", "A1=A1 A2=A2 B1=B B2=B"),
               ("OA331x1", "A1=A1 A2=A2 A3=A2 B1=B B2=B B3=B C1=B"),
               ("OA332x1", "A1=A1 A2=A2 A3=A2 B1=B B2=B B3=B C1=B C2=B")],
    "OA22x2": [("OA332x1", "A1=A1 A2=A2 A3=A2 B1=B1 B2=B2 B3=B2 C1=A1 C2=A2")],
    "OA211x2": [("OA331x1", "A1=A1 A2=A2 A3=A2 B1=B B2=B B3=B C1=C"),
                ("OA332x1", "A1=A1 A2=A2 A3=A2 B1=B B2=B B3=B C1=C C2=C")],
    "OA331x1": [("OA332x1", "A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C1")],
    "NOR2x1": [("OAI22x1", "A1=A A2=B B1=A B2=B"), ("AOI21x1", "A1=A A2=A B=B"), ("AOI22x1", "A1=A A2=A B1=B B2=B")],
    "INVx1": [("NOR2x1", "A=A B=A"), ("OAI22x1", "A1=A A2=A B1=A B2=A"), ("NAND2x1", "A=A B=A"),
              ("AOI21x1", "A1=A A2=A B=A"), ("AOI22x1", "A1=A A2=A B1=A B2=A"), ("OAI21x1", "A1=A A2=A B=A")],
}

# A cell that takes a larger kind pays this much distance, so that a spare of its own kind is taken first.
SUBSTITUTE_COST = 3.0


def say(text):
    print(f"eco_spares: {text}", flush=True)


def kind_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def check_substitutes(functions, flavour, report):
    """Every form of SUBSTITUTES gives its kind's function over all input values."""
    for kind, forms in SUBSTITUTES.items():
        names, evaluate = functions[f"{kind}_ASAP7_75t_{flavour}"]["Y"]
        for spare_kind, text in forms:
            pin_map = dict(item.split("=") for item in text.split())
            spare_names, spare_evaluate = functions[f"{spare_kind}_ASAP7_75t_{flavour}"]["Y"]
            if sorted(spare_names) != sorted(pin_map):
                raise SystemExit(f"eco_spares: the form of {kind} on {spare_kind} names {sorted(pin_map)}, "
                                 f"the cell has {sorted(spare_names)}")
            for values in range(1 << len(names)):
                given = {name: (values >> index) & 1 for index, name in enumerate(names)}
                want = evaluate([given[name] for name in names]) & 1
                got = spare_evaluate([given[pin_map[name]] for name in spare_names]) & 1
                if want != got:
                    raise SystemExit(f"eco_spares: {spare_kind} as {kind} ({text}) differs at {given}")
    report.append(f"substitute forms proved: {sum(len(forms) for forms in SUBSTITUTES.values())}")


def read_patch(path):
    """The lists of flow/eco_netlist.py's Tcl patch, as Python structures."""
    text = open(path).read()

    def body(name):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"eco_spares: the patch has no list {name}")
        return match.group(1)

    def words(line):
        return re.findall(r"\{([^{}]*)\}|(\S+)", line)

    nets = [re.sub(r"^\{|\}$", "", line.strip()) for line in body("eco_nets").split("\n") if line.strip()]
    registers = []
    cells = []
    for list_name, target in (("eco_registers", registers), ("eco_cells", cells)):
        for line in body(list_name).split("\n"):
            match = re.match(r"^\s*\{\{?([^{}\s]+)\}? (\S+) \{(.*)\}\}$", line)
            if not line.strip():
                continue
            if not match:
                raise SystemExit(f"eco_spares: unparsed {list_name} line '{line}'")
            pins = dict(re.findall(r"(\w+) \{([^{}]*)\}", match.group(3)))
            target.append((match.group(1), match.group(2), pins))
    rewired = []
    for line in body("eco_rewired").split("\n"):
        if not line.strip():
            continue
        match = re.match(r"^\s*\{\{([^{}]+)\} (\w+) \{([^{}]+)\}\}$", line)
        if not match:
            raise SystemExit(f"eco_spares: unparsed eco_rewired line '{line}'")
        rewired.append(match.groups())
    swept = [line.strip() for line in body("eco_swept").split("\n") if line.strip()]
    if swept:
        raise SystemExit(f"eco_spares: the patch sweeps {len(swept)} gates, which a metal-only change leaves")
    return nets, registers, cells, rewired


def read_lef_cells(paths):
    """Size and M1 pin boxes of every cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        layer = None
        for line in netlist.open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"size": (0.0, 0.0), "pins": {}}
            elif cell and words[0] == "SIZE":
                cells[cell]["size"] = (float(words[1]), float(words[3]))
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "LAYER":
                layer = words[1]
            elif cell and pin and words[0] == "RECT" and layer == "M1":
                cells[cell]["pins"].setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = pin = None
    return cells


def read_m2_wires(path, dbu_per_micron):
    """M2 wires of the routed nets, as {net: [(x0, y0, x1, y1)]} centre lines in microns."""
    wires = collections.defaultdict(list)
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("eco_spares: the DEF has no NETS section")
    for statement in section.group(2).split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        name = spares.unescape(match.group(1))
        for segment in re.finditer(r"(?:ROUTED|NEW) M2 \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: \d+)? \)",
                                   statement):
            x0, y0 = int(segment.group(1)), int(segment.group(2))
            x1 = x0 if segment.group(3) == "*" else int(segment.group(3))
            y1 = y0 if segment.group(4) == "*" else int(segment.group(4))
            wires[name].append((min(x0, x1) / dbu_per_micron, min(y0, y1) / dbu_per_micron,
                                max(x0, x1) / dbu_per_micron, max(y0, y1) / dbu_per_micron))
    return wires


def pin_boxes(component, lef_cell, pin, orientation):
    """A pin's M1 boxes in the layout, for the row orientations N and FS."""
    width, height = lef_cell["size"]
    boxes = []
    for x0, y0, x1, y1 in lef_cell["pins"].get(pin, []):
        if orientation == "FS":
            y0, y1 = height - y1, height - y0
        elif orientation != "N":
            raise SystemExit(f"eco_spares: orientation {orientation} is not handled")
        boxes.append((component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1))
    return boxes


class Grid:
    """M2 centre lines by 5 um tiles."""

    def __init__(self, wires, half_width):
        self.tiles = collections.defaultdict(list)
        self.half = half_width
        for net, segments in wires.items():
            for x0, y0, x1, y1 in segments:
                for tx in range(int(x0 // 5), int(x1 // 5) + 1):
                    for ty in range(int(y0 // 5), int(y1 // 5) + 1):
                        self.tiles[(tx, ty)].append((x0, y0, x1, y1, net))

    def over(self, box):
        x0, y0, x1, y1 = box
        found = set()
        for tx in range(int(x0 // 5), int(x1 // 5) + 1):
            for ty in range(int(y0 // 5), int(y1 // 5) + 1):
                for a, b, c, d, net in self.tiles.get((tx, ty), []):
                    if a - self.half < x1 and x0 < c + self.half and b - self.half < y1 and y0 < d + self.half:
                        found.add(net)
        return found


UNUSABLE = 1e9


def least_cost_assignment(cost):
    """Rows to distinct columns at the least total cost (Hungarian method); None for a row that gets no usable
    column."""
    rows, columns = cost.shape
    original = columns
    if rows > columns:
        extra = numpy.full((rows, rows - columns), UNUSABLE)
        cost = numpy.hstack([cost, extra])
        columns = rows
    u = numpy.zeros(rows + 1)
    v = numpy.zeros(columns + 1)
    owner = numpy.zeros(columns + 1, dtype=int)
    way = numpy.zeros(columns + 1, dtype=int)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = numpy.full(columns + 1, numpy.inf)
        used = numpy.zeros(columns + 1, dtype=bool)
        while True:
            used[column] = True
            current_row = owner[column]
            reduced = cost[current_row - 1] - u[current_row] - v[1:]
            better = (~used[1:]) & (reduced < least[1:])
            least[1:][better] = reduced[better]
            way[1:][better] = column
            candidates = numpy.where(~used[1:], least[1:], numpy.inf)
            next_column = int(numpy.argmin(candidates)) + 1
            delta = candidates[next_column - 1]
            u[owner[used]] += delta
            v[used] -= delta
            least[~used] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return [column if column is not None and column < original and cost[row, column] < UNUSABLE else None
            for row, column in enumerate(result)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the released layout's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF first, then the cells'")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch of flow/eco_netlist.py")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--reach", type=float, required=True, help="um from a cell's pins to its spare")
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--supply", default="", help="NAME=REGEX groups of registers whose spares are counted")
    parser.add_argument("--avoid", default="", help="spares to pass over, one a line with its reason")
    parser.add_argument("--names", default="", help="file of the spare flops taken and their registers' names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = []

    texts, sequential = netlist.read_liberty(args.liberty)
    functions = {cell: {pin: netlist.compile_function(text) for pin, text in pins.items()}
                 for cell, pins in texts.items()}
    check_substitutes(functions, args.flavour, report)

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("eco_spares: the DEF has no UNITS line")
    dbu = float(units.group(1))
    orientation = {spares.unescape(name): orient for name, orient in
                   re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) (\S+)", text, re.M)}
    del text
    components, nets, pins_of = spares.read_def(args.def_file, [])
    lef_cells = read_lef_cells(args.lef[1:])
    half_width = None
    layer = None
    for line in open(args.lef[0]):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer == "M2" and words[:1] == ["WIDTH"] and half_width is None:
            half_width = float(words[1]) / 2
    if half_width is None:
        raise SystemExit("eco_spares: the technology LEF gives no width of M2")
    grid = Grid(read_m2_wires(args.def_file, dbu), half_width)
    track_rules = [(int(start) / dbu, int(count), int(step) / dbu) for start, count, step in
                   re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", open(args.def_file).read(), re.M)]
    if not track_rules:
        raise SystemExit("eco_spares: the DEF has no M2 tracks in Y")

    def track_positions(y0, y1):
        positions = []
        for start, count, step in track_rules:
            first = max(0, int((y0 - start) // step))
            for index in range(first, min(count, first + int((y1 - y0) // step) + 2)):
                y = start + index * step
                if y0 <= y <= y1:
                    positions.append(y)
        return positions
    say(f"read {len(components)} components and {len(nets)} nets")

    # Spare cells, their kinds, ties and clocks
    pattern = re.compile(rf"^{re.escape(args.prefix)}([a-z]+\d+|[a-z]+\d*)_(\w+?)_\d+$")
    free = {}
    for name, component in components.items():
        if not name.startswith(args.prefix) or "_tie" in name:
            continue
        master = component["master"]
        kind = kind_of(master)
        match = re.match(rf"^{re.escape(args.prefix)}([a-z0-9]+)_", name)
        cluster = match.group(1) if match else "?"
        domain = None
        if master.startswith("SDFH"):
            port, gated = spares.trace_clock(name, components, nets, pins_of)
            domain = None if gated else port
        free[name] = {"kind": kind, "master": master, "x": component["x"] + lef_cells[master]["size"][0] / 2,
                      "y": component["y"] + lef_cells[master]["size"][1] / 2, "cluster": cluster, "domain": domain}
    if args.avoid:
        avoided = 0
        for line in open(args.avoid):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in free or len(words) < 2:
                raise SystemExit(f"eco_spares: {args.avoid}: '{line.strip()}' names no spare or gives no reason")
            del free[words[0]]
            avoided += 1
        report.append(f"spares passed over as {args.avoid} lists them: {avoided}")
    say(f"{len(free)} spare cells")

    def centre(name):
        component = components[name]
        size = lef_cells.get(component["master"], {"size": (0, 0)})["size"]
        return component["x"] + size[0] / 2, component["y"] + size[1] / 2

    # Supply within the reach of register groups, before the logic is shaped
    for entry in args.supply.split():
        group, regex = entry.split("=", 1)
        members = [centre(name) for name in components if re.search(regex, name)]
        if not members:
            raise SystemExit(f"eco_spares: supply group {group} matches no register")
        counts = collections.Counter()
        for spare in free.values():
            if min(abs(spare["x"] - x) + abs(spare["y"] - y) for x, y in members) <= args.reach:
                label = spare["kind"] if spare["domain"] is None else f"{spare['kind']}@{spare['domain']}"
                counts[label] += 1
        report.append(f"supply within {args.reach:g} um of {group} ({len(members)} cells): {sum(counts.values())} "
                      + " ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # The patch: nets and their pins, existing ones at their places
    patch_nets, registers, cells, rewired = read_patch(args.patch)
    new_nets = set(patch_nets)
    items = {}
    for name, master, pins in registers:
        items[name] = {"master": master, "kind": "SDFHx1", "pins": pins, "register": True}
    for name, master, pins in cells:
        items[name] = {"master": master, "kind": kind_of(master), "pins": pins, "register": False}
    on_net = collections.defaultdict(list)
    for name, item in items.items():
        for pin, net in item["pins"].items():
            on_net[spares.unescape(net)].append(name)
    fixed_points = {}
    for net in on_net:
        if net in new_nets:
            continue
        if net not in nets:
            raise SystemExit(f"eco_spares: the patch names net {net}, which the DEF lacks")
        fixed_points[net] = [centre(inst) for inst, pin in nets[net] if inst != "PIN" and inst in components]
    for inst, pin, net in rewired:
        on_net[spares.unescape(net)].append(f"end:{spares.unescape(inst)}")
        fixed_points.setdefault(spares.unescape(net), []).append(centre(spares.unescape(inst)))

    place = {}

    def target(name):
        """The middle of a cell's pins: the mean, over its nets, of the middle of each net's other pins."""
        middles = []
        here = place.get(name)
        for net in sorted({spares.unescape(net) for net in items[name]["pins"].values()}):
            points = []
            fixed = fixed_points.get(net, [])
            if fixed and here:
                # A net of the layout is reached at its pin nearest to the cell.
                points.append(min(fixed, key=lambda point: abs(point[0] - here[0]) + abs(point[1] - here[1])))
            elif fixed:
                points.append((sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed)))
            points.extend(place[other] for other in on_net[net] if other != name and other in place)
            if points:
                middles.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
        if not middles:
            return None
        return sum(x for x, _ in middles) / len(middles), sum(y for _, y in middles) / len(middles)

    for _ in range(20):
        for name in items:
            point = target(name)
            if point:
                place[name] = point
    missing = [name for name in items if name not in place]
    if missing:
        raise SystemExit(f"eco_spares: {len(missing)} cells have no placed neighbour, such as {missing[0]}")

    # Output pins under M2 wires of nets that the change leaves
    # A pin stays reachable while one M2 track over it is free; where every track over it carries another
    # net's wire, those nets are the neighbours that the router would have to move.
    touched_nets = set(on_net) | {spares.unescape(net) for _, _, net in rewired}
    for inst, pin, net in rewired:
        touched_nets.add(pins_of[spares.unescape(inst)][pin])
    blocked = {}
    for name, spare in free.items():
        if spare["kind"].startswith("SDFH"):
            # A spare flop's output already drives its chain's next scan input, so the router reaches it.
            blocked[name] = []
            continue
        output = "Y"
        own = pins_of.get(name, {}).get(output)
        over = set()
        tracks = 0
        free_track = False
        for x0, y0, x1, y1 in pin_boxes(components[name], lef_cells[spare["master"]], output, orientation[name]):
            for y in track_positions(y0, y1):
                tracks += 1
                nets_here = grid.over((x0, y, x1, y)) - {own}
                if not nets_here - touched_nets:
                    free_track = True
                over |= nets_here - touched_nets
        if tracks == 0:
            raise SystemExit(f"eco_spares: no M2 track crosses the output pin of {name}")
        blocked[name] = [] if free_track else sorted(over)

    report.append(f"spares whose output pin lies under another net's M2 wire: "
                  f"{sum(1 for nets_over in blocked.values() if nets_over)} of {len(blocked)}")

    def candidates(name, taken, reach=args.reach):
        item = items[name]
        x, y = place[name]
        options = []
        forms = [(item["kind"], None)] + [(kind, text) for kind, text in SUBSTITUTES.get(item["kind"], [])]
        for spare_name, spare in free.items():
            if spare_name in taken:
                continue
            distance = abs(spare["x"] - x) + abs(spare["y"] - y)
            if distance > reach:
                continue
            for kind, form in forms:
                if spare["kind"] != kind:
                    continue
                if item["register"] and spare["domain"] != "core_clk":
                    continue
                cost = distance + (SUBSTITUTE_COST if form else 0.0) + (args.reach if blocked[spare_name] else 0.0)
                options.append((cost, distance, spare_name, form))
        return sorted(options)

    # Rounds of mapping. In each, the cells of a family of kinds (a kind and the larger kinds that give its
    # function) are assigned to that family's free spares at the least total distance to the middles of their
    # pins, and the middles then move with the cells. Early rounds allow long distances, so that the cells
    # spread towards the clusters where their kinds are left; the last allows only the reach.
    family = {}

    def root(kind):
        while family.get(kind, kind) != kind:
            kind = family[kind]
        return kind

    for kind, forms in SUBSTITUTES.items():
        for spare_kind, _ in forms:
            family[root(spare_kind)] = root(kind)
    groups = collections.defaultdict(list)
    for name in sorted(items):
        groups[root(items[name]["kind"])].append(name)
    spare_groups = collections.defaultdict(list)
    for spare_name in sorted(free):
        spare_groups[root(free[spare_name]["kind"])].append(spare_name)

    def form_of(name, spare_name):
        item = items[name]
        spare = free[spare_name]
        if item["register"]:
            return "" if spare["kind"].startswith("SDFH") and spare["domain"] == "core_clk" else None
        if spare["kind"] == item["kind"]:
            return ""
        for kind, text in SUBSTITUTES.get(item["kind"], []):
            if kind == spare["kind"]:
                return text
        return None

    # Within the reach, the registers, whose spares are fewest, and the gates take turns: each is mapped with
    # the other standing on its spares.
    assignment = {}
    best = None
    # Each round: the longest distance allowed, and the distance past which cost rises tenfold.
    rounds = [(4, 0.7)] * 12 + [(2, 0.7)] * 8 + [(1.5, 0.7)] * 4 + [(1.15, 0.7)] * 4 + [(1, 0.7)] * 6 + \
        [(1, 0.55)] * 6 + [(1, 0.4)] * 6
    for round_index, (limit, knee) in enumerate(rounds):
        limit *= args.reach
        knee *= args.reach
        previous = assignment
        assignment = {}
        failed = []
        strict = limit <= args.reach
        for group, names in groups.items():
            registers_group = all(items[name]["register"] for name in names)
            if strict and registers_group != bool(round_index % 2) and all(name in previous for name in names):
                assignment.update({name: previous[name] for name in names})
                continue
            group_limit = limit
            pool = spare_groups.get(group, [])
            cost = numpy.full((len(names), max(len(pool), 1)), UNUSABLE)
            forms = {}
            for row, name in enumerate(names):
                x, y = place[name]
                for column, spare_name in enumerate(pool):
                    spare = free[spare_name]
                    distance = abs(spare["x"] - x) + abs(spare["y"] - y)
                    if distance > group_limit:
                        continue
                    form = form_of(name, spare_name)
                    if form is None:
                        continue
                    forms[(row, column)] = form
                    # Distance past most of the reach costs ten times as much, so that no cell is left far
                    # off for a shorter total.
                    cost[row, column] = distance + 10 * max(0.0, distance - knee) + \
                        (SUBSTITUTE_COST if form else 0.0) + (args.reach if blocked[spare_name] else 0.0)
            for row, column in enumerate(least_cost_assignment(cost)):
                name = names[row]
                if column is None or cost[row, column] >= UNUSABLE:
                    failed.append(name)
                    continue
                spare_name = pool[column]
                x, y = place[name]
                distance = abs(free[spare_name]["x"] - x) + abs(free[spare_name]["y"] - y)
                assignment[name] = (spare_name, forms[(row, column)] or None, distance)
        for name, (spare_name, form, distance) in assignment.items():
            place[name] = (free[spare_name]["x"], free[spare_name]["y"])
        moved = {}
        for name in items:
            point = target(name)
            if point:
                moved[name] = point
        if round_index < len(rounds) - 1:
            place.update(moved)
        beyond = sum(1 for name, (spare_name, _, _) in assignment.items()
                     if abs(free[spare_name]["x"] - moved[name][0]) + abs(free[spare_name]["y"] - moved[name][1]) > args.reach)
        say(f"round {round_index + 1} (within {limit:g} um): {len(assignment)} cells mapped, {len(failed)} without "
            f"a spare, {beyond} beyond the reach of their pins")
        # Of the rounds within the reach, the one that leaves the fewest cells off is kept.
        if limit <= args.reach and (best is None or len(failed) + beyond < best[0]):
            best = (len(failed) + beyond, dict(assignment), dict(place))
            best[2].update({name: (free[spare_name]["x"], free[spare_name]["y"])
                            for name, (spare_name, _, _) in assignment.items()})
    assignment, place = best[1], best[2]

    # Repair: a cell beyond the reach of its pins moves to a free spare within it, or swaps spares with a mapped
    # cell, where that leaves fewer cells beyond the reach among them and the cells that share a net with them.
    for name, (spare_name, _, _) in assignment.items():
        place[name] = (free[spare_name]["x"], free[spare_name]["y"])
    neighbours_of = {name: sorted({other for net in items[name]["pins"].values()
                                   for other in on_net[spares.unescape(net)] if other != name and other in items})
                     for name in items}

    def excess(name):
        if name not in assignment:
            return 0.0
        point = target(name)
        spare = free[assignment[name][0]]
        return max(0.0, abs(spare["x"] - point[0]) + abs(spare["y"] - point[1]) - args.reach)

    for _ in range(20):
        taken = {spare_name for spare_name, _, _ in assignment.values()}
        violators = [name for name in sorted(assignment) if excess(name) > 0]
        if not violators:
            break
        for name in violators:
            group = [name] + neighbours_of[name]
            before = (sum(1 for other in group if excess(other) > 0), sum(excess(other) for other in group))
            point = target(name)
            options = []
            for spare_name in free:
                if spare_name in taken:
                    continue
                distance = abs(free[spare_name]["x"] - point[0]) + abs(free[spare_name]["y"] - point[1])
                if distance > args.reach:
                    continue
                form = form_of(name, spare_name)
                if form is None:
                    continue
                options.append((distance, spare_name, form))
            current = assignment[name]
            moved_away = False
            for distance, spare_name, form in sorted(options)[:20]:
                assignment[name] = (spare_name, form or None, distance)
                place[name] = (free[spare_name]["x"], free[spare_name]["y"])
                after = (sum(1 for other in group if excess(other) > 0), sum(excess(other) for other in group))
                if after < before:
                    taken.discard(current[0])
                    taken.add(spare_name)
                    moved_away = True
                    break
                assignment[name] = current
                place[name] = (free[current[0]]["x"], free[current[0]]["y"])
            if moved_away:
                continue
            # Else a swap with a mapped cell whose spare the cell can take and which can take the cell's
            holders = {spare_name: other for other, (spare_name, _, _) in assignment.items()}
            swaps = []
            for spare_name, other in holders.items():
                if other == name:
                    continue
                distance = abs(free[spare_name]["x"] - point[0]) + abs(free[spare_name]["y"] - point[1])
                if distance > args.reach:
                    continue
                form = form_of(name, spare_name)
                back = form_of(other, current[0])
                if form is None or back is None:
                    continue
                swaps.append((distance, spare_name, other, form, back))
            for distance, spare_name, other, form, back in sorted(swaps)[:40]:
                group = sorted(set([name, other] + neighbours_of[name] + neighbours_of[other]))
                before = (sum(1 for cell in group if excess(cell) > 0), sum(excess(cell) for cell in group))
                saved = (assignment[name], assignment[other])
                assignment[name] = (spare_name, form or None, distance)
                assignment[other] = (current[0], back or None, 0.0)
                place[name] = (free[spare_name]["x"], free[spare_name]["y"])
                place[other] = (free[current[0]]["x"], free[current[0]]["y"])
                after = (sum(1 for cell in group if excess(cell) > 0), sum(excess(cell) for cell in group))
                if after < before:
                    break
                assignment[name], assignment[other] = saved
                place[name] = (free[saved[0][0]]["x"], free[saved[0][0]]["y"])
                place[other] = (free[saved[1][0]]["x"], free[saved[1][0]]["y"])
    say(f"after repair: {sum(1 for name in assignment if excess(name) > 0)} cells beyond the reach")

    # Final distances from each cell's spare to the middle of its pins, with every cell at its spare
    final = {}
    for name in items:
        if name not in assignment:
            continue
        point = target(name)
        spare = free[assignment[name][0]]
        final[name] = abs(spare["x"] - point[0]) + abs(spare["y"] - point[1])

    # Connections: each used spare pin leaves its tie or chain net; a register's QN stays on its chain net
    renamed = {}
    for name, (spare_name, form, distance) in assignment.items():
        if items[name]["register"]:
            renamed[items[name]["pins"]["QN"]] = pins_of[spare_name]["QN"]
    connect = []
    neighbours = set()
    for name, (spare_name, form, distance) in sorted(assignment.items()):
        item = items[name]
        pins = dict(item["pins"])
        if item["register"]:
            connect.append((spare_name, "D", renamed.get(pins["D"], pins["D"])))
        else:
            pin_map = dict(entry.split("=") for entry in form.split()) if form else \
                {pin: pin for pin in pins if pin != "Y"}
            for spare_pin, source_pin in sorted(pin_map.items()):
                if source_pin not in pins:
                    raise SystemExit(f"eco_spares: {name} has no pin {source_pin}")
                net = pins[source_pin]
                connect.append((spare_name, spare_pin, renamed.get(net, net)))
            connect.append((spare_name, "Y", renamed.get(pins["Y"], pins["Y"])))
        neighbours.update(blocked[spare_name])
    for inst, pin, net in rewired:
        connect.append((inst, pin, renamed.get(net, net)))
    created = sorted(net for net in new_nets if net not in renamed)

    if args.names:
        with open(args.names, "w") as out:
            out.write(f"# generated by flow/eco_spares.py: each spare flop that the patch takes, and its register\n")
            for name, (spare_name, _, _) in sorted(assignment.items()):
                if items[name]["register"]:
                    out.write(f"{spare_name} {spares.unescape(name)}\n")

    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/eco_spares.py from {args.patch} and {args.def_file}\n")
        out.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in created) + "}\n")
        out.write("set eco_connect {\n" + "".join(f"  {{{{{inst}}} {pin} {{{net}}}}}\n"
                                                   for inst, pin, net in connect) + "}\n")
        out.write("set eco_neighbours {\n" + "".join(f"  {{{net}}}\n" for net in sorted(neighbours)) + "}\n")

    # Report
    used = collections.Counter(free[spare_name]["kind"] for spare_name, _, _ in assignment.values())
    demand = collections.Counter(item["kind"] for item in items.values())
    substituted = collections.Counter(f"{items[name]['kind']}->{free[spare_name]['kind']}"
                                      for name, (spare_name, form, _) in assignment.items() if form)
    failed = sorted(name for name in items if name not in assignment)
    beyond = sorted(name for name in final if final[name] > args.reach)
    report.append(f"cells of the patch: {len(items)} ({len(registers)} registers, {len(cells)} gates)")
    report.append("demand by kind: " + " ".join(f"{kind} {count}" for kind, count in sorted(demand.items())))
    report.append("spares used by kind: " + " ".join(f"{kind} {count}" for kind, count in sorted(used.items())))
    report.append("taken by a larger kind: " + (" ".join(f"{pair} {count}" for pair, count in sorted(substituted.items()))
                                                 or "none"))
    if final:
        farthest = max(final, key=final.get)
        report.append(f"distance to the middle of the pins: mean {sum(final.values()) / len(final):.1f} um, "
                      f"farthest {final[farthest]:.1f} um ({farthest})")
    report.append(f"neighbour nets under a used output pin, to route again: {len(neighbours)}")
    for net in sorted(neighbours):
        report.append(f"  neighbour {net}")
    left = set()
    for inst, pin, net in connect:
        old = pins_of.get(spares.unescape(inst), {}).get(pin)
        if old is not None and old != spares.unescape(net):
            left.add(old)
    existing = {spares.unescape(net) for _, _, net in connect} - {spares.unescape(net) for net in created}
    changed_nets = {spares.unescape(net) for net in created} | existing | left
    report.append(f"nets of the patch: {len(created)} new, {len(existing)} of the layout that gain pins, "
                  f"{len(left - existing)} more that lose pins (ties, chain links, ends' old nets)")
    report.append(f"nets whose pins change: {len(changed_nets)}; with the neighbours, nets to route again: "
                  f"{len(changed_nets | set(neighbours))}")
    for name in sorted(assignment):
        spare_name, form, distance = assignment[name]
        report.append(f"  {name} {items[name]['master']} -> {spare_name} {free[spare_name]['master']} cluster "
                      f"{free[spare_name]['cluster']} {final[name]:.1f} um" + (f" as {form}" if form else ""))
    for name in failed:
        report.append(f"FAIL: {name} ({items[name]['master']}) finds no spare within {args.reach:g} um")
    for name in beyond:
        report.append(f"FAIL: {name} ({items[name]['master']}) stands {final[name]:.1f} um from the middle of its "
                      f"pins once every cell is on its spare, beyond {args.reach:g} um")
    report.append("eco_spares: FAIL" if failed or beyond else "eco_spares: PASS")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    say(f"{len(assignment)} of {len(items)} cells on spares, {len(neighbours)} neighbours, "
        f"{len(failed)} without a spare, {len(beyond)} beyond the reach")
    sys.exit(1 if failed or beyond else 0)


if __name__ == "__main__":
    main()
