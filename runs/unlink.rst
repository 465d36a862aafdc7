Unlink of rejected cells: runs 62 to 64
=======================================

Release 1.3.2 takes a rejected remote cell out of its queue's list at its reject and
returns its pointer to the slice's pool, where release 1.3.1 left it in the list as SKIP
until a dequeue walked it (*Gypsum-QM design review*, S7 and rows F1 to F10 and U1 to U9;
*Gypsum-QM specification*, Unlink). The testbench took the design's rules (the reference
model's pointer and token-id accounting, the flat 5-cycle dequeue, the contention of an
unlink) and nine new cases, written from the design text by an engineer who did not write
the RTL. On release 1.3.1's RTL they fail as follows (1.25 ns):

======================= ========== ======================================================================
test                    run        failing line on release 1.3.1's RTL
======================= ========== ======================================================================
reject_release          reject     enqueues of queue 0x3f9 refused in the late rounds although every
                                   admission condition holds (58 failed checks)
reject_reverse          reject     101 enqueues to empty queue 0x0f7 admitted and 17 refused, expected
                                   117 and 1 with 118 pointers of slice 2 free
reject_alternate        reject     101 admitted and 13 refused, expected 113 and 1
reject_head             reject     118 admitted and 6 refused, expected 123 and 1
reject_three_links      reject     41 failed checks (the SKIP cells of three links hold their pointers)
reject_error_queue      reject     1 failed check (a rejected cell of a queue in error keeps its pointer)
linkdown_mix            linkdown   108 admitted and 10 refused, expected 117 and 1; uncontended dequeue
                                   answered in cycle 12 (the SKIP walk)
die_id_move             linkdown   link 0 sent INIT 209 cycles after the die id write began, expected
                                   none before 450 (90 cells of slice 3 to unlink first)
reject_dequeue          reject     passes on release 1.3.1's RTL, which keeps the order by its walk; it
                                   fails on a copy whose reject writes the cell VALID (81 failed checks)
result_after_reject     reject     2 failed checks; on a copy of the new RTL whose result check ignores
                                   the unlink bit, 0 protocol errors counted, expected 1
rejected_head_stream    reject     passes, since the walk frees a SKIP head at once; on a copy of the new
                                   RTL without the four-result limit, the next cell is answered 133
                                   cycles after the results, expected 43 at most
reject_head_reused_prev reject     written for this RTL after run 63's mutant check at 900 MHz left
                                   s4_prev_used stuck at 1 alive, and run in every slice since run 64;
                                   on that mutant in slice 1 the queue answers error where cell 0x1e09
                                   behind the rejected head is expected, and ECC_UNCORRECTED counts one
                                   more
======================= ========== ======================================================================

Run 62: the unlink RTL laid out
-------------------------------

``make final THREADS=8`` in the working tree of the first unlink RTL (03eeb3a, with the
rotation and the die-id hold, before the spare placement change), then the 900 MHz
configuration with ``--only`` the layout and timing checks (``build/trial_900``). The RTL
synthesized to 83,892 cells (76,649 before), 20,690 of them registers (19,046). Placement
gave WNS -99.6 ps on the transmit ports with ideal clocks and no core_clk path among the
worst, the new token-id offer flop at +32.3 ps. After the ECO stage the flow read +6.5 ps
setup and +6.0 ps hold, the sign-off command +5.8 ps and +6.0 ps, and every check that ran passed (slack, clocks, electrical, IR,
power, DRC, LVS, equivalence, crossings, structure); goals failed only because the bench
was left out of that run. The run decided that the change closes at 1.111 ns.

Run 63: the release candidate, and the record
---------------------------------------------

The spare placement now counts every flop of a domain towards that domain's spare flops,
not only its scan flops, so the ring reset synchronizer's two flops, which release 1.3.1
left 43.9 and 42.7 um from a ring_clk spare flop, are within the reach. ``make final
THREADS=6`` on a clone of 8255c3d's sources in the workspace. The ECO stage's first round
left hold at -3.7 ps on two scan hops into a ledger bank's s1_depth[2] flops and ten slew
misses, after its reroute shortened their wires; the stage now runs a second round of
repair and reroute on the extracted wires when the first leaves a miss, which gave setup
+9.5 ps, hold +3.1 ps and no slew miss (6 cells resized or added, 12 nets routed again).

Both sign-off configurations were then run with ``--record`` and gave SIGNOFF PASS, 29
checks passed at each, the lock check included (setup +9.5 ps at SS, hold +3.0 ps at FF,
IR 1.73 / 1.86% at 800 MHz). Two of the project's own checks failed, and the mutant check
at 900 MHz left one new survivor in the unlink logic:

- The equivalence checker gave no answer for the placed and the final netlist (exit 2, no
  relation between the registers found), and none for the synthesized netlist either. The
  differences it showed all ran through ``offer[enq2_link]``: with link 3, which names no
  tracker, the reference left the PENDING word's id open, and the synthesized logic chose
  a value. A case with a default for link 3 made the synthesized netlist provably equal
  (exit 0, in 20 s); the same commit (3ce861e) takes the fix wait, the unlink's find flag
  and the die id change from the registers they duplicated, which synthesis could join.
  The sign-off command's own equiv and rtl checks had passed.
- The clock report at SS: core_clk insertion 317.9 ps, skew with OCV 80.2 ps against the
  plan's 80, from link 1's token memory clock pin (late 317.9 ps) against a synchronizer
  flop of link 0's receive lane (early 233.2 ps).
- ``s4_prev_used`` stuck at 1, in slice 1, survived the bench (27 of 30 and 17 of 20
  caught, both over their bars); ``reject_head_reused_prev`` was written for it.

The spare report failed only on release 1.2's change list: every register is within the
35 um reach of a spare of each kind (worst 33.6 um). Run 63's layout is not the release,
because the RTL changed after it.

Run 64: the release run
-----------------------

A fresh clone of 3ce861e in the workspace, with an empty build folder: ``make final
THREADS=6`` (7 min), both sign-off configurations with ``--record -j 10``, then ``make -k
measure equiv-final spare-picture backend-cases spare-cases`` and the views with their
checks, the steps of make signoff. One round of the ECO stage sufficed (setup +5.9 ps,
hold +4.9 ps after it). Both configurations gave SIGNOFF PASS and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS gypsum_qm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gypsum_qm_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

================================ =============== ===============
figure (SS unless named)         run 61          run 64
================================ =============== ===============
setup / hold, func               +11.3 / +12.5   +6.6 / +8.9 ps
hold at FF                       +8.6 ps         +6.8 ps
worst register setup, 900 MHz    +21.3 ps        +31.2 ps
core_clk insertion               301.9 ps        329.0 ps
skew with OCV                    70.7 ps         79.4 ps
IR drop, VDD / VSS, 800 MHz      1.78 / 2.01%    1.75 / 1.71%
power, workload, 800 MHz         153.6 mW        157.0 mW
synthesized cells                76,649          85,794
placed instances                 97,600          109,135
================================ =============== ===============

The equivalence checker proved the final netlist equal to the RTL (``run64/equiv_final.txt``),
and the clock, lane, SLVT, scan shift and four-state reports passed (``run64/``). The spare
report failed on its two listed misses, release 1.2's change list and slice 1's
s3_data[19] beyond the reach (``run64/spare_report.txt``), and so did ``spare-cases`` at
3ce861e, whose recipe still accepted only the first; the recipe since 0a6d092
lists both, and it passes on run 64's placement and fails its bad case as before.
The views' checks passed: the Liberty models within 0.88 ps of flat timing, the delivered
constraints within 0.01 ps of the flow's on every port slack, and the abstract against the
final DEF. Run 64 took 76 minutes.

The mutant check at 900 MHz drew the same mutant as in run 63, ``s4_prev_used`` stuck at
1 in slice 1, and ``reject_head_reused_prev``, whose queues were all in slice 2, did not
catch it (27 of 30 and 17 of 20, both over their bars). The case now runs in every slice
(0c5276d) and fails on four copies of the RTL with the mutant in one slice each.
The sign-off command's lock, design, bench, coverage and mutant checks at 900 MHz, run on
0c5276d's bench with their own output folder, then caught it: 27 of 30 and 18 of 20, the
survivors being those of release 1.3.1's draws (a ledger bank's decrement room, a clock
gate's test enable, the core reset synchronizer, a link window's queue, a back-out ready).
