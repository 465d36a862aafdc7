#!/usr/bin/env python3
"""Writes ocv_skew.def, a bad input for clock_report: two branches of unequal depth whose midway arrivals lie
within 80 ps of each other, while the late arrival at the deep branch against the early one at the shallow
branch, with the 5% derates of ocv_skew.sdc, lies further apart."""
import sys

deep, shallow = int(sys.argv[1]), int(sys.argv[2])
pitch = 2160
components = ["- root BUFx4_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;"]
nets = ["- core_clk ( PIN core_clk ) ( root A ) ;"]
width = (max(deep, shallow) + 2) * pitch + 10000
for branch, length, row in (("deep", deep, 10800), ("shallow", shallow, 32400)):
    previous = "root"
    for index in range(length):
        name = f"{branch}_{index}"
        components.append(f"- {name} BUFx2_ASAP7_75t_R + PLACED ( {(index + 1) * pitch} {row} ) N ;")
        nets.append(f"- {branch}_net_{index} ( {previous} Y ) ( {name} A ) ;")
        previous = name
    flops = [f"{branch}_flop_{index}" for index in range(2)]
    for index, flop in enumerate(flops):
        components.append(f"- {flop} DFFHQNx1_ASAP7_75t_R + PLACED ( {(length + 1) * pitch + index * 2160} {row} ) N ;")
    pins = " ".join(f"( {flop} CLK )" for flop in flops)
    if branch == "shallow":
        components.append(f"- spare_g00_SDFH_1 SDFHx1_ASAP7_75t_R + PLACED ( {(length + 1) * pitch + 4320} {row} ) N ;")
        pins += " ( spare_g00_SDFH_1 CLK )"
    nets.append(f"- {branch}_leaf ( {previous} Y ) {pins} ;")

nets = [net for net in nets if not net.startswith("- deep_net_0") and not net.startswith("- shallow_net_0")]
nets.insert(1, "- root_net ( root Y ) ( deep_0 A ) ( shallow_0 A ) ;")

lines = [f"# Bad input for clock_report, written by make_ocv_skew.py {deep} {shallow}: core_clk reaches two flops "
         f"through {deep} buffers and two flops and a spare flop through {shallow}; midway arrivals lie within the "
         "skew limit, late against early arrivals with the 5% OCV do not",
         "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gypsum_qm ;", "UNITS DISTANCE MICRONS 1000 ;",
         f"DIEAREA ( 0 0 ) ( {width} 43200 ) ;", f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
         "PINS 1 ;", "- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
         "  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10800 ) N ;", "END PINS",
         f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
print("\n".join(lines))
