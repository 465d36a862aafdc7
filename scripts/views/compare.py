#!/usr/bin/env python3
"""Checks a Liberty model of the block and compares its port slacks with the flat timing of the routed block.

Each comparison is CORNER:LIBERTY:FLAT_CSV:MODEL_CSV, the tables written by port_timing.tcl. The report ends with
PASS or FAIL, and the exit code is 1 on any failure, 2 when an input cannot be read.
"""
import argparse
import csv
import fnmatch
import re
import sys

SLACKS = ("setup_no_crpr_ps", "hold_no_crpr_ps")
FULL_FLAT = ("setup_ps", "hold_ps")


def read_liberty(path):
    """{pin: {"direction", "clock", "capacitance", "arcs": {timing_type: related pins}}} of the file's one cell."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'\n(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        indent, name = match.group(1), match.group(2)
        end = text.find("\n" + indent + "}", match.end())
        if end < 0:
            raise ValueError(f"pin {name} is not closed")
        body = text[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise ValueError(f"pin {name} has no direction")
        arcs = {}
        for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            arcs.setdefault(kind.group(1) if kind else "combinational", set()).add(related.group(1) if related else "")
        pins[name] = {
            "direction": direction.group(1),
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "capacitance": re.search(r"\n\s*capacitance\s*:\s*[-0-9.]+", body) is not None,
            "arcs": arcs,
        }
    if not pins:
        raise ValueError("no pins")
    return pins


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(column not in rows[0] for column in ("port", "direction") + SLACKS + FULL_FLAT):
        raise ValueError("not a port timing table")
    return {row["port"]: row for row in rows}


def value(text):
    return float(text) if text not in ("", None) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference at a port, ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--asynchronous", default="*rst*_n",
                        help="ports whose bound ignores clock latency, which a model cannot hold; compared for presence")
    parser.add_argument("comparisons", nargs="+")
    options = parser.parse_args()

    lines = []
    failures = []
    largest = None
    largest_full = None

    def fail(message):
        failures.append(message)
        lines.append("FAIL  " + message)

    for comparison in options.comparisons:
        try:
            corner, liberty_path, flat_path, model_path = comparison.split(":")
            pins = read_liberty(liberty_path)
            flat = read_table(flat_path)
            model = read_table(model_path)
        except (ValueError, OSError, AttributeError) as error:
            print(f"compare: cannot read {comparison}: {error}")
            sys.exit(2)
        lines.append(f"{corner}: {liberty_path} against {flat_path}")

        # Port lists
        for name in sorted(set(flat) - set(pins)):
            fail(f"{corner} {name}: not in the Liberty model")
        for name in sorted(set(pins) - set(flat)):
            fail(f"{corner} {name}: in the Liberty model, not in the layout")
        for name in sorted(set(flat) - set(model)):
            fail(f"{corner} {name}: not in the model timing")

        # Content of the model
        for name, pin in sorted(pins.items()):
            if not pin["capacitance"]:
                fail(f"{corner} {name}: no pin capacitance")
            if pin["direction"] == "input" and pin["clock"]:
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if kind not in pin["arcs"]:
                        fail(f"{corner} {name}: clock pin without {kind}")
                continue
            row = flat.get(name)
            if row is None:
                continue
            if pin["direction"] == "input":
                for kind, column in (("setup_rising", "setup_ps"), ("hold_rising", "hold_ps")):
                    if row[column] and kind not in pin["arcs"]:
                        fail(f"{corner} {name}: timed flat, but the model has no {kind} arc")
            elif row["setup_ps"] and not ({"rising_edge", "combinational"} & set(pin["arcs"])):
                fail(f"{corner} {name}: timed flat, but the model has no clock-to-output arc")

        # Slacks
        lines.append(f"{'port':24} {'check':6} {'flat':>10} {'model':>10} {'diff':>8} {'full flat':>10}")
        for name in sorted(set(flat) & set(model), key=lambda text: [int(part) if part.isdigit() else part
                                                                          for part in re.split(r"(\d+)", text)]):
            if name in pins and pins[name]["direction"] == "input" and pins[name]["clock"]:
                continue
            bound = fnmatch.fnmatch(name, options.asynchronous)
            for check, column, full_column in (("setup", SLACKS[0], FULL_FLAT[0]), ("hold", SLACKS[1], FULL_FLAT[1])):
                flat_slack = value(flat[name][column])
                model_slack = value(model[name][column])
                full_slack = value(flat[name][full_column])
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    fail(f"{corner} {name} {check}: timed on one side only (flat {flat_slack}, model {model_slack})")
                    continue
                difference = model_slack - flat_slack
                lines.append(f"{name:24} {check:6} {flat_slack:10.2f} {model_slack:10.2f} {difference:8.2f} {full_slack:10.2f}"
                             + ("  asynchronous, not compared" if bound else ""))
                if bound:
                    continue
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, corner, name, check)
                full_difference = model_slack - full_slack
                if largest_full is None or abs(full_difference) > abs(largest_full[0]):
                    largest_full = (full_difference, corner, name, check)
                if abs(difference) > options.tolerance:
                    fail(f"{corner} {name} {check}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps, "
                         f"{difference:+.2f} ps is beyond {options.tolerance:g} ps")

    if largest is not None:
        lines.append("largest difference: %+.2f ps at %s %s %s (model minus flat, both without reconvergence credit)"
                     % largest)
        lines.append("largest difference against the full flat timing: %+.2f ps at %s %s %s" % largest_full)
    lines.append(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failures, tolerance {options.tolerance:g} ps")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("FAIL", "PASS", "largest")):
            print(line)
    sys.exit(1 if failures else 0)


main()
