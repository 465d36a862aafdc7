#!/usr/bin/env python3
"""Copy of a netlist with some instances renamed, for an equivalence proof that pairs registers by name."""

import argparse
import re
import sys


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--names", required=True, help="lines of OLD NEW instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    names = {}
    for line in open(args.names):
        words = line.split()
        if words and not words[0].startswith("#"):
            if len(words) != 2:
                sys.exit(f"eco_rename: unparsed line '{line.strip()}'")
            names[words[0]] = words[1]
    text = open(args.netlist).read()
    for old, new in names.items():
        pattern = re.compile(r"(\n\s*\S+\s+)" + re.escape(verilog_name(old)) + r"(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(new) + match.group(2), text)
        if count != 1:
            sys.exit(f"eco_rename: instance {old} found {count} times in {args.netlist}")
    open(args.out, "w").write(text)
    print(f"eco_rename: {len(names)} instances renamed")


if __name__ == "__main__":
    main()
