First sign-off runs on a routed layout
======================================

Run 10 was the first ``make signoff`` on a routed layout (commit 1c1e289, the layout of run 8 with the
pins of run 9). The router left 5 violations, and the final stage streamed the GDS. The sign-off
command's verdict by group::

  PASS  lock, placement, size, structure, grid, design, bench, coverage, lvs, macros, equiv,
        gatesim (24 of 24), rtl (7 of 7)
  ERROR parasitics, slack, clocks, electrical, sdc, exceptions, constrained, corners, power, ir
        [ERROR STA-1670] .../parasitics/SS.spef line 94012, syntax error
  FAIL  crossings   18678 crossings with no [[crossing]] entry
  FAIL  routing     rules/Corner_Spacing/M1: 5 (_020185_ at 92.978 205.843 um, ...)
  FAIL  drc         rule/V0.M1.AUX.3: 4 ('V0 must exactly be the same width as M1 ...'); stock blocks
                    have none

Causes and fixes:

* Every timing and power check stopped on the parasitics file. The clock-tree stage had named the
  buffer nets of the macros after the macro instances, and the escaped brackets of those names
  reached the net names (``u_ledger_g_bank\_0\__u_bank_u_rf_u_macro_clock``), which the reader could
  not parse. The names are now built from letters, digits and underscores only (commit b2841b5).
  An earlier try (run 10's first start) had also stopped the netlist reader on 82 hand-built buffers
  named like the nets they drive; those get a ``_buf`` suffix (commit 1c1e289).
* The crossing check lists every crossing that the configuration does not name. The Gray pointers,
  credit counts, INIT toggle, FIFO reset handshakes and ring toggles are now listed as synchronizers,
  the lanes' running flags as resets, and the FIFO words, the held INIT fields and the ring's held
  access and response as qualified data (commit b2841b5).
* The router's 5 last violations and the 4 DRC markers lie at the same few cells, all
  AOI221x1_ASAP7_75t_R, whose M1 pins the router could not reach cleanly. Neither a second run of the
  detailed router on the routed database (8 violations left on run 9's layout) nor an ECO that moved
  the cells under the violations and routed again (over 4,000 violations, because legalization moved
  their neighbours too) cleared them. They stay open.

Run 11 (commit b2841b5, a clean clone) routed with 35 violations left, 30 of them at the west pin
edge of link 0's token memory and 8 of them shorts, and the routing stage stopped because extraction
refuses a layout with shorts::

  [ERROR RCX-0577] 8 faults of the layout; no parasitics are kept.

Two changes followed. Every macro now has 2 um of room around it, where it had 1 um, so the router
can escape the register files' 200 west-edge pins at a 0.144 um pitch (commit 7c98d52). The routing
stage goes on with estimated timing when extraction refuses the layout, so that sign-off always gets
a layout to judge (commit 90fa266).

Run 12 (commit 90fa266) left 419 router violations, nearly all along the east pin edge of link 2's
token memory. The 2 um halo had moved that edge to 0.03 um from a VSS strap of the M5 grid, and the
router could not reach the pins beside it::

  Violations left: 230 Metal Spacing on M4, 92 Lef58SpacingEndOfLine on M4, 46 Corner Spacing on M4, ...
    24 at ( 153.09 56.26 ) - ( 153.19 57.50 ): pins or wires hemmed in by obstructions or supply wires

The token memories are now placed with their pin edge midway between two strap pairs (commit
after 90fa266), and run 12's sign-off was stopped.
