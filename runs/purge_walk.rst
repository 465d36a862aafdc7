Purge walk against an unlink's fixes: runs 65 to 67
===================================================

A purge walk read a token word in the cycle in which a running unlink's fix wrote it, which
breaks the rule that no token read falls between an unlink's start and its fixes (*Gypsum-QM
design review*, U4). The walk started two cycles after the link went down, whatever the
tracker's unlink was doing, and read one word a cycle. No take reaches a tracker whose link
is down, so a fix reported during the walk was written at once. The walk only takes the
word's queue for its back-out, which a fix does not change, so the runs that provoked it
went on once the assertion was limited to the other reads; the rule was still broken.

The mend (a941edd) holds the walk until an unlink under way has written its fixes, and
starts no unlink while a purge waits for its walk or walks. ``purge_during_unlink``
(linkdown run) was written from the specification and the defect's description, apart from
the RTL. It takes link 0 down by a link_enable write, with a partner's CONFIRM of rejects
timed in lane cycles from the ring_clk edge that starts the write, in three rounds: the fix
of the cell behind the rejected one meets the walk, then the fix of the cell in front, then
a second unlink that waits behind a first is due in the cycle in which the walk starts.

======================== =====================================================================
RTL                      ``+test=linkdown +seed=5`` at 1.25 ns
======================== =====================================================================
release 1.3.2 (606a8f9)  stops at 43,142 ns in round 1: "token read of a word that a fix
                         writes in the same cycle" (u_token0), no verdict; seeds 1 to 12 the
                         same
walk held only           rounds 1 and 2 pass, round 3 stops at the assertion
unlink start held only   round 1 stops at the assertion
a941edd                  BENCH PASS; all twelve runs pass
======================== =====================================================================

Each round is aimed at one cycle, with leads measured at 1.25 ns. At 1.111 ns the rounds
still check every cell, and on release 1.3.2's RTL round 1 still stopped for five of twelve
seeds, but the case is not aimed there. A change of the tracker's or the lanes' latency can
move the hit, so the leads must be measured again after one.

Run 65: the mended RTL laid out
-------------------------------

``make final THREADS=6`` on a fresh clone of a941edd (10 min), then the project's own
measurements. The RTL synthesized to 85,582 cells, 20,714 of them registers, and one
round of the ECO stage left setup +8.3 ps and hold +1.1 ps. The clock report failed at SS:

.. code-block:: text

   clock_report func SS: FAIL
   insertion: 346.4 ps at u_ledger.g_bank[2].u_bank.u_rf.u_macro/rclk (limit 350)
   skew: 81.7 ps with OCV, late 346.4 at u_ledger.g_bank[2].u_bank.u_rf.u_macro/rclk against early
   260.2 at u_link1.msg_body[42]$_DFFE_PP_/CLK, less 4.5 of common path to core_clk_root_buf/Y (limit 80)

The tree stage had balanced the 52 taps and gate feeders within 15 ps (327.2 to 342.2 ps)
on placement estimates, which price every clock wire on M5. After routing, the taps' mean
arrivals at SS ran from 304.6 ps (links_tap7) to 337.0 ps (ledger_tap11), and the macros,
each clocked by a buffer beside its pin from a leaf's input, reached 346.4 ps. links_tap6
and links_tap7 had set the balance's target with no or two delay cells, and every other tap
carried three to seven (193 in all), so the ledger branch ended about 13 ps later than the
links branch. Run 64's layout shows the same pattern (283.5 to 320.3 ps), within the limit
by 0.6 ps.

Run 66: taps balanced on global routes
--------------------------------------

The tree stage now takes the taps' latencies on global routes (about 8 s a route, one route
a round), which price each wire on the layers it will use; the other steps of the stage
keep the placement estimate. The same netlist then gave:

=============================== =============== ===============
figure (SS unless named)        run 65          run 66
=============================== =============== ===============
tap delay cells                 193             182
taps' mean arrival, routed      304.6 to 337.0  302.9 to 327.8 ps
ledger branch mean, routed      328.6 ps        317.7 ps
core_clk insertion              346.4 ps        337.9 ps
skew with OCV                   81.7 ps         69.8 ps
skew with OCV, FF               52.8 ps         51.5 ps
setup / hold after the ECO      +8.3 / +1.1     +10.1 / +3.5 ps
=============================== =============== ===============

links_tap6 and links_tap7 still come out about 25 ps before the latest tap after routing;
their cause was not found, and the skew is met without it.

The spare report's reach miss moved with the placement: slice 1's s3_data[19] is now
within the reach, and s3_data[14] stands 35.2 to 35.8 um from six kinds. ``spare-cases``
lists it in its place (fac4387).

Run 67: the release run
-----------------------

A fresh clone of 88911fc in the workspace, with an empty build folder: ``make final
THREADS=6`` (13 min), then at fac4387, whose changes since (the bench case, documents, the
spare cases' listing) touch no layout input, so that ``make final`` ran no stage again,
both sign-off configurations with ``--record -j 10``, ``make -k measure equiv-final
spare-picture backend-cases spare-cases`` and the views with their checks. The final DEF
equals run 66's byte for byte. Two rounds of the ECO stage gave setup +10.1 ps and hold
+3.5 ps. Both configurations gave SIGNOFF PASS and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS gypsum_qm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gypsum_qm_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

================================ =============== ===============
figure (SS unless named)         run 64          run 67
================================ =============== ===============
setup / hold, func               +6.6 / +8.9     +10.2 / +8.2 ps
hold at FF                       +6.8 ps         +5.0 ps
worst register setup, 900 MHz    +31.2 ps        +33.7 ps
core_clk insertion               329.0 ps        337.9 ps
skew with OCV                    79.4 ps         69.8 ps
IR drop, VDD / VSS, 800 MHz      1.75 / 1.71%    1.73 / 1.74%
power, workload, 800 MHz         157.0 mW        157.1 mW
synthesized cells                85,794          85,563
placed instances                 109,135         112,152
mutants, 900 MHz                 27/30, 17/20    27/30, 18/20
================================ =============== ===============

The equivalence checker proved the final netlist equal to the RTL (``run67/equiv_final.txt``),
and the clock, lane, SLVT, scan shift and four-state reports passed (``run67/``). The spare
report failed on its two listed misses (``run67/spare_report.txt``), and ``spare-cases``
passed. The views' checks passed: the Liberty models within 4.96 ps of flat timing
(tolerance 10), the delivered constraints within 0.01 ps of the flow's on every port slack,
and the abstract against the final DEF. At each grade 47 of the 50 mutants drawn were run
64's, and the survivors are release 1.3.1's. The sign-off runs took 31 minutes each,
and run 67 took 1 h 43 min in all.
