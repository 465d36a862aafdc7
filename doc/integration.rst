Gypsum-QM integration notes
===========================

Gypsum-QM is one hardened block, ``gypsum_qm``, with an L-shaped outline whose
lower-right notch holds the die-to-die PHY. Its three receive and three transmit
lanes face the PHY across the notch's inner edges, the buffer writer and the egress
scheduler reach it from the west and the north, and its register ring node and scan
ports are on the south edge. The ports and registers are specified in
*Gypsum-QM interface*, and the floorplan in the Floorplan section of *Gypsum-QM
specification*. These notes say what the chip around the block must provide.

The block is built for core_clk at 900 MHz, and the same layout is signed off at
900 MHz and at 800 MHz, so a part that misses the faster screen still ships at
800 MHz. The views are written for the 900 MHz grade. A chip that runs the block at
800 MHz uses the same GDS, abstract, Liberty models, netlists and SPEF, and changes
only what the period sets in the delivered constraints: core_clk's period (1,111 to
1,250 ps) and setup uncertainty (33.3 to 37.5 ps), the enqueue, dequeue and core_clk
scan budgets (555.5 to 625 ps, so each of their -max input and output delays grows
by 69.5 ps), and the ring handshake's bound (1,111 to 1,250 ps). The
flow's constraints of the slower grade are constraints/gypsum_qm_func.sdc. Every
other clock, budget and figure below holds for both grades.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - pin
   * - core_clk
     - 900 MHz, or 800 MHz for a part that misses the faster grade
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

Insertion
~~~~~~~~~

The port budgets of core_clk, ring_clk and the scan ports count from the mean
arrival of their clock at the block's registers, so the chip balances the registers
on the other side of those ports against that mean. The table gives it for the
routed block of run 54 (release 1.3), timed flat with its extracted wires, 5% on-chip variation and
the SDC's BUFx4_ASAP7_75t_R driving the clock pin. The Liberty models of run 54
give the earliest and the latest register (min_clock_tree_path and
max_clock_tree_path), here at a rising input transition of 20 ps and without
on-chip variation.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, SS
     - mean arrival, FF
     - Liberty range, SS
     - Liberty range, FF
   * - core_clk
     - 286.8 ps
     - 188.8 ps
     - 259 to 307 ps
     - 173 to 204 ps
   * - rx_clk0
     - 213.3 ps
     - 129.8 ps
     - 30 to 241 ps
     - 21 to 152 ps
   * - rx_clk1
     - 215.3 ps
     - 132.6 ps
     - 29 to 237 ps
     - 20 to 147 ps
   * - rx_clk2
     - 206.5 ps
     - 127.5 ps
     - 29 to 225 ps
     - 19 to 140 ps
   * - tx_clk
     - 162.9 ps
     - 105.5 ps
     - 154 to 163 ps
     - 100 to 108 ps
   * - ring_clk
     - 124.9 ps
     - 78.8 ps
     - 101 to 106 ps
     - 70 to 74 ps

The early end of each receive lane clock is its row of 33 capture flops, which sit
on a short spine at the pins. The receive data is timed against rx_clkK at the pin,
so the chip needs no balancing there.

Forwarded clocks
~~~~~~~~~~~~~~~~

tx0_fclk to tx2_fclk are tx_clk passed through the block. The PHY takes txK_fclk as
the forwarded clock of transmit lane K, and the block launches the lane's data on
the same edge, so clock and data leave aligned and the partner captures with its
own input delay. At the block's pins the data and valid of each lane change within
50 ps of txK_fclk. In run 54 they were between -18.1 and -4.9 ps of it at SS and
between -9.7 and -1.9 ps at FF. The chip routes each lane and its forwarded clock
to the PHY as one matched group, and any skew it adds comes out of the partner's
capture window.

This window is signed off inside the block. A top that times txK_data against
txK_fclk through the Liberty model reads it up to 22 ps (SS) and 13 ps (FF) worse
than it is in run 54, on setup and hold alike, because the model cannot hold the
part of the tx_clk tree that the launch flops and the forwarded clock share.

Resets
------

The six resets are active low. Each may be asserted and released at any time, with
no phase relation to any clock, and is released inside the block through a two-flop
synchronizer on its own domain's clock. The release takes effect at the second
rising edge of that clock after the pin rises, so the clock must be running. A lane
reset also needs its clock to take effect. It acts by the second rising edge of
rx_clkK or tx_clk after the pin falls, and while that clock is stopped the link
stays up. A link whose partner's forwarded clock is lost is taken down by clearing
its bit of link_enable in CTRL.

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

Outline and PHY
---------------

The die of the block is an L in a bounding box of 338.742 by 226.530 um. Its notch
takes the lower right quarter, from (169.344, 0) to (338.742, 113.400) in the
block's coordinates, and holds the die-to-die PHY, which abuts the notch's top edge
(y = 113.400) and its left edge (x = 169.344). The lane pins stand 0.1 um inside
these two edges (M5 on the top edge, M4 on the left), so the wires from the PHY
enter the block's outline by that much. The abstract keeps a channel one track wide
either side of each pin clear out to the edge.

The abstract blocks M1 to M9 over the L only, and leaves the notch free on every
layer, V9 and Pad above the block free too. Its SIZE is the bounding box, because
the kit's technology LEF has no overlap layer to draw an L with. The chip's placer
must therefore let the PHY overlap the block's box in the notch, for example by
placing both as fixed macros and checking their overlap against the L.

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

The table lists every signal port with the centre of its pin. Pins along the notch
carry their lane, the lane's place in the PHY's order (1 for rx0 to 6 for tx2), and
their order along the notch from the east end of its top edge. tx_clk and tx_rst_n
serve all three transmit lanes and sit at the inner corner.

.. Generated once by flow/abstract.tcl (make views) from the final layout of run 24, commit d17c8d9, and equal to run 34's, run 37's, run 45's and run 54's. Do not edit by hand.

.. csv-table::
   :header: port, dir, side, layer, x (um), y (um), lane, PHY lane, notch order
   :widths: auto

   enq_valid, input, west, M4, 0.042, 221.628, , , 
   enq_desc[0], input, west, M4, 0.042, 220.860, , , 
   enq_desc[1], input, west, M4, 0.042, 220.092, , , 
   enq_desc[2], input, west, M4, 0.042, 219.324, , , 
   enq_desc[3], input, west, M4, 0.042, 218.556, , , 
   enq_desc[4], input, west, M4, 0.042, 217.788, , , 
   enq_desc[5], input, west, M4, 0.042, 217.020, , , 
   enq_desc[6], input, west, M4, 0.042, 216.252, , , 
   enq_desc[7], input, west, M4, 0.042, 215.484, , , 
   enq_desc[8], input, west, M4, 0.042, 214.716, , , 
   enq_desc[9], input, west, M4, 0.042, 213.948, , , 
   enq_desc[10], input, west, M4, 0.042, 213.180, , , 
   enq_desc[11], input, west, M4, 0.042, 212.412, , , 
   enq_desc[12], input, west, M4, 0.042, 211.644, , , 
   enq_desc[13], input, west, M4, 0.042, 210.876, , , 
   enq_desc[14], input, west, M4, 0.042, 210.108, , , 
   enq_desc[15], input, west, M4, 0.042, 209.340, , , 
   enq_desc[16], input, west, M4, 0.042, 208.572, , , 
   enq_desc[17], input, west, M4, 0.042, 207.804, , , 
   enq_desc[18], input, west, M4, 0.042, 207.036, , , 
   enq_desc[19], input, west, M4, 0.042, 206.268, , , 
   enq_desc[20], input, west, M4, 0.042, 205.500, , , 
   enq_desc[21], input, west, M4, 0.042, 204.732, , , 
   enq_desc[22], input, west, M4, 0.042, 203.964, , , 
   enq_desc[23], input, west, M4, 0.042, 203.196, , , 
   enq_desc[24], input, west, M4, 0.042, 202.428, , , 
   enq_desc[25], input, west, M4, 0.042, 201.660, , , 
   enq_desc[26], input, west, M4, 0.042, 200.892, , , 
   enq_desc[27], input, west, M4, 0.042, 200.124, , , 
   enq_desc[28], input, west, M4, 0.042, 199.356, , , 
   enq_desc[29], input, west, M4, 0.042, 198.588, , , 
   enq_desc[30], input, west, M4, 0.042, 197.820, , , 
   enq_desc[31], input, west, M4, 0.042, 197.052, , , 
   enq_desc[32], input, west, M4, 0.042, 196.284, , , 
   enq_desc[33], input, west, M4, 0.042, 195.516, , , 
   enq_desc[34], input, west, M4, 0.042, 194.748, , , 
   enq_desc[35], input, west, M4, 0.042, 193.980, , , 
   enq_desc[36], input, west, M4, 0.042, 193.212, , , 
   enq_desc[37], input, west, M4, 0.042, 192.444, , , 
   enq_desc[38], input, west, M4, 0.042, 191.676, , , 
   enq_desc[39], input, west, M4, 0.042, 190.908, , , 
   enq_desc[40], input, west, M4, 0.042, 190.140, , , 
   enq_desc[41], input, west, M4, 0.042, 189.372, , , 
   enq_desc[42], input, west, M4, 0.042, 188.604, , , 
   enq_desc[43], input, west, M4, 0.042, 187.836, , , 
   enq_desc[44], input, west, M4, 0.042, 187.068, , , 
   enq_desc[45], input, west, M4, 0.042, 186.300, , , 
   enq_desc[46], input, west, M4, 0.042, 185.532, , , 
   enq_desc[47], input, west, M4, 0.042, 184.764, , , 
   enq_ready, output, west, M4, 0.042, 183.996, , , 
   enq_resp_valid, output, west, M4, 0.042, 183.228, , , 
   enq_resp_admit, output, west, M4, 0.042, 182.460, , , 
   enq_resp_ptr[0], output, west, M4, 0.042, 181.692, , , 
   enq_resp_ptr[1], output, west, M4, 0.042, 180.924, , , 
   enq_resp_ptr[2], output, west, M4, 0.042, 180.156, , , 
   enq_resp_ptr[3], output, west, M4, 0.042, 179.388, , , 
   enq_resp_ptr[4], output, west, M4, 0.042, 178.620, , , 
   enq_resp_ptr[5], output, west, M4, 0.042, 177.852, , , 
   enq_resp_ptr[6], output, west, M4, 0.042, 177.084, , , 
   enq_resp_ptr[7], output, west, M4, 0.042, 176.316, , , 
   enq_resp_ptr[8], output, west, M4, 0.042, 175.548, , , 
   enq_resp_ptr[9], output, west, M4, 0.042, 174.780, , , 
   enq_resp_ptr[10], output, west, M4, 0.042, 174.012, , , 
   enq_resp_ptr[11], output, west, M4, 0.042, 173.244, , , 
   enq_resp_ptr[12], output, west, M4, 0.042, 172.476, , , 
   core_rst_n, input, north, M5, 168.396, 226.488, , , 
   core_clk, input, north, M5, 169.356, 226.488, , , 
   deq_valid, input, north, M5, 236.508, 226.488, , , 
   deq_queue[0], input, north, M5, 237.468, 226.488, , , 
   deq_queue[1], input, north, M5, 238.428, 226.488, , , 
   deq_queue[2], input, north, M5, 239.388, 226.488, , , 
   deq_queue[3], input, north, M5, 240.348, 226.488, , , 
   deq_queue[4], input, north, M5, 241.308, 226.488, , , 
   deq_queue[5], input, north, M5, 242.268, 226.488, , , 
   deq_queue[6], input, north, M5, 243.228, 226.488, , , 
   deq_queue[7], input, north, M5, 244.188, 226.488, , , 
   deq_queue[8], input, north, M5, 245.148, 226.488, , , 
   deq_queue[9], input, north, M5, 246.108, 226.488, , , 
   deq_free_valid, input, north, M5, 247.068, 226.488, , , 
   deq_free_ptr[0], input, north, M5, 248.028, 226.488, , , 
   deq_free_ptr[1], input, north, M5, 248.988, 226.488, , , 
   deq_free_ptr[2], input, north, M5, 249.948, 226.488, , , 
   deq_free_ptr[3], input, north, M5, 250.908, 226.488, , , 
   deq_free_ptr[4], input, north, M5, 251.868, 226.488, , , 
   deq_free_ptr[5], input, north, M5, 252.828, 226.488, , , 
   deq_free_ptr[6], input, north, M5, 253.788, 226.488, , , 
   deq_free_ptr[7], input, north, M5, 254.748, 226.488, , , 
   deq_free_ptr[8], input, north, M5, 255.708, 226.488, , , 
   deq_free_ptr[9], input, north, M5, 256.668, 226.488, , , 
   deq_free_ptr[10], input, north, M5, 257.628, 226.488, , , 
   deq_free_ptr[11], input, north, M5, 258.588, 226.488, , , 
   deq_free_ptr[12], input, north, M5, 259.548, 226.488, , , 
   deq_ready, output, north, M5, 260.508, 226.488, , , 
   deq_free_ready, output, north, M5, 261.468, 226.488, , , 
   deq_resp_valid, output, north, M5, 262.428, 226.488, , , 
   deq_resp_data[0], output, north, M5, 263.388, 226.488, , , 
   deq_resp_data[1], output, north, M5, 264.348, 226.488, , , 
   deq_resp_data[2], output, north, M5, 265.308, 226.488, , , 
   deq_resp_data[3], output, north, M5, 266.268, 226.488, , , 
   deq_resp_data[4], output, north, M5, 267.228, 226.488, , , 
   deq_resp_data[5], output, north, M5, 268.188, 226.488, , , 
   deq_resp_data[6], output, north, M5, 269.148, 226.488, , , 
   deq_resp_data[7], output, north, M5, 270.108, 226.488, , , 
   deq_resp_data[8], output, north, M5, 271.068, 226.488, , , 
   deq_resp_data[9], output, north, M5, 272.028, 226.488, , , 
   deq_resp_data[10], output, north, M5, 272.988, 226.488, , , 
   deq_resp_data[11], output, north, M5, 273.948, 226.488, , , 
   deq_resp_data[12], output, north, M5, 274.908, 226.488, , , 
   deq_resp_data[13], output, north, M5, 275.868, 226.488, , , 
   deq_resp_data[14], output, north, M5, 276.828, 226.488, , , 
   deq_resp_data[15], output, north, M5, 277.788, 226.488, , , 
   deq_resp_data[16], output, north, M5, 278.748, 226.488, , , 
   deq_resp_data[17], output, north, M5, 279.708, 226.488, , , 
   deq_resp_data[18], output, north, M5, 280.668, 226.488, , , 
   deq_resp_data[19], output, north, M5, 281.628, 226.488, , , 
   deq_resp_data[20], output, north, M5, 282.588, 226.488, , , 
   deq_resp_data[21], output, north, M5, 283.548, 226.488, , , 
   deq_resp_data[22], output, north, M5, 284.508, 226.488, , , 
   deq_resp_data[23], output, north, M5, 285.468, 226.488, , , 
   deq_resp_data[24], output, north, M5, 286.428, 226.488, , , 
   deq_resp_data[25], output, north, M5, 287.388, 226.488, , , 
   deq_resp_data[26], output, north, M5, 288.348, 226.488, , , 
   deq_resp_data[27], output, north, M5, 289.308, 226.488, , , 
   deq_resp_data[28], output, north, M5, 290.268, 226.488, , , 
   rx0_data[0], input, notch top, M5, 333.804, 113.542, rx0, 1, 1
   rx0_data[1], input, notch top, M5, 332.844, 113.542, rx0, 1, 2
   rx0_data[2], input, notch top, M5, 331.884, 113.542, rx0, 1, 3
   rx0_data[3], input, notch top, M5, 330.924, 113.542, rx0, 1, 4
   rx0_data[4], input, notch top, M5, 329.964, 113.542, rx0, 1, 5
   rx0_data[5], input, notch top, M5, 329.004, 113.542, rx0, 1, 6
   rx0_data[6], input, notch top, M5, 328.044, 113.542, rx0, 1, 7
   rx0_data[7], input, notch top, M5, 327.084, 113.542, rx0, 1, 8
   rx0_data[8], input, notch top, M5, 326.124, 113.542, rx0, 1, 9
   rx0_data[9], input, notch top, M5, 325.164, 113.542, rx0, 1, 10
   rx0_data[10], input, notch top, M5, 324.204, 113.542, rx0, 1, 11
   rx0_data[11], input, notch top, M5, 323.244, 113.542, rx0, 1, 12
   rx0_data[12], input, notch top, M5, 322.284, 113.542, rx0, 1, 13
   rx0_data[13], input, notch top, M5, 321.324, 113.542, rx0, 1, 14
   rx0_data[14], input, notch top, M5, 320.364, 113.542, rx0, 1, 15
   rx0_data[15], input, notch top, M5, 319.404, 113.542, rx0, 1, 16
   rx_clk0, input, notch top, M5, 318.444, 113.542, rx0, 1, 17
   rx0_data[16], input, notch top, M5, 317.484, 113.542, rx0, 1, 18
   rx0_data[17], input, notch top, M5, 316.524, 113.542, rx0, 1, 19
   rx0_data[18], input, notch top, M5, 315.564, 113.542, rx0, 1, 20
   rx0_data[19], input, notch top, M5, 314.604, 113.542, rx0, 1, 21
   rx0_data[20], input, notch top, M5, 313.644, 113.542, rx0, 1, 22
   rx0_data[21], input, notch top, M5, 312.684, 113.542, rx0, 1, 23
   rx0_data[22], input, notch top, M5, 311.724, 113.542, rx0, 1, 24
   rx0_data[23], input, notch top, M5, 310.764, 113.542, rx0, 1, 25
   rx0_data[24], input, notch top, M5, 309.804, 113.542, rx0, 1, 26
   rx0_data[25], input, notch top, M5, 308.844, 113.542, rx0, 1, 27
   rx0_data[26], input, notch top, M5, 307.884, 113.542, rx0, 1, 28
   rx0_data[27], input, notch top, M5, 306.924, 113.542, rx0, 1, 29
   rx0_data[28], input, notch top, M5, 305.964, 113.542, rx0, 1, 30
   rx0_data[29], input, notch top, M5, 305.004, 113.542, rx0, 1, 31
   rx0_data[30], input, notch top, M5, 304.044, 113.542, rx0, 1, 32
   rx0_data[31], input, notch top, M5, 303.084, 113.542, rx0, 1, 33
   rx0_valid, input, notch top, M5, 302.124, 113.542, rx0, 1, 34
   rx_rst0_n, input, notch top, M5, 301.164, 113.542, rx0, 1, 35
   tx0_data[0], output, notch top, M5, 296.364, 113.542, tx0, 2, 36
   tx0_data[1], output, notch top, M5, 295.404, 113.542, tx0, 2, 37
   tx0_data[2], output, notch top, M5, 294.444, 113.542, tx0, 2, 38
   tx0_data[3], output, notch top, M5, 293.484, 113.542, tx0, 2, 39
   tx0_data[4], output, notch top, M5, 292.524, 113.542, tx0, 2, 40
   tx0_data[5], output, notch top, M5, 291.564, 113.542, tx0, 2, 41
   tx0_data[6], output, notch top, M5, 290.604, 113.542, tx0, 2, 42
   tx0_data[7], output, notch top, M5, 289.644, 113.542, tx0, 2, 43
   tx0_data[8], output, notch top, M5, 288.684, 113.542, tx0, 2, 44
   tx0_data[9], output, notch top, M5, 287.724, 113.542, tx0, 2, 45
   tx0_data[10], output, notch top, M5, 286.764, 113.542, tx0, 2, 46
   tx0_data[11], output, notch top, M5, 285.804, 113.542, tx0, 2, 47
   tx0_data[12], output, notch top, M5, 284.844, 113.542, tx0, 2, 48
   tx0_data[13], output, notch top, M5, 283.884, 113.542, tx0, 2, 49
   tx0_data[14], output, notch top, M5, 282.924, 113.542, tx0, 2, 50
   tx0_data[15], output, notch top, M5, 281.964, 113.542, tx0, 2, 51
   tx0_fclk, output, notch top, M5, 281.004, 113.542, tx0, 2, 52
   tx0_data[16], output, notch top, M5, 280.044, 113.542, tx0, 2, 53
   tx0_data[17], output, notch top, M5, 279.084, 113.542, tx0, 2, 54
   tx0_data[18], output, notch top, M5, 278.124, 113.542, tx0, 2, 55
   tx0_data[19], output, notch top, M5, 277.164, 113.542, tx0, 2, 56
   tx0_data[20], output, notch top, M5, 276.204, 113.542, tx0, 2, 57
   tx0_data[21], output, notch top, M5, 275.244, 113.542, tx0, 2, 58
   tx0_data[22], output, notch top, M5, 274.284, 113.542, tx0, 2, 59
   tx0_data[23], output, notch top, M5, 273.324, 113.542, tx0, 2, 60
   tx0_data[24], output, notch top, M5, 272.364, 113.542, tx0, 2, 61
   tx0_data[25], output, notch top, M5, 271.404, 113.542, tx0, 2, 62
   tx0_data[26], output, notch top, M5, 270.444, 113.542, tx0, 2, 63
   tx0_data[27], output, notch top, M5, 269.484, 113.542, tx0, 2, 64
   tx0_data[28], output, notch top, M5, 268.524, 113.542, tx0, 2, 65
   tx0_data[29], output, notch top, M5, 267.564, 113.542, tx0, 2, 66
   tx0_data[30], output, notch top, M5, 266.604, 113.542, tx0, 2, 67
   tx0_data[31], output, notch top, M5, 265.644, 113.542, tx0, 2, 68
   tx0_valid, output, notch top, M5, 264.684, 113.542, tx0, 2, 69
   rx1_data[0], input, notch top, M5, 259.884, 113.542, rx1, 3, 70
   rx1_data[1], input, notch top, M5, 258.924, 113.542, rx1, 3, 71
   rx1_data[2], input, notch top, M5, 257.964, 113.542, rx1, 3, 72
   rx1_data[3], input, notch top, M5, 257.004, 113.542, rx1, 3, 73
   rx1_data[4], input, notch top, M5, 256.044, 113.542, rx1, 3, 74
   rx1_data[5], input, notch top, M5, 255.084, 113.542, rx1, 3, 75
   rx1_data[6], input, notch top, M5, 254.124, 113.542, rx1, 3, 76
   rx1_data[7], input, notch top, M5, 253.164, 113.542, rx1, 3, 77
   rx1_data[8], input, notch top, M5, 252.204, 113.542, rx1, 3, 78
   rx1_data[9], input, notch top, M5, 251.244, 113.542, rx1, 3, 79
   rx1_data[10], input, notch top, M5, 250.284, 113.542, rx1, 3, 80
   rx1_data[11], input, notch top, M5, 249.324, 113.542, rx1, 3, 81
   rx1_data[12], input, notch top, M5, 248.364, 113.542, rx1, 3, 82
   rx1_data[13], input, notch top, M5, 247.404, 113.542, rx1, 3, 83
   rx1_data[14], input, notch top, M5, 246.444, 113.542, rx1, 3, 84
   rx1_data[15], input, notch top, M5, 245.484, 113.542, rx1, 3, 85
   rx_clk1, input, notch top, M5, 244.524, 113.542, rx1, 3, 86
   rx1_data[16], input, notch top, M5, 243.564, 113.542, rx1, 3, 87
   rx1_data[17], input, notch top, M5, 242.604, 113.542, rx1, 3, 88
   rx1_data[18], input, notch top, M5, 241.644, 113.542, rx1, 3, 89
   rx1_data[19], input, notch top, M5, 240.684, 113.542, rx1, 3, 90
   rx1_data[20], input, notch top, M5, 239.724, 113.542, rx1, 3, 91
   rx1_data[21], input, notch top, M5, 238.764, 113.542, rx1, 3, 92
   rx1_data[22], input, notch top, M5, 237.804, 113.542, rx1, 3, 93
   rx1_data[23], input, notch top, M5, 236.844, 113.542, rx1, 3, 94
   rx1_data[24], input, notch top, M5, 235.884, 113.542, rx1, 3, 95
   rx1_data[25], input, notch top, M5, 234.924, 113.542, rx1, 3, 96
   rx1_data[26], input, notch top, M5, 233.964, 113.542, rx1, 3, 97
   rx1_data[27], input, notch top, M5, 233.004, 113.542, rx1, 3, 98
   rx1_data[28], input, notch top, M5, 232.044, 113.542, rx1, 3, 99
   rx1_data[29], input, notch top, M5, 231.084, 113.542, rx1, 3, 100
   rx1_data[30], input, notch top, M5, 230.124, 113.542, rx1, 3, 101
   rx1_data[31], input, notch top, M5, 229.164, 113.542, rx1, 3, 102
   rx1_valid, input, notch top, M5, 228.204, 113.542, rx1, 3, 103
   rx_rst1_n, input, notch top, M5, 227.244, 113.542, rx1, 3, 104
   tx1_data[0], output, notch top, M5, 222.444, 113.542, tx1, 4, 105
   tx1_data[1], output, notch top, M5, 221.484, 113.542, tx1, 4, 106
   tx1_data[2], output, notch top, M5, 220.524, 113.542, tx1, 4, 107
   tx1_data[3], output, notch top, M5, 219.564, 113.542, tx1, 4, 108
   tx1_data[4], output, notch top, M5, 218.604, 113.542, tx1, 4, 109
   tx1_data[5], output, notch top, M5, 217.644, 113.542, tx1, 4, 110
   tx1_data[6], output, notch top, M5, 216.684, 113.542, tx1, 4, 111
   tx1_data[7], output, notch top, M5, 215.724, 113.542, tx1, 4, 112
   tx1_data[8], output, notch top, M5, 214.764, 113.542, tx1, 4, 113
   tx1_data[9], output, notch top, M5, 213.804, 113.542, tx1, 4, 114
   tx1_data[10], output, notch top, M5, 212.844, 113.542, tx1, 4, 115
   tx1_data[11], output, notch top, M5, 211.884, 113.542, tx1, 4, 116
   tx1_data[12], output, notch top, M5, 210.924, 113.542, tx1, 4, 117
   tx1_data[13], output, notch top, M5, 209.964, 113.542, tx1, 4, 118
   tx1_data[14], output, notch top, M5, 209.004, 113.542, tx1, 4, 119
   tx1_data[15], output, notch top, M5, 208.044, 113.542, tx1, 4, 120
   tx1_fclk, output, notch top, M5, 207.084, 113.542, tx1, 4, 121
   tx1_data[16], output, notch top, M5, 206.124, 113.542, tx1, 4, 122
   tx1_data[17], output, notch top, M5, 205.164, 113.542, tx1, 4, 123
   tx1_data[18], output, notch top, M5, 204.204, 113.542, tx1, 4, 124
   tx1_data[19], output, notch top, M5, 203.244, 113.542, tx1, 4, 125
   tx1_data[20], output, notch top, M5, 202.284, 113.542, tx1, 4, 126
   tx1_data[21], output, notch top, M5, 201.324, 113.542, tx1, 4, 127
   tx1_data[22], output, notch top, M5, 200.364, 113.542, tx1, 4, 128
   tx1_data[23], output, notch top, M5, 199.404, 113.542, tx1, 4, 129
   tx1_data[24], output, notch top, M5, 198.444, 113.542, tx1, 4, 130
   tx1_data[25], output, notch top, M5, 197.484, 113.542, tx1, 4, 131
   tx1_data[26], output, notch top, M5, 196.524, 113.542, tx1, 4, 132
   tx1_data[27], output, notch top, M5, 195.564, 113.542, tx1, 4, 133
   tx1_data[28], output, notch top, M5, 194.604, 113.542, tx1, 4, 134
   tx1_data[29], output, notch top, M5, 193.644, 113.542, tx1, 4, 135
   tx1_data[30], output, notch top, M5, 192.684, 113.542, tx1, 4, 136
   tx1_data[31], output, notch top, M5, 191.724, 113.542, tx1, 4, 137
   tx1_valid, output, notch top, M5, 190.764, 113.542, tx1, 4, 138
   tx_rst_n, input, notch top, M5, 171.276, 113.542, , , 139
   tx_clk, input, notch top, M5, 170.316, 113.542, , , 140
   rx2_data[0], input, notch left, M4, 169.202, 109.548, rx2, 5, 141
   rx2_data[1], input, notch left, M4, 169.202, 108.588, rx2, 5, 142
   rx2_data[2], input, notch left, M4, 169.202, 107.628, rx2, 5, 143
   rx2_data[3], input, notch left, M4, 169.202, 106.668, rx2, 5, 144
   rx2_data[4], input, notch left, M4, 169.202, 105.708, rx2, 5, 145
   rx2_data[5], input, notch left, M4, 169.202, 104.748, rx2, 5, 146
   rx2_data[6], input, notch left, M4, 169.202, 103.788, rx2, 5, 147
   rx2_data[7], input, notch left, M4, 169.202, 102.828, rx2, 5, 148
   rx2_data[8], input, notch left, M4, 169.202, 101.868, rx2, 5, 149
   rx2_data[9], input, notch left, M4, 169.202, 100.908, rx2, 5, 150
   rx2_data[10], input, notch left, M4, 169.202, 99.948, rx2, 5, 151
   rx2_data[11], input, notch left, M4, 169.202, 98.988, rx2, 5, 152
   rx2_data[12], input, notch left, M4, 169.202, 98.028, rx2, 5, 153
   rx2_data[13], input, notch left, M4, 169.202, 97.068, rx2, 5, 154
   rx2_data[14], input, notch left, M4, 169.202, 96.108, rx2, 5, 155
   rx2_data[15], input, notch left, M4, 169.202, 95.148, rx2, 5, 156
   rx_clk2, input, notch left, M4, 169.202, 94.188, rx2, 5, 157
   rx2_data[16], input, notch left, M4, 169.202, 93.228, rx2, 5, 158
   rx2_data[17], input, notch left, M4, 169.202, 92.268, rx2, 5, 159
   rx2_data[18], input, notch left, M4, 169.202, 91.308, rx2, 5, 160
   rx2_data[19], input, notch left, M4, 169.202, 90.348, rx2, 5, 161
   rx2_data[20], input, notch left, M4, 169.202, 89.388, rx2, 5, 162
   rx2_data[21], input, notch left, M4, 169.202, 88.428, rx2, 5, 163
   rx2_data[22], input, notch left, M4, 169.202, 87.468, rx2, 5, 164
   rx2_data[23], input, notch left, M4, 169.202, 86.508, rx2, 5, 165
   rx2_data[24], input, notch left, M4, 169.202, 85.548, rx2, 5, 166
   rx2_data[25], input, notch left, M4, 169.202, 84.588, rx2, 5, 167
   rx2_data[26], input, notch left, M4, 169.202, 83.628, rx2, 5, 168
   rx2_data[27], input, notch left, M4, 169.202, 82.668, rx2, 5, 169
   rx2_data[28], input, notch left, M4, 169.202, 81.708, rx2, 5, 170
   rx2_data[29], input, notch left, M4, 169.202, 80.748, rx2, 5, 171
   rx2_data[30], input, notch left, M4, 169.202, 79.788, rx2, 5, 172
   rx2_data[31], input, notch left, M4, 169.202, 78.828, rx2, 5, 173
   rx2_valid, input, notch left, M4, 169.202, 77.868, rx2, 5, 174
   rx_rst2_n, input, notch left, M4, 169.202, 76.908, rx2, 5, 175
   tx2_data[0], output, notch left, M4, 169.202, 72.108, tx2, 6, 176
   tx2_data[1], output, notch left, M4, 169.202, 71.148, tx2, 6, 177
   tx2_data[2], output, notch left, M4, 169.202, 70.188, tx2, 6, 178
   tx2_data[3], output, notch left, M4, 169.202, 69.228, tx2, 6, 179
   tx2_data[4], output, notch left, M4, 169.202, 68.268, tx2, 6, 180
   tx2_data[5], output, notch left, M4, 169.202, 67.308, tx2, 6, 181
   tx2_data[6], output, notch left, M4, 169.202, 66.348, tx2, 6, 182
   tx2_data[7], output, notch left, M4, 169.202, 65.388, tx2, 6, 183
   tx2_data[8], output, notch left, M4, 169.202, 64.428, tx2, 6, 184
   tx2_data[9], output, notch left, M4, 169.202, 63.468, tx2, 6, 185
   tx2_data[10], output, notch left, M4, 169.202, 62.508, tx2, 6, 186
   tx2_data[11], output, notch left, M4, 169.202, 61.548, tx2, 6, 187
   tx2_data[12], output, notch left, M4, 169.202, 60.588, tx2, 6, 188
   tx2_data[13], output, notch left, M4, 169.202, 59.628, tx2, 6, 189
   tx2_data[14], output, notch left, M4, 169.202, 58.668, tx2, 6, 190
   tx2_data[15], output, notch left, M4, 169.202, 57.708, tx2, 6, 191
   tx2_fclk, output, notch left, M4, 169.202, 56.748, tx2, 6, 192
   tx2_data[16], output, notch left, M4, 169.202, 55.788, tx2, 6, 193
   tx2_data[17], output, notch left, M4, 169.202, 54.828, tx2, 6, 194
   tx2_data[18], output, notch left, M4, 169.202, 53.868, tx2, 6, 195
   tx2_data[19], output, notch left, M4, 169.202, 52.908, tx2, 6, 196
   tx2_data[20], output, notch left, M4, 169.202, 51.948, tx2, 6, 197
   tx2_data[21], output, notch left, M4, 169.202, 50.988, tx2, 6, 198
   tx2_data[22], output, notch left, M4, 169.202, 50.028, tx2, 6, 199
   tx2_data[23], output, notch left, M4, 169.202, 49.068, tx2, 6, 200
   tx2_data[24], output, notch left, M4, 169.202, 48.108, tx2, 6, 201
   tx2_data[25], output, notch left, M4, 169.202, 47.148, tx2, 6, 202
   tx2_data[26], output, notch left, M4, 169.202, 46.188, tx2, 6, 203
   tx2_data[27], output, notch left, M4, 169.202, 45.228, tx2, 6, 204
   tx2_data[28], output, notch left, M4, 169.202, 44.268, tx2, 6, 205
   tx2_data[29], output, notch left, M4, 169.202, 43.308, tx2, 6, 206
   tx2_data[30], output, notch left, M4, 169.202, 42.348, tx2, 6, 207
   tx2_data[31], output, notch left, M4, 169.202, 41.388, tx2, 6, 208
   tx2_valid, output, notch left, M4, 169.202, 40.428, tx2, 6, 209
   scan_en, input, south, M5, 4.908, 0.042, , , 
   test_mode, input, south, M5, 5.868, 0.042, , , 
   scan_in[0], input, south, M5, 6.828, 0.042, , , 
   scan_in[1], input, south, M5, 7.788, 0.042, , , 
   scan_in[2], input, south, M5, 8.748, 0.042, , , 
   scan_in[3], input, south, M5, 9.708, 0.042, , , 
   scan_in[4], input, south, M5, 10.668, 0.042, , , 
   scan_in[5], input, south, M5, 11.628, 0.042, , , 
   scan_in[6], input, south, M5, 12.588, 0.042, , , 
   scan_in[7], input, south, M5, 13.548, 0.042, , , 
   scan_in[8], input, south, M5, 14.508, 0.042, , , 
   scan_in[9], input, south, M5, 15.468, 0.042, , , 
   scan_out[0], output, south, M5, 16.428, 0.042, , , 
   scan_out[1], output, south, M5, 17.388, 0.042, , , 
   scan_out[2], output, south, M5, 18.348, 0.042, , , 
   scan_out[3], output, south, M5, 19.308, 0.042, , , 
   scan_out[4], output, south, M5, 20.268, 0.042, , , 
   scan_out[5], output, south, M5, 21.228, 0.042, , , 
   scan_out[6], output, south, M5, 22.188, 0.042, , , 
   scan_out[7], output, south, M5, 23.148, 0.042, , , 
   scan_out[8], output, south, M5, 24.108, 0.042, , , 
   scan_out[9], output, south, M5, 25.068, 0.042, , , 
   ring_rst_n, input, south, M5, 118.236, 0.042, , , 
   ring_clk, input, south, M5, 119.196, 0.042, , , 
   ring_in_frame, input, south, M5, 120.156, 0.042, , , 
   ring_in_data[0], input, south, M5, 121.116, 0.042, , , 
   ring_in_data[1], input, south, M5, 122.076, 0.042, , , 
   ring_in_data[2], input, south, M5, 123.036, 0.042, , , 
   ring_in_data[3], input, south, M5, 123.996, 0.042, , , 
   ring_in_data[4], input, south, M5, 124.956, 0.042, , , 
   ring_in_data[5], input, south, M5, 125.916, 0.042, , , 
   ring_in_data[6], input, south, M5, 126.876, 0.042, , , 
   ring_in_data[7], input, south, M5, 127.836, 0.042, , , 
   ring_out_frame, output, south, M5, 128.796, 0.042, , , 
   ring_out_data[0], output, south, M5, 129.756, 0.042, , , 
   ring_out_data[1], output, south, M5, 130.716, 0.042, , , 
   ring_out_data[2], output, south, M5, 131.676, 0.042, , , 
   ring_out_data[3], output, south, M5, 132.636, 0.042, , , 
   ring_out_data[4], output, south, M5, 133.596, 0.042, , , 
   ring_out_data[5], output, south, M5, 134.556, 0.042, , , 
   ring_out_data[6], output, south, M5, 135.516, 0.042, , , 
   ring_out_data[7], output, south, M5, 136.476, 0.042, , , 

Supply
------

VDD and VSS are pins on the block's M9 mesh, 31 straps each, 1.6 um wide, in VDD
and VSS pairs 3.2 um apart on a 10.8 um pitch. The western straps run the height of
the block, from y = 1.07 to 225.46 um. The eastern straps cover the upper arm only,
from y = 114.40 um, since the notch has no mesh. The chip feeds every strap from its
bumps through V9 along the strap's length, and no bump may fall in the notch.

The static drop budget is 3% of the supply on each rail, shared between the block's
own grid, fed at nominal voltage on every M9 strap, and the chip's grid above it,
which must hold every strap within its share. The block's figure is sign-off's drop
from the M9 pins with the specification's macro power, at the workload's activity
and the grade's clock. The faster grade draws more and sets the chip's share.

.. list-table::
   :header-rows: 1

   * - rail
     - budget
     - block at 900 MHz, from its M9 pins (run 54)
     - block at 800 MHz (run 54)
     - left to the chip's grid
   * - VDD
     - 3%
     - 2.08%, 14.5 mV, at the clock buffer of token memory 1
     - 1.86%, 13.0 mV
     - 0.92%, 6.5 mV
   * - VSS
     - 3%
     - 2.18%, 15.3 mV, at the clock buffer of token memory 1
     - 1.94%, 13.6 mV
     - 0.82%, 5.7 mV

The block's figure rests on the SRAMs' stated power and is an estimate. The grid and
its derivation are in the specification (Power grid).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - time left to the chip
   * - enq_*, deq_*
     - core_clk
     - 555.5 ps (50%) at 900 MHz, 625 ps at 800 MHz, on inputs and on outputs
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
block's registers (see Insertion), and the chip balances the clock of the buffer
writer's and the scheduler's registers against it. The block is timed with every
input driven by BUFx4_ASAP7_75t_R and every output loaded with 4 fF, so a longer
wire or a weaker driver needs a buffer outside. Every ready comes straight from a
flop, and responses have no ready. The reset pins are asynchronous and keep only a
bound of 1 ns into their synchronizers.

The Liberty models hold these ports for the chip's own timing. Their delay arcs
(clock to output, tx_clk to the forwarded clocks and the clock tree paths) carry no
on-chip variation, so the chip times the model with the block's derates (0.95 early
and 1.05 late on cell delays), as for any cell. Their setup and hold arcs already
include it. The models were written without driving cells, so the chip's own
drivers and wires count as they are, and they time two inputs of one gate on the
same net one at a time, as sign-off does. Every port that switches has a buffer
at its pin. Compared with the flat timing of run 54, the models are within 2.1 ps
at every port but the resets, at SS, TT and FF (1.62, 1.52 and 2.06 ps), without
clock reconvergence credit on either side. A reset pin's bound ignores clock latency, which a setup arc cannot
express, so the model shows it about one insertion delay looser.

Release 1.3's layout is built anew, with the same pins and budgets, so its ports'
figures are its own; release 1.2's note on ports that its ECO moved belongs to release
1.2's layout. Every port meets its budget in run 54.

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
       and the transmit lanes fall silent within 7 tx_clk cycles of the
       assertion, which can cut the message in flight after its first beat. A
       ring frame for this die whose access falls in the reset comes back with
       done 0 and its data unchanged (*Gypsum-QM specification*, Register ring
       node). Any other frame is carried out as usual, so one carried out just
       before the reset comes back with done 1 and the reset then clears what
       its write set
     - the sweep runs for 256 cycles with the readies low. The registers hold their
       reset values, so the master gives the die its id again with a CTRL write to
       target 0, which reaches it before die 0, and then clears LINK_ERRORS on the
       partners
   * - tx_rst_n
     - tx0_valid to tx2_valid are low and the forwarded clocks keep running. The
       message in flight can be cut after its first beat. All three links are
       down, their outstanding tokens are rejected locally, and enqueues to
       remote queues are refused
     - the links come up again through the INIT exchange
   * - rx_rstK_n
     - beats on lane K are dropped. Link K is down and its outstanding tokens are
       rejected locally. Transmit lane K sends the messages already queued for it,
       whole, and falls silent within 17 tx_clk cycles of the fall (lane clocks at
       1.0 GHz, core_clk at 1.25 ns or faster): two rx_clkK cycles until the receive
       FIFO's reset handshake starts, four core_clk cycles until link K stops
       writing, then at most four messages of two beats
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
because every flop on a chain takes its scan input whatever its reset. In run 54
(release 1.3) the chains hold 2,568 flops each (0 to 4), 2,023, 2,024 and 2,024 (5 to 7),
179 (8) and 83 (9), so a load takes 2,568 shift cycles, 25.7 us at 10 ns. The spare flops
are in them (176 on chains 0 to 4, and 7, 8, 8, 8 and 4 on chains 5 to 9), so an ECO that
takes a spare flop leaves the lengths and the order as they are.

The shift mode has no Liberty model of its own. Its clock trees are those of the
functional mode, the scan ports' arcs against their chain's clock are in the
functional models, and what shift changes (scan enable high, clock gates open, 10 ns
clocks) lies inside the block, where sign-off times it. The chip times its test
mode with the functional models and its own 10 ns clocks.

Spare cells
-----------

From release 1.3 the block carries spare cells for a metal-only fix (*Gypsum-QM
specification*, Spare cells): 2,686 spares and 541 tie cells in the final layout,
2.72% of its 98,893 placed instances (fill, decap and tap cells aside), in 55
clusters with the base mix (34 on the grid, 21 fills), 22 dense clusters near the
engine, the ledger and the ring's register block, and 35 spare flops on the other
clocks (7 on rx_clk0, 8 each on rx_clk1, rx_clk2 and tx_clk, 4 on ring_clk). Every
register of release 1.3's layout is within 35 um (Manhattan, between cell centres) of a
spare of each kind, a spare flop of its own clock domain included. The delivered layout of
release 1.3.4 (run 71) holds 2,837 spares and 567 tie cells, 2.60% of its 108,951 placed
instances, on the same plan, and there 26 registers of link 2's receive FIFO stand 35.2 to
47.4 um from the nearest spare flop on rx_clk2, beyond the reach.

- Names: spare_<cluster>_<kind>_<n>, where the cluster is g, f or d with a number
  (grid, fill or dense) or <clock port>_<n> for a flop on another clock, and the
  kind is the master without size and flavour (SDFH, INV, NAND2, OA332 and so on).
  Tie cells are spare_<cluster>_tie<n> (TIELOx1_ASAP7_75t_R), each driving up to six
  spares' inputs on the net spare_<cluster>_tie<n>_net.
- Kinds and masters, all RVT: SDFHx1, INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, AND3x1,
  AND4x1, AND5x1, OR2x2, OR3x1, OR5x1, XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AOI22x1,
  OAI22x1, AO21x1, AO22x1, AO221x1, AO32x1, AO332x1, OA21x2, OA22x2, OA211x2, OA33x2,
  OA331x1 and OA332x1.
- State: a spare gate has every input on its cluster's tie net and its output open.
  A spare flop has D on a tie net, SE on scan_en, SI and QN in its clock domain's
  scan chain, and CLK on an ungated leaf of its clock's tree, so it shifts with the
  chain and holds 0 in the functional mode. All spares are placed FIXED.
- Taking one in an ECO: disconnect the inputs that the fix needs from the tie net
  and connect them and the output to the fix's nets; inputs that the fix leaves
  unused stay tied. A spare flop takes only a new D; its SI, SE, QN and CLK stay as
  they are, so the chains keep their lengths and order. No base layer changes.
  The ECO stage in ``eco/`` skips spares by their prefix; mapping a change onto
  spares with a metal-only sign-off is for the next release.
- In the views: the spares are ordinary instances in the netlists and in the
  layout, and the Liberty models, whose arcs run from ports to registers, do not
  see them.

Views
-----

``make views`` writes the block's views from the final layout into build/views.
Three targets check them against that layout in every build, and make signoff runs
each with its bad cases: ``make views-check`` compares the Liberty models with flat
timing at SS, TT and FF, ``make sdc-check`` times the layout with the delivered
constraints, and ``make abstract-check`` compares the abstract with the final DEF.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - gypsum_qm.gds
     - the merged and filled GDS that sign-off checks
   * - gypsum_qm.lef
     - the abstract: L-shaped obstructions on M1 to M9, every signal pin with its
       layer and shape, VDD and VSS on the M9 straps
   * - gypsum_qm_SS.lib, _TT.lib, _FF.lib
     - Liberty models of the functional mode, one corner each, written from that
       corner's extracted wires
   * - gypsum_qm_func_SS.sdc, _TT.sdc, _FF.sdc and gypsum_qm_shift_SS.sdc, _TT.sdc, _FF.sdc
     - the block's constraints of each mode at each corner, which time the released
       layout as sign-off does, with every port budget as a plain number
   * - gypsum_qm.v, gypsum_qm_pg.v
     - the netlist without and with supply pins
   * - gypsum_qm_SS.spef, _TT.spef, _FF.spef
     - extracted wires, as sign-off extracts them. The kit's rules have one corner,
       so the three files are equal
   * - gypsum_qm_pins.csv, .rst
     - the pin table above

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The flow's constraints count the budgets of the core_clk, ring_clk and scan ports
from the mean arrival of the clock at the block's registers. They do so through a
helper of the sign-off installation, which picks a register near that mean when the
file is read against the layout. A chip's timer has neither the helper nor the
layout, so the delivered files carry each such budget as a plain number for the
released layout at one corner. flow/constraints_view.tcl reads the flow's
constraints against the final layout and that corner's wires and writes them again.
The register's late arrival is added to each -max input delay and taken from each
-max output delay, and its early arrival likewise for -min, because these are the
arrivals that the timer uses for a reference pin. In run 54 at SS, for example,
core_clk reaches the chosen register (u_engine.u_slice0.u_pool.entry[60]) 265.62 ps
(early) and 308.025 ps (late) after its edge at the pin, so at 900 MHz the enqueue and
dequeue inputs get 863.525 ps (-max, 555.5 ps plus 308.025) and 265.62 ps (-min), and
their outputs 247.475 ps and -265.62 ps. Each file's header
names the register and its two arrivals for every clock. The lane budgets are
against the lane clocks at the pins and stay as they are.

These numbers time the block's own netlist and SPEF as sign-off timed them, at the
corner in the file's name. For the chip's timing with the Liberty models the budgets
read as in Port timing, and the chip balances the far side of each core_clk and
ring_clk port against the mean arrival under Insertion.

``make sdc-check`` times the final layout at SS, TT and FF in both modes, once with
the flow's constraints as sign-off reads them and once with the delivered file in a
session that can source no file, and compares every port's worst setup and hold
slack. It fails on a difference beyond 0.05 ps, which is rounding, or on a port timed
on one side only. The files are written and checked in OpenROAD's timer, which picks
the same reference registers as sign-off's. The layout tool picks others where a
clock gate's test enable is held, and in the shift mode that moved the lane budgets
by up to 104 ps. On run 24's, run 34's, run 37's, run 45's and run 54's layouts every difference was 0.01 ps or less, over 740 slacks at
each of the six corners and modes. ``make sdc-cases`` spoils the delivered functional
file at SS in two ways, and the check fails on both. With the helper's source line
left in, the sealed session refuses the file, and with the enqueue inputs' -max delay
50 ps later, the comparison fails at enq_valid.

Abstract
~~~~~~~~

``make abstract-check`` reads the final DEF and the abstract and fails unless every
signal pin of the DEF is in the LEF with the same direction, layer and rectangle, and
the SIZE is the die's bounding box and the header's notch is the DEF's. The
obstructions and pins together must outline the die's L exactly. On every layer that
the layout routes on, the obstructions must cover the L but within 1 um of a pin on
that layer, and nothing may lie in the notch. VDD and VSS must be on M9 only, each
shape one of the grid's M9 straps in the DEF. On run 24's, run 34's, run 37's, run 45's and run 54's layouts all 375 signal pins and the
31 straps of each rail matched, and M1 to M9 were covered with 2.7 um2 (M4) and
5.0 um2 (M5) left open beside the lane pins. ``make abstract-cases`` fails the check
on a copy with core_clk moved 0.5 um along its edge and on one with a 1 um square of
M4 obstruction in the notch.
