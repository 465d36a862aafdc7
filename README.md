# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, built for a 900 MHz core clock and signed
off at 900 and at 800 MHz on one layout, with 19 SRAM macros and about 109,000
placed instances (fill and taps aside), 2,837 of them spare cells for a metal-only fix.

![Routed gypsum_qm](runs/layout.png)

The delivered layout, release 1.3.4's of run 71: the four link-memory strips in the west,
the head/tail tables and the eight ledger banks along the north edge, and the link
adapters along the notch that holds the die-to-die PHY. `runs/spare_cells.png` marks the
spare cells of release 1.3's layout, which stand on the same plan.

## Status

The delivered layout is release 1.3.4's (`doc/release.rst`): release 1.3's function with
nine defects of the RTL mended and the clock report's skew taken with the OCV, laid out
anew from the RTL, with the clock tree's taps balanced on global routes and trimmed on the
extracted wires in the ECO stage. Release 1.3.4 is commit 18d7bfe. Run 71 was the release
run on a fresh clone: `make final THREADS=6` and the sign-off command on both
configurations with `--record` and `-j 10` at 30f1e0f, whose layout inputs and sign-off
configurations equal 18d7bfe's, then at 18d7bfe the rest of make signoff's steps. It gave
**SIGNOFF PASS** at 800 MHz (`signoff/gypsum_qm.toml`) and at 900 MHz
(`signoff/gypsum_qm_900.toml`), 29 checks passed at each, the lock check included, with
frozen, antenna, rebuilt, levels and record not applicable (the run wrote
`runs/signoff.csv`, so no earlier record stands for this layout). The equivalence checker
proved the final netlist equal to the RTL, and every one of the project's own scripts, view
checks and bad-input cases passed except the spare report, for the misses that
`signoff/pending` lists (below).

The mends, each with the test that fails on the RTL before it (`runs/mended_rtl.rst`,
`runs/unlink.rst`, `runs/purge_walk.rst` and `runs/refresh_purge.rst` have the runs):

| defect | mend | test |
|---|---|---|
| one queue dequeued every third cycle once its cells came back | the pool spills from 9 rows on, and dequeues and returns stop at 10 | `queue_pace` (empty run) |
| appends to empty queues refused while the free list held the pointers | a slice whose pool a burst has drained holds the next enqueue at issue until the pool has refilled | `pool_refill` (exhaust run) |
| rejected remote cells kept their pointers until a dequeue walked them | the tracker unlinks a rejected cell from its list, one at a time a link, and its pointer returns to the pool; the SKIP walk is gone | `reject_release` and eleven unlink cases (reject and linkdown runs) |
| refresh pairs late for their slot at 800 MHz | the refresh walk reads both queues of a pair back to back and up to two pairs ahead | `refresh_slot` and `refresh_snapshot` (window run) |
| a port took a transfer at the first edge of a core reset | the readies fall with the asynchronous assertion of core reset | `reset_first_edge` (every run; reset_core provokes it) |
| the die id crossed to ring_clk one bit at a time | the ring node takes a new die id after two equal samples | `ring_die_id_mixed` (`make bench-ring-die-id`) |
| the core_clk skew figure left the OCV out | the clock report takes late against early arrivals, less the common path | `tests/cases/clock_report/ocv_skew.def` (`make backend-cases`) |
| a purge walk read a token word in the cycle in which a running unlink's fix wrote it | the walk starts once that unlink has written its fixes, and no unlink starts while a purge waits or walks | `purge_during_unlink` (linkdown run) |
| the refresh walk stopped on every link after all links went down with tokens unsent on one | a pair read ahead is marked for each link that goes down while it waits, and leaves that link without waiting for its count | `refresh_after_purge` (linkdown run) |

The unlink changes the architecture (*Gypsum-QM specification*, Unlink and Token tracker),
and it was reviewed twice, before and after its revision (*Gypsum-QM design review*, S7,
F1 to F10 and U1 to U9).

Release 1.3.3 (fac4387, run 67), 1.3.2 (3ce861e, run 64), 1.3.1 (ec2d596, run 61), 1.3 (e1d1686, run 54), 1.2 (1045da9, run 45), 1.1.1
(00d268f, run 35), 1.1 (404782c, run 34), 1.0.1 (51f74aa, run 25) and 1.0 (d17c8d9, run 24)
stay buildable from their commits. Release 1.4 (FREE_LOST as a metal-only change on release
1.3's spare cells) was not signed off (`runs/eco_free_lost.rst`); its stage (`eco/eco.mk`)
is no longer part of make signoff or CI and runs at commit d96528c, and its patches in
`eco/` apply to this RTL. The figures below come from run 71. The flow ran at six threads;
at a fixed thread count it repeats exactly. Runs are recorded in `runs/`.

| target | limit | 800 MHz, SS | 800 MHz, FF | 900 MHz, SS | 900 MHz, FF |
|---|---|---|---|---|---|
| enqueues / dequeues per 1,000 cycles | >= 1000 | 1000 / 1000 (workload run) | | 1000 / 1000 | |
| admission answer, uncontended | <= 5 cycles | 4 | | 4 | |
| lane messages per 1,000 lane cycles | >= 500 | 500 | | 500 | |
| setup, func (TT in brackets) | met | +7.3 ps (+10.9) | +12.2 ps | +7.3 ps (+10.9) | +12.2 ps |
| hold, func (TT in brackets) | met | +7.2 ps (+15.5) | +4.1 ps | +7.2 ps (+15.5) | +4.1 ps |
| worst register setup, func | met | +82.1 ps | | +16.8 ps | |
| setup / hold, shift | met | +3.86 ns / +31.0 ps | +4.27 ns / +4.1 ps | as at 800 | as at 800 |
| core_clk insertion / skew with OCV | 350 / 80 ps | 335.3 / 69.7 ps | 221.2 / 52.7 ps | as at 800 | as at 800 |
| receive lane spread, worst lane | 60 ps | 4.0 ps | 2.9 ps | as at 800 | as at 800 |
| transmit data to forwarded clock | +-50 ps | -15.9 to -3.1 ps | -10.7 to -1.2 ps | as at 800 | as at 800 |
| port registers from their clock's mean | 50 ps | 10.6 ps worst | | 10.6 ps worst | |
| SLVT share | <= 35% | 11.6% of 108,932 | | as at 800 | |
| static IR drop, VDD / VSS | 3% per rail | 1.78% / 1.72% | | 1.99% / 1.93% | |
| router violations, DRC, LVS | none | 0; DRC clean; LVS pass | | as at 800 | |
| power, workload activity | (no limit) | 157.0 mW | | 168.0 mW | |
| die area (bounding box) | <= 76,736 um2 | 76,735 um2 | | as at 800 | |
| coverage, lines / branches | 90% | 99.5% / 99.1% | | 99.5% / 99.1% | |
| mutants, all / control | 26 of 30 / 14 of 20 | 28 / 18 | | 27 / 18 | |
| spare cells (plan) | 2 to 3% of instances; every register within the reach; release 1.2's change mapped | 2,837 (2.60% of 108,951) and 567 tie cells; 35 um reach met by every register but 26 of link 2's receive FIFO, up to 47.4 um from a spare flop on rx_clk2 (open); release 1.2's change not located (open) | | as at 800 | |

One layout serves both grades, so every figure that the core clock does not set is
the same at 800 and 900 MHz. The worst setup at SS and FF is on the transmit lanes,
whose window at the pins is 60 ps once uncertainty is taken off. The worst register setup runs from the enqueue port to a ledger bank's link queue at both grades. The skew with
OCV is the worst over every pair of core_clk sinks, with or without a path between them.
Timing, power and IR figures that involve an SRAM rest on the kit's typical-only views
(derated by 10% for timing) and on the specification's stated macro power, so they are
estimates. The RTL synthesizes to 85,782 cells, within the ceiling of 100,000.

The spare cells (*Gypsum-QM specification*, Spare cells; `doc/integration.rst`, Spare
cells) stand in clusters on a diamond grid of 25 um pitch with fills beside the
macros and dense clusters near the engine, the ledger and the ring's register block,
plus spare flops on the other five clocks, which reach every flop of their domain, the
reset synchronizers' among them, but 26 of link 2's receive FIFO (below); none stands
within 10 um of a lane row.
`make spare-report` holds them to the plan on the final DEF, and `make spare-cases`
(in CI) sees the report fail with the cluster nearest the slices removed. They are
inserted at placement, so the synthesized netlist, coverage and mutants see none, and
no [[allow]], exclusion or keep names them.

The block is one flat level, so the sign-off command's timing is already flat and
the project keeps no separate flat-timing script. The project's own scripts (clock
tree with the spare flops' leaves, lanes, SLVT share, scan shift through all ten
chains, four-state outputs after reset, the spare report) ran with the 900 MHz
constraints in run 71, and all but the spare report passed, as did the checks of the
hand-off views: the Liberty models against flat timing at SS, TT and FF (`make
views-check`, within 0.84 ps), the delivered constraints against the flow's on every port
(`make sdc-check`), and the abstract against the final DEF (`make abstract-check`). Each is seen to fail on its bad inputs in `tests/cases/`
(`make backend-cases`, `views-cases`, `sdc-cases`, `abstract-cases`, `spare-cases`), and
the scan shift fails with chain lengths that are too short.

What is left, with its reason:

- The spare report fails on this layout (`signoff/pending`): release 1.2's change list
  names the gates of release 1.2's synthesis, which this RTL's synthesis numbers anew (286
  of 308 named gates are of another kind), so the change can no longer be located and
  mapped; and 26 registers of link 2's receive FIFO (words 3, 5, 6, 7 and 8) stand 35.2 to
  47.4 um from the nearest spare flop on rx_clk2, beyond the 35 um reach, because the
  placement after the spare insertion moved them further than the fill radius leaves room
  for.
- A burst of rejects holds its link's token ids for about 10 cycles a reject, so that
  link's remote enqueues are refused for want of an id meanwhile (design review U1). The
  design takes that as its backpressure, since a slice cannot unlink faster than it
  appends; the bench's reject_release paces its rounds by it.
- No bench case puts a bad word beside a rejected cell that is not its queue's head
  (design review F6), and none holds a token fix against an otherwise uncontended
  enqueue (U5).
- The bench's mutant score depends on the draw. The default draw catches 28 of 30 and 18
  of 20 at 800 MHz, and 27 and 18 at 900 MHz (run 71); the survivors lie in the core reset
  synchronizer, a clock gate's test enable, a link window's queue, the ledger's back-out
  ready and, at 900 MHz, a ledger bank's decrement room. Other draws were not run on this
  RTL.
- After one link restarts, its refresh slots fall at any phase against the shared pair
  offer, so each other link can send its next one or two reports late, by up to 8
  messages in all (specification, Refresh). That bound is derived by reasoning and not
  measured in the bench.
- `refresh_after_purge` brings the three links up together after a link_enable write,
  with tokens unsent on link 1 only. A link that comes up after the others, the other
  causes of a link down (lane resets, a die id change, a partner restart) and a pair read
  during a purge's wait before its walk are not driven by it.
- The readies' asynchronous fall at core reset runs from core_rst_n through the
  synchronizer's set pin to the ports, an arc that the timer does not time; its clocked
  path is timed against the port budget.
- The route is judged robust on runs 18 to 71, not on a sweep of seeds.
- Release 1.4 (FREE_LOST on release 1.3's spares) is not signed off, and its patched bench
  fails four runs on ECC_ADDRESS and FREE_LOST once the patches are applied to this RTL
  (`runs/eco_free_lost.rst` has the ECO's state at release 1.3).

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout (with its Python module, as `$PYTHON_EXE`, for
the spare picture), Verilator and ImageMagick for the pictures; `make model` also needs
the Debian package rumur.

    make ci          # the test command: sign-off of lock, design, bench, coverage and mutants
                     # (lock, design and bench at 900 MHz too), the ring node's unit bench, the listed
                     # misses (none at present), then the flow through placement with equivalence, the
                     # early sign-off of both grades, the floorplan check and the spare report's cases
    make bench       # the testbench's runs in Verilator and in the simulator, and the ring node's unit bench
                     # of a die id caught mid-change (bench-ring-die-id)
    make bench-misses # the runs that fail on the present RTL as listed (none at present); fails if one passes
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
- `doc/release.rst`: what releases 1.0 to 1.3.4 hold, their figures and what stays open, and release 1.4's state
- `doc/model_link.rst`, `doc/model_ledger.rst`: the Murphi models
- `tools/README.rst`: which tool runs each step, with versions
