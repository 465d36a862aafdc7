#!/usr/bin/env python3
"""SLVT share of the standard-cell instances in a gypsum_qm DEF."""

import argparse
import re
import sys

LIMIT_PCT = 35.0

# Cells without a function (taps, fill, decap) are not counted, nor macros.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Unreadable(Exception):
    pass


def components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    if not header:
        raise Unreadable(f"{path}: no COMPONENTS section")
    end = text.find("END COMPONENTS", header.end())
    if end < 0:
        raise Unreadable(f"{path}: the COMPONENTS section has no end")
    masters = []
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component '{statement[:60]}'")
        masters.append(words[2])
    if len(masters) != int(header.group(1)):
        raise Unreadable(f"{path}: {len(masters)} components where the header gives {header.group(1)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        masters = components(args.def_file)
    except Unreadable as error:
        message = f"vt_share: FAIL: {error}"
        print(message)
        with open(args.report, "w") as report:
            print(message, file=report)
        return 1

    counts = {name: 0 for name in NAMES.values()}
    macros = 0
    physical = 0
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[NAMES[flavour.group(1)]] += 1
        else:
            macros += 1

    total = sum(counts.values())
    lines = []
    if not total:
        verdict = "FAIL"
        lines.append("no standard cells found")
        share = 0.0
    else:
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    lines.insert(0, f"vt_share: {verdict}")
    lines.append(f"layout: {args.def_file}")
    lines.append(f"SLVT share: {share:.1f}% of {total} instances (limit {LIMIT_PCT:.0f}%)")
    for name, count in counts.items():
        lines.append(f"{name}: {count}")
    lines.append(f"not counted: {physical} taps, fill and decap cells, {macros} macros")
    with open(args.report, "w") as report:
        for line in lines:
            print(line)
            print(line, file=report)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
