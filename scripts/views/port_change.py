#!/usr/bin/env python3
"""Change of each port's worst setup and hold slack between two layouts, by port group.

Reads the tables of scripts/views/port_timing.tcl (port, direction, setup_ps, hold_ps, ...) of the base layout
and of the changed one, one pair a corner, and writes for each corner and port group the largest change
(changed minus base) with its port and check, and the number of ports that moved by more than 0.05 ps. A port
that one side lacks, a table without the columns or an unreadable slack stops the report (exit 1). A slack
that both sides leave empty (no path) counts as unchanged.
"""

import argparse
import csv
import sys

CHECKS = ("setup_ps", "hold_ps")
QUIET_PS = 0.05


class ReportError(Exception):
    pass


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = {"port", *CHECKS} - set(reader.fieldnames or [])
        if missing:
            raise ReportError(f"{path}: no column {sorted(missing)}")
        rows = {row["port"]: row for row in reader}
    if not rows:
        raise ReportError(f"{path}: no port")
    return rows


def slack(path, row, check):
    text = row[check].strip()
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: {row['port']} {check} '{text}' is not a number") from None


def compare(corner, base_path, eco_path):
    base = read_table(base_path)
    eco = read_table(eco_path)
    if set(base) != set(eco):
        raise ReportError(f"{corner}: ports differ: {sorted(set(base) ^ set(eco))[:5]}")
    groups = {}
    moved = 0
    for port in sorted(base):
        group = port.split("[")[0]
        for check in CHECKS:
            before = slack(base_path, base[port], check)
            after = slack(eco_path, eco[port], check)
            if (before is None) != (after is None):
                raise ReportError(f"{corner}: {port} {check} has a path on one side only")
            change = 0.0 if before is None else after - before
            if abs(change) > QUIET_PS:
                moved += 1
            best = groups.get(group)
            if best is None or abs(change) > abs(best[0]):
                groups[group] = (change, check, port, before, after)
    lines = [f"{corner}: {len(base)} ports, {moved} port checks moved by more than {QUIET_PS} ps"]
    for group, (change, check, port, before, after) in sorted(groups.items()):
        if before is None:
            lines.append(f"  {group:16s} no path")
        else:
            lines.append(f"  {group:16s} {change:+8.2f} ps  {check[:-3]:5s} {port} ({before:.2f} -> {after:.2f})")
    worst = max(groups.values(), key=lambda entry: abs(entry[0]))
    lines.append(f"  largest change {worst[0]:+.2f} ps at {worst[2]} ({worst[1][:-3]})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="SS,FF tables of the base layout")
    parser.add_argument("--eco", required=True, help="SS,FF tables of the changed layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    base = args.base.split(",")
    eco = args.eco.split(",")
    try:
        if len(base) != 2 or len(eco) != 2:
            raise ReportError("give two tables a side, SS then FF")
        lines = ["Worst slack of each port, changed layout minus base, largest change in each port group"]
        for corner, base_path, eco_path in zip(("SS", "FF"), base, eco):
            lines += compare(corner, base_path, eco_path)
    except (ReportError, OSError) as error:
        print(f"port_change: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
