#!/usr/bin/env python3
"""Picture of a layout's cells from its DEF, with the spare cells marked: macros grey, cells light, spare
gates red, spare flops blue, their tie cells orange, the lane rows outlined, and the spares that a metal-only ECO
took (--taken) black and drawn larger. Needs the klayout module.

    picture.py --def final.def --lef A.lef ... --prefix spare_ --png out.png --width 1400 [--taken spares.tcl]
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--taken", default="", help="a metal-only ECO's connections (flow/eco_spares.py)")
    args = parser.parse_args()
    taken = set()
    if args.taken:
        connect = re.search(r"^set eco_connect \{\n(.*?)^\}", open(args.taken).read(), re.M | re.S)
        if not connect:
            sys.exit(f"picture: {args.taken} has no list eco_connect")
        taken = {name for name in re.findall(r"^\s*\{\{(\S+)\} \w+ ", connect.group(1), re.M)
                 if name.startswith(args.prefix)}

    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    text = open(args.def_file).read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("picture: the DEF has no COMPONENTS section")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("layout")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(
        ["die", "macro", "cell", "spare_gate", "spare_flop", "tie", "lane", "taken"])}
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
    else:
        top.shapes(layers["die"]).insert(db.Polygon([db.Point(x, y) for x, y in points]))
    counts = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        width, height = sizes[master]
        w, h = int(width * dbu), int(height * dbu)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x), int(y)
        if master.startswith("fake"):
            layer = "macro"
        elif name.startswith(args.prefix):
            layer = "tie" if master.startswith("TIE") else ("spare_flop" if master.startswith("SDF") else "spare_gate")
        else:
            layer = "cell"
        if name in taken:
            layer = "taken"
            margin = int(0.6 * dbu)
            x, y, w, h = x - margin, y - margin, w + 2 * margin, h + 2 * margin
        counts[layer] = counts.get(layer, 0) + 1
        top.shapes(layers[layer]).insert(db.Box(x, y, x + w, y + h))
    regions = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for statement in regions.group(1).split(";"):
            if "lane_" in statement:
                for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    top.shapes(layers["lane"]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    style = {"die": ("#000000", "#ffffff", 1, True), "macro": ("#606060", "#a0a0a0", 0, False),
             "cell": ("#c8d0e0", "#c8d0e0", 0, False), "spare_gate": ("#d01010", "#d01010", 0, False),
             "spare_flop": ("#1030e0", "#1030e0", 0, False), "tie": ("#f08000", "#f08000", 0, False),
             "lane": ("#00a000", "#ffffff", 1, True), "taken": ("#000000", "#000000", 0, False)}
    for name, (frame, fill, pattern, hollow) in style.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(name)}/0@{index + 1}"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if hollow else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(args.width * box.height() / max(box.width(), 1))
    view.save_image(args.png, args.width, height)
    print("picture: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())) + f", {args.png}")


if __name__ == "__main__":
    main()
