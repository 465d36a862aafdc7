Closure: run 14's open items fixed at their causes
==================================================

Run 14 routed clean and failed sign-off on five items. This record takes them class by
class, with the failing report lines, the diagnosis, the fix and the figures before and
after. Two classes have records of their own: ``route_robustness.rst`` (the open net
of run 15 and the V0.M1.AUX.3 markers) and ``power_grid.rst`` (static IR drop).

.. list-table:: Runs of this closure
   :header-rows: 1

   * - run
     - tree
     - what changed
   * - 14r
     - clean clone of a5d3e63
     - nothing but the fixed outline: reproduces run 14's router result, slack, IR,
       DRC and clock figures exactly
   * - 16
     - working tree, not committed
     - shift constraints, port buffers, chain ends, a dense grid (M5 and M6 every
       4.32 um)
   * - 17
     - working tree, not committed
     - the grid as committed (own M5 over the small macros); signals still on M1
   * - 18
     - e6e21ae
     - signals on M2 to M7, ECO stage, port registers on one leaf
   * - 19
     - 72c7151
     - scan enable tree repaired with case analysis lifted, chains that end where
       they begin
   * - 20
     - clean clone of f5ee682
     - ECO stage repairs the scan-enable trees; flow only: the ECO stage found
       tx0_data[31] 0.4 ps late at SS, behind a buffer that placement repair had
       put on that one bit while the clocks were ideal
   * - 21
     - working tree, not committed
     - the lane buffers' nets kept from repair in every stage: the bits could no
       longer be padded, and tx0 missed hold by 9.4 ps at SS
   * - 22
     - working tree, not committed
     - those nets kept from repair at placement only, and the port registers
       delayed to their domain's mean: tx0 missed hold by 4.6 ps at SS
   * - 23
     - working tree, content of 870bb64
     - early transmit bits delayed before their port buffers: every lane met at SS
       and FF by the layout tool's timer
   * - 24
     - clean clone of d17c8d9
     - closing run: ``make signoff THREADS=6``, SIGNOFF PASS

Baseline
--------

``make signoff`` on a clean clone of a5d3e63, whose only change to run 14's flow is an
outline fixed in sites and rows at run 14's size, gave run 14's figures to the last
digit: 0 router violations, shift-mode output hold -94.277 ps at SS, drop 7.1714% on
VDD and 5.7196% on VSS, 4 V0.M1.AUX.3 markers, rx_clk1 port skew 0.11428 ns. The flow is
deterministic at a fixed thread count.

Shift-mode hold at the transmit pins
------------------------------------

::

   fail output_hold/shift/SS: -0.094277 ns (at least 0), u_link1.u_lane_tx.tx_data[2]$_DFF_P_/QN to tx1_data[2];
        99 of 166 endpoints miss

The shift constraints timed the transmit data against the forwarded clocks with a
0 ps hold budget on the edge that launches both, which matched paths cannot meet. No
partner captures the lanes in test, and the tester sees them only through the scan
outputs, so in shift mode they are now timed like every other port: against tx_clk,
with half of the 10 ns period outside (specification, Modes). No false path is used.
Shift-mode hold: -94.3 ps at SS (run 14), +28.7 ps at SS and +9.3 ps at FF over all
shift-mode endpoints (run 18).

Port buffers
------------

::

   fail port_buffers: 114 ports meet logic with no buffer or pad between: enq_desc[25], enq_desc[27], ...

The flow inserted none. Placement now puts one BUFx4 (LVT) at every port that switches:
buffer_ports for the inputs and outputs (347), and by hand the scan enable, test mode
and the ten scan inputs, which buffer_ports leaves out under case analysis or before the
chains are stitched. The buffers are moved to their pins and legalized there, and kept
from resizing, so each lane's 33 paths keep one buffer type. Lane figures (run 18, own
script): receive spread at most 7.0 ps at SS and 4.5 ps at FF (run 14: 4.4 and 2.6),
transmit data -19.6 to -9.9 ps of the forwarded clock at SS (run 14: -20.5 to +2.9).

The buffers brought a fault of their own to light. The scan enable and test mode are
constants to the timer in both modes, so repair never saw the slew on their long nets,
and run 18 failed ``slew``: 41 scan-enable pins over 0.32 ns at SS, worst 0.733 ns.
Placement now repairs those trees with the case analysis lifted (run 19).

Port-register skew
------------------

::

   fail port_skew/func/SS/rx_clk1: 0.11428 ns (at most 0.05), u_link1.u_lane_rx.credit_gray[5]$_DFF_P_/CLK at 0.1135,
        mean 0.2278; 1 of 2 port registers over

With the capture rows listed as an offset, a lane domain's port registers are the two
ends of its scan chain. The tree builder leaves a lane domain's leaves up to about 200
ps apart (its gated receive-FIFO words sit a clock gate and a subtree behind the rest),
and one chain end sat early and the other late. Three attempts:

1. Chain ends taken from flops that no clock gate drives (run 17): still 0.091 to 0.100
   ns at SS in all three lane domains, because ungated leaves of one domain also spread.
2. The last flop chosen next to the first and moved onto the first one's leaf at the
   tree stage (run 18): timing-driven placement then dragged one end to the scan pins
   on the south edge, up to 227 um from the other, and a shared leaf across that
   distance broke the clock slew limit (81.9 ps at TT against 60).
3. Chains that run out over every other flop and back over the rest, so that they end
   where they begin, with the scan ports' buffers held still at the chain ends during
   timing-driven placement (run 19): all ten chains' port registers lie within 3.6 um
   and share a leaf, but run 19 still failed by 0.096 to 0.099 ns at SS. The check
   measures from the mean arrival of all of a domain's registers, not of its port
   registers, and in a lane domain that mean lies with the receive FIFO's gated
   words, about 100 ps after the ungated flops.
4. Delay cells in front of the shared leaf of each chain's port registers until they
   lie within 15 ps of their domain's mean (six in each lane domain, none elsewhere):
   the clocks check passes 40 of 40 in run 24, the worst port register 10.7 ps from
   its mean.

ECO stage
---------

``flow/eco.tcl`` runs after routing in every build. It extracts, repairs setup, hold,
slew and capacitance with cells that may not move, legalizes only new and resized
cells, routes the touched nets again, and always gives the router one more pass. In
runs 18 and 19 it found nothing to repair; in run 19 its router pass cleared three
violations that the routing stage had left at a pin of token memory 0 (net11701, M4
end-of-line spacing to the macro's edge). With margins forced up in a trial on run 17's
routed database, it resized or added 750 cells and routed them in under two minutes.

Transmit lanes
--------------

The port buffers and the grid moved the transmit lanes, whose window at the pins is
40 ps before to 20 ps after the forwarded clock at SS once uncertainty is off. In run
20 placement repair, which times the lanes with ideal clocks and sees them miss by
their flops' clock-to-output, had put a buffer on one bit, tx0_data[31], 0.4 ps late.
Keeping the lane nets from repair in every stage (run 21) took away the hold padding
that the routing stage had given the early bits, and tx0 missed hold by 9.4 ps. Kept
from repair at placement only, the lane still missed by 4.6 ps (run 22): its bits
spread over some 35 ps at the pins. The tree stage now delays each bit that arrives
more than 12 ps ahead of its lane's latest, before the forwarded clock's delay is
chosen, and run 24 meets the window at SS with +3.6 ps of setup (tx1) and +3.3 ps of
hold (tx0), the block's least margin. Lane figures of run 24 (own script): transmit
data -19.7 to +0.5 ps of its forwarded clock at SS and -17.7 to -6.3 ps at FF,
receive spread at most 7.8 ps at SS and 4.8 ps at FF.

Closing run
-----------

Run 24, ``make signoff THREADS=6`` on a fresh clone of d17c8d9, ended::

   PASS  clocks       40 of 40 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS gypsum_qm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``signoff/pending`` empty, and the project's own scripts all passed at SS and FF
(excerpts in ``run24/``). ``signoff run --release`` on the same clone and layout then
passed too (``run24/signoff_release_summary.txt``). The flow repeated run 23's layout exactly: the same
tree-stage figures, no router violation, and the ECO stage found nothing to repair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 14
     - run 24
   * - router violations
     - 0
     - 0
   * - shift-mode output hold, SS
     - -94.3 ps
     - +33.4 ps
   * - ports without a buffer
     - 114
     - 0
   * - static drop VDD / VSS
     - 7.17% / 5.72%
     - 1.63% / 1.67%
   * - V0.M1.AUX.3 markers
     - 4
     - 0 (DRC clean)
   * - worst port register from its clock's mean, SS
     - 0.114 ns
     - 0.011 ns
   * - worst setup slack, SS
     - +6 ps
     - +3.6 ps (transmit lanes; core_clk +88 ps)

Not checked: the route's robustness rests on runs 18 and 19 and the closing run, not on
a sweep of seeds; the token-memory pin that the ECO pass cleared in run 19 is a weak
spot that the routing stage alone did not close. Timing, power and IR figures that
involve an SRAM rest on its typical-only view and are estimates.
