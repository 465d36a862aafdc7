#!/usr/bin/env python3
"""Checks the abstract LEF of the block against the final DEF.

Every signal pin of the DEF is in the LEF with the same direction, layer and shape; the obstructions cover the
L on every layer that the layout uses, but for room beside the pins, and nothing lies in the notch; the supply
pins are the grid's top straps; the SIZE is the die's bounding box, and the obstructions and pins together
outline the die. The report ends with PASS or FAIL; the exit code is 1 on any failure, 2 when an input cannot
be read.
"""
import argparse
import re
import sys

import klayout.db as db

SUPPLY_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")
# Room that an obstruction may leave beside a pin on its layer, um: a routing pitch and the channel to the edge
# for a signal pin, the wide-metal spacing for a supply strap
PIN_ROOM_UM = 1.0


class Unreadable(Exception):
    pass


def transform(orient, x, y):
    """A pin shape's point relative to its placement, turned as DEF's orientation code says."""
    turns = {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turns:
        raise Unreadable(f"orientation {orient}")
    return turns[orient]


def read_def(path):
    """DIEAREA, pins {name: (direction, use, [(layer, box)])}, supply straps {net: [box]} and routed layers."""
    die = None
    pins = {}
    straps = {net: [] for net in SUPPLY_NETS}
    routed_layers = set()
    section = None
    units = None
    statement = []
    special_net = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                die = points
            elif re.match(r"^(PINS|SPECIALNETS|NETS)\s+\d+\s*;", line):
                section = line.split()[0]
            elif line.startswith("END ") and line.split()[1] == section:
                section = None
            elif section == "PINS":
                statement.append(line)
                if line.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    name = re.match(r"^-\s+(\S+)", text)
                    placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    use = re.search(r"\+\s+USE\s+(\w+)", text)
                    if not (name and placed and direction):
                        raise Unreadable(f"pin statement: {text[:120]}")
                    px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    shapes = []
                    for layer, x0, y0, x1, y1 in re.findall(
                            r"\+\s+LAYER\s+(\w+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                        ax, ay = transform(orient, int(x0), int(y0))
                        bx, by = transform(orient, int(x1), int(y1))
                        shapes.append((layer, db.Box(px + ax, py + ay, px + bx, py + by)))
                    if not shapes:
                        raise Unreadable(f"pin {name.group(1)} has no shape")
                    pins[name.group(1)] = (direction.group(1), use.group(1) if use else "SIGNAL", shapes)
            elif section in ("SPECIALNETS", "NETS"):
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\b", line):
                    routed_layers.add(layer)
                if section == "SPECIALNETS":
                    start = re.match(r"^-\s+(\S+)", line)
                    if start:
                        special_net = start.group(1)
                    stripe = re.search(r"(?:ROUTED|NEW)\s+" + SUPPLY_LAYER +
                                       r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                    if stripe and special_net in straps:
                        width, x0, y0 = int(stripe.group(1)), int(stripe.group(2)), int(stripe.group(3))
                        x1 = x0 if stripe.group(4) == "*" else int(stripe.group(4))
                        y1 = y0 if stripe.group(5) == "*" else int(stripe.group(5))
                        half = width // 2
                        if x0 == x1:
                            box = db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                        elif y0 == y1:
                            box = db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                        else:
                            raise Unreadable(f"diagonal strap on {special_net}")
                        straps[special_net].append(box)
    if units is None or die is None or not pins:
        raise Unreadable("no UNITS, DIEAREA or PINS section")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, die, pins, straps, routed_layers


def read_lef(path, units):
    """SIZE, notch stated in the header, pins {name: (direction, use, [(layer, box)])} and obstructions {layer: [box]}."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable("no MACRO")
    body = macro.group(2)
    size = re.search(r"\bSIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", body)
    if not size:
        raise Unreadable("no SIZE")

    def dbu(value):
        return int(round(float(value) * units))

    def shapes_of(block):
        shapes = []
        layer = None
        for statement in re.findall(r"(LAYER\s+\w+|RECT\s+[-0-9.\s]+|POLYGON\s+[-0-9.\s]+)\s*;", block):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Unreadable(f"shape without a layer: {statement}")
                shapes.append((layer, db.Box(*(dbu(value) for value in words[1:]))))
            else:
                raise Unreadable(f"polygon in the abstract: {statement[:60]}")
        return shapes

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)", block)
        use = re.search(r"\bUSE\s+(\w+)", block)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes_of(block))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = {}
    if obstruction:
        for layer, box in shapes_of(obstruction.group(1)):
            obstructions.setdefault(layer, []).append(box)
    notch = re.search(r"notch from \(([-0-9.]+), ([-0-9.]+)\) to\s*\(([-0-9.]+), ([-0-9.]+)\)", text)
    stated_notch = db.Box(*(dbu(value) for value in notch.groups())) if notch else None
    return (dbu(size.group(1)), dbu(size.group(2))), stated_notch, pins, obstructions


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(box)
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    failures = []

    def fail(message):
        failures.append(message)
        lines.append("FAIL  " + message)

    def passed(message):
        lines.append("PASS  " + message)

    try:
        units, die_points, def_pins, straps, routed_layers = read_def(options.def_path)
        size, stated_notch, lef_pins, obstructions = read_lef(options.lef, units)
    except (OSError, Unreadable, ValueError) as error:
        print(f"check_abstract: cannot read the inputs: {error}")
        return 2

    def um(value):
        return f"{value / units:.3f}"

    def box_text(box):
        return f"({um(box.left)}, {um(box.bottom)}) to ({um(box.right)}, {um(box.top)})"

    # Outline
    die = db.Region(db.Polygon([db.Point(x, y) for x, y in die_points]))
    bounding = die.bbox()
    notch = db.Region(bounding) - die
    if (bounding.left, bounding.bottom) != (0, 0) or size != (bounding.width(), bounding.height()):
        fail(f"outline: SIZE {um(size[0])} BY {um(size[1])} against the die's box {box_text(bounding)}")
    else:
        passed(f"outline: SIZE {um(size[0])} BY {um(size[1])} is the die's box")
    if stated_notch is None or notch.count() != 1 or notch.bbox() != stated_notch:
        fail(f"outline: the header's notch {box_text(stated_notch) if stated_notch else 'is missing'}, the die's "
             f"{box_text(notch.bbox()) if not notch.is_empty() else 'is none'}")
    drawn = db.Region()
    for boxes in obstructions.values():
        drawn.insert(boxes)
    for _, _, shapes in lef_pins.values():
        for _, box in shapes:
            drawn.insert(box)
    drawn.merge()
    if (drawn ^ die).is_empty():
        passed("outline: the obstructions and pins outline the die's L exactly")
    else:
        fail(f"outline: the obstructions and pins differ from the die's L over {(drawn ^ die).area() / units ** 2:.3f} um2")

    # Signal pins
    def_signals = {name: pin for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND")}
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        fail(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_signals) - set(def_signals)):
        fail(f"pin {name}: in the LEF, not in the DEF")
    matched = 0
    for name in sorted(set(def_signals) & set(lef_signals)):
        def_direction, _, def_shapes = def_signals[name]
        lef_direction, _, lef_shapes = lef_signals[name]
        if def_direction != lef_direction:
            fail(f"pin {name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
        elif sorted((layer, box.to_s()) for layer, box in def_shapes) != sorted((layer, box.to_s()) for layer, box in lef_shapes):
            shown = "; ".join(f"{layer} {box_text(box)}" for layer, box in lef_shapes)
            wanted = "; ".join(f"{layer} {box_text(box)}" for layer, box in def_shapes)
            fail(f"pin {name}: {shown} in the LEF, {wanted} in the DEF")
        else:
            matched += 1
    passed(f"pins: {matched} of {len(def_signals)} signal pins of the DEF match the LEF in direction, layer and shape")

    # Supply pins
    for net in SUPPLY_NETS:
        if net not in lef_pins or net not in def_pins:
            fail(f"supply {net}: missing from the {'LEF' if net not in lef_pins else 'DEF'}")
            continue
        lef_shapes = lef_pins[net][2]
        other_layers = sorted({layer for layer, _ in lef_shapes if layer != SUPPLY_LAYER})
        lef_boxes = sorted(box.to_s() for layer, box in lef_shapes if layer == SUPPLY_LAYER)
        def_boxes = sorted(box.to_s() for layer, box in def_pins[net][2] if layer == SUPPLY_LAYER)
        strap_boxes = sorted(box.to_s() for box in straps[net])
        if other_layers:
            fail(f"supply {net}: shapes on {', '.join(other_layers)}")
        if not lef_boxes:
            fail(f"supply {net}: no shape on {SUPPLY_LAYER}")
        elif lef_boxes != def_boxes:
            fail(f"supply {net}: {len(lef_boxes)} shapes on {SUPPLY_LAYER} in the LEF differ from the DEF's {len(def_boxes)} pin shapes")
        elif lef_boxes != strap_boxes:
            fail(f"supply {net}: {len(lef_boxes)} shapes on {SUPPLY_LAYER} differ from the grid's {len(strap_boxes)} straps")
        else:
            passed(f"supply {net}: {len(lef_boxes)} shapes on {SUPPLY_LAYER}, each a strap of the grid")

    # Obstructions
    room = int(round(PIN_ROOM_UM * units))
    used = sorted(routed_layers | set(obstructions), key=lambda name: int(name[1:]))
    for layer in used:
        blocked = region(obstructions.get(layer, []))
        pins_here = region(box for _, _, shapes in lef_pins.values() for shape_layer, box in shapes if shape_layer == layer)
        in_notch = (blocked + pins_here) & notch
        if not in_notch.is_empty():
            fail(f"obstruction {layer}: {in_notch.count()} shapes in the notch, the first at {box_text(in_notch.bbox())}")
        open_area = die - blocked - pins_here
        allowed = pins_here.sized(room)
        beyond = open_area - allowed
        if layer not in obstructions:
            fail(f"obstruction {layer}: the layout routes on it and the LEF does not block it")
        elif not beyond.is_empty():
            fail(f"obstruction {layer}: {beyond.area() / units ** 2:.3f} um2 of the L left open away from any pin, "
                 f"for example at {box_text(beyond.bbox())}")
        elif in_notch.is_empty():
            passed(f"obstruction {layer}: covers the L but {open_area.area() / units ** 2:.3f} um2 beside pins, notch free")

    lines.append("PASS" if not failures else f"FAIL  {len(failures)} failures")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("PASS  ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
