# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, for an 800 MHz core clock, with 19 SRAM
macros and about 94,000 placed instances (fill and taps aside).

![Routed gypsum_qm](runs/layout.png)

The routed layout of run 14: the four link-memory strips in the west, the
head/tail tables and the eight ledger banks along the north edge, and the link
adapters along the notch that holds the die-to-die PHY.

## Status

The design is **not signed off**. RTL freeze: commit 43e3dbd, the last RTL change;
later commits touch the flow, constraints, tests and documents only. The figures
below come from run 14, a full `signoff run` (with `--record`) and the project's
own measurements on the layout that the flow builds at commit 5c27b0f (its flow,
constraints and RTL are those of the current head). Runs are recorded in `runs/`.

| target | limit | measured (run 14 unless named) |
|---|---|---|
| enqueues per 1,000 cycles | >= 1000 | 1000 |
| dequeues per 1,000 cycles | >= 1000 | 1000 |
| admission answer, uncontended | <= 5 cycles | 4 |
| lane messages per 1,000 lane cycles | >= 500 | 500 |
| setup and hold, func, SS/TT/FF | met | met |
| setup and hold, shift, SS/TT/FF | met | setup met; hold missed by 94 ps at the transmit pins (open) |
| core_clk insertion / skew, SS | 350 / 80 ps | 307.9 / 50.0 ps |
| core_clk insertion / skew, FF | 350 / 80 ps | 202.8 / 27.9 ps |
| lane spread, receive, SS / FF | 60 ps | 4.4 / 2.6 ps worst lane |
| transmit data to forwarded clock, SS / FF | +-50 ps | -20.5 to +2.9 / -14.7 to -1.5 ps |
| SLVT share | <= 35% | 8.8% |
| static IR drop | 3% per rail | 7.17% VDD, 5.72% VSS (open) |
| router violations, DRC, LVS | none | 0 router violations; DRC 4 markers of V0.M1.AUX.3 (open); LVS pass |
| power, workload activity | (no limit) | 153.1 mW, estimate |
| coverage, lines / branches | 90% | 99.3% / 98.7% (commit f2683e5) |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 / 17 (commit f2683e5) |

Timing and IR figures that involve an SRAM rest on the kit's typical-only views
(derated by 10% for timing) and on the specification's stated macro power, so they
are estimates. The placed instance count is 83,148 before the clock tree (run 3);
the plan's 50,000 is low, and the size to plan with is about 83,000 placed
instances, within the ceiling of 100,000 cells.

Open items stand in `signoff/pending`, one row each with its figure and cause: the
shift-mode hold of the transmit pins, port buffers on the inputs, static IR drop,
four DRC markers, and the port-register skew of one receive-lane register. Sign-off passed 22
groups, among them crossings, equivalence, RTL against netlist, gate-level
simulation, routing, LVS and the goals. Run 15 showed that the layout is not
yet robust: with the shift-mode constraint fix, the same flow left one open net,
and extraction stopped on it.

The block is one flat level, so the sign-off command's timing is already flat and
the project keeps no separate flat-timing script. The project's own scripts (clock
tree, lanes, SLVT share, scan shift through all ten chains, four-state outputs after
reset) all pass on run 14; each is seen to fail on its bad inputs in
`tests/cases/` (`make backend-cases`).

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and ImageMagick for the picture;
`make model` also needs the Debian package rumur.

    make ci          # the test command: sign-off of lock, design, bench, coverage and mutants,
                     # then the flow through placement with equivalence, the early sign-off
                     # and the floorplan check
    make place       # synthesis, floorplan and placement
    make final       # clock trees, routing and the final layout with its GDS
    make views       # the hand-off views of the final layout in build/views (abstract, Liberty, SPEF, ...)
    make views-check # the Liberty models against flat timing at SS and FF; views-cases shows it failing on bad models
    make signoff     # the level from the RTL, the sign-off command, own measurements and their bad-input cases
    make model       # the Murphi models, outside CI

CI (`.ci/run`) runs `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and message formats
- `doc/integration.rst`: what the chip must provide, with the pin table and the views
- `doc/design_review.rst`: review findings and what covers each
- `doc/model_link.rst`, `doc/model_ledger.rst`: the Murphi models
- `tools/README.rst`: which tool runs each step, with versions
