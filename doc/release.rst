Gypsum-QM releases
==================

Release 1.3.4
-------------

Release 1.3.4 is release 1.3.3 with one defect of the refresh walk mended: once every link
had gone down while tokens waited unsent on one of them, the walk stopped on all three links
after they came up again, until that link had sent as many new tokens as the purge took
back. Pairs that the walk had read ahead carried admitted counts from before the purge, and
a link let a pair go without its count only if that pair had been on offer while it was
down. The walk now marks each read-ahead pair for every link that is down while it waits
(*Gypsum-QM specification*, Refresh). The test is ``refresh_after_purge`` (linkdown run),
which fails on release 1.3.3's RTL with no refresh pair on any lane in 8.2 us. The ECO stage
now trims core_clk's taps on its own extraction, since the tree stage's balance on global
routes left the far taps of the links branch up to 35 ps early after routing, which took the
layout of the mended RTL to 80.5 ps of skew with OCV against 80 (*Gypsum-QM specification*,
Clocking). The level is laid out anew from the RTL. Release 1.3.4 is commit 18d7bfe. Run 71,
the steps of ``make signoff THREADS=6 SIGNOFF_JOBS=10`` with ``--record`` on both
configurations, on a fresh clone (laid out and signed off at 30f1e0f, whose layout inputs
and sign-off configurations equal 18d7bfe's, and measured at 18d7bfe), gave SIGNOFF PASS at
800 MHz and at 900 MHz, 29 checks passed at each, the lock check included (frozen, antenna,
rebuilt, levels and record not applicable; the run wrote the record). The equivalence
checker proved the final netlist equal to the RTL, and every one of the project's own
scripts, view checks and bad-input cases passed but the spare report (see Open). The
README's table gives the figures; against release 1.3.3, setup at SS is +7.3 ps (+10.2),
hold at FF +4.1 ps (+5.0), core_clk insertion at SS 335.3 ps (337.9) and its skew with OCV
69.7 ps (69.8), and the RTL synthesizes to 85,782 cells (85,563).

Open:

- The spare report fails on release 1.2's change list, as before, and on 26 registers of
  link 2's receive FIFO, which stand 35.2 to 47.4 um from the nearest spare flop on rx_clk2,
  beyond the reach of 35 um, because the placement after the spare insertion moved them
  (``signoff/pending``).
- ``refresh_after_purge`` brings the three links up together after a link_enable write,
  with tokens unsent on link 1 only; a link that comes up after the others, the other causes
  of a link down and a pair read during a purge's wait are not driven.
- U1, U5 and F6 stay as release 1.3.3 leaves them.

Release 1.3.3
-------------

Release 1.3.3 is release 1.3.2 with one defect of the token tracker mended: a purge walk
could read a token word in the cycle in which the fix of an unlink that was under way when
the link went down wrote it. The walk now starts once such an unlink has written its fixes,
and no unlink starts while a purge waits for its walk or walks (*Gypsum-QM specification*,
Token tracker; *Gypsum-QM design review*, U4). The test is ``purge_during_unlink`` (linkdown
run), which stops at the tracker's assertion on release 1.3.2's RTL. The clock tree's taps
are now balanced on global-route parasitics, since the layout of the mended RTL balanced on
placement estimates missed the skew with OCV (81.7 ps against 80). The level is laid out
anew from the RTL. Release 1.3.3 is commit fac4387. Run 67, the steps of ``make signoff
THREADS=6 SIGNOFF_JOBS=10`` with ``--record`` on both configurations, on a fresh clone (laid
out at 88911fc, whose layout inputs equal fac4387's), gave SIGNOFF PASS at 800 MHz and at
900 MHz, 29 checks passed at each, the lock check included (frozen, antenna, rebuilt, levels
and record not applicable; the run wrote the record). The equivalence checker proved the
final netlist equal to the RTL, and every one of the project's own scripts, view checks and
bad-input cases passed but the spare report (see Open). The README's table gives the
figures; against release 1.3.2, setup at SS is +10.2 ps (+6.6), hold at FF +5.0 ps (+6.8),
core_clk insertion at SS 337.9 ps (329.0) and its skew with OCV 69.8 ps (79.4), and the RTL
synthesizes to 85,563 cells (85,794).

Open:

- The spare report fails on release 1.2's change list, as before, and on one register of
  slice 1, s3_data[14], which stands 35.2 to 35.8 um from six spare kinds, beyond the reach
  of 35 um (``signoff/pending``).
- Two taps of the links branch come out about 25 ps before the latest after routing, and
  the cause was not found.
- U1, U5 and F6 stay as release 1.3.2 leaves them.

Release 1.3.2
-------------

Release 1.3.2 is release 1.3.1 with the last defect of that set mended: a rejected remote
cell now leaves its queue's list at its reject, and its pointer returns to the slice's
pool when its unlink ends, where release 1.3.1 left it in the list as SKIP until a dequeue
walked it. That is a change of the architecture (*Gypsum-QM specification*, Unlink and
Token tracker), reviewed twice before and after its revision (*Gypsum-QM design review*,
S7 and rows F1 to F10 and U1 to U9), and the level is laid out anew from the RTL. It is
commit 3ce861e. Run 64, the steps of ``make signoff THREADS=6 SIGNOFF_JOBS=10`` with
``--record`` on both configurations, on a fresh clone of that commit, rebuilt the level and
gave SIGNOFF PASS at 800 MHz and at 900 MHz, 29 checks passed at each, the lock check
included (frozen, antenna, rebuilt, levels and record not applicable; the run wrote the
record). The equivalence checker proved the final netlist equal to the RTL, and every one of
the project's own scripts, view checks and bad-input cases passed but the spare report and
its case (see Open). The README's table gives the figures; against release 1.3.1, setup at
SS is +6.6 ps (+11.3), hold at FF +6.8 ps (+8.6), core_clk insertion at SS 329.0 ps (301.9)
and its skew with OCV 79.4 ps (70.7), and the RTL synthesizes to 85,794 cells (76,649).

What changed:

- The head/tail word keeps the queue's last cell beside head and tail, with its parity;
  a word whose head equals its tail is the empty word or the error word. The token word
  keeps the cell in front, and a PENDING word carries its token id.
- A reject backs the depth out as before and then has the tracker unlink the cell: one
  unlink at a time a link, in rotation over the rejected ids, after results (at most four
  go ahead of an unlink that waits). The slice reads the neighbours, rewrites a VALID
  predecessor, writes the table and returns the pointer, 5 cycles in all, and the tracker
  fixes the token words of PENDING neighbours. The id is free when the unlink ends.
- The SKIP state is never written and the dequeue's SKIP walk is gone, so a dequeue
  answers a flat 5 cycles after it is taken when its slice is free.
- A purge unlinks every outstanding cell the same way, and after a new die id no link
  comes up until every tracker has settled, so no queue has cells in two trackers.
- A second result for a rejected token is a protocol error and changes nothing.
- The spare placement counts every flop of a clock domain, the reset synchronizers'
  among them, so every register is within the spare cells' reach.
- The ECO stage runs a second round of repair and reroute when the first round's routed
  wires leave a miss.

Tests, each failing on release 1.3.1's RTL or on a mutated copy of this RTL as
``runs/unlink.rst`` gives: ``reject_release`` (now the end of the reject run),
``reject_reverse``, ``reject_alternate``, ``reject_head``, ``reject_dequeue``,
``reject_three_links``, ``reject_error_queue``, ``result_after_reject``,
``rejected_head_stream``, ``reject_head_reused_prev`` (reject run), ``linkdown_mix`` and
``die_id_move`` (linkdown run).

Open:

- A burst of rejects holds its link's token ids for about 10 cycles a reject, so that
  link's remote enqueues are refused for want of an id meanwhile (design review U1, the
  design's backpressure).
- The spare report fails on release 1.2's change list, which names gates of release 1.2's
  synthesis that this RTL's synthesis numbers anew, and on one register of slice 1 that
  stands about 38 to 43 um from the spares, beyond the reach of 35 um (``signoff/pending``).
- No bench case puts a bad word beside a rejected cell that is not its queue's head
  (design review F6), and none holds a token fix against an uncontended enqueue (U5).


Release 1.3.1
-------------

Release 1.3.1 is release 1.3's function with six defects of the RTL mended and the clock
report's skew taken with the OCV, laid out anew from the RTL. It is commit ec2d596. Run 61,
``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of that commit, rebuilt the
level and gave SIGNOFF PASS at 800 MHz and at 900 MHz, 29 checks passed at each, the record
check against run 60's figures among them. The lock check was not applicable in that clone,
which stood outside the workspace that holds the locked limits, and it passed on the same
limit files in run 60. The equivalence checker proved the final netlist equal to the
RTL, and every one of the project's own scripts, view checks and bad-input cases passed
but the spare report (see Open). The README's table gives the figures; against release
1.3, setup at SS is +11.3 ps (+9.1), hold at FF +8.6 ps (+7.9), core_clk insertion at SS
301.9 ps (330.9), and the skew with OCV 70.7 ps at SS, which release 1.3's layout, rebuilt
on this machine (run 58), gives as 78.3 ps.

What changed, each with the test that fails on release 1.3's RTL and passes now:

- One queue dequeued back to back answers every second cycle again. The pool spills to
  the free list from 9 rows on while dequeues and returns still stop at 10, so a return
  no longer holds off the next dequeue (``queue_pace`` in the empty run).
- An append to an empty queue is no longer refused while the slice's free list holds
  the pointers. A slice whose pool a burst has drained holds the next enqueue at issue
  until the pool has refilled (``pool_refill`` in the exhaust run).
- The refresh walk reads ahead, so every refresh pair leaves in its slot, one message
  in eight, at 800 and at 900 MHz, and a walk of the 1,024 queues takes 8,192 ns
  (``refresh_slot`` in the window run).
- The enqueue, dequeue and free-return readies fall with the asynchronous assertion of
  core reset, so no port takes a transfer at an edge in reset (``reset_first_edge``, a
  check in every run, which the reset_core run provokes).
- The ring node compares a frame's target only with a die id that two ring edges agree
  on, so a die id caught mid-change is never taken for a third one
  (``ring_die_id_mixed``, the ring node's unit bench, ``make bench-ring-die-id``). The
  crossing waiver of the die id says so.
- The clock report gives core_clk skew with the 5% OCV applied (the late arrival at one
  sink against the early arrival at another, less the common path's spread), where it
  took each sink midway between its arrivals. The bad input
  ``tests/cases/clock_report/ocv_skew.def`` passed the old report and fails the new one.

Open:

- A rejected remote cell still returns to its pool only when a dequeue walks it (design
  review S7). The test ``reject_release`` fails as listed (``make bench-misses``), and
  ``signoff/pending`` names it.
- The spare report fails: the ring reset synchronizer's two flops stand 43.9 and 42.7 um
  from the nearest ring_clk spare flop (reach 35 um), because the spare placement
  measures a domain's reach over its scan flops only, and release 1.2's change list names
  gates of release 1.2's synthesis, which the mended RTL's synthesis numbers anew, so the
  change cannot be located. ``signoff/pending`` names both.

Release 1.4 (not signed off)
----------------------------

Release 1.4 was to add FREE_LOST (*Gypsum-QM interface*, Registers and Cells lost by bad
refill words) to release 1.3's layout in metal only, on its spare cells. It is not
released, and its stage runs at commit d96528c, since make signoff now builds release
1.3.2's layout. Its patches apply to release 1.3.2's RTL and testbench, where the patched
bench fails four runs (reset_core, reset_lanes, reset_ring, secded): ECC_ADDRESS names
another row than the patched bench expects, and FREE_LOST reads one cell more. The RTL and testbench changes are ``eco/free_lost_rtl.patch`` and
``eco/free_lost_tb.patch``, applied to a copy as release 1.2's were; on that copy the
sign-off command's lock, design, bench, coverage and mutant checks pass, and two planted
faults fail the bench. The change maps onto 422 spares within the reach of 35 um and
routes in metal with every other wire held: no cell is added, removed, resized or moved,
709 nets are routed again (the goal) and M8, M9, V7 and V8 are unchanged, which the
sign-off command's frozen check proves. The masks of M1 to M7 and V1 to V6 change.

Whole runs of the sign-off command at 900 and at 800 MHz on the ECO's layout (run 56)
each passed 28 checks and failed slack (setup missed by up to 2.27 and 2.14 ns at SS,
because the count's adders ripple through x1 spare cells), electrical (363 spare inputs
over the slew limit) and record. The project's own measurements on the ECO's layout passed (core_clk
insertion 331.0 ps and skew 43.7 ps at SS), and no data port's slack moved by more than
8.7 ps. Open besides: the project's own equivalence proof of the ECO's netlist, which
ended undecided, and the hand-off views. The record
(``runs/eco_free_lost.rst``) gives the supply, the shapings, the mapping, the route and the
next shaping.

Run 57 reshaped the change: the drops are summed in pairs, then the pairs, then into
FREE_LOST, each stage one prefix adder of or-and cells deep, so a drop is in FREE_LOST 4
core cycles after its refill read, one cycle after ECC_UNCORRECTED counts it, and a
write's clear reaches the register one cycle after the write. The bench and both
planted faults pass on the patched RTL. On wires estimated from the placement the
adders meet 1.111 ns and the fanout of the slices' verdicts does not (up to -0.55 ns),
and the mapping leaves 2 of 706 cells without a spare near the slices; no layout was
built from it.

Release 1.3
-----------

Release 1.3 is the next database of the level: the source takes release 1.2's change,
and the block is laid out anew with spare cells designed in. The RTL changes after the
freeze for one reason, release 1.2 itself: its ECC_ADDRESS register (*Gypsum-QM
interface*, Registers and First uncorrectable word) was added as an all-layer ECO because
the released layout held no spare cells, and the new cells moved some ports' slacks. The
RTL and testbench now hold that change as release 1.2's patches left them, so release 1.2
and release 1.3 have the same function; release 1.2's patches, its ECO configurations and
its build stay in the history at release 1.2 (``git checkout 1045da9``, then ``make
signoff``).

Release 1.3 is commit e1d1686. Run 54 was ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a
fresh clone of it (1 h 20 min, exit 0): SIGNOFF PASS for gypsum_qm at 800 MHz and for
gypsum_qm_900 (30 passed; frozen, antenna, rebuilt and levels not applicable, each), the
record check passing against the figures that run 53 (the same flow built in a working
tree, with ``--record``) recorded; every own script (clock tree with the spare flops'
leaves, lanes, SLVT share, scan shift with the new chain lengths, four-state outputs, the
spare report), view check and bad-input case passed, and the equivalence checker proved
the final netlist equal to the RTL. Its final DEF equals run 53's byte for byte. The
hand-off views are written from this layout.

- The spare cells (*Gypsum-QM specification*, Spare cells; ``runs/spare_cells.rst``):
  2,686 spares and 541 tie cells, 2.72% of the 98,893 placed instances (fill, decap and
  taps aside), in 34 grid clusters on a diamond grid of 25 um pitch, 21 fill clusters and
  22 dense clusters near the engine, the ledger and the ring's register block, and 35
  spare flops on rx_clk0 to rx_clk2, tx_clk and ring_clk. By kind: 211 SDFHx1 (176 on
  core_clk), 198 INVx1, 297 OA332x1, 165 OA211x2, 121 each of OA331x1 and AO32x1, 99
  each of OA22x2 and AO221x1, 77 each of NOR2x1, AND2x2, AND3x1, AND4x1, AND5x1, OR2x2,
  OAI22x1, AO21x1, AO332x1 and OA21x2, and 55 each of BUFx2, NAND2x1, OR3x1, OR5x1,
  XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x1 and OA33x2. The reach is 35 um, and
  every one of the 18,974 registers is within it of a spare of each kind (the farthest
  32.9 um); all 348 cells of release 1.2's change find a spare of their own kind within
  it. No spare stands within 10 um of a lane row.
- The spares are inserted by the placement stage after the first placement, stitched
  into their domains' chains (chains 0 to 4 now 2,568 flops each, 5 to 7 2,023 to
  2,024, 8 179, 9 83), hung on ungated leaves by the tree stage, fixed, and, but for
  the flops, kept from repair. The synthesized netlist, coverage and mutants see none
  of them, and the sign-off configurations name none.
- The ECO stage (``eco/``) stays for the next change: its netlist patch skips the
  spares by their prefix, its DEF join's bad cases stay in CI, and on release 1.3's
  layout with no change it changes nothing (0 cells added, resized or moved, 0 nets
  rerouted). A change mapped onto the spares with a metal-only sign-off is the next
  release's.
- The design review's findings R12 to R15 on the spare cells are in *Design review*,
  each with what covers it.

Worst setup and hold, by the sign-off command on the extracted layout, against release
1.2 (run 45) and release 1.1.1 (run 35):

.. list-table::
   :header-rows: 1

   * - grade and corner
     - release 1.3
     - release 1.2
     - release 1.1.1
   * - 800 MHz, SS
     - +9.1 / +4.8 ps
     - +7.5 / +7.2 ps
     - +7.5 / +7.2 ps
   * - 800 MHz, FF
     - +12.9 / +7.9 ps
     - +14.8 / +5.1 ps
     - +14.8 / +8.7 ps
   * - 900 MHz, SS
     - +9.1 / +4.8 ps
     - +7.5 / +7.2 ps
     - +7.5 / +7.2 ps
   * - 900 MHz, FF
     - +12.9 / +7.9 ps
     - +14.8 / +5.1 ps
     - +14.8 / +8.7 ps

The worst setup at SS and FF and the worst hold at SS are on transmit lane 2 at its
pins; the worst hold at FF is a scan input in link 2's receive FIFO, so slice 3's pool,
which set it in release 1.1.1 and 1.2, is now above +7.9 ps. Worst core_clk setup
+98.1 ps (800 MHz) and +32.8 ps (900 MHz); core_clk insertion and skew 330.9 and 43.6
ps at SS, 215.7 and 25.2 ps at FF; receive spread 7.4 ps at worst, transmit data -18.1
to -4.9 ps of its forwarded clock at SS; IR drop 1.86% and 1.94% (800 MHz), 2.08% and
2.18% (900 MHz); power 153.9 and 164.4 mW; SLVT 12.1% of 98,874. Power and IR rest on
the SRAMs' typical-only views and are estimates. Figures worse than release 1.1.1's or
1.2's and their causes are in ``runs/spare_cells.rst``: the lane 2 figures (its flops
ordered apart from their pins beside two fill clusters), the insertion (304.6 ps at SS
in release 1.2: a tap group that the spare flops reshaped, to which the balance pads
every other), and the IR drop on VSS, 0.27 points higher at 800 MHz and 0.32 at 900
than release 1.2's, at the clock buffer of token memory 1.

What stays open: the bench's mutant score on other draws (26, 19, 25, 24 and 22 of 30
on seeds 2 to 6, the testbench locked), the rtl check's note on 272 of 59,259 points
resting on random cycles (the equivalence checker's proof of the final netlist is
complete), and the route's robustness, judged on runs rather than a sweep of seeds.
Release 1.2's pending item on its ports' slacks belongs to release 1.2's layout.

Release 1.2
-----------

Release 1.2 is commit 1045da9: release 1.1.1's routed layout with one register added,
ECC_ADDRESS at 0x0007, the cell pointer of the first link word found uncorrectable or
with a wrong tag since the register was last cleared (*Gypsum-QM interface*, Registers
and First uncorrectable word; *Gypsum-QM specification*, First uncorrectable word). It
was made as a functional ECO on the routed database of release 1.1.1, so the signed-off
layout changes only where the new logic needs it. The released RTL, testbench and scripts
are unchanged and still build release 1.1.1; the RTL and testbench changes are patches in
``eco/`` that make applies to a copy.

Run 45 was ``make signoff THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of 1045da9. It
built release 1.1.1, applied the ECO, and gave SIGNOFF PASS for release 1.1.1 at 800 and
900 MHz (30 passed, 4 not applicable, each; its final DEF equals run 37's byte for byte)
and for the ECO at 800 and 900 MHz (32 passed, antenna and levels not applicable, each). Every own script and view check passed on the ECO's layout, the equivalence checker proved the ECO's final netlist equal to the patched RTL, and the target ended without error. The hand-off
views are written from the ECO's layout. Release 1.2's first build, 9b44902 (runs 37 and
38), let the router take up 736 old wires beside the new cells; 1045da9 holds the wires of
the ports' paths, the clock trees and the lanes through the ECO's detailed route, and is the
release.

- The change: two flops a slice register a find by a dequeue and by a free-list refill;
  the engine passes on the lowest slice's find, the dequeue's ahead of the refill's; the
  register block keeps the first find until a write clears it, and a find in the cycle of
  a clear is kept. A core reset clears it; the ring and lane resets leave it alone.
- The ECO (``runs/eco_ecc_address.rst``): 23 new scan flops and 325 logic cells copied
  from the patched RTL's synthesis into the routed database, 190 dead cells swept, the new
  flops hung on existing core_clk leaves and stitched into scan chains 2, 3 and 4 (now
  2,530, 2,547 and 2,531 flops long), old cells held in place, incremental routing with
  the wires of the ports' paths, the clock trees and the lanes held (10,155 nets), and fill.
  The layout has no spare cells, so it is an all-layer ECO.
- Its size against the goals of the ECO's configurations: 354 cells added (at most
  383), 190 removed (190), none resized or moved (0), 1,310 nets rerouted (1,400).
- The tests, in the testbench's patch, and the mutants drawn in the new logic are listed
  in the specification and the record. No port's pin or net was touched, the wires of the
  ports' paths were held but where the patch changes a net or a wire lay over a new cell's
  pins, and the transmit and receive lanes' figures are release 1.1.1's to the digit. Some core_clk
  and ring_clk ports' worst slacks moved, by up to 15.5 ps at SS (What stays open).

Figures of run 45 on the ECO's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz, SS
     - 800 MHz, FF
     - 900 MHz, SS
     - 900 MHz, FF
   * - worst setup / hold, functional mode
     - +7.5 / +7.2 ps
     - +14.8 / +5.1 ps
     - +7.5 / +7.2 ps
     - +14.8 / +5.1 ps
   * - worst core_clk setup (1.1.1 in brackets)
     - +95.3 ps (+96.5)
     -
     - +30.0 ps (+31.2)
     -
   * - worst setup / hold, shift mode
     - +3.89 ns / +21.3 ps
     - +4.30 ns / +5.1 ps
     - as at 800
     - as at 800
   * - core_clk insertion / skew
     - 304.6 / 43.5 ps
     - 202.8 / 29.6 ps
     - as at 800
     - as at 800
   * - transmit data to forwarded clock
     - -15.7 to -5.0 ps
     - -10.0 to -4.2 ps
     - as at 800
     - as at 800
   * - receive lane spread, worst lane
     - 7.2 ps
     - 5.0 ps
     - as at 800
     - as at 800
   * - static IR drop, VDD / VSS
     - 1.87% / 1.67%
     -
     - 2.10% / 1.86%
     -
   * - power at the workload
     - 153.0 mW (typical corner)
     -
     - 163.5 mW (typical corner)
     -
   * - SLVT share
     - 10.9% of 93,901 instances
     -
     - as at 800
     -

The worst setup and the worst hold at SS, and the worst setup at FF, are on the transmit
lanes as in release 1.1.1. The worst hold at FF is a scan input in slice 3's pool, 3.6 ps
less than in release 1.1.1, because the new flops load existing leaves of the clock tree
and new wires couple to its trunk.
The router left no violation, and DRC and LVS are clean. Timing, power and IR figures that
involve an SRAM rest on the kit's typical-only views and on the specification's macro
power, so they are estimates.

What stays open
~~~~~~~~~~~~~~~

Nothing is open against a limit. Pending: the aim that every port's figures come out as
in release 1.1.1. With the ports' wires held, the worst slacks of some core_clk and
ring_clk ports still moved, by up to -15.5 ps at SS (deq_resp_data[24]) and -9.3 ps at FF,
all within their budgets, through the new and rerouted wires' coupling to wires that stay
and the new flops' load on shared clock leaves. Four ways were tried (neighbours free,
these wires held, every wire held, wider spacing for new wires) and none kept them
(``runs/eco_ecc_address.rst``). Draws of mutants other than the sign-off command's default
one, made on the ECO's RTL, show that the released testbench misses more than the default
draw suggests: 19 to 26 of 30 caught over five draws, under the bar of 85% in four. The
survivors lie in logic that release 1.2 does not change, and their tests are still to be
written. The route robustness and the Liberty models' limit on the transmit lanes stand as
in release 1.1.

Release 1.1.1
-------------

Release 1.1.1 is commit 00d268f: release 1.1's layout with the testbench's refresh bound
counted in time, and both grades signed off. Run 35 was ``make signoff THREADS=6`` on a
fresh clone of 00d268f. It gave SIGNOFF PASS at 800 MHz and at 900 MHz (30 checks passed, 4
not applicable, at each), and every own script and view check passed. The final DEF and
netlist equal run 34's byte for byte, so the figures of release 1.1 stand.

- The fault: the window run judged the partners' shadows 6,554 + 400 core cycles after the
  last local change. That is the specification's 8.2 us refresh bound at 1.25 ns only; the
  walk is paced by the lanes, so at 1.111 ns the run judged at 7.3 us and failed, and with
  it coverage, mutants and the netlist simulations of the 900 MHz configuration.
- The correction: the bound (8,192 ns) is counted in whole core cycles of the period the
  bench is given, plus the rest of 8,692.5 ns for the last report in flight. That is 6,554 +
  400 cycles at 1.25 ns, as released, and 7,374 + 450 at 1.111 ns. No other count of the
  bench changed.
- The bad case: ``tests/faults/refresh_half_rate.patch`` gives the refresh slot one message in
  16. It is a ``[[fault]]`` of both configurations, and in run 35 it failed the window run at
  both grades with 16 queues not converged.

Release 1.1
-----------

Release 1.1 is commit 404782c: the 900 MHz speed grade of the block on one layout,
which is signed off at 800 MHz and meets every target at 900 MHz. Release 1.0 (d17c8d9) and 1.0.1 (51f74aa) stay
buildable from their commits. Run 34 was ``make signoff THREADS=6`` on a fresh clone
of 404782c. At 800 MHz it gave SIGNOFF PASS (29 checks passed, 5 not applicable). At
900 MHz it gave SIGNOFF FAIL with 24 checks passed: every timing, layout, power and
drop check passed, the bench, coverage, mutant and netlist-simulation checks stay open
on one fault of the locked testbench (below), and the record check failed because
runs/signoff.csv lacked the faster grade's count of timed endpoints. That figure was
then recorded on run 34's clone (79,782) by ``--record --only constrained``. The
project's own scripts and every view check passed.

What changed
~~~~~~~~~~~~

- The flow builds the block with the 900 MHz constraints (constraints/
  gypsum_qm_900_func.sdc, core_clk at 1.111 ns, derived in the specification's
  Speed grades section), and make signoff runs the sign-off command at both grades.
  The RTL did not change.
- Run 26 timed release 1.0's layout at 900 MHz: 7 endpoints missed, by up to
  46.6 ps (the ledger's admission decision, the ledger bank's accept check and the
  link results' pointer). Built for 900 MHz, all three classes met with 55 to
  113 ps to spare, by synthesis and repair at the faster clock.
- The transmit lanes are now balanced in two steps, at the tree and again on the
  routed wires in the ECO stage, and their worst margin at SS rose from +3.3 ps
  (release 1.0) to +7.2 ps. The record is in runs/speed_grade.rst.
- The views are written for the 900 MHz grade. *Gypsum-QM integration notes* say
  what a chip changes to run the block at 800 MHz.

Figures of run 34
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 800 MHz, SS
     - 800 MHz, FF
     - 900 MHz, SS
     - 900 MHz, FF
   * - worst setup / hold, functional mode
     - +7.5 / +7.2 ps
     - +14.8 / +8.7 ps
     - +7.5 / +7.2 ps
     - +14.8 / +8.7 ps
   * - worst core_clk setup
     - +96.5 ps
     -
     - +31.2 ps
     -
   * - worst setup / hold, shift mode
     - +3.90 ns / +21.3 ps
     - +4.31 ns / +8.7 ps
     - as at 800
     - as at 800
   * - core_clk insertion / skew
     - 301.3 / 43.0 ps
     - 200.5 / 29.5 ps
     - as at 800
     - as at 800
   * - transmit data to forwarded clock
     - -15.7 to -5.0 ps
     - -10.0 to -4.2 ps
     - as at 800
     - as at 800
   * - receive lane spread, worst lane
     - 7.2 ps
     - 5.0 ps
     - as at 800
     - as at 800
   * - static IR drop, VDD / VSS
     - 1.88% / 1.67%
     -
     - 2.10% / 1.86%
     -
   * - power at the workload
     - 153.1 mW (typical corner)
     -
     - 163.6 mW (typical corner)
     -
   * - SLVT share
     - 10.9% of 93,737 instances
     -
     - as at 800
     -

The worst setup and hold of both grades are on the transmit lanes, which the core
clock does not reach. The router left no violation, and DRC and LVS are clean. Timing,
power and IR figures that involve an SRAM rest on the kit's typical-only views and on
the specification's macro power, so they are estimates.

What stays open
~~~~~~~~~~~~~~~

The 900 MHz grade is not signed off. The locked testbench waits a fixed 6,554 core
cycles for the specification's 8.2 us refresh bound, which is right at 1.25 ns and
only 7.3 us at 1.111 ns, so its window run fails at 900 MHz, and with it the coverage,
mutant and netlist-simulation checks of that configuration, which need every run to
pass. A copy of the bench that waits 8.2 us passes the run at both periods. The bench
is locked, so the rows stand in signoff/pending until it counts the bound in time.

Two weaknesses are known. The route is judged robust on runs 18 to 34, not on a sweep
of seeds. The Liberty models cannot carry the clock path that the transmit lanes share
with their forwarded clocks, so a top reads those ports up to 24 ps worse than the
block's own sign-off.

Release 1.0.1
-------------

Release 1.0.1 is commit 51f74aa. It holds the layout of release 1.0 to the
last digit, and changes the hand-off views and their checks only, so that each view
stands alone and each is checked by a target that make signoff runs. Run 25, ``make
signoff THREADS=6`` on a fresh clone of that commit, gave SIGNOFF PASS (29 checks
passed, 5 not applicable), and the project's own scripts and every view check passed.
Its final DEF equals run 24's byte for byte, and its GDS differs only in the time
stamps, so every figure of release 1.0 stands. ``signoff run --release`` was not run
again for 1.0.1, since its layout is that of release 1.0.

- The delivered constraints no longer source the sign-off installation's helper or
  need the layout. ``make views`` writes one file a mode and corner
  (gypsum_qm_func_SS.sdc and so on) with every port budget resolved to a plain
  number, and ``make sdc-check`` times the final layout with each of them against
  the flow's constraints. In run 25 every port's slack agreed within 0.01 ps at SS,
  TT and FF in both modes (tolerance 0.05 ps).
- The abstract is checked against the final DEF in every build (``make
  abstract-check``): pins, obstructions over the L, the free notch, the supply
  straps and the outline. Until now it had been checked once, on run 14, by a script
  that was not kept.
- The TT Liberty model is compared with flat timing like the SS and FF models.
  Run 25's largest difference at TT was 2.33 ps (tolerance 10 ps).
- Each new check fails on its bad cases: a delivered SDC with the helper's source
  line left in and one with a budget 50 ps late, and an abstract with a moved pin
  and one with an obstruction in the notch.

How the chip uses the delivered constraints is in *Gypsum-QM integration notes*
(Views).

Release 1.0
-----------

Release 1.0 is the block ``gypsum_qm`` as built by commit d17c8d9. Run 24, ``make
signoff THREADS=6`` on a fresh clone of that commit, gave SIGNOFF PASS with nothing on
the pending list, and the project's own scripts and the views' model check passed.
``signoff run --release`` on the same clone and layout then gave SIGNOFF PASS as
well, 29 checks passed and 5 not applicable. Later commits change documents only.

What it holds
~~~~~~~~~~~~~

The repository builds, from its own checkout and the installed tools, the RTL to a
routed and filled GDS and the hand-off views (``make views``): the GDS that sign-off
checked, an abstract LEF over the L-shaped outline, Liberty models of the ports at
SS, TT and FF, the SDC of both modes, the netlist with and without supply pins, SPEF
and the pin table. How the chip uses them is in *Gypsum-QM integration notes*.

Figures of run 24
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - worst setup / hold, functional mode
     - +3.6 / +3.3 ps
     - +17.4 / +9.1 ps
   * - worst setup / hold, shift mode
     - +4.01 ns / +33.4 ps
     - +4.36 ns / +9.1 ps
   * - core_clk insertion / skew
     - 299.5 / 35.3 ps
     - 199.1 / 29.4 ps
   * - transmit data to forwarded clock
     - -19.7 to +0.5 ps
     - -17.7 to -6.3 ps
   * - receive lane spread, worst lane
     - 7.8 ps
     - 4.8 ps
   * - static IR drop, VDD / VSS
     - 1.63% / 1.67%
     -
   * - power at the workload
     - 153.1 mW (typical corner)
     -
   * - SLVT share
     - 9.2% of 94,357 instances
     -

The router left no violation, and DRC and LVS are clean. The die is 338.742 by
226.530 um. Timing, power and IR figures that involve an SRAM rest on the kit's
typical-only views and on the specification's macro power, so they are estimates.

What stays open
~~~~~~~~~~~~~~~

Nothing is open against a limit. Three weaknesses are known. The transmit lanes meet
their window with 3 to 4 ps to spare at SS, the least margin in the block. The route
has closed in every run since signals left M1, but once (run 19) only with the ECO
stage's extra router pass, at a token-memory pin; this rests on these runs, not on a
sweep of seeds. The Liberty models cannot carry the clock path that the transmit
lanes share with their forwarded clocks, so a top reads those ports up to 23 ps worse
than the block's own sign-off.
