#!/usr/bin/env python3
"""Writes a copy of a Liberty model with one edit: 'drop PIN TIMING_TYPE' removes that pin's arcs of the type,
'shift PIN TIMING_TYPE PS' adds PS to every value in them."""
import re
import sys


def timing_groups(text, pin):
    start = re.search(r'\n(\s*)pin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        sys.exit(f"edit_model: no pin {pin}")
    end = text.find("\n" + start.group(1) + "}", start.end())
    groups = []
    for match in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", text[start.end():end]):
        begin = start.end() + match.start()
        depth, position = 0, start.end() + match.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
            if depth == 0:
                break
        groups.append((begin, position))
    return groups


def main():
    liberty, edit, out = sys.argv[1:4]
    text = open(liberty).read()
    words = open(edit).read().split()
    action, pin, kind = words[:3]
    edited = 0
    for begin, end in reversed(timing_groups(text, pin)):
        group = text[begin:end]
        if not re.search(r"timing_type\s*:\s*%s\s*;" % kind, group):
            continue
        if action == "drop":
            replacement = ""
        elif action == "shift":
            shift = float(words[3])
            replacement = re.sub(r'values\s*\(([^)]*)\)',
                                 lambda values: re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                       lambda number: "%.3f" % (float(number.group()) + shift),
                                                       values.group()), group)
        else:
            sys.exit(f"edit_model: unknown edit {action}")
        text = text[:begin] + replacement + text[end:]
        edited += 1
    if not edited:
        sys.exit(f"edit_model: pin {pin} has no {kind} arc")
    open(out, "w").write(text)
    print(f"edit_model: {action} on {edited} {kind} arcs of {pin}")


main()
