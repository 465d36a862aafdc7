#!/usr/bin/env python3
"""Bad input for the spare report: a DEF with one spare cluster near the slices removed.

Takes the cluster (grid, fill or dense, by the spare names' cluster part) whose centre is nearest to the
centroid of the registers whose names match --near, and writes the DEF without its cells, their tie cells
and their connections. The spare report must fail on the result.

    drop_cluster.py --def in.def --prefix spare_ --near 'u_engine.u_slice' --out bad.def
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--near", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("drop_cluster: the DEF has no COMPONENTS section")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \)", section.group(2), re.M):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    registers = [(x, y) for name, (master, x, y) in places.items()
                 if name.replace("\\", "").startswith(args.near) and re.match(r"^(DFF|SDF)", master)]
    if not registers:
        sys.exit(f"drop_cluster: no register matches {args.near}")
    cx = sum(p[0] for p in registers) / len(registers)
    cy = sum(p[1] for p in registers) / len(registers)
    clusters = {}
    for name, (master, x, y) in places.items():
        match = re.match(rf"^{re.escape(args.prefix)}([gfd]\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((x, y))
    if not clusters:
        sys.exit(f"drop_cluster: no cluster of {args.prefix}* cells")
    def distance(cells):
        x = sum(p[0] for p in cells) / len(cells)
        y = sum(p[1] for p in cells) / len(cells)
        return abs(x - cx) + abs(y - cy)
    cluster = min(clusters, key=lambda c: distance(clusters[c]))
    stem = f"{args.prefix}{cluster}_"
    removed = [name for name in places if name.startswith(stem)]

    # Components without the cluster's cells, connections without their pins, and no tie net of theirs
    lines = []
    kept = 0
    for statement in re.split(r"(?<=;)\n", section.group(2)):
        if statement.strip().startswith(f"- {stem}"):
            continue
        if statement.strip():
            kept += 1
        lines.append(statement)
    components = "\n".join(lines)
    text = text[:section.start()] + f"COMPONENTS {kept} ;\n" + components.rstrip("\n") + "\nEND COMPONENTS" + \
        text[section.end():]
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    statements = []
    count = 0
    for statement in nets.group(2).split(";\n"):
        if not statement.strip():
            continue
        head = statement.strip().split()[1]
        if head.startswith(stem):
            continue
        statement = re.sub(rf"\( {re.escape(stem)}\S+ \S+ \)", "", statement)
        statements.append(statement)
        count += 1
    text = text[:nets.start()] + f"NETS {count} ;\n" + ";\n".join(statements) + ";\nEND NETS" + text[nets.end():]
    open(args.out, "w").write(text)
    print(f"drop_cluster: removed cluster {cluster} ({len(removed)} cells) of {args.prefix}*, nearest to {args.near}*")


if __name__ == "__main__":
    main()
