#!/usr/bin/env python3
"""Writes a bad copy of the abstract LEF: EDIT LEF_IN LEF_OUT, where the edit file holds one line,
'move PIN DX DY' (um) or 'obstruct LAYER notch' (a 1 um square at the middle of the notch)."""
import re
import sys

edit, source, target = sys.argv[1:4]
words = open(edit).read().split()
text = open(source).read()

if words[0] == "move":
    pin, dx, dy = words[1], float(words[2]), float(words[3])
    block = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.S | re.M)
    if not block:
        sys.exit(f"edit_lef: no pin {pin}")

    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

    changed = re.sub(r"RECT ([-0-9. ]+?) ;", moved, block.group(0))
    text = text[:block.start()] + changed + text[block.end():]
elif words[0] == "obstruct":
    layer = words[1]
    notch = re.search(r"notch from \(([-0-9.]+), ([-0-9.]+)\) to\s*\(([-0-9.]+), ([-0-9.]+)\)", text)
    x0, y0, x1, y1 = (float(value) for value in notch.groups())
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    layer_line = re.search(r"^  OBS\n(?:.*\n)*?^    LAYER " + layer + r" ;\n", text, re.M)
    if not layer_line:
        sys.exit(f"edit_lef: no obstruction on {layer}")
    rect = f"        RECT {x - 0.5:.3f} {y - 0.5:.3f} {x + 0.5:.3f} {y + 0.5:.3f} ;\n"
    text = text[:layer_line.end()] + rect + text[layer_line.end():]
else:
    sys.exit(f"edit_lef: unknown edit {words[0]}")
open(target, "w").write(text)
