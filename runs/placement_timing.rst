Placed timing of the first placements
=====================================

Run 2 (commit 0fbb1bf) was the first placement of the whole design. With ideal clocks at SS it
missed core_clk by 254 ps. The worst path of each unit, from the flow's unit table::

  u_link0.u_results   -254.5  pointer[2]         -> confirm_results[24]
  u_ledger            -165.1  bank 6 s2_decision -> adm_admit
  u_engine.u_slice1   -124.5  u_pool.count[3]    -> link memory wd_in
  u_link1.u_window    -123.7  chg_queue_held[7]  -> entry_ready[7]
  u_token0            -100.0  outstanding[1]     -> pending_id[50]

Causes and fixes, all in the RTL (commit 75d7315), with one flow change (commit bc513f8):

* The result picker searched 128 pending bits from a rotating pointer, read the chosen result's
  accept bit through a 128-way multiplexer and wrote it into the CONFIRM in the same cycle. It now
  chooses in one cycle and moves the result in the next, and a wrap to the lowest ids waits for a
  cycle with no move, so the result in flight is never chosen twice.
* The free token id came from ``~outstanding & (outstanding + 1)``, which was built as a 128-bit
  carry chain. Both searches now use a tree of eight-bit groups (``qm_find_first``).
* The ledger's four-way sum took the forwarded word after s2's conditional increment, so the
  registered decision ran through the sum and the threshold compare. The sum now takes s2's value
  before the increment. Because an admission or check never follows another on its entry, the two
  are equal whenever the sum is used; an assertion in the bank holds that rule.
* A window entry's ready flag compared the newly merged count with the sent count behind the match
  logic. Entries are now judged from their registered counts, one cycle later.
* The SEC-DED encoder's overall parity was the parity of data and check bits, two trees deep; it is
  now one tree over the data with a combined mask.
* The placement stage had only design-rule repair. It now also runs setup repair before the last
  legalization.

.. list-table::
   :header-rows: 1

   * - unit
     - run 2 slack (ps)
     - run 3 slack (ps)
   * - u_link0.u_results
     - -254.5
     - +114.2
   * - u_ledger
     - -165.1
     - +59.9
   * - u_engine.u_slice1
     - -124.5
     - +160.2
   * - u_link1.u_window
     - -123.7
     - +155.5
   * - u_token0
     - -100.0
     - +170.4

Run 3 meets core_clk with +59.9 ps (worst endpoint ``u_ledger.g_bank[3].u_bank.chk_accept[2]``),
within the plan's aim of -62 ps. The receive lanes meet their input budgets (+57.9 ps at the worst
lane-clock endpoint, a scan output of chain 5). The forwarded-clock groups miss by 115 to 168 ps,
because with ideal clocks the data leaves its launch flop while the forwarded clock is taken to
reach the pin at once; they are judged after the clock tree, where each forwarded clock gets a
path matched to its lane. Equivalence of run 3's placed netlist with the RTL: EQUIVALENT (exit 0).
The early sign-off (lock, placement, constrained, exceptions, sdc) passed, and so did the
floorplan check, which run 2's early sign-off had failed on scan-port budgets of zero in func.

Not checked at this stage: clock trees, routing, parasitics, hold at FF.
