# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, built for a 900 MHz core clock and signed
off at 900 and at 800 MHz on one layout, with 19 SRAM macros and about 99,000
placed instances (fill and taps aside). It keeps the address of the first
uncorrectable link word (ECC_ADDRESS), which release 1.2 added as an ECO and release
1.3 holds in its RTL, and from release 1.3 its layout carries 2,686 spare cells for a
metal-only fix.

![Routed gypsum_qm](runs/layout.png)

The delivered layout, release 1.3's of run 54: the four link-memory strips in the west,
the head/tail tables and the eight ledger banks along the north edge, and the link
adapters along the notch that holds the die-to-die PHY. `runs/spare_cells.png` marks its
spare cells.

## Status

The delivered layout is release 1.3's (`doc/release.rst`): the RTL with release 1.2's
change in it, laid out anew with spare cells designed in (`flow/spares.tcl`,
`runs/spare_cells.rst`). Release 1.3 is commit e1d1686. Run 54, `make signoff THREADS=6
SIGNOFF_JOBS=10` on a fresh clone of it, rebuilt the level from the RTL and gave **SIGNOFF
PASS** at 800 MHz (`signoff/gypsum_qm.toml`) and at 900 MHz (`signoff/gypsum_qm_900.toml`),
30 checks passed and frozen, antenna, rebuilt and levels not applicable at each, the record
check against the figures that run 53 recorded included; every one of the project's own
scripts, view checks and bad-input cases passed, the equivalence checker proved the final
netlist equal to the RTL, and the target ended without error (1 h 20 min). Its final DEF equals
run 53's byte for byte.

Release 1.4, which adds FREE_LOST (the cells that bad refill words drop from the free lists,
*Gypsum-QM interface*, Cells lost by bad refill words) as a metal-only change on release
1.3's spare cells, is in work and not signed off (`runs/eco_free_lost.rst`). Its RTL and
bench changes are patches in `eco/` applied to a copy. The change maps onto 422 spares
within the reach and routes in metal with no cell added, removed, moved or resized and
M8, M9, V7 and V8 unchanged. Whole runs of the sign-off command at 900 and at 800 MHz
on that layout (run 56) each passed 28 checks, the function, equivalence, frozen table,
goals, planted faults, routing, DRC and LVS among them, and failed slack (setup missed by
up to 2.27 and 2.14 ns at SS), electrical (slew on spare inputs) and record, so the
delivered layout stays release 1.3's. Run 57 reshaped the change into prefix adders over
three register stages (a drop in FREE_LOST 4 core cycles after its refill read; the
bench's 12 runs and both planted faults pass on the patched RTL): on wires estimated from
the placement its adders meet 1.111 ns, but the nets that fan a slice's verdict across a
word miss by up to 0.55 ns, and the mapping leaves 2 of 706 cells without a spare
near the slices, so no layout was built from it.

At the head, `make signoff` rebuilds release 1.3's database and runs release 1.4's ECO on
it; with run 57's shape the mapping fails (`make eco-spares`), so the target stops there,
after release 1.3's database is built; release 1.3 alone is built and signed off by
`make signoff` on a checkout of e1d1686.

Release 1.2 (1045da9, run 45), 1.1.1 (00d268f, run 35), 1.1 (404782c, run 34), 1.0.1
(51f74aa, run 25) and 1.0 (d17c8d9, run 24) stay buildable from their commits: `git
checkout 1045da9` and `make signoff` rebuild release 1.2 with its ECO and its four
configurations. The figures of the delivered layout below come from run 54; later commits add release 1.4's ECO
stage, patches and records, which leave the delivered layout as it is. The RTL freeze
is commit 43e3dbd; release 1.3's RTL change after it is release 1.2's (bd71431). The flow
ran at six threads; at a fixed thread count it repeats exactly. Runs are recorded in
`runs/`.

| target | limit | 800 MHz, SS | 800 MHz, FF | 900 MHz, SS | 900 MHz, FF |
|---|---|---|---|---|---|
| enqueues / dequeues per 1,000 cycles | >= 1000 | 1000 / 1000 (workload run) | | 1000 / 1000 | |
| admission answer, uncontended | <= 5 cycles | 4 | | 4 | |
| lane messages per 1,000 lane cycles | >= 500 | 500 | | 500 | |
| setup, func (TT in brackets) | met | +9.1 ps (+12.1) | +12.9 ps | +9.1 ps (+12.1) | +12.9 ps |
| hold, func (TT in brackets) | met | +4.8 ps (+15.2) | +7.9 ps | +4.8 ps (+15.2) | +7.9 ps |
| worst core_clk setup, func | met | +98.1 ps | | +32.8 ps | |
| setup / hold, shift | met | +3.96 ns / +31.5 ps | +4.32 ns / +7.9 ps | as at 800 | as at 800 |
| core_clk insertion / skew | 350 / 80 ps | 330.9 / 43.6 ps | 215.7 / 25.2 ps | as at 800 | as at 800 |
| receive lane spread, worst lane | 60 ps | 7.4 ps | 4.8 ps | as at 800 | as at 800 |
| transmit data to forwarded clock | +-50 ps | -18.1 to -4.9 ps | -9.7 to -1.9 ps | as at 800 | as at 800 |
| port registers from their clock's mean | 50 ps | 12.6 ps worst | | 12.6 ps worst | |
| SLVT share | <= 35% | 12.1% of 98,874 | | as at 800 | |
| static IR drop, VDD / VSS | 3% per rail | 1.86% / 1.94% | | 2.08% / 2.18% | |
| router violations, DRC, LVS | none | 0; DRC clean; LVS pass | | as at 800 | |
| power, workload activity | (no limit) | 153.9 mW | | 164.4 mW | |
| die area (bounding box) | <= 76,736 um2 | 76,735 um2 | | as at 800 | |
| coverage, lines / branches | 90% | 99.5% / 98.8% | | 99.5% / 98.8% | |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 / 17 | | 27 / 17 | |
| FREE_LOST (release 1.4, patched RTL and bench) | bench, coverage, mutants | bench pass: 12 runs, both planted faults caught (run 57's RTL); coverage and mutant bars met on run 56's RTL | | as at 800 | |
| metal-only ECO (release 1.4, run 56) | no cell added, removed, resized or moved; 709 nets rerouted; setup met | 0 / 0 / 0 / 0; 709 nets (goal 709); 422 spares used (88 OA332, 57 INV, 34 OA211, 26 flops, ...); masks M1 to M7 and V1 to V6 changed; setup -2.14 ns at SS (open) | -0.38 ns (open) | setup -2.27 ns at SS (open) | -0.52 ns (open) |
| spare cells (plan) | 2 to 3% of instances; every register within the reach; release 1.2's change mapped | 2,686 (2.72% of 98,893) and 541 tie cells; 35 um reach met by all 18,974 registers for every kind; 348 of 348 cells of release 1.2's change find their own spare | | as at 800 | |

One layout serves both grades, so every figure that the core clock does not set is
the same at 800 and 900 MHz. The worst setup and hold at SS and the worst setup at FF
are on the transmit lanes, whose window at the pins is 60 ps once uncertainty is taken
off; the worst hold at FF is a scan input in link 2's receive FIFO. Against release
1.1.1 the hold at SS (+7.2 ps then), the setup at FF (+14.8 ps) and the hold at FF
(+8.7 ps) are lower, and against release 1.2 the core_clk insertion at SS is 26 ps
longer and the IR drop on VSS 0.27 points higher; `runs/spare_cells.rst` gives the
causes read off the layouts (transmit lane 2's flops ordered apart from their pins
beside two fill clusters, a tap group of the links branch that the spare flops
reshaped, and more switching cells beside token memory 1's clock buffer). Timing, power and IR
figures that involve an SRAM rest on the kit's typical-only views (derated by 10% for
timing) and on the specification's stated macro power, so they are estimates. The RTL
synthesizes to 76,586 cells, within the ceiling of 100,000.

The spare cells (*Gypsum-QM specification*, Spare cells; `doc/integration.rst`, Spare
cells) stand in 77 clusters on a diamond grid of 25 um pitch with fills beside the
macros and dense clusters near the engine, the ledger and the ring's register block,
plus 35 spare flops on the other five clocks; none stands within 10 um of a lane row.
`make spare-report` holds them to the plan on the final DEF, and `make spare-cases`
(in CI) sees the report fail with the cluster nearest the slices removed. They are
inserted at placement, so the synthesized netlist, coverage and mutants see none, and
no [[allow]], exclusion or keep names them.

The block is one flat level, so the sign-off command's timing is already flat and
the project keeps no separate flat-timing script. The project's own scripts (clock
tree with the spare flops' leaves, lanes, SLVT share, scan shift through all ten
chains with their new lengths, four-state outputs after reset, the spare report) ran
with the 900 MHz constraints, and they and the checks of the hand-off views all passed
in run 54: the Liberty models against flat timing at SS, TT and FF (`make
views-check`, within 2.1 ps), the delivered constraints against the flow's on every
port (`make sdc-check`, within 0.01 ps), and the abstract against the final DEF (`make
abstract-check`). Each is seen to fail on its bad inputs in `tests/cases/` (`make
backend-cases`, `views-cases`, `sdc-cases`, `abstract-cases`, `spare-cases`, and
`eco-splice-cases` for the ECO stage's joining of DEFs around its detailed route), and
the scan shift fails with chain lengths that are too short.

What is left, with its reason:

- The bench's mutant score depends on the draw. The sign-off command's default draw
  catches 27 of 30 and 17 of 20, but five other draws on this RTL (`--seed 2` to `6`,
  `runs/run36/mutant_draws.txt`, drawn on release 1.2's patched RTL, which release 1.3's
  RTL equals) caught 26, 19, 25, 24 and 22 of 30, under the bar of 85% in four of them,
  and 15 to 18 of 20 in control logic. The survivors lie in lane adapters, link results,
  tokens, ledger queues and pools. The testbench is locked as release 1.2 left it, so
  better tests for those survivors are still to be written.
- The sign-off command's rtl check notes that 272 of 59,259 compare points rest on
  random cycles; the equivalence checker's proof of the final netlist against the RTL
  (`make equiv-final`, part of make signoff) is complete.
- The route is judged robust on runs 18 to 54, not on a sweep of seeds. Run
  19 needed the ECO stage's extra router pass at a token-memory pin, and run 30 (a
  trial) ended with three router violations.
- Release 1.4 (FREE_LOST on the spares) is not signed off. Run 56's layout (ripple
  adders) missed setup at 900 MHz at 74 endpoints by up to 2.27 ns at SS, and 363 spare
  inputs exceeded the slew limit; at 800 MHz setup missed by up to 2.14 ns. Run 57's
  shape (prefix adders over three register stages, 52 spare flops) meets on its adders in
  a placement estimate, but misses by up to 0.55 ns on the nets that fan a slice's
  verdict, the pairs' select and `free_count`'s keep across a word (8 to 9 cells deep
  through inverter trees on x1 spares), and 2 of its 706 cells find no spare within
  35 um, where the AO and inverting kinds near the slices are all taken
  (`runs/eco_free_lost.rst`). The record has no row for release 1.4. The project's own equivalence proof of the
  ECO's netlist ended undecided (the sign-off command's equiv and rtl checks passed),
  and the ECO's hand-off views were not written. The project's own measurements on the ECO's layout passed, and
  no data port's slack moved by more than 8.7 ps.
- Release 1.2's pending item, that its ECO moved some ports' slacks by up to -15.5 ps,
  belongs to release 1.2's layout (`runs/eco_ecc_address.rst`); release 1.3's layout is
  built anew and its ports are timed by the sign-off command against their budgets.

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout (with its Python module, as `$PYTHON_EXE`, for
the spare picture), Verilator and ImageMagick for the pictures; `make model` also needs
the Debian package rumur.

    make ci          # the test command: sign-off of lock, design, bench, coverage and mutants
                     # (lock, design and bench at 900 MHz and on release 1.4's patched RTL and bench
                     # too), then the flow through placement with equivalence, the early sign-off of
                     # both grades, the floorplan check, the spare report's bad case, the bad inputs of
                     # the ECO stage's DEF join and the ECO mapping's bad case
    make bench       # the testbench's runs in Verilator and in the simulator, and the ring node's unit bench
                     # of a die id caught mid-change (bench-ring-die-id)
    make place       # synthesis, floorplan and placement, with the spare cells
    make final       # clock trees, routing, the ECO stage and the final layout with its GDS
    make measure     # the project's own measurements of the final layout, the spare report among them
    make spare-report # spares by kind, cluster and clock domain, every register's distance to each kind,
                     # and release 1.2's change mapped onto them; spare-picture draws them
    make ir-estimate # static IR drop of the placed design, from an earlier sign-off power report
    make eco-spares  # release 1.4's change: the patches on a copy of the RTL, its synthesis from the spare
                     # kinds, the netlist patch, its cover by spare kinds and the mapping onto the spares
                     # with the supply count (build/eco/spares/mapping.txt); eco-spares-cases fails it
    make eco-final   # the metal-only ECO on the routed layout: the spares rewired, the changed nets routed
                     # with every other wire held, and the final DEF, netlist and GDS; eco-equiv proves it
    make eco-port-change # each port group's largest slack change, ECO against the released layout
    make views       # the hand-off views of the delivered layout in build/views (abstract, Liberty, SPEF, ...)
    make views-check # the Liberty models against flat timing at SS, TT and FF; views-cases shows it failing on bad models
    make sdc-check   # the delivered constraints against the flow's, timed on the final layout; sdc-cases for bad files
    make abstract-check # the abstract LEF against the final DEF; abstract-cases for bad abstracts
    make signoff     # the level from the RTL and release 1.4's ECO on it, the sign-off command on both at 800
                     # and at 900 MHz, own measurements of both, the equivalence proofs, the port-change
                     # report, the bad-input cases, the views and their checks; release runs are
                     # make signoff THREADS=6 SIGNOFF_JOBS=10
    make model       # the Murphi models, outside CI

CI (`.ci/run`) runs `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and message formats
- `doc/integration.rst`: what the chip must provide, with the pin table and the views
- `doc/design_review.rst`: review findings and what covers each
- `doc/release.rst`: what releases 1.0 to 1.3 hold, their figures and what stays open, and release 1.4 in work
- `doc/model_link.rst`, `doc/model_ledger.rst`: the Murphi models
- `tools/README.rst`: which tool runs each step, with versions
