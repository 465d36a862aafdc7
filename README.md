# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, built for a 900 MHz core clock and signed
off at 900 and at 800 MHz on one layout, with 19 SRAM macros and about 94,000
placed instances (fill and taps aside).

![Routed gypsum_qm](runs/layout.png)

The routed layout of run 34: the four link-memory strips in the west, the
head/tail tables and the eight ledger banks along the north edge, and the link
adapters along the notch that holds the die-to-die PHY.

## Status

The block is built for 900 MHz, and its layout is **signed off at both grades**. Run 35,
`make signoff THREADS=6` on a fresh clone of commit 00d268f (release 1.1.1,
`doc/release.rst`), gave **SIGNOFF PASS** at 800 MHz (`signoff/gypsum_qm.toml`) and at 900
MHz (`signoff/gypsum_qm_900.toml`), 30 checks passed and 4 not applicable at each. Its
final DEF and netlist equal those of run 34 (release 1.1, 404782c) byte for byte. Release
1.1.1 corrected the testbench, which had counted the specification's 8.2 us refresh bound
as 6,554 core cycles and so judged too early at 1.111 ns; it now counts the bound from the
period it is given. Every one of the project's own scripts and view checks passed in run 35.

Release 1.1 (404782c, run 34), 1.0.1 (51f74aa, run 25) and 1.0 (d17c8d9, run 24) stay
buildable from their commits. The layout figures below come from run 34, which run 35
repeats exactly, and the function figures from run 35. Later commits add the ECO of
release 1.2, which is work in progress, and documents; the 1.1.1 build is unchanged by them. RTL freeze: commit 43e3dbd, the last RTL change. The flow ran at six
threads; at a fixed thread count it repeats exactly. Runs are recorded in `runs/`.

| target | limit | 800 MHz, SS | 800 MHz, FF | 900 MHz, SS | 900 MHz, FF |
|---|---|---|---|---|---|
| enqueues / dequeues per 1,000 cycles | >= 1000 | 1000 / 1000 (workload run) | | 1000 / 1000 | |
| admission answer, uncontended | <= 5 cycles | 4 | | 4 | |
| lane messages per 1,000 lane cycles | >= 500 | 500 | | 500 | |
| setup, func (TT in brackets) | met | +7.5 ps (+12.7) | +14.8 ps | +7.5 ps (+12.7) | +14.8 ps |
| hold, func (TT in brackets) | met | +7.2 ps (+14.6) | +8.7 ps | +7.2 ps (+14.6) | +8.7 ps |
| worst core_clk setup, func | met | +96.5 ps | | +31.2 ps | |
| setup / hold, shift | met | +3.90 ns / +21.3 ps | +4.31 ns / +8.7 ps | as at 800 | as at 800 |
| core_clk insertion / skew | 350 / 80 ps | 301.3 / 43.0 ps | 200.5 / 29.5 ps | as at 800 | as at 800 |
| receive lane spread, worst lane | 60 ps | 7.2 ps | 5.0 ps | as at 800 | as at 800 |
| transmit data to forwarded clock | +-50 ps | -15.7 to -5.0 ps | -10.0 to -4.2 ps | as at 800 | as at 800 |
| port registers from their clock's mean | 50 ps | 12.4 ps worst | | 12.4 ps worst | |
| SLVT share | <= 35% | 10.9% of 93,737 | | as at 800 | |
| static IR drop, VDD / VSS | 3% per rail | 1.88% / 1.67% | | 2.10% / 1.86% | |
| router violations, DRC, LVS | none | 0; DRC clean; LVS pass | | as at 800 | |
| power, workload activity | (no limit) | 153.1 mW | | 163.6 mW | |
| die area (bounding box) | <= 76,736 um2 | 76,735 um2 | | as at 800 | |
| coverage, lines / branches | 90% | 99.3% / 98.7% | | 99.3% / 98.7% | |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 / 17 | | 27 / 17 | |

One layout serves both grades, so every figure that the core clock does not set is
the same at 800 and 900 MHz. The worst setup and hold at SS are on the transmit
lanes at both grades, whose window at the pins is 60 ps once uncertainty is taken
off. Timing, power and IR figures that involve an SRAM rest on the kit's
typical-only views (derated by 10% for timing) and on the specification's stated
macro power, so they are estimates. Run 34 placed 93,737 instances, fill and taps
aside, from 76,663 synthesized cells, within the ceiling of 100,000.

The block is one flat level, so the sign-off command's timing is already flat and
the project keeps no separate flat-timing script. The project's own scripts (clock
tree, lanes, SLVT share, scan shift through all ten chains, four-state outputs after
reset) ran with the 900 MHz constraints, and they and the checks of the hand-off
views all passed in runs 34 and 35: the Liberty models against flat timing at SS, TT and FF
(`make views-check`, within 2.7 ps), the delivered constraints against the flow's on
every port (`make sdc-check`, within 0.01 ps), and the abstract against the final DEF
(`make abstract-check`). Each is seen to fail on its bad inputs in `tests/cases/`
(`make backend-cases`, `views-cases`, `sdc-cases`, `abstract-cases`).

What is left, with its reason:

- The route is judged robust on runs 18 to 34, not on a sweep of seeds. Run 19
  needed the ECO stage's extra router pass at a token-memory pin, and run 30 (a
  trial) ended with three router violations.

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and ImageMagick for the picture;
`make model` also needs the Debian package rumur.

    make ci          # the test command: sign-off of lock, design, bench, coverage and mutants
                     # (lock, design and bench at 900 MHz and of the ECO), then the flow through placement with
                     # equivalence, the early sign-off of both grades and the floorplan check
    make place       # synthesis, floorplan and placement
    make final       # clock trees, routing, the ECO stage and the final layout with its GDS
    make ir-estimate # static IR drop of the placed design, from an earlier sign-off power report
    make eco-final   # release 1.2: the ECC_ADDRESS patches of eco/ on a copy of the RTL and testbench, their
                     # synthesis, the netlist patch and the functional ECO on the routed layout, with its GDS
    make eco-equiv   # the ECO's final netlist proved equal to the patched RTL
    make views       # the hand-off views of the delivered (ECO) layout in build/views (abstract, Liberty, SPEF, ...)
    make views-check # the Liberty models against flat timing at SS, TT and FF; views-cases shows it failing on bad models
    make sdc-check   # the delivered constraints against the flow's, timed on the final layout; sdc-cases for bad files
    make abstract-check # the abstract LEF against the final DEF; abstract-cases for bad abstracts
    make signoff     # the level from the RTL and the ECO on it, the sign-off command on both at 800 and at
                     # 900 MHz, own measurements of both, the ECO's equivalence, the views and their checks;
                     # runs 25, 34 and 35 were make signoff THREADS=6
    make model       # the Murphi models, outside CI

CI (`.ci/run`) runs `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and message formats
- `doc/integration.rst`: what the chip must provide, with the pin table and the views
- `doc/design_review.rst`: review findings and what covers each
- `doc/release.rst`: what releases 1.0, 1.0.1 and 1.1 hold, their figures and what stays open
- `doc/model_link.rst`, `doc/model_ledger.rst`: the Murphi models
- `tools/README.rst`: which tool runs each step, with versions
