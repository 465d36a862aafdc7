# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, built for a 900 MHz core clock and signed
off at 900 and at 800 MHz on one layout, with 19 SRAM macros and about 97,600
placed instances (fill and taps aside), 2,672 of them spare cells for a metal-only fix.

![Routed gypsum_qm](runs/layout.png)

The delivered layout, release 1.3.1's of run 61: the four link-memory strips in the west,
the head/tail tables and the eight ledger banks along the north edge, and the link
adapters along the notch that holds the die-to-die PHY. `runs/spare_cells.png` marks the
spare cells of release 1.3's layout, which stand on the same plan.

## Status

The delivered layout is release 1.3.1's (`doc/release.rst`): release 1.3's function with
six defects of the RTL mended and the clock report's skew taken with the OCV, laid out anew
from the RTL. Release 1.3.1 is commit ec2d596. Run 61, `make signoff THREADS=6
SIGNOFF_JOBS=10` on a fresh clone of it, rebuilt the level and gave **SIGNOFF PASS** at
800 MHz (`signoff/gypsum_qm.toml`) and at 900 MHz (`signoff/gypsum_qm_900.toml`), 29
checks passed at each, the record check against run 60's figures among them, with frozen,
antenna, rebuilt and levels not applicable. The lock check was not applicable in that clone,
which stood outside the workspace that holds the locked limits, and it passed on the same
limit files in run 60. The equivalence
checker proved the final netlist equal to the RTL, and every one of the project's own
scripts, view checks and bad-input cases passed except the spare report, which
`signoff/pending` lists with its cause (below). The target ended with an error after 78
minutes, on that report and on the bad-input case of the spare report, whose recipe then
demanded a passing report on the placed layout; since 0f94056 the case accepts the listed
misses, and `make signoff` at the head fails on the spare report alone.

The mends, each with the test that fails on release 1.3's RTL and passes now
(`runs/mended_rtl.rst` has the runs):

| defect | mend | test |
|---|---|---|
| one queue dequeued every third cycle once its cells came back | the pool spills from 9 rows on, and dequeues and returns stop at 10 | `queue_pace` (empty run) |
| appends to empty queues refused while the free list held the pointers | a slice whose pool a burst has drained holds the next enqueue at issue until the pool has refilled | `pool_refill` (exhaust run) |
| refresh pairs late for their slot at 800 MHz | the refresh walk reads both queues of a pair back to back and up to two pairs ahead | `refresh_slot` and `refresh_snapshot` (window run) |
| a port took a transfer at the first edge of a core reset | the readies fall with the asynchronous assertion of core reset | `reset_first_edge` (every run; reset_core provokes it) |
| the die id crossed to ring_clk one bit at a time | the ring node takes a new die id after two equal samples | `ring_die_id_mixed` (`make bench-ring-die-id`) |
| the core_clk skew figure left the OCV out | the clock report takes late against early arrivals, less the common path | `tests/cases/clock_report/ocv_skew.def` (`make backend-cases`) |

Not mended: a rejected remote cell still returns to its slice's pool only when a dequeue
walks it, so a series of admission races on a paused queue can take every pointer of a
slice (*Gypsum-QM design review*, S7). Its test, `reject_release`, fails as listed and runs
outside the sign-off runs (`make bench-misses`, in CI).

Release 1.3 (e1d1686, run 54), 1.2 (1045da9, run 45), 1.1.1 (00d268f, run 35), 1.1
(404782c, run 34), 1.0.1 (51f74aa, run 25) and 1.0 (d17c8d9, run 24) stay buildable from
their commits. Release 1.4 (FREE_LOST as a metal-only change on release 1.3's spare
cells) was not signed off (`runs/eco_free_lost.rst`); its stage (`eco/eco.mk`) is no longer
part of make signoff or CI and runs at commit d96528c, and its patches in `eco/` apply to
the mended RTL. The figures below come from run 61, whose final DEF equals run 60's byte for
byte. The flow ran at six threads; at a fixed thread count it repeats exactly. Runs are
recorded in `runs/`.

| target | limit | 800 MHz, SS | 800 MHz, FF | 900 MHz, SS | 900 MHz, FF |
|---|---|---|---|---|---|
| enqueues / dequeues per 1,000 cycles | >= 1000 | 1000 / 1000 (workload run) | | 1000 / 1000 | |
| admission answer, uncontended | <= 5 cycles | 4 | | 4 | |
| lane messages per 1,000 lane cycles | >= 500 | 500 | | 500 | |
| setup, func (TT in brackets) | met | +11.3 ps (+14.8) | +16.0 ps | +11.3 ps (+14.8) | +16.0 ps |
| hold, func (TT in brackets) | met | +12.5 ps (+17.7) | +8.6 ps | +12.5 ps (+17.7) | +8.6 ps |
| worst register setup, func | met | +86.6 ps | | +21.3 ps | |
| setup / hold, shift | met | +3.98 ns / +26.4 ps | +4.35 ns / +8.6 ps | as at 800 | as at 800 |
| core_clk insertion / skew with OCV | 350 / 80 ps | 301.9 / 70.7 ps | 202.4 / 53.3 ps | as at 800 | as at 800 |
| receive lane spread, worst lane | 60 ps | 7.1 ps | 4.6 ps | as at 800 | as at 800 |
| transmit data to forwarded clock | +-50 ps | -13.6 to -5.0 ps | -9.6 to -3.1 ps | as at 800 | as at 800 |
| port registers from their clock's mean | 50 ps | 14.0 ps worst | | 14.0 ps worst | |
| SLVT share | <= 35% | 10.7% of 97,600 | | as at 800 | |
| static IR drop, VDD / VSS | 3% per rail | 1.78% / 2.01% | | 1.99% / 2.25% | |
| router violations, DRC, LVS | none | 0; DRC clean; LVS pass | | as at 800 | |
| power, workload activity | (no limit) | 153.6 mW | | 164.2 mW | |
| die area (bounding box) | <= 76,736 um2 | 76,735 um2 | | as at 800 | |
| coverage, lines / branches | 90% | 99.5% / 98.8% | | 99.5% / 98.8% | |
| mutants, all / control | 26 of 30 / 14 of 20 | 28 / 17 | | 27 / 17 | |
| spare cells (plan) | 2 to 3% of instances; every register within the reach; release 1.2's change mapped | 2,672 (2.74% of 97,619) and 537 tie cells; 35 um reach met by every register but the ring reset synchronizer's two flops (43.9 um to a ring_clk spare flop, open); release 1.2's change not located (open) | | as at 800 | |

One layout serves both grades, so every figure that the core clock does not set is
the same at 800 and 900 MHz. The worst setup at SS and FF is on the transmit lanes,
whose window at the pins is 60 ps once uncertainty is taken off. The worst register setup
at 900 MHz runs from the enqueue port to the ledger's refresh request. The skew with OCV is
the worst over every pair of core_clk sinks, with or without a path between them; its pair
at SS is a ledger bank's register-file clock against a token tracker's register.
Timing, power and IR figures that involve an SRAM rest on the kit's typical-only views
(derated by 10% for timing) and on the specification's stated macro power, so they are
estimates. The RTL synthesizes to 76,649 cells, within the ceiling of 100,000.

The spare cells (*Gypsum-QM specification*, Spare cells; `doc/integration.rst`, Spare
cells) stand in 77 clusters on a diamond grid of 25 um pitch with fills beside the
macros and dense clusters near the engine, the ledger and the ring's register block,
plus spare flops on the other five clocks; none stands within 10 um of a lane row.
`make spare-report` holds them to the plan on the final DEF, and `make spare-cases`
(in CI) sees the report fail with the cluster nearest the slices removed. They are
inserted at placement, so the synthesized netlist, coverage and mutants see none, and
no [[allow]], exclusion or keep names them.

The block is one flat level, so the sign-off command's timing is already flat and
the project keeps no separate flat-timing script. The project's own scripts (clock
tree with the spare flops' leaves, lanes, SLVT share, scan shift through all ten
chains, four-state outputs after reset, the spare report) ran with the 900 MHz
constraints in run 61, and all but the spare report passed, as did the checks of the
hand-off views: the Liberty models against flat timing at SS, TT and FF (`make
views-check`, within 3.5 ps), the delivered constraints against the flow's on every
port (`make sdc-check`), and the abstract against the final DEF (`make
abstract-check`). Each is seen to fail on its bad inputs in `tests/cases/` (`make
backend-cases`, `views-cases`, `sdc-cases`, `abstract-cases`, `spare-cases`), and the
scan shift fails with chain lengths that are too short.

What is left, with its reason:

- Rejected remote cells (design review S7): the listed miss `reject_release`. Freeing a
  cell at its reject means taking it out of the middle of its list, which needs each
  queue's last cell; the 256x34 head/tail word holds it only if it gives up its parity
  bit. A proposal on that basis was reviewed and left seven serious faults open.
- The spare report fails on this layout (`signoff/pending`): the ring reset synchronizer's
  two flops stand 43.9 and 42.7 um from the nearest ring_clk spare flop, because the spare
  placement measures each domain's reach over its scan flops only; and release 1.2's
  change list names the gates of release 1.2's synthesis, which the mended RTL's synthesis
  numbers anew (292 of 320 named gates are of another kind), so the change can no longer be
  located and mapped.
- The bench's mutant score depends on the draw. The default draw catches 28 of 30 (27 at
  900 MHz) and 17 of 20; on release 1.2's RTL five other draws caught 22 to 26 of 30
  (`runs/run36/mutant_draws.txt`), and they were not drawn again on this RTL. The survivors
  lie in link windows, ledger queues, the reset synchronizer, the clock gates and the
  receive FIFO's handshake. Run 60's one new survivor, in the refresh walk's read-ahead,
  is caught by `refresh_snapshot` since.
- The refresh walk's read-ahead, by reasoning and not seen in the bench: pairs read ahead
  before every link goes down may carry counts that include purged tokens, and after one
  link restarts its slot phase against the shared pair offer is arbitrary, so another link
  may miss one slot once.
- The readies' asynchronous fall at core reset runs from core_rst_n through the
  synchronizer's set pin to the ports, an arc that the timer does not time; its clocked
  path is timed against the port budget.
- The sign-off command's rtl check notes that 234 of 59,470 compare points rest on
  random cycles; the equivalence checker's proof of the final netlist against the RTL
  (`make equiv-final`, part of make signoff) is complete.
- The route is judged robust on runs 18 to 61, not on a sweep of seeds.
- Release 1.4 (FREE_LOST on release 1.3's spares) is not signed off, and its patched bench
  fails three runs on ECC_ADDRESS once the patches are applied to the mended RTL
  (`runs/eco_free_lost.rst` has the ECO's state at release 1.3).

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout (with its Python module, as `$PYTHON_EXE`, for
the spare picture), Verilator and ImageMagick for the pictures; `make model` also needs
the Debian package rumur.

    make ci          # the test command: sign-off of lock, design, bench, coverage and mutants
                     # (lock, design and bench at 900 MHz too), the ring node's unit bench, the listed
                     # misses, then the flow through placement with equivalence, the early sign-off of
                     # both grades, the floorplan check and the spare report's bad case
    make bench       # the testbench's runs in Verilator and in the simulator, and the ring node's unit bench
                     # of a die id caught mid-change (bench-ring-die-id)
    make bench-misses # the runs that fail on the present RTL as listed (reject_release); fails if one passes
    make place       # synthesis, floorplan and placement, with the spare cells
    make final       # clock trees, routing, the ECO stage and the final layout with its GDS
    make measure     # the project's own measurements of the final layout, the spare report among them
    make spare-report # spares by kind, cluster and clock domain, every register's distance to each kind,
                     # and release 1.2's change mapped onto them; spare-picture draws them
    make ir-estimate # static IR drop of the placed design, from an earlier sign-off power report
    make views       # the hand-off views of the delivered layout in build/views (abstract, Liberty, SPEF, ...)
    make views-check # the Liberty models against flat timing at SS, TT and FF; views-cases shows it failing on bad models
    make sdc-check   # the delivered constraints against the flow's, timed on the final layout; sdc-cases for bad files
    make abstract-check # the abstract LEF against the final DEF; abstract-cases for bad abstracts
    make signoff     # the level from the RTL, the sign-off command at 800 and at 900 MHz, own measurements,
                     # the equivalence proof, the bad-input cases, the views and their checks; release runs
                     # are make signoff THREADS=6 SIGNOFF_JOBS=10
    make model       # the Murphi models, outside CI

Release 1.4's metal-only ECO stage (`make eco-spares`, `eco-estimate`, `eco-final`, `eco-equiv`,
`eco-port-change`) runs at commit d96528c; `eco/eco.mk` keeps it and the Makefile no longer
includes it.

CI (`.ci/run`) runs `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan and clocking
- `doc/interface.rst`: ports, registers and message formats
- `doc/integration.rst`: what the chip must provide, with the pin table and the views
- `doc/design_review.rst`: review findings and what covers each
- `doc/release.rst`: what releases 1.0 to 1.3.1 hold, their figures and what stays open, and release 1.4's state
- `doc/model_link.rst`, `doc/model_ledger.rst`: the Murphi models
- `tools/README.rst`: which tool runs each step, with versions
