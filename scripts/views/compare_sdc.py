#!/usr/bin/env python3
"""Compares the ports' slack of the routed block timed with the delivered constraints against the same layout
timed with the flow's constraints.

Each comparison is NAME:FLOW_CSV:DELIVERED_CSV, two tables written by port_timing.tcl. Every port must have the
same worst setup and hold slack, with clock reconvergence pessimism removal, within the tolerance, and a port
without a path on one side must have none on the other. The report ends with PASS or FAIL; the exit code is 1
on any failure, 2 when an input cannot be read.
"""
import argparse
import csv
import sys

SLACKS = ("setup_ps", "hold_ps")


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(column not in rows[0] for column in ("port",) + SLACKS):
        raise ValueError(f"{path} is not a port timing table")
    return {row["port"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference at a port, ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("comparisons", nargs="+")
    options = parser.parse_args()

    lines = []
    failures = 0
    for comparison in options.comparisons:
        try:
            name, flow_path, delivered_path = comparison.split(":")
            flow = read_table(flow_path)
            delivered = read_table(delivered_path)
        except (OSError, ValueError) as error:
            print(f"compare_sdc: cannot read {comparison}: {error}")
            return 2
        before = failures
        for port in sorted(set(flow) ^ set(delivered)):
            lines.append(f"FAIL  {name} {port}: timed on one side only")
            failures += 1
        largest = (0.0, "")
        compared = 0
        for port in sorted(set(flow) & set(delivered)):
            for column in SLACKS:
                expected, seen = flow[port][column], delivered[port][column]
                if (expected == "") != (seen == ""):
                    lines.append(f"FAIL  {name} {port} {column}: {expected or 'no path'} with the flow's constraints, "
                                 f"{seen or 'no path'} with the delivered")
                    failures += 1
                    continue
                if expected == "":
                    continue
                compared += 1
                difference = float(seen) - float(expected)
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{port} {column}")
                if abs(difference) > options.tolerance:
                    lines.append(f"FAIL  {name} {port} {column}: {seen} ps delivered, {expected} ps with the flow's "
                                 f"constraints ({difference:+.2f} ps)")
                    failures += 1
        verdict = "PASS" if failures == before else "FAIL"
        lines.append(f"{verdict}  {name}: {compared} slacks at {len(flow)} ports, largest difference "
                     f"{largest[0]:+.2f} ps ({largest[1] or 'none'}), tolerance {options.tolerance} ps")
    lines.append("PASS" if not failures else f"FAIL  {failures} differences")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
