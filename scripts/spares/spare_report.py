#!/usr/bin/env python3
"""Spare cells of a placed or routed gypsum_qm, from its DEF.

Reports the spares by kind, cluster and clock domain, checks how each is tied and clocked, gives every
register's distance to the nearest spare of each kind, and maps a change (a list written by change_list.py)
onto the spares, one spare of the cell's own kind for each cell, each within the reach. Fails when a spare
is missing its ties, scan enable or clock, sits behind a clock gate or has left the plan's master, when a
register is beyond the reach of a kind, or when a cell of the change finds no spare of its own.

Distances are Manhattan, between cell centres, in um. A register's spare flop must be on its own clock
domain, so that a fix needs no new crossing.

    spare_report.py --def final.def --lef A.lef ... --prefix spare_ --reach 40 \
        --masters 'SDFH=SDFHx1 INV=INVx1 ...' --flavour R --change eco/release_1.2_change.txt --report out.txt
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIND = re.compile(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")

lines_out = []
failures = []


def say(text):
    lines_out.append(text)


def fail_now(message, report):
    say(f"spare_report: FAIL: {message}")
    write(report)
    print(f"spare_report: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def write(report):
    with open(report, "w") as out:
        out.write("\n".join(lines_out) + "\n")


def unescape(name):
    return name.replace("\\", "")


def kind_of(master):
    match = KIND.match(master)
    return match.group(1) if match else None


def read_lefs(paths, report):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as lef:
                for line in lef:
                    fields = line.split()
                    if len(fields) >= 2 and fields[0] == "MACRO":
                        macro = fields[1]
                    elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                        sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
        except OSError as error:
            fail_now(f"LEF {path} cannot be read: {error}", report)
    if not sizes:
        fail_now("the LEFs give no cell sizes", report)
    return sizes


def read_def(path, report):
    """Components with master and place, and each net's connections, from a DEF"""
    try:
        text = open(path).read()
    except OSError as error:
        fail_now(f"DEF {path} cannot be read: {error}", report)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail_now("the DEF has no UNITS line", report)
    dbu = float(units.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail_now("the DEF has no COMPONENTS section", report)
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            fail_now(f"unparsed component: {statement[:80]}", report)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail_now(f"component {name} is not placed", report)
        components[unescape(name)] = {
            "master": master, "status": place.group(1),
            "x": int(place.group(2)) / dbu, "y": int(place.group(3)) / dbu}
    if len(components) != int(section.group(1)):
        fail_now(f"the DEF declares {section.group(1)} components and lists {len(components)}", report)

    nets = {}
    pins_of = {}
    for block in ("NETS", "SPECIALNETS"):
        section = re.search(rf"^{block} (\d+) ;\n(.*?)^END {block}", text, re.M | re.S)
        if not section:
            fail_now(f"the DEF has no {block} section", report)
        if block == "SPECIALNETS":
            continue
        count = 0
        for statement in section.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"^- (\S+)(.*)$", statement, re.S)
            if not match:
                fail_now(f"unparsed net: {statement[:80]}", report)
            name, rest = match.groups()
            head = rest.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            name = unescape(name)
            nets[name] = [(unescape(inst), pin) for inst, pin in connections]
            for inst, pin in nets[name]:
                pins_of.setdefault(inst, {})[pin] = name
            count += 1
        if count != int(section.group(1)):
            fail_now(f"the DEF declares {section.group(1)} nets and lists {count}", report)
    return components, nets, pins_of


def driver_of(net, nets, components):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            continue
        if pin in OUTPUT_PINS:
            return inst, pin
    return None


def port_of(net, nets):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return pin
    return None


def trace_clock(inst, components, nets, pins_of):
    """The clock port behind a flop's CLK pin, and whether a clock gate lies on the way"""
    net = pins_of.get(inst, {}).get("CLK")
    gated = False
    for _ in range(64):
        if net is None:
            return None, gated
        port = port_of(net, nets)
        if port and driver_of(net, nets, components) is None:
            return port, gated
        driver = driver_of(net, nets, components)
        if driver is None:
            return None, gated
        cell, _pin = driver
        master = components[cell]["master"]
        if master.startswith("ICG"):
            gated = True
            net = pins_of[cell].get("CLK")
        elif CLOCK_CELL.match(master):
            net = pins_of[cell].get("A")
        else:
            return None, gated
    return None, gated


def traced_port(net, nets, components, pins_of):
    """The input port behind a net, through buffers and inverters"""
    for _ in range(64):
        if net is None:
            return None
        port = port_of(net, nets)
        driver = driver_of(net, nets, components)
        if port and driver is None:
            return port
        if driver is None:
            return None
        cell, _pin = driver
        if not CLOCK_CELL.match(components[cell]["master"]):
            return None
        net = pins_of[cell].get("A")
    return None


def match_kind(cells, spares, reach):
    """Each cell to a spare of its own within the reach: augmenting paths over candidates by distance"""
    candidates = []
    for cx, cy in cells:
        options = sorted((abs(cx - sx) + abs(cy - sy), index) for index, (sx, sy, _name) in enumerate(spares))
        candidates.append([(d, index) for d, index in options if d <= reach])
    owner = {}

    def assign(cell, seen):
        for _d, index in candidates[cell]:
            if index in seen:
                continue
            seen.add(index)
            if index not in owner or assign(owner[index], seen):
                owner[index] = cell
                return True
        return False

    sys.setrecursionlimit(10000)
    matched = 0
    for cell in range(len(cells)):
        if assign(cell, set()):
            matched += 1
    chosen = {cell: index for index, cell in owner.items()}
    return matched, chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--masters", required=True, help="KIND=MASTER pairs of the plan, without flavour")
    parser.add_argument("--flavour", required=True)
    parser.add_argument("--min-domain-flops", type=int, default=1)
    parser.add_argument("--domains", required=True, help="clock ports whose registers need spare flops")
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--taken", default="", help="a metal-only ECO's connections (flow/eco_spares.py): the spares "
                        "it uses are taken, and the report then gives what is left without a pass mark")
    args = parser.parse_args()
    taken = set()
    if args.taken:
        try:
            text = open(args.taken).read()
        except OSError as error:
            fail_now(f"the ECO's connections {args.taken} cannot be read: {error}", args.report)
        match = re.search(r"^set eco_connect \{\n(.*?)^\}", text, re.M | re.S)
        if not match:
            fail_now(f"{args.taken} has no list eco_connect", args.report)
        taken = {unescape(name) for name in re.findall(r"^\s*\{\{(\S+)\} \w+ ", match.group(1), re.M)
                 if unescape(name).startswith(args.prefix)}
        if not taken:
            fail_now(f"{args.taken} connects no spare", args.report)

    say("spare_report")
    say(f"layout: {args.def_file}")
    plan = {}
    for pair in args.masters.split():
        kind, _, master = pair.partition("=")
        if not kind or not master:
            fail_now(f"unparsed plan entry '{pair}'", args.report)
        plan[kind] = f"{master}_ASAP7_75t_{args.flavour}"
    sizes = read_lefs(args.lef, args.report)
    components, nets, pins_of = read_def(args.def_file, args.report)

    def centre(name):
        component = components[name]
        width, height = sizes.get(component["master"], (0.0, 0.0))
        return component["x"] + width / 2, component["y"] + height / 2

    # Spares
    spares = {}
    ties = []
    for name, component in components.items():
        if not name.startswith(args.prefix):
            continue
        master = component["master"]
        if master.startswith("TIELO"):
            ties.append(name)
            continue
        match = re.match(rf"^{re.escape(args.prefix)}(.+)_([A-Z0-9]+)_(\d+)$", name)
        if not match:
            failures.append(f"spare {name} has no cluster and kind in its name")
            continue
        cluster, kind, _ = match.groups()
        if kind not in plan:
            failures.append(f"spare {name} is of kind {kind}, which the plan lacks")
            continue
        if master != plan[kind]:
            failures.append(f"spare {name} is a {master}, not the plan's {plan[kind]}")
        if component["status"] != "FIXED":
            failures.append(f"spare {name} is {component['status']}, not FIXED")
        spares[name] = {"cluster": cluster, "kind": kind, "master": master}
    if not spares:
        fail_now(f"the layout has no cell named {args.prefix}*", args.report)

    placed = [name for name, c in components.items() if not PHYSICAL.match(c["master"])]
    say(f"spares: {len(spares)} cells and {len(ties)} tie cells among {len(placed)} placed instances, "
        f"fill, decap and tap cells aside (spares {100.0 * len(spares) / len(placed):.2f}%, "
        f"with their tie cells {100.0 * (len(spares) + len(ties)) / len(placed):.2f}%)")

    # Connections: gates tied low with outputs open; flops with D tied, SE on scan_en, SI in a chain, CLK on an
    # ungated leaf of a clock port's tree
    tie_nets = set()
    for tie in ties:
        net = pins_of.get(tie, {}).get("L")
        if net is None:
            failures.append(f"tie cell {tie} drives nothing")
        else:
            tie_nets.add(net)
    domains = {}
    missing = sorted(taken - set(spares))
    if missing:
        fail_now(f"the ECO takes {len(missing)} cells that are no spares of the layout, e.g. {missing[0]}", args.report)
    for name, spare in spares.items():
        pins = pins_of.get(name, {})
        if name in taken:
            if spare["kind"] == "SDFH":
                spare["domain"] = trace_clock(name, components, nets, pins_of)[0]
            continue
        if spare["kind"] == "SDFH":
            if pins.get("D") not in tie_nets:
                failures.append(f"spare flop {name} has D not on a spare tie cell")
            if traced_port(pins.get("SE"), nets, components, pins_of) != "scan_en":
                failures.append(f"spare flop {name} has SE off scan_en")
            si = pins.get("SI")
            if si is None or si in tie_nets:
                failures.append(f"spare flop {name} has SI off the chains")
            port, gated = trace_clock(name, components, nets, pins_of)
            if port is None:
                failures.append(f"spare flop {name} has a clock that no port drives")
            elif gated:
                failures.append(f"spare flop {name} is behind a clock gate")
            spare["domain"] = port
            domains.setdefault(port, []).append(name)
        else:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if len(nets.get(net, [])) > 1:
                        failures.append(f"spare {name} drives net {net}")
                elif net not in tie_nets:
                    failures.append(f"spare {name} has input {pin} off the spare tie cells")
            mterm_count = sum(1 for pin in pins if pin not in OUTPUT_PINS)
            if mterm_count == 0:
                failures.append(f"spare {name} has no input tied")

    say("")
    say("by kind (master, count):")
    by_kind = {}
    for spare in spares.values():
        by_kind.setdefault(spare["kind"], []).append(spare)
    for kind in sorted(by_kind):
        say(f"  {kind:6s} {plan[kind]:22s} {len(by_kind[kind]):5d}")
    for kind in plan:
        if kind not in by_kind:
            failures.append(f"the layout has no spare of kind {kind}")

    say("")
    say("by clock domain (spare flops):")
    for port in args.domains.split():
        count = len(domains.get(port, []))
        say(f"  {port:9s} {count:4d}")
        if count < args.min_domain_flops:
            failures.append(f"{port} has {count} spare flops, fewer than {args.min_domain_flops}")
    for port in domains:
        if port not in args.domains.split():
            failures.append(f"spare flops on {port}, which has no chain")

    say("")
    say("by cluster (cells, kinds):")
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    for cluster in sorted(clusters):
        xs = [centre(name)[0] for name in clusters[cluster]]
        ys = [centre(name)[1] for name in clusters[cluster]]
        kinds = {}
        for name in clusters[cluster]:
            kinds[spares[name]["kind"]] = kinds.get(spares[name]["kind"], 0) + 1
        text = " ".join(f"{k}:{v}" for k, v in sorted(kinds.items()))
        say(f"  {cluster:10s} at {sum(xs) / len(xs):7.1f} {sum(ys) / len(ys):7.1f}  {len(clusters[cluster]):3d}  {text}")

    # Registers and their nearest spare of each kind; spare flops of the register's own domain
    if taken:
        say("")
        say(f"taken by the ECO ({args.taken}): {len(taken)} spares")
        for label, group in (("taken", sorted(taken)), ("left", sorted(set(spares) - taken))):
            kinds = {}
            clusters_of = {}
            for name in group:
                kinds[spares[name]["kind"]] = kinds.get(spares[name]["kind"], 0) + 1
                clusters_of[spares[name]["cluster"]] = clusters_of.get(spares[name]["cluster"], 0) + 1
            say(f"  {label} by kind: " + " ".join(f"{k}:{v}" for k, v in sorted(kinds.items())))
            say(f"  {label} by cluster: " + " ".join(f"{k}:{v}" for k, v in sorted(clusters_of.items())))
    points = {}
    for name, spare in spares.items():
        if name in taken:
            continue
        key = spare["kind"] if spare["kind"] != "SDFH" else ("SDFH", spare.get("domain"))
        points.setdefault(key, []).append(centre(name) + (name,))
    registers = []
    for name, component in components.items():
        if name.startswith(args.prefix) or not REGISTER.match(component["master"]):
            continue
        registers.append(name)
    if not registers:
        fail_now("the layout has no registers", args.report)
    worst = {}
    beyond = []
    domain_of = {}
    for name in registers:
        x, y = centre(name)
        if components[name]["master"].startswith("SDF"):
            port, _ = trace_clock(name, components, nets, pins_of)
        else:
            port, _ = trace_clock(name, components, nets, pins_of)
        domain_of[name] = port
        for kind in plan:
            key = kind if kind != "SDFH" else ("SDFH", port)
            label = kind if kind != "SDFH" else f"SDFH on {port}"
            options = points.get(key, [])
            if not options:
                beyond.append(f"{name}: no spare {label} at all")
                continue
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy, _ in options)
            if label not in worst or distance > worst[label][0]:
                worst[label] = (distance, name)
            if distance > args.reach:
                beyond.append(f"{name}: {label} at {distance:.1f} um")
    say("")
    say(f"registers: {len(registers)}; farthest register from a spare of each kind (reach {args.reach:.1f} um):")
    for label in sorted(worst):
        distance, name = worst[label]
        say(f"  {label:16s} {distance:6.1f} um  {name}")
    if beyond:
        failures.append(f"{len(beyond)} register-kind pairs beyond the reach of {args.reach:.1f} um")
        say(f"beyond the reach ({len(beyond)}, first 20):")
        for line in beyond[:20]:
            say(f"  {line}")

    # The change, one spare of its own kind for each cell
    try:
        change_lines = [line.split() for line in open(args.change) if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail_now(f"change list {args.change} cannot be read: {error}", args.report)
    # The list names gates of the synthesis that made it. A synthesis of other RTL numbers its gates anew, so
    # a name can stand for an unrelated gate: where named gates mostly have another kind here, the change
    # cannot be located in this layout and the mapping is not judged.
    named = [fields for fields in change_lines if len(fields) == 4 and fields[0] == "gate" and fields[1] in components]
    other_kind = [fields[1] for fields in named
                  if not (kind_of(components[fields[1]]["master"]) or "").startswith(fields[2])]
    if named and len(other_kind) * 2 > len(named):
        say("")
        say(f"change: {args.change}, {len(change_lines)} cells; not located: {len(other_kind)} of the {len(named)} "
            f"gates that this layout has by name are of another kind here, e.g. {other_kind[0]}")
        failures.append(f"the change list does not describe this layout's netlist ({len(other_kind)} of "
                        f"{len(named)} named gates are of another kind), so the change cannot be mapped")
        change_lines = []
    cells = {}
    by_nets = 0
    for fields in change_lines:
        if not ((len(fields) == 3 and fields[0] == "register") or (len(fields) == 4 and fields[0] == "gate")):
            fail_now(f"unparsed line in {args.change}: {' '.join(fields)}", args.report)
        role, name, kind = fields[:3]
        if name in components:
            x, y = centre(name)
        elif role == "gate":
            # a gate that repair has removed or renamed stands at the centre of the pins on its nets
            places = [centre(inst) for net in fields[3].split(",") for inst, _pin in nets.get(net, [])
                      if inst in components]
            if not places:
                failures.append(f"change gate {name} and its nets are not in the layout")
                continue
            x = sum(p[0] for p in places) / len(places)
            y = sum(p[1] for p in places) / len(places)
            by_nets += 1
        else:
            failures.append(f"change register {name} is not in the layout")
            continue
        key = kind if kind != "SDFH" else ("SDFH", domain_of.get(name))
        cells.setdefault(key, []).append((x, y, name))
    if not cells and change_lines:
        fail_now(f"{args.change} names no cell", args.report)
    if cells:
        say("")
        say(f"change: {args.change}, {len(change_lines)} cells; each mapped onto a spare of its own kind within the reach")
        say(f"  {by_nets} gates that the layout no longer has by name are placed at the centre of their nets' pins")
        say(f"  {'kind':16s} {'cells':>5s} {'spares':>6s} {'found':>5s} {'farthest':>9s}")
        found_total = 0
        for key in sorted(cells, key=str):
            label = key if isinstance(key, str) else f"SDFH on {key[1]}"
            spare_points = points.get(key, [])
            matched, chosen = match_kind([(x, y) for x, y, _ in cells[key]], spare_points, args.reach)
            farthest = 0.0
            for cell, index in chosen.items():
                x, y, _ = cells[key][cell]
                sx, sy, _ = spare_points[index]
                farthest = max(farthest, abs(x - sx) + abs(y - sy))
            found_total += matched
            say(f"  {label:16s} {len(cells[key]):5d} {len(spare_points):6d} {matched:5d} {farthest:8.1f}")
            if matched < len(cells[key]):
                missing = [cells[key][i][2] for i in range(len(cells[key])) if i not in chosen]
                failures.append(f"{len(cells[key]) - matched} change cells of kind {label} find no spare of their own "
                                f"within the reach, e.g. {missing[0]}")
        say(f"  found: {found_total} of {sum(len(v) for v in cells.values())}")

    say("")
    if taken:
        # After an ECO the spares left are listed and not judged: the spare plan's pass mark is the released
        # layout's.
        say(f"spare_report: {len(taken)} spares taken by the ECO; what is left is listed, with no pass mark")
        for failure in failures:
            say(f"  note: {failure}")
        write(args.report)
        print("\n".join(lines_out[:8] + ["..."] + lines_out[-(len(failures) + 1):]))
        return
    if failures:
        say("spare_report: FAIL")
        for failure in failures:
            say(f"  {failure}")
        write(args.report)
        print("\n".join(lines_out[:8] + ["..."] + lines_out[-(len(failures) + 1):]))
        sys.exit(1)
    say("spare_report: PASS")
    write(args.report)
    print("\n".join(lines_out))


if __name__ == "__main__":
    main()
