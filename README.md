# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, for an 800 MHz core clock, with 19 SRAM
macros and about 94,000 placed instances (fill and taps aside).

![Routed gypsum_qm](runs/layout.png)

The routed layout of run 24: the four link-memory strips in the west, the
head/tail tables and the eight ledger banks along the north edge, and the link
adapters along the notch that holds the die-to-die PHY.

## Status

The design is **signed off**: run 25, `make signoff` on a fresh clone of commit
51f74aa, gave SIGNOFF PASS (29 checks passed, 5 not applicable), with
`signoff/pending` empty, and every one of the project's own scripts and view checks
passed. That commit is release 1.0.1 (`doc/release.rst`). It changes only the
hand-off views and their checks, and its layout is that of release 1.0 (commit
d17c8d9, run 24) to the last digit: the final DEF is byte for byte the same. The
figures below come from run 24 and were repeated by run 25; later commits change
documents only. RTL freeze: commit 43e3dbd, the last RTL change. The flow ran at six
threads; at a fixed thread count it repeats exactly. Runs are recorded in `runs/`.

| target | limit | SS | FF |
|---|---|---|---|
| enqueues / dequeues per 1,000 cycles | >= 1000 | 1000 / 1000 (workload run) | |
| admission answer, uncontended | <= 5 cycles | 4 | |
| lane messages per 1,000 lane cycles | >= 500 | 500 | |
| setup, func (TT in brackets) | met | +3.6 ps (+12.3) | +17.4 ps |
| hold, func (TT in brackets) | met | +3.3 ps (+9.2) | +9.1 ps |
| setup / hold, shift | met | +4.01 ns / +33.4 ps | +4.36 ns / +9.1 ps |
| core_clk insertion / skew | 350 / 80 ps | 299.5 / 35.3 ps | 199.1 / 29.4 ps |
| receive lane spread, worst lane | 60 ps | 7.8 ps | 4.8 ps |
| transmit data to forwarded clock | +-50 ps | -19.7 to +0.5 ps | -17.7 to -6.3 ps |
| port registers from their clock's mean | 50 ps | 10.7 ps worst | |
| SLVT share | <= 35% | 8,663 of 94,357, 9.2% | |
| static IR drop, VDD / VSS | 3% per rail | 1.63% / 1.67% | |
| router violations, DRC, LVS | none | 0; DRC clean; LVS pass | |
| power, workload activity | (no limit) | 153.1 mW | |
| die area (bounding box) | <= 76,736 um2 | 76,735 um2 | |
| coverage, lines / branches | 90% | 99.3% / 98.7% | |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 / 17 | |

The worst setup and hold at SS are both on the transmit lanes, whose window at the
pins is 60 ps once uncertainty is taken off; the worst core_clk setup at SS is
+88 ps. Timing, power and IR figures that involve an SRAM rest on the kit's
typical-only views (derated by 10% for timing) and on the specification's stated
macro power, so they are estimates. Run 24 placed 94,357 instances, fill and taps
aside; the plan's 50,000 is low, and the size to plan with is about 94,000, within
the ceiling of 100,000 synthesized cells (76,188).

The block is one flat level, so the sign-off command's timing is already flat and
the project keeps no separate flat-timing script. The project's own scripts (clock
tree, lanes, SLVT share, scan shift through all ten chains, four-state outputs after
reset) and the checks of the hand-off views all passed in run 25: the Liberty models
within 2.5 ps of flat timing at SS, TT and FF (`make views-check`), the delivered
constraints within 0.01 ps of the flow's on every port (`make sdc-check`), and the
abstract against the final DEF (`make abstract-check`). Each is seen to fail on its
bad inputs in `tests/cases/` (`make backend-cases`, `views-cases`, `sdc-cases`,
`abstract-cases`).

What is left, with its reason:

- The routing stage alone left three violations at a token-memory pin in run 19,
  which the ECO stage's extra router pass cleared; runs 18, 20 and 24 routed clean
  without it. The route is judged robust on these runs, not on a sweep of seeds.
- The transmit lanes meet their window with 3 to 4 ps to spare at SS, the least
  margin in the block.

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and ImageMagick for the picture;
`make model` also needs the Debian package rumur.

    make ci          # the test command: sign-off of lock, design, bench, coverage and mutants,
                     # then the flow through placement with equivalence, the early sign-off
                     # and the floorplan check
    make place       # synthesis, floorplan and placement
    make final       # clock trees, routing, the ECO stage and the final layout with its GDS
    make ir-estimate # static IR drop of the placed design, from an earlier sign-off power report
    make views       # the hand-off views of the final layout in build/views (abstract, Liberty, SPEF, ...)
    make views-check # the Liberty models against flat timing at SS, TT and FF; views-cases shows it failing on bad models
    make sdc-check   # the delivered constraints against the flow's, timed on the final layout; sdc-cases for bad files
    make abstract-check # the abstract LEF against the final DEF; abstract-cases for bad abstracts
    make signoff     # the level from the RTL, the sign-off command, own measurements, the views and their checks;
                     # run 24 was make signoff THREADS=6
    make model       # the Murphi models, outside CI

CI (`.ci/run`) runs `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and message formats
- `doc/integration.rst`: what the chip must provide, with the pin table and the views
- `doc/design_review.rst`: review findings and what covers each
- `doc/release.rst`: what releases 1.0 and 1.0.1 hold, their figures and what stays open
- `doc/model_link.rst`, `doc/model_ledger.rst`: the Murphi models
- `tools/README.rst`: which tool runs each step, with versions
