# Gypsum-QM

Gypsum-QM is the queue manager on each die of a four-die switch: 8,192 buffer cells
in 1,024 linked-list queues, admission of every enqueue against a per-class
threshold on the queue's depth summed over all four dies, and tokens, confirms and
depth reports exchanged with the three partner dies over source-synchronous lanes.
It is one flat ASAP7 block, `gypsum_qm`, for an 800 MHz core clock with 19 SRAM
macros and about 50,000 placed instances.

No layout picture yet: the design has not been placed, since its RTL does not
elaborate (see Status).

## Status

The design is **not signed off** and the RTL is **not complete**. Figures below come
from commit `HEAD` of this branch at the time of writing.

| target | limit | measured |
|---|---|---|
| enqueues per 1,000 cycles | >= 1000 | not measured (bench does not build) |
| dequeues per 1,000 cycles | >= 1000 | not measured |
| admission answer | <= 5 cycles | not measured at the top; 4 in the engine's own smoke test |
| lane messages per 1,000 lane cycles | >= 500 | not measured at the top; 500 in the lanes' own loopback test |
| setup and hold, both modes, SS and FF | met | not measured |
| core_clk insertion / skew | 350 / 80 ps | not measured |
| lane spread / transmit alignment | 60 ps / +-50 ps | not measured |
| SLVT share | <= 35% | not measured |
| static IR drop | 3% | not measured |

Done: the specification (`doc/specification.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), integration notes, the engine with its four slices,
the token tracker, the ring node and registers, the lanes and crossing FIFO, the
ledger (not yet integrated or tested at the top), the top level, the wrappers and
macro models, constraints for both modes, the flow through placement and the
back-end stages as scripts, the testbench with partner-die models and a reference
model, and two Murphi models in `model/` (their runs are not yet complete).

Open: the link adapter `qm_link` and the refresh walk `qm_refresh` are not written,
so the top does not elaborate, the bench cannot run, and synthesis, placement,
equivalence and the flow checks have not run on the design. Every open sign-off
item is listed in `signoff/pending`.

## Building and testing

Needs the machine's sign-off command `signoff` (only its SIGNOFF PASS signs the
design off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout and Verilator.

    make ci          # the test command: signoff run --only lock,design,bench
    make place       # synthesis, floorplan and placement (needs the whole RTL)
    make model       # the Murphi models, outside CI

CI (`.ci/run`) runs `make ci`. The flow part of CI (`make ci-flow`) is not run yet
because the RTL is incomplete; `signoff/pending` says so.
