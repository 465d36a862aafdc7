#!/usr/bin/env python3
"""Join the ECO's DEF before and after its detailed route.

The detailed route ran with the held nets special (flow/eco_hold.tcl). The joined DEF is the DEF before the
route (placed, filled, held nets as routed nets with their released wiring) with every other net's entry taken
from the DEF after the route, and the route's new via definitions added. Everything else must be equal in both,
and the held nets must stand in the routed DEF as special nets; the script stops on any difference.
"""

import argparse
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class SpliceError(Exception):
    pass


def read_def(path):
    """A DEF as (head lines, {section: (header line, [entry lines...]) }, order of parts)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    parts = []
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(\w+) (\d+) ;$", line)
        if match and match.group(1) in SECTIONS:
            name = match.group(1)
            end = lines.index(f"END {name}", index)
            sections[name] = (line, lines[index + 1:end])
            parts.append(("section", name))
            index = end + 1
            continue
        parts.append(("line", line))
        index += 1
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise SpliceError(f"{path}: no {name} section")
    return parts, sections


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def entries(path, section, body):
    """The entries of a DEF section, in order, as (name, [lines])."""
    result = []
    current = None
    for line in body:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            if current is not None and not current[1][-1].rstrip().endswith(";"):
                raise SpliceError(f"{path}: {section} entry {current[0]} has no end")
            current = (unescape(match.group(1)), [line])
            result.append(current)
        elif current is not None and line.strip():
            current[1].append(line)
        elif line.strip():
            raise SpliceError(f"{path}: {section}: cannot read the line '{line}'")
    if result and not result[-1][1][-1].rstrip().endswith(";"):
        raise SpliceError(f"{path}: {section} entry {result[-1][0]} has no end")
    return result


def count_of(header):
    return int(header.split()[1])


def connections(lines):
    """A net entry's pin list, from its first line up to its first '+'."""
    text = " ".join(lines)
    text = text.split("+", 1)[0].rstrip(" ;")
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def splice(placed_path, routed_path, held_path, out_path):
    placed_parts, placed = read_def(placed_path)
    _, routed = read_def(routed_path)
    with open(held_path) as handle:
        held = [line.strip() for line in handle if line.strip()]
    held_set = set(held)
    if len(held_set) != len(held):
        raise SpliceError(f"{held_path}: a net is listed twice")

    for name in ("COMPONENTS", "PINS", "NONDEFAULTRULES"):
        if placed.get(name) != routed.get(name):
            raise SpliceError(f"{name} differ before and after the route")

    placed_nets = entries(placed_path, "NETS", placed["NETS"][1])
    routed_nets = dict(entries(routed_path, "NETS", routed["NETS"][1]))
    routed_special = dict(entries(routed_path, "SPECIALNETS", routed["SPECIALNETS"][1]))
    placed_special = dict(entries(placed_path, "SPECIALNETS", placed["SPECIALNETS"][1]))
    if len(placed_nets) != count_of(placed["NETS"][0]):
        raise SpliceError(f"{placed_path}: {len(placed_nets)} nets, header says {count_of(placed['NETS'][0])}")
    placed_names = [name for name, _ in placed_nets]
    missing = held_set - set(placed_names)
    if missing:
        raise SpliceError(f"held nets not among the placed DEF's nets: {sorted(missing)[:5]}")
    not_special = held_set - set(routed_special)
    if not_special:
        raise SpliceError(f"held nets not special after the route: {sorted(not_special)[:5]}")
    if set(routed_special) - held_set != set(placed_special):
        raise SpliceError("special nets after the route are not the held nets and the supplies")
    expected = set(placed_names) - held_set
    if set(routed_nets) != expected:
        extra = sorted(set(routed_nets) - expected)[:5]
        lost = sorted(expected - set(routed_nets))[:5]
        raise SpliceError(f"routed nets differ from the placed DEF's unheld nets: extra {extra}, lost {lost}")

    joined = []
    changed = 0
    for name, lines in placed_nets:
        if name in held_set:
            joined.extend(lines)
            continue
        new = routed_nets[name]
        if sorted(connections(new)) != sorted(connections(lines)):
            raise SpliceError(f"net {name} has other pins after the route")
        if new != lines:
            changed += 1
        joined.extend(new)

    placed_vias = entries(placed_path, "VIAS", placed["VIAS"][1])
    known = {name: lines for name, lines in placed_vias}
    vias = [line for _, lines in placed_vias for line in lines]
    added_vias = 0
    for name, lines in entries(routed_path, "VIAS", routed["VIAS"][1]):
        if name in known:
            if known[name] != lines:
                raise SpliceError(f"via {name} differs before and after the route")
            continue
        vias.extend(lines)
        added_vias += 1

    out = []
    for kind, value in placed_parts:
        if kind == "line":
            out.append(value)
            continue
        if value == "VIAS":
            out.append(f"VIAS {len(placed_vias) + added_vias} ;")
            out.extend(vias)
        elif value == "NETS":
            out.append(placed["NETS"][0])
            out.extend(joined)
        else:
            out.append(placed[value][0])
            out.extend(placed[value][1])
        out.append(f"END {value}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_splice: {len(held)} held nets kept as placed, {changed} of {len(expected)} other nets with new wiring,"
          f" {added_vias} vias added")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True, help="DEF before the detailed route")
    parser.add_argument("--routed", required=True, help="DEF after the detailed route, held nets special")
    parser.add_argument("--held", required=True, help="names of the held nets, one a line")
    parser.add_argument("--out", required=True, help="joined DEF")
    args = parser.parse_args()
    try:
        splice(args.placed, args.routed, args.held, args.out)
    except (SpliceError, OSError, ValueError) as error:
        print(f"eco_splice: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
