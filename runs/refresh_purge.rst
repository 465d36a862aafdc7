Refresh counts after a purge, and the tap trim: runs 68 to 71
=============================================================

Once every link had gone down while tokens waited unsent on one of them, the refresh walk
stopped on all three links after they came up again. The walk keeps up to two pairs read
ahead behind the one on offer, each with the admitted-token counts of its second read. While
every link is down the pair on offer waits, so pairs counted before the purge took a link's
unsent tokens back went on offer only after the links were up again. A link treated a pair as
read before it went down only if that pair had been on offer while it was down, so it waited
for a sent count that the purged tokens would never give, and the walk went on only once that
link had sent as many new tokens as the purge took back.

The mend (2e118c0) marks each read-ahead pair for every link that is not up at any time from
the pair's second read until it goes on offer, and a marked pair leaves that link without
waiting for its count, as a pair on offer during a link down already did (*Gypsum-QM
specification*, Refresh). ``refresh_after_purge`` (linkdown run) was written from the
specification and the defect's description, apart from the RTL. It streams enqueues to
partner 1's queues while partner 1 stops reading, so that tokens wait unsent on link 1, takes
every link down by a CTRL write, brings all three up together once link 1's purge has ended,
and then holds each lane to the walk's pace and the partners' shadows to the refresh bound.

======================== =====================================================================
RTL                      ``+test=linkdown +seed=5``
======================== =====================================================================
release 1.3.3 (338dada)  fails at 58.0 us (1.25 ns) and 53.9 us (1.111 ns): "lane tx0 carried 0
                         refresh pairs in the 8223.8 ns after every link came up, expected the
                         512 of a full walk", the same on tx1 and tx2, and 10 and 11 queues
                         whose shadows did not converge; seeds 1 to 9 fail alike
2e118c0                  BENCH PASS at both periods, 513 to 515 pairs a lane with every gap 8
                         messages; all twelve runs pass in both simulators
======================== =====================================================================

The case covers the three links coming up together after a link_enable write, with tokens
unsent on link 1 only. A link that comes up after the others, the other causes of a link
down, and a pair read during a purge's wait before its walk are not driven, and the case
cannot see from the ports that a read-ahead pair carried a count that was too high.

Runs 68 and 69: the mended RTL laid out
---------------------------------------

``make final THREADS=8`` on a fresh clone of db5a01b (run 68, 6 min) and ``make final
THREADS=6`` on a fresh clone of 6a172fa (run 69, 7 min), whose layout inputs are the same.
The RTL synthesized to 85,801 cells, 20,723 of them registers, and one round of the ECO
stage left setup +6.3 ps and hold +6.8 ps in both. Both runs gave the same clock report,
which failed at SS:

.. code-block:: text

   clock_report func SS: FAIL
   insertion: 324.6 ps at u_ledger.g_bank[0].u_bank.u_rf.u_macro/rclk (limit 350)
   skew: 80.5 ps with OCV, late 324.6 at u_ledger.g_bank[0].u_bank.u_rf.u_macro/rclk against early
   239.6 at u_link0.u_rx_fifo.read_deferred$_DFF_P_/CLK, less 4.5 of common path to core_clk_root_buf/Y (limit 80)

The tree stage had balanced its 52 taps and gate feeders within 18 ps (313.2 to 331.0 ps) on
global routes. On the extracted wires of the final layout their mean register arrivals ran
from 278.4 ps (links_tap7) to 313.0 ps (ledger_tap1). Timed again on the tree stage's own
database, every tap came out 12 to 35 ps earlier extracted than on the global routes, and
most at the ends of the longest branch nets:

================= ===================== ===================== ========== ==============
tap               at the tap's input,   at the tap's input,   difference registers' mean,
                  global routes         extracted                        extracted
================= ===================== ===================== ========== ==============
links_tap7        200.9 ps              170.0 ps              -30.9      278.4 ps
links_tap5        147.8 ps              128.3 ps              -19.5      282.1 ps
links_tap6        200.7 ps              174.6 ps              -26.1      285.5 ps
ledger_tap1       228.0 ps              213.7 ps              -14.3      313.0 ps
================= ===================== ===================== ========== ==============

links_tap7 stands 110 um east of its branch buffer, whose net (17 loads, 372 um) reached the
tap's delay cell in 41.8 ps on the global route and in 27.2 ps extracted. The global route's
estimate prices each wire with the platform's layer resistance and capacitance, which lie
well above the extraction rules' on long wires, so a balance on it leaves the far taps
early. This is also the cause of the early links_tap6 and links_tap7 of runs 64 to 67,
which stayed within the limit there.

Run 70: tap trim in the ECO stage
---------------------------------

The ECO stage now takes each tap's and gate feeder's mean register arrival on its own
extraction, before the repair rounds, and gives each group more than 10 ps before the latest
the delay cells that bring it nearest the latest, in front of its buffer (30f1e0f). The cell
is the tree stage's, and each is counted at the mean delay of the tree stage's delay cells
on the same wires. Run 70 was the ECO and finishing stages again on run 68's routed database:

.. code-block:: text

   eco: core_clk_links_tap7_buf at 278.4 ps, 34.6 before the latest, takes 2 delay cells
   eco: core_clk groups from 278.4 to 313.0 ps, 37 delay cells of 18.1 ps added
   eco: after round 1: core_clk groups from 303.2 to 319.1 ps
   eco: after round 1: worst setup 6.3 ps, worst hold 4.7 ps, 0 slew and capacitance violators

=============================== =============== ===============
figure (SS unless named)        run 68          run 70
=============================== =============== ===============
taps' mean arrival, extracted   278.4 to 313.0  303.2 to 319.1 ps
core_clk insertion              324.6 ps        335.3 ps
skew with OCV                   80.5 ps         69.7 ps
skew with OCV, FF               48.2 ps         52.7 ps
setup / hold after the ECO      +6.3 / +6.8     +6.3 / +4.7 ps
=============================== =============== ===============

Thirty-three groups between 10.5 and 20.6 ps early took one cell each, since one cell of 18
ps brings them nearer the latest than none, so the whole tree moved about 11 ps later. A trim
to a lower target would have added fewer cells, but the skew is judged at the extremes and
the insertion keeps 15 ps to its limit.

The spare report on this layout
-------------------------------

The spare report fails on more than before: 26 registers of link 2's receive FIFO (words 3
to 7) stand 35.2 to 47.4 um from the nearest spare flop on rx_clk2. The spare placement put
every rx_clk2 register within 24.3 um of one of its 8 spare flops after the first placement,
and the placement that follows moved those words further. The words did not move after the
placement stage. slice 1's s3_data[14] is within the reach on this layout.

Run 71: the release run
-----------------------

A fresh clone of 30f1e0f in the workspace, with an empty build folder: ``make final
THREADS=6`` (8 min) and both sign-off configurations with ``--record -j 10`` (25 and 27
min), then at 18d7bfe, whose changes since (the spare cases' listing, ``signoff/pending`` and
the specification) touch no layout input or sign-off configuration, so that ``make final``
ran no stage again, ``make -k measure equiv-final spare-picture backend-cases spare-cases``
and the views with their checks. The final DEF equals run 70's byte for byte. Both
configurations gave SIGNOFF PASS and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS gypsum_qm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gypsum_qm_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

================================ =============== ===============
figure (SS unless named)         run 67          run 71
================================ =============== ===============
setup / hold, func               +10.2 / +8.2    +7.3 / +7.2 ps
hold at FF                       +5.0 ps         +4.1 ps
worst register setup, 900 MHz    +33.7 ps        +16.8 ps
core_clk insertion               337.9 ps        335.3 ps
skew with OCV                    69.8 ps         69.7 ps
IR drop, VDD / VSS, 800 MHz      1.73 / 1.74%    1.78 / 1.72%
power, workload, 800 MHz         157.1 mW        157.0 mW
synthesized cells                85,563          85,782
placed instances                 112,152         108,932
mutants, 900 MHz                 27/30, 18/20    27/30, 18/20
================================ =============== ===============

The worst setup and hold at SS are the transmit pins', as before. The worst register setup at
900 MHz runs from enq_desc[7] to a link queue of ledger bank 7. The equivalence checker proved
the final netlist equal to the RTL (``run71/equiv_final.txt``), and the clock, lane, SLVT,
scan shift and four-state reports passed (``run71/``). The spare report failed on its two
listed misses (``run71/spare_report.txt``), and ``spare-cases`` passed. The views' checks passed: the Liberty models within 0.84 ps of flat timing
(tolerance 10), the delivered constraints within 0.01 ps of the flow's on every port slack,
and the abstract against the final DEF. Run 71 took 1 h 20 min in all. The mutant draw
is run 67's but for line numbers, none of its mutants lies in the new logic, and the
survivors are release 1.3.3's.
