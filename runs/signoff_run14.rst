Run 14: a clean route and its full sign-off
===========================================

Runs 11 to 13 left 35, 419 and 640 router violations, always at the pin edges of the token memories.
Listing the nets at those edges showed the cause: synthesis had left one tie-high and one tie-low
cell for the whole design, so two nets reached 279 pins, 192 of them the write-mask pins of the
three token memories, spread along each memory's pin edge between its data pins. The 2 um macro
halo (run 12) and the strap-aligned token memories (run 13) had aimed at the wrong cause and are
taken back. With a tie cell for each load (``repair_tie_fanout`` in the placement stage), run 14
routes with none left::

  [INFO RSZ-0042] Inserted 204 tie TIEHIx1_ASAP7_75t_R instances.
  [INFO RSZ-0042] Inserted 75 tie TIELOx1_ASAP7_75t_R instances.
  route: 0 router violations, 0 antenna nets

Run 14 is commit 5c27b0f built in a copy of the tree, then ``signoff run signoff/gypsum_qm.toml
-j 4 --record`` and ``make -k measure backend-cases`` on it. The sign-off command's groups::

  PASS  placement, size, structure, grid, design, crossings (9 of 9), lvs, equiv, parasitics,
        corners, macros, coverage, bench, power, constrained, exceptions, sdc, rtl, routing (5 of 5),
        gatesim (24 of 24)
  FAIL  slack 39 of 42: output_hold/shift/SS -0.094277 ns, u_link1.u_lane_tx.tx_data[2] to
        tx1_data[2]; 99 of 166 endpoints miss (also TT -0.086, FF -0.082)
  FAIL  electrical 12 of 13: port_buffers, 114 ports meet logic with no buffer or pad between
  FAIL  ir: drop/VDD 7.1714 % (at most 3), 50.2 mV at u_token1.u_tokens.u_macro;
        drop/VSS 5.7196 % (at most 3), 40 mV at u_ledger.g_bank[4].u_bank.u_rf.u_macro
  FAIL  clocks 31 of 40: port_skew/func/SS/rx_clk0 0.16991 ns (at most 0.05), ... for each lane
        clock at SS, TT and FF
  FAIL  drc 3 of 4: rule/V0.M1.AUX.3, 4 markers in the 157 of 782 windows that the deck ran on
  PASS  mutants (survivors 0, 14 and 26 over all modules), goals 4 of 4
  figures: synth_cells=76188 die_area_um2=76735 core_area_um2=75519 cell_area_um2=14423
           power_mw=153.08 setup_slack_ns=0.006009 hold_slack_ns=-0.094277

Setup and hold in the functional mode are met at SS, TT and FF on extracted wires. The open items:

* Shift-mode hold at the transmit pins. The shift constraints give these pins a hold budget of 0 ps
  against their forwarded clock, which is matched to the data and leaves on the same edge, so the
  check cannot be met by design. Timing them on the launching edge with the +-50 ps window of the
  functional mode is the fix; with it (commit f5ddcb5, run 15) the same flow left one open net on
  which extraction stopped, so the change was taken back (commit c754655) to keep the committed
  flow on the layout of run 14.
* Port buffers. The flow buffers no input port yet.
* Four DRC markers of rule V0.M1.AUX.3 (a V0 cut narrower or wider than its M1) in the sampled
  windows. Earlier runs left M1 corner-spacing faults at AOI221x1 cells; this run's router reports
  none, but the deck still marks four places. Not yet looked at cell by cell.
* Static IR drop of 7.2% and 5.7% at register files in the upper arm. The grid's M5 straps
  (0.12 um every 10.8 um) and M6 straps over the macro field are too sparse for the specification's
  macro power; a denser grid over the upper arm is the next step.
* Port-register skew of the receive lanes. The capture flops sit on their own short spine at the
  pins by design, 0.10 to 0.19 ns ahead of the mean of the lane clock's other registers. They are now
  listed under ``[[timing.offset]]`` with that reason. The clocks check, run again on run 14 with that
  entry, passes 37 of 40 items; the three left are one register of rx_clk1 (``credit_gray[5]``, which
  drives scan_out[6]) at 0.114 ns from the clock's mean at SS.

The project's own measurements on run 14 (excerpts in ``run14/``), all passing: core_clk insertion
307.9 ps at SS and 202.8 ps at FF (limit 350), skew 50.0 and 27.9 ps (limit 80), in both modes;
receive-lane spread at most 4.4 ps (limit 60); transmit data from -20.5 to +2.9 ps of its
forwarded clock at SS and from -14.7 to -1.5 ps at FF (limit +-50); SLVT 8.8% of 94,263 instances;
scan shift through all ten chains; no control output unknown after reset in the four-state run.
Each script failed on its bad inputs in ``tests/cases/``.

``runs/signoff.csv`` holds the run's main figures as the sign-off command wrote them with
``--record``.

Not checked in this run: the clean rebuild of the current head (run 15 rebuilt the previous commit's constraints change only).
