Gypsum-QM integration notes
===========================

Gypsum-QM is one hardened block, ``gypsum_qm``, with an L-shaped outline whose
lower-right notch holds the die-to-die PHY. Its three receive and three transmit
lanes face the PHY across the notch's inner edges, the buffer writer and the egress
scheduler reach it from the west and the north, and its register ring node and scan
ports are on the south edge. The ports and registers are specified in
*Gypsum-QM interface*, and the floorplan in the Floorplan section of *Gypsum-QM
specification*. These notes say what the chip around the block must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - pin
   * - core_clk
     - 800 MHz
     - die PLL
     - north edge, above the notch's inner corner
   * - rx_clk0 to rx_clk2
     - 1.0 GHz
     - forwarded by the partner die through the PHY
     - in the middle of its receive lane's pins
   * - tx_clk
     - 1.0 GHz
     - PHY
     - at the notch's inner corner
   * - ring_clk
     - 100 MHz
     - register ring
     - south edge

All clocks are asynchronous to one another, and the block needs no phase relation
between any two of them. In the shift mode every clock runs at 10 ns.

tx0_fclk to tx2_fclk are tx_clk passed through the block. The PHY takes txK_fclk as
the forwarded clock of transmit lane K, and the block launches the lane's data on
the same edge, so clock and data leave aligned and the partner captures with its
own input delay.

Resets
------

The six resets are active low. Each may be asserted and released at any time, with
no regard to any clock, and is released inside the block through a two-flop
synchronizer on its own domain's clock. The release takes effect at the second
rising edge of that clock after the pin rises, so the clock must be running.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
   * - core_rst_n
     - core_clk, everything but the lane edges and the ring node
   * - tx_rst_n
     - tx_clk, the three transmit lanes
   * - rx_rst0_n to rx_rst2_n
     - rx_clkK, receive lane K
   * - ring_rst_n
     - ring_clk, the ring node

At power-up all six resets must be held low until every clock has run for at least
eight of its own cycles (80 ns for ring_clk). The synchronizers between the domains
have no reset of their own, and this gives each of them a known value before the
first domain starts.

Pins and lane order
-------------------

Enqueue pins are on the west edge above the link-memory strips, dequeue and free
return pins on the north edge, and the ring and scan pins on the south edge. Each
reset pin is placed with its domain's clock pin.

The lanes follow the PHY's lane order along the notch. Along the top edge, from its
east end to the inner corner, come rx0, tx0, rx1 and tx1. tx_clk sits at the inner
corner, and rx2 and tx2 follow down the left edge. Each lane has 33 pins (valid and
32 data bits) with its clock pin (rx_clkK or txK_fclk) in their middle.

Link k of die d connects to die ``(d + k + 1) mod 4``, and on that die the same
connection is link ``2 - k``. The chip must therefore wire the lanes between dies as
follows, for every die d.

.. list-table::
   :header-rows: 1

   * - link of die d
     - partner die
     - partner's link
   * - 0
     - (d + 1) mod 4
     - 2
   * - 1
     - (d + 2) mod 4
     - 1
   * - 2
     - (d + 3) mod 4
     - 0

Lane txK of die d drives rx lane ``2 - K`` of its partner, and txK_fclk drives that
lane's rx_clk. Every INIT carries the sender's die id and is checked against the
expected partner, so a crossed lane or a wrong die id shows up as protocol errors in
LINK_ERRORS, and the link never comes up.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - time left to the chip
   * - enq_*, deq_*
     - core_clk
     - 625 ps (50%) on inputs and on outputs
   * - rxK_valid, rxK_data
     - rx_clkK at the pins
     - steady from 200 ps before to 200 ps after each rising edge
   * - txK_valid, txK_data
     - txK_fclk at the pins
     - change within 50 ps of each rising edge
   * - ring_in_*, ring_out_*
     - ring_clk
     - 4.0 ns (40%) on inputs and on outputs
   * - every port, shift mode
     - the clock of its chain
     - 5.0 ns (50%)

The core_clk and ring_clk budgets count from the mean arrival of the clock at the
block's registers, and core_clk's insertion inside the block is planned at 350 ps.
The chip should balance the clock of the buffer writer's and the scheduler's
registers against that. The block is timed with every input driven by
BUFx4_ASAP7_75t_R and every output loaded with 4 fF, so a longer wire or a weaker
driver needs a buffer outside. Every ready comes straight from a flop, and
responses have no ready. The reset pins are asynchronous and have no budget.

Register ring
-------------

The node takes ring_in_frame and ring_in_data from the previous node on the ring and
drives ring_out_frame and ring_out_data to the next one. It takes in a whole
seven-byte frame before sending it on. A frame that only passes through leaves 9
ring_clk cycles after its first byte arrived. A frame that the node carries out
leaves after 12 or 13 cycles, because the access is handed to core_clk and the
acknowledge has to come back. The master sends a new frame only after the last one
has returned, so with four dies a frame is back within about 52 cycles plus the
master's own delay. A frame that does not return was lost in a ring reset and must
be sent again.

Every access for this die sets done, also one to an unused address or a write to a
read-only register. A read has no side effect. For example, a read of STATUS on die
2 is sent as ``C0 00 01 00 00 00 00`` and comes back as ``D0 00 01 00 00 00 0F``
when all three links are up and the sweep is done.

The ledger entry of a queue is read in three steps. We write the queue number to
LEDGER_QUERY, read LEDGER_QUERY until bit 31 is set, and then read LEDGER_LO and
LEDGER_HI. Counters stop at their maximum and are cleared by a write of any value.

Start-up
--------

1. Hold all resets low with every clock running, as given under Resets.
2. Release the resets in any order. The core then clears the ledger and head/tail
   tables in 256 core_clk cycles, and enq_ready, deq_ready and deq_free_ready stay
   low until STATUS bit 3 (sweep done) is set.
3. Give each die its id. After reset every die has die id 0 with all links enabled
   (CTRL 0x1C). A frame goes to the first node on the ring whose die id matches and
   that has not yet set done, so CTRL writes to target 0 reach the dies one by one
   in ring order. We write ``{link_enable 0, die_id}`` with ids 1, 2 and 3 in turn,
   and the fourth node, last before the master, keeps id 0. The ring must therefore
   be wired so that this last node is the die that the lanes make die 0.
4. Write THRESH 0 to THRESH 7 where the reset thresholds (0x2000, and 0x1000 for
   discard-eligible cells) do not suit.
5. Enable the links on every die with a CTRL write of ``{link_enable 0b111,
   die_id}`` to that die's id.
6. Read STATUS on every die until bits 2 to 0 are all set, then clear LINK_ERRORS 0
   to 2 and start traffic. Before a link is up, enqueues to the queues of its
   partner are refused.

The links are enabled only after every die has its id (steps 3 and 5) to avoid
INITs with a wrong die id, which the partners would count as protocol errors.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - at the pins while it is asserted
     - after it ends
   * - core_rst_n
     - enq_ready, deq_ready and deq_free_ready are low, no response is given,
       and every transmit lane sends nothing. Ring frames for this die come back
       with done 0 and their data unchanged
     - the sweep runs for 256 cycles with the readies low. The registers hold their
       reset values, so the master gives the die its id again with a CTRL write to
       target 0, which reaches it before die 0, and then clears LINK_ERRORS on the
       partners
   * - tx_rst_n
     - tx0_valid to tx2_valid are low and the forwarded clocks keep running. All
       three links are down, their outstanding tokens are rejected locally, and
       enqueues to remote queues are refused
     - the links come up again through the INIT exchange
   * - rx_rstK_n
     - beats on lane K are dropped. Link K is down, its outstanding tokens are
       rejected locally, and transmit lane K sends nothing
     - link K sends INITs and comes up again, and the partner restarts its side of
       the link when it sees them
   * - ring_rst_n
     - ring_out_frame and ring_out_data are low, and a frame inside the node is
       lost
     - the registers keep their values. A write in the lost frame may already have
       taken effect, and sending it again is harmless

Test
----

scan_en and test_mode are both low in the functional mode and both high in the
shift mode. The ten chains are 0 to 4 on core_clk, 5 to 7 on rx_clk0 to rx_clk2, 8
on tx_clk and 9 on ring_clk, each on scan_in[n] and scan_out[n]. The two flops of
each reset synchronizer are on no chain. The resets may stay released during shift,
because every flop on a chain takes its scan input whatever its reset.
