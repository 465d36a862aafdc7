# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, built for a 900 MHz core clock and signed
off at 900 and at 800 MHz on one layout, with 19 SRAM macros and about 94,000
placed instances (fill and taps aside). From release 1.2 it also keeps the address of
the first uncorrectable link word (ECC_ADDRESS), added as a functional ECO on the
routed layout of release 1.1.1.

![Routed gypsum_qm](runs/layout.png)

The delivered layout, release 1.2's ECO of run 45: the four link-memory strips in the
west, the head/tail tables and the eight ledger banks along the north edge, and the
link adapters along the notch that holds the die-to-die PHY.

## Status

The delivered layout is release 1.2's (`doc/release.rst`): release 1.1.1's routed
layout with the ECC_ADDRESS register added by a scripted all-layer ECO (`eco/`,
`runs/eco_ecc_address.rst`), whose detailed route holds the wires of the ports' paths,
the clock trees and the lanes as released. Release 1.2 is commit 1045da9. Run 45, `make
signoff THREADS=6 SIGNOFF_JOBS=10` on a fresh clone of it, built release 1.1.1, applied the
ECO, and gave **SIGNOFF PASS** four times: release 1.1.1 at 800 MHz
(`signoff/gypsum_qm.toml`) and at 900 MHz (`signoff/gypsum_qm_900.toml`), 30 checks passed
and 4 not applicable at each, and the ECO at 800 MHz (`signoff/gypsum_qm_eco.toml`) and at
900 MHz (`signoff/gypsum_qm_eco_900.toml`), 32 passed, antenna and levels not applicable at each. Every one of the project's own scripts and view checks passed on both layouts, the equivalence checker proved the ECO's final netlist equal to the patched RTL, and the target ended without error (3 h 1 min). The ECO
added 354 cells, removed 190, resized and moved none, and rerouted 1,310 nets, within its
goals (383, 190, 0, 0 and 1,400).

Release 1.1.1 (00d268f, run 35), 1.1 (404782c, run 34), 1.0.1 (51f74aa, run 25) and 1.0
(d17c8d9, run 24) stay buildable from their commits; make still builds release 1.1.1's
layout, whose final DEF in run 45 equals run 37's byte for byte. The figures below come
from run 45 on the ECO's layout; later commits change documents only. Release 1.2's first
build (9b44902, runs 37 and 38) let the router take up old wires beside the new cells and
is superseded. RTL freeze of the released RTL: commit 43e3dbd; release 1.2's RTL change is
the patch in `eco/`. The flow ran at six threads; at a fixed thread count it repeats
exactly. Runs are recorded in `runs/`.

| target | limit | 800 MHz, SS | 800 MHz, FF | 900 MHz, SS | 900 MHz, FF |
|---|---|---|---|---|---|
| enqueues / dequeues per 1,000 cycles | >= 1000 | 1000 / 1000 (workload run) | | 1000 / 1000 | |
| admission answer, uncontended | <= 5 cycles | 4 | | 4 | |
| lane messages per 1,000 lane cycles | >= 500 | 500 | | 500 | |
| setup, func (TT in brackets) | met | +7.5 ps (+12.7) | +14.8 ps | +7.5 ps (+12.7) | +14.8 ps |
| hold, func (TT in brackets) | met | +7.2 ps (+13.5) | +5.1 ps | +7.2 ps (+13.5) | +5.1 ps |
| worst core_clk setup, func | met | +95.3 ps | | +30.0 ps | |
| setup / hold, shift | met | +3.89 ns / +21.3 ps | +4.30 ns / +5.1 ps | as at 800 | as at 800 |
| core_clk insertion / skew | 350 / 80 ps | 304.6 / 43.5 ps | 202.8 / 29.6 ps | as at 800 | as at 800 |
| receive lane spread, worst lane | 60 ps | 7.2 ps | 5.0 ps | as at 800 | as at 800 |
| transmit data to forwarded clock | +-50 ps | -15.7 to -5.0 ps | -10.0 to -4.2 ps | as at 800 | as at 800 |
| port registers from their clock's mean | 50 ps | 13.5 ps worst | | 13.5 ps worst | |
| SLVT share | <= 35% | 10.9% of 93,901 | | as at 800 | |
| static IR drop, VDD / VSS | 3% per rail | 1.87% / 1.67% | | 2.10% / 1.86% | |
| router violations, DRC, LVS | none | 0; DRC clean; LVS pass | | as at 800 | |
| power, workload activity | (no limit) | 153.0 mW | | 163.5 mW | |
| die area (bounding box) | <= 76,736 um2 | 76,735 um2 | | as at 800 | |
| coverage, lines / branches | 90% | 99.5% / 98.8% | | 99.5% / 98.8% | |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 / 17 | | 27 / 17 | |

One layout serves both grades, so every figure that the core clock does not set is
the same at 800 and 900 MHz. The worst setup and hold at SS are on the transmit
lanes at both grades, whose window at the pins is 60 ps once uncertainty is taken
off; the ECO left the transmit and receive lanes' figures exactly as in release 1.1.1.
The worst hold at FF is a scan input in slice 3's pool, 3.6 ps less than in 1.1.1,
since the new flops load existing clock-tree leaves and new wires couple to the trunk. Timing, power and IR figures that
involve an SRAM rest on the kit's typical-only views (derated by 10% for timing) and
on the specification's stated macro power, so they are estimates. The ECO's layout
places 93,901 instances, fill and taps aside; its patched RTL synthesizes to 76,586
cells, within the ceiling of 100,000.

The block is one flat level, so the sign-off command's timing is already flat and
the project keeps no separate flat-timing script. The project's own scripts (clock
tree, lanes, SLVT share, scan shift through all ten chains with the ECO's lengths,
four-state outputs after reset) ran with the 900 MHz constraints on both layouts, and
they and the checks of the hand-off views all passed in run 45: the Liberty models
against flat timing at SS, TT and FF (`make views-check`, within 2.7 ps), the
delivered constraints against the flow's on every port (`make sdc-check`, within 0.01
ps), and the abstract against the final DEF (`make abstract-check`). Each is seen to
fail on its bad inputs in `tests/cases/` (`make backend-cases`, `views-cases`,
`sdc-cases`, `abstract-cases`, `eco-splice-cases` for the joining of the ECO's DEFs
around its detailed route), and the scan shift fails with the chain lengths of before
the ECO.

What is left, with its reason:

- Ports' figures are not all as in release 1.1.1 (pending). The ECO's detailed route
  holds every wire between a port and its registers, of the clock trees and of the lanes,
  and the lanes' figures are release 1.1.1's, but the worst slacks of some core_clk and
  ring_clk ports moved, by up to -15.5 ps (deq_resp_data[24]) at SS and -9.3 ps at FF
  (`make eco-port-change`, `runs/run45/port_change.txt`), all still within their budgets. The cause is
  the new and rerouted wires' coupling to wires that stay (the core_clk trunk net of the
  slices gained 3.6 fF with its wiring unchanged) and the new flops' load on shared clock
  leaves. Three other attempts missed too: the route with neighbours free (release 1.2's
  first build, up to -15.2 ps), every net held (up to -13.3 ps, with wires beside the
  receive lanes taken up), and wider spacing for the new wires (unroutable, or 7,150 nets
  rerouted and setup missed); see `runs/eco_ecc_address.rst`. Keeping them would need the
  new logic placed away from the trunk, or spare cells laid in the released layout.
- The bench's mutant score depends on the draw. The sign-off command's default draw
  catches 27 of 30 and 17 of 20, but five other draws on the ECO's RTL (`--seed 2` to
  `6`, `runs/run36/mutant_draws.txt`) caught 26, 19, 25, 24 and 22 of 30, under the bar
  of 85% in four of them, and 15 to 18 of 20 in control logic. The survivors lie in
  logic that release 1.2 leaves as it was (lane adapters, link results, tokens,
  ledger queues, pools); every mutant drawn in the new logic (three) was caught. The
  testbench is the released one, so better tests for those survivors are still to be
  written.
- The sign-off command's rtl check on the ECO's netlist notes that 220 of 59,079
  compare points rest on random cycles; the equivalence checker's proof of the same
  netlist against the patched RTL is complete.
- The route is judged robust on runs 18 to 45, not on a sweep of seeds. Run 19
  needed the ECO stage's extra router pass at a token-memory pin, and run 30 (a
  trial) ended with three router violations.

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and ImageMagick for the picture;
`make model` also needs the Debian package rumur.

    make ci          # the test command: sign-off of lock, design, bench, coverage and mutants
                     # (lock, design and bench at 900 MHz and of the ECO), then the flow through placement with
                     # equivalence, the early sign-off of both grades, the floorplan check and
                     # the bad inputs of the ECO's DEF join
    make place       # synthesis, floorplan and placement
    make final       # clock trees, routing, the ECO stage and the final layout with its GDS
    make ir-estimate # static IR drop of the placed design, from an earlier sign-off power report
    make eco-final   # release 1.2: the ECC_ADDRESS patches of eco/ on a copy of the RTL and testbench, their
                     # synthesis, the netlist patch and the functional ECO on the routed layout, with its GDS
    make eco-equiv   # the ECO's final netlist proved equal to the patched RTL
    make eco-port-change # each port group's largest slack change, ECO against release 1.1.1, at SS and FF
    make views       # the hand-off views of the delivered (ECO) layout in build/views (abstract, Liberty, SPEF, ...)
    make views-check # the Liberty models against flat timing at SS, TT and FF; views-cases shows it failing on bad models
    make sdc-check   # the delivered constraints against the flow's, timed on the final layout; sdc-cases for bad files
    make abstract-check # the abstract LEF against the final DEF; abstract-cases for bad abstracts
    make signoff     # the level from the RTL and the ECO on it, the sign-off command on both at 800 and at
                     # 900 MHz, own measurements of both, the ECO's equivalence and port change, the views and
                     # their checks; runs 25, 34 and 35 were make signoff THREADS=6, runs 37 and 45 with
                     # SIGNOFF_JOBS=10 too
    make model       # the Murphi models, outside CI

CI (`.ci/run`) runs `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and message formats
- `doc/integration.rst`: what the chip must provide, with the pin table and the views
- `doc/design_review.rst`: review findings and what covers each
- `doc/release.rst`: what releases 1.0 to 1.2 hold, their figures and what stays open
- `doc/model_link.rst`, `doc/model_ledger.rst`: the Murphi models
- `tools/README.rst`: which tool runs each step, with versions
